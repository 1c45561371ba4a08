#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : run every landing check, listed misses apart
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
pending=signoff/pending

passed=0
failed=0
listed=0

# A check whose key stands in signoff/pending may fail without failing CI
is_listed() {
  [ -f "$pending" ] && grep -Eq "^$1([[:space:]]|$)" "$pending"
}

run_check() {
  local key=$1
  shift
  local log="$log_dir/$key.log"
  local start=$SECONDS
  echo "=== $key: $*"
  if "$@" > "$log" 2>&1; then
    if is_listed "$key"; then
      echo "FAIL $key: passes but is still listed in $pending"
      failed=$((failed + 1))
    else
      echo "PASS $key ($((SECONDS - start)) s)"
      passed=$((passed + 1))
    fi
  else
    tail -n 25 "$log"
    if is_listed "$key"; then
      echo "MISS $key: listed in $pending ($((SECONDS - start)) s)"
      listed=$((listed + 1))
    else
      echo "FAIL $key ($((SECONDS - start)) s, $log)"
      failed=$((failed + 1))
    fi
  fi
}

# Specification side
run_check model        python3 model/test_model.py
run_check lock         signoff lock
run_check bench_top    signoff run signoff/galago_pea.toml  --only lock,design,bench --out "$log_dir/bench_top"
run_check bench_tile   signoff run signoff/galago_tile.toml --only lock,design,bench --out "$log_dir/bench_tile"
run_check mutants      signoff run signoff/galago_pea.toml  --only mutants -j 8 --out "$log_dir/mutants"
run_check xprop        make xprop

# Implementation at full size
run_check synth        make synth
run_check place_tile   make tile_place tile_abstract
run_check place_top    make top_place
run_check floorplan    make check-floorplan
run_check early_tile   make early-tile EARLY_TILE=build/galago_tile/4_place.def
run_check early_top    make early-top  EARLY_TOP=build/galago_pea/3_place.def

echo "$listed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
