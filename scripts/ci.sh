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
run_check view_derate  python3 tests/views/test_view_derate.py
run_check scan_hops_test python3 tests/scan/test_scan_hop_classes.py
run_check bench_top    signoff run signoff/galago_pea.toml  --only lock,design,bench --out "$log_dir/bench_top"
run_check bench_tile   signoff run signoff/galago_tile.toml --only lock,design,bench --out "$log_dir/bench_tile"
run_check coverage     signoff run signoff/galago_pea.toml  --only coverage -j 4 --out "$log_dir/coverage"
run_check mutants      signoff run signoff/galago_pea.toml  --only mutants -j 8 --out "$log_dir/mutants"
run_check xprop        make xprop

# Implementation at full size: each level is placed, held to its floorplan
# and judged early on the placed database, then routed to GDS, gated on its
# routed slack and router violations, shifted through its chains and
# compared with the RTL.
run_check synth        make synth
run_check place_tile   make tile_place
run_check floorplan_tile make check-floorplan-tile
run_check spares_test_tile python3 tests/floorplan/test_spare_checks.py build/galago_tile/4_place.def
run_check early_tile   make early-tile EARLY_TILE=build/galago_tile/4_place.def
run_check route_tile   make tile_final tile_gds tile_views
run_check gate_tile    python3 scripts/route_gate.py galago_tile
run_check scan_tile    make tile_scan_check
run_check equivalence_tile make equivalence-tile
run_check place_top    make top_place
run_check floorplan_top make check-floorplan-top
run_check spares_test_top python3 tests/floorplan/test_spare_checks.py build/galago_pea/4_place.def
run_check early_top    make early-top  EARLY_TOP=build/galago_pea/4_place.def
run_check route_top    make top_final top_gds
run_check gate_top     python3 scripts/route_gate.py galago_pea
run_check scan_top     make top_scan_check
run_check equivalence_top make equivalence-top

echo "$listed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
