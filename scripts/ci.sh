#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : run every landing check, listed misses apart
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
pending=signoff/pending

# A check whose key stands in signoff/pending may fail without failing CI
is_listed() {
  [ -f "$pending" ] && grep -Eq "^$1([[:space:]]|$)" "$pending"
}

# Each group counts into its own file, so that the groups can run at once
run_check() {
  local key=$1
  shift
  local log="$log_dir/$key.log"
  local start=$SECONDS
  echo "=== $key: $*"
  if "$@" > "$log" 2>&1; then
    if is_listed "$key"; then
      echo "FAIL $key: passes but is still listed in $pending"
      echo failed >> "$counts"
    else
      echo "PASS $key ($((SECONDS - start)) s)"
      echo passed >> "$counts"
    fi
  else
    tail -n 25 "$log"
    if is_listed "$key"; then
      echo "MISS $key: listed in $pending ($((SECONDS - start)) s)"
      echo listed >> "$counts"
    else
      echo "FAIL $key ($((SECONDS - start)) s, $log)"
      echo failed >> "$counts"
    fi
  fi
}

# A check that only reads what the steps before it built runs beside the
# steps after it. It writes its lines to a file of its own, which
# finish_background prints once every such check of the group has ended.
background_files=()
run_background() {
  local out="$log_dir/$1.out"
  run_check "$@" > "$out" 2>&1 &
  background_pids+=($!)
  background_files+=("$out")
}
finish_background() {
  local pid
  for pid in "${background_pids[@]}"; do
    wait "$pid"
  done
  cat "${background_files[@]}"
  background_pids=()
  background_files=()
}

# The 1.2 GHz top's floorplan, whose pins the grade's top takes. The layout
# group builds it once the tile's views exist and leaves a mark, and the
# grade's group waits for the mark before it builds its own top, so that no
# two makes build that floorplan at once.
top_reference_mark=$log_dir/top_reference.done
wait_top_reference() {
  while [ ! -e "$top_reference_mark" ] && kill -0 "$implementation_pid" 2>/dev/null; do
    sleep 5
  done
  if [ ! -e "$top_reference_mark" ]; then
    echo "FAIL top_reference_wait: the layout group ended without the 1.2 GHz top's floorplan"
    echo failed >> "$counts"
    return 1
  fi
  if [ "$(cat "$top_reference_mark")" != passed ]; then
    echo "FAIL top_reference_wait: the 1.2 GHz top's floorplan was not built"
    echo failed >> "$counts"
    return 1
  fi
}

# =============================================================================
# Specification side: model, testbench, coverage and mutants
# =============================================================================
specification() {
  counts=$log_dir/specification.counts
  : > "$counts"
  run_check model        python3 model/test_model.py
  run_check view_derate  python3 tests/views/test_view_derate.py
  run_check scan_hops_test python3 tests/scan/test_scan_hop_classes.py
  run_check driver_test  python3 tests/eco/test_output_driver.py --synthetic-only
  run_check bench_top    signoff run signoff/galago_pea.toml  --only lock,design,bench --out "$log_dir/bench_top"
  run_check bench_tile   signoff run signoff/galago_tile.toml --only lock,design,bench --out "$log_dir/bench_tile"
  run_check irq_probe    make irq-probe
  run_check reset_probe  make reset-probe
  run_check unit_credit  make unit-credit
  run_check unit_credit_probe make unit-credit-probe
  run_check lef_test     make lef-compare-test
  run_check bench_grade  make bench-workload GRADE=1375
  run_check bench_top_1375 signoff run signoff/galago_pea_1375.toml --only lock,design,bench --out "$log_dir/bench_top_1375"
  run_check coverage     signoff run signoff/galago_pea.toml  --only coverage -j 3 --out "$log_dir/coverage"
  run_check xprop        make xprop
}

# Mutants are the longest check of the specification's side (a model build
# and proof of some ten minutes on one thread, the mutants' bench runs, and
# the proofs of the survivors up to the prover's time limit), so they run as
# a group of their own beside the others rather than after them.
mutation() {
  counts=$log_dir/mutation.counts
  : > "$counts"
  run_check mutants      signoff run signoff/galago_pea.toml  --only mutants -j 8 --out "$log_dir/mutants"
}

