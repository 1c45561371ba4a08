#!/bin/sh
# -----------------------------------------------------------------------------
# xprop.sh : four-state reset check of one level
# -----------------------------------------------------------------------------
# Usage: tools/xprop.sh galago_tile|galago_pea [LOG]
# XPROP_LIST names another file list, such as the ECO's patched sources.
# Runs from the repository root. Exit status is the simulator's, and a run
# that ends without the pass line fails too.

set -u

level=${1:?level name, galago_tile or galago_pea}
root=$(cd "$(dirname "$0")/.." && pwd)
list=${XPROP_LIST:-tests/xprop/${level}_xprop.f}
log=${2:-$root/build/xprop/$level.log}

cd "$root" || exit 2
if [ ! -f "$list" ]; then
  echo "XPROP FAIL $level: no file list $list" >&2
  exit 2
fi
mkdir -p "$(dirname "$log")"

# Registers start at X, which is the simulator's default in four states.
${SIM:-poppy} sim -f "$list" --top "${level}_xprop_tb" \
  --timescale 1ns/1ps --threads 1 --seed 1 > "$log" 2>&1
status=$?

grep -E '^(ERROR|XPROP)' "$log"
if [ $status -ne 0 ]; then
  echo "XPROP FAIL $level: simulator exit $status, log $log" >&2
  exit $status
fi
if ! grep -q "^XPROP PASS $level:" "$log"; then
  echo "XPROP FAIL $level: no pass line, log $log" >&2
  exit 1
fi
