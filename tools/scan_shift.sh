#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh : simulator run of the scan shift bench
# ----------------------------------------------------------------------------
# Arguments: the file list, then the bench's plusargs. The netlist runs from
# X with the kit's cell models, without their timing checks.
set -euo pipefail

file_list=$1
shift

exec poppy sim --threads 1 --timescale 1ns/1ps -nospecify \
  -f "$file_list" --top scan_shift_tb "$@"
