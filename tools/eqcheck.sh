#!/bin/sh
# -----------------------------------------------------------------------------
# eqcheck.sh : equivalence of a level's final netlist to the RTL
# -----------------------------------------------------------------------------
# Usage: tools/eqcheck.sh galago_tile|galago_pea [NETLIST] [WORK]
# Runs from the repository root. EQUIV_STAGES names the synthesis stages
# of the netlist's grade. EQCHECK_RTL_DIR names another RTL folder,
# such as the ECO's patched copy. EQCHECK_NAMES names a file of netlist
# instances and the RTL registers that they implement, one pair a line. Only
# exit 0 passes.

set -u

level=${1:?level name, galago_tile or galago_pea}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 5

case $level in
  galago_tile)
    netlist=${2:-build/galago_tile/final.v}
    clocks="[clk]"
    blackbox=""
    control_rule=""
    ;;
  galago_pea)
    netlist=${2:-build/galago_pea/final.v}
    clocks="[clk, hclk]"
    blackbox="--blackbox galago_tile"
    # Two asynchronous clocks. Glitches and crossings are left to the
    # crossing check of the sign-off.
    control_rule="control_rule: off"
    ;;
  *)
    echo "EQCHECK FAIL $level: unknown level" >&2
    exit 5
    ;;
esac

if [ ! -f "$netlist" ]; then
  echo "EQCHECK FAIL $level: no netlist $netlist" >&2
  exit 5
fi

# =============================================================================
# Working folder
# =============================================================================
# The checker refuses paths through a symbolic link and inputs in its own
# folder, and build is a link, so the work runs in the resolved folder with
# the inputs one level below.
mkdir -p "${3:-build/eqcheck/$level}"
work=$(realpath "${3:-build/eqcheck/$level}")
rm -rf "$work/in"
mkdir -p "$work/in"

# =============================================================================
# Libraries
# =============================================================================
# LVT and SLVT at SS, the Vt set of synthesis and layout
kit=${ASAP7_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
libs=""
lib_options=""
for vt in LVT SLVT; do
  for name in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
              OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
              SEQ_${vt}_SS_nldm_220123.lib; do
    source_lib=$kit/asap7sc7p5t_$name
    if [ ! -f "$source_lib" ]; then
      echo "EQCHECK FAIL $level: missing library $source_lib" >&2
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

# =============================================================================
# Reference from the RTL
# =============================================================================
# scan_out is tied low in the RTL and carries the stitched chains in the
# netlist, so it is taken off both sides and scan_en is held at 0.
rtl_dir=${EQCHECK_RTL_DIR:-rtl}
rtl="$rtl_dir/galago_pkg.sv $(ls $rtl_dir/*.sv | grep -v galago_pkg.sv)"
${SYNTH:-gatesyn} ref --top "$level" $lib_options $blackbox --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$work/in/ref.v" ]; then
  tail -20 "$work/ref.log"
  echo "EQCHECK FAIL $level: reference not written (exit $status)" >&2
  exit 4
fi

# =============================================================================
# Netlist copy without scan_out
# =============================================================================
# Fill, decap and tap cells have no logic and no Liberty view, so the copy
# leaves them out too.
python3 - "$netlist" "$work/in/net.v" "$level" "${EQCHECK_NAMES:-}" <<'EOF' || { echo "EQCHECK FAIL $level: netlist copy" >&2; exit 5; }
import re
import sys

source, target, top, names = sys.argv[1:5]
text = open(source).read()

# A spare flop that a metal-only fix turned into an RTL register takes that
# register's name in the copy, because the checker pairs registers by name.
if names:
    for line in open(names).read().splitlines():
        if not line.strip():
            continue
        instance, register = line.split()
        text, count = re.subn(r"(?m)^(\s*\w+\s+)" + re.escape(instance) + r"(\s*\()",
                              lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"{source}: instance {instance} found {count} times")
        print(f"{instance} named {register} in the copy")
start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
if not start:
    sys.exit(f"module {top} not found in {source}")
end = text.index("endmodule", start.end())
body = text[start.start():end]
header_end = body.index(");") + 2
header = body[:header_end]
ports = [port.strip() for port in header[header.index("(") + 1:-2].split(",")]
if "scan_out" not in ports:
    sys.exit(f"{top} has no port scan_out")
ports.remove("scan_out")
header = body[:body.index("(") + 1] + ",\n    ".join(ports) + ");"
rest, count = re.subn(r"^(\s*)output(\s+\[[^]]+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body[header_end:], flags=re.M)
if count != 1:
    sys.exit(f"{top}: expected one scan_out declaration, found {count}")
rest, physical = re.subn(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\([^;]*\);[ \t]*\n", "", rest, flags=re.M)
print(f"{top}: scan_out made internal, {physical} fill and tap cells left out")
open(target, "w").write(text[:start.start()] + header + rest + text[end:])
EOF

# =============================================================================
# Job
# =============================================================================
# The synthesis stages guide the search where they exist. Nothing in them is
# taken as proved.
stages=${EQUIV_STAGES:-${EQCHECK_STAGES:-build/synth/$level/stages}}
hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $libs
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
$control_rule
$hints
threads: ${EQCHECK_THREADS:-3}
budget_wall_s: ${EQCHECK_WALL_S:-3000}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# =============================================================================
# Proof
# =============================================================================
start=$(date +%s)
(cd "$work" && ${EQCHECK:-eqcheck} --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
tail -15 "$work/run.log"
case $status in
  0) echo "EQCHECK PASS $level: equivalent in $seconds s ($work)" ;;
  1) echo "EQCHECK FAIL $level: not equivalent after $seconds s ($work)" ;;
  2) echo "EQCHECK FAIL $level: no answer after $seconds s, points left open ($work)" ;;
  *) echo "EQCHECK FAIL $level: exit $status after $seconds s ($work)" ;;
esac
exit $status
