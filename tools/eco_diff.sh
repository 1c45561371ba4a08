#!/bin/sh
# -----------------------------------------------------------------------------
# eco_diff.sh : endpoints that a functional patch changes
# -----------------------------------------------------------------------------
# Usage: tools/eco_diff.sh FROZEN.v PATCHED.v OUT [WORK]
# Runs from the repository root. OUT lists each register data input and
# output port bit whose function differs between the two synthesized
# netlists. eco/cones.py writes netlists in which the new registers are
# inputs, the checker compares them register by register, and each
# difference found is cut in the next round, until the rest proves equal.
# Only exit 0 passes.

set -u

frozen=${1:?frozen netlist}
patched=${2:?patched netlist}
out=${3:?difference list}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 5
for file in "$frozen" "$patched"; do
  if [ ! -f "$file" ]; then
    echo "ECO DIFF FAIL: no netlist $file" >&2
    exit 5
  fi
done

# The checker refuses paths through a symbolic link, so the work runs in the
# resolved folder, with the inputs one level below.
mkdir -p "${4:-build/eco/diff}"
work=$(realpath "${4:-build/eco/diff}")
rm -rf "$work/in" "$work/differences.txt"
mkdir -p "$work/in"
: > "$work/differences.txt"

# =============================================================================
# Libraries and the tile's black box
# =============================================================================
kit=${ASAP7_DIR:-$FLOW_HOME/platforms/asap7}
libs=""
lib_options=""
for vt in LVT SLVT; do
  for name in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
              OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
              SEQ_${vt}_SS_nldm_220123.lib; do
    source_lib=$kit/lib/NLDM/asap7sc7p5t_$name
    if [ ! -f "$source_lib" ]; then
      echo "ECO DIFF FAIL: missing library $source_lib" >&2
      exit 5
    fi
    plain=$work/in/$(basename "$source_lib" .gz)
    case $source_lib in
      *.gz) gzip -dc "$source_lib" > "$plain" ;;
      *)    cp "$source_lib" "$plain" ;;
    esac
    libs="$libs, 'in/$(basename "$plain")'"
    lib_options="$lib_options --lib $plain"
  done
done
libs="[${libs#, }]"

rtl="rtl/galago_pkg.sv $(ls rtl/*.sv | grep -v galago_pkg.sv)"
${SYNTH:-gatesyn} ref --top galago_pea $lib_options --blackbox galago_tile \
  -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$work/in/ref.v.boxes" ]; then
  tail -20 "$work/ref.log"
  echo "ECO DIFF FAIL: no black box of the tile" >&2
  exit 4
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/frozen.v', 'in/ref.v.boxes']
  - ['in/patched.v', 'in/ref.v.boxes']
verilog_design1_top: 'galago_pea'
verilog_design2_top: 'galago_pea'
liberty_files: $libs
registers: paired
clock: [clk, hclk]
control_rule: off
threads: ${EQCHECK_THREADS:-3}
budget_wall_s: ${EQCHECK_WALL_S:-1800}
max_reported_differences: 100000
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# =============================================================================
# Rounds
# =============================================================================
lefs="$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
round=1
while [ $round -le 8 ]; do
  python3 eco/cones.py --frozen "$frozen" --patched "$patched" \
    --lef $lefs "${ECO_TILE_LEF:-build/galago_tile/views/galago_tile.lef}" --macro galago_tile \
    --differences "$work/differences.txt" --cut "$work/in" || exit 5
  rm -f "$work/report.json"
  (cd "$work" && ${EQCHECK:-eqcheck} --config job.yaml > "run_$round.log" 2>&1)
  status=$?
  tail -3 "$work/run_$round.log"
  case $status in
    0)
      cp "$work/differences.txt" "$out"
      echo "ECO DIFF PASS: $(wc -l < "$out") endpoints differ, the rest equal after $round rounds"
      exit 0
      ;;
    1)
      python3 - "$work/report.json" >> "$work/differences.txt" <<'PY' || exit 5
import json
import sys

comparison = json.load(open(sys.argv[1]))["comparison"]
if comparison["differences_truncated"] or not comparison["differences"]:
    sys.exit("difference list truncated or empty")
for difference in comparison["differences"]:
    print(difference["golden"])
PY
      ;;
    *)
      echo "ECO DIFF FAIL: checker exit $status in round $round ($work)" >&2
      exit $status
      ;;
  esac
  round=$((round + 1))
done
echo "ECO DIFF FAIL: differences still found after 8 rounds" >&2
exit 1