# =============================================================================
# Implementation at full size
# =============================================================================
# Each level is placed, held to its floorplan and judged early on the placed
# database, then routed to GDS, gated on its routed slack and router
# violations, shifted through its chains and compared with the RTL. The
# early run reads only the placed DEF, so it runs beside the routing.
implementation() {
  counts=$log_dir/implementation.counts
  : > "$counts"
  background_pids=()
  run_check synth        make synth
  run_check place_tile   make tile_place
  run_check floorplan_tile make check-floorplan-tile
  run_check spares_test_tile python3 tests/floorplan/test_spare_checks.py build/galago_tile/4_place.def
  run_background early_tile make early-tile EARLY_TILE=build/galago_tile/4_place.def
  run_check route_tile   make tile_final tile_gds tile_views
  if run_check top_reference make GRADE= build/galago_pea/1_floorplan.odb; then
    echo passed > "$top_reference_mark"
  else
    echo failed > "$top_reference_mark"
  fi
  run_check gate_tile    python3 scripts/route_gate.py galago_tile
  run_check scan_tile    make tile_scan_check
  run_check equivalence_tile make equivalence-tile
  run_check place_top    make top_place
  run_check floorplan_top make check-floorplan-top
  run_check spares_test_top python3 tests/floorplan/test_spare_checks.py build/galago_pea/4_place.def
  run_background early_top make early-top EARLY_TOP=build/galago_pea/4_place.def
  run_check route_top    make top_final top_gds top_views
  run_check gate_top     python3 scripts/route_gate.py galago_pea
  run_check scan_top     make top_scan_check
  run_check equivalence_top make equivalence-top
  run_check driver_top   make irq-driver
  finish_background
}

# The 1.375 GHz grade through the same steps, from its own synthesis. The
# routed tile's utilization is a listed miss, so that item alone stands under
# its key, and the rest of the routed tile's floorplan check counts apart.
grade() {
  counts=$log_dir/grade.counts
  : > "$counts"
  background_pids=()
  run_check synth_1375   make synth GRADE=1375
  run_check place_tile_1375 make tile_place GRADE=1375
  run_check floorplan_tile_1375 make check-floorplan-tile GRADE=1375
  run_background early_tile_1375 make early-tile GRADE=1375 EARLY_TILE=build/1375/galago_tile/4_place.def
  run_check route_tile_1375 make tile_final tile_gds tile_views GRADE=1375
  run_check gate_tile_1375 python3 scripts/route_gate.py galago_tile --grade 1375
  run_check utilization_tile_1375 make check-floorplan-final-tile GRADE=1375 FLOORPLAN_ONLY=utilization
  run_check floorplan_final_tile_1375 make check-floorplan-final-tile GRADE=1375 FLOORPLAN_SKIP=utilization
  run_check scan_tile_1375 make tile_scan_check GRADE=1375
  run_check equivalence_tile_1375 make equivalence-tile GRADE=1375
  if wait_top_reference; then
    run_check place_top_1375 make top_place GRADE=1375
  fi
  run_check floorplan_top_1375 make check-floorplan-top GRADE=1375
  run_background early_top_1375 make early-top GRADE=1375 EARLY_TOP=build/1375/galago_pea/4_place.def
  run_check route_top_1375 make top_final top_gds top_views GRADE=1375
  run_check gate_top_1375 python3 scripts/route_gate.py galago_pea --grade 1375
  run_check scan_top_1375 make top_scan_check GRADE=1375
  run_check equivalence_top_1375 make equivalence-top GRADE=1375
  run_check driver_top_1375 make irq-driver GRADE=1375
  finish_background
}

# Both grades' abstracts, once both groups have built them
abstracts() {
  counts=$log_dir/abstracts.counts
  : > "$counts"
  run_check lef_compare  make lef-compare
}

# The grade's tile takes its pins from the 1.2 GHz tile's floorplan, built
# once before the layout groups so that no two makes build it at once. The
# specification's side reads none of the layouts and starts at once.
references() {
  counts=$log_dir/references.counts
  : > "$counts"
  run_check tile_reference make GRADE= build/galago_tile/1_floorplan.odb
}
rm -f "$top_reference_mark"
mutation > "$log_dir/mutation.out" 2>&1 &
mutation_pid=$!
specification > "$log_dir/specification.out" 2>&1 &
specification_pid=$!
references > "$log_dir/references.out" 2>&1
implementation > "$log_dir/implementation.out" 2>&1 &
implementation_pid=$!
grade > "$log_dir/grade.out" 2>&1 &
grade_pid=$!
wait $mutation_pid $specification_pid $implementation_pid $grade_pid
abstracts > "$log_dir/abstracts.out" 2>&1

cat "$log_dir/references.out" "$log_dir/specification.out" "$log_dir/mutation.out" "$log_dir/implementation.out" \
    "$log_dir/grade.out" "$log_dir/abstracts.out"
passed=$(cat "$log_dir"/*.counts | grep -c '^passed$')
failed=$(cat "$log_dir"/*.counts | grep -c '^failed$')
listed=$(cat "$log_dir"/*.counts | grep -c '^listed$')
echo "$listed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
