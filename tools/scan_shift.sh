#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh : simulator run of the scan shift bench
# ----------------------------------------------------------------------------
# Arguments: the file list, then the bench's plusargs. The netlist runs from
# X with the kit's cell models, without their timing checks. SCAN_BENCH_TOP
# names another bench, and SCAN_BENCH_PARAMETERS sets its parameters.
set -euo pipefail

file_list=$1
shift

parameters=()
for parameter in ${SCAN_BENCH_PARAMETERS:-}; do
  parameters+=(-G "$parameter")
done

exec poppy sim --threads 1 --timescale 1ns/1ps -nospecify \
  -f "$file_list" --top "${SCAN_BENCH_TOP:-scan_shift_tb}" "${parameters[@]}" "$@"
