#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_view_derate.py : derate of a small timing view
# -----------------------------------------------------------------------------
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "view_derate.py")

SDC = """\
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 1.0 -cell_delay $hardened_tiles
"""

# One output with its fast and slow clock-to-output groups, and an input
# with a setup arc, which must stay as written
VIEW = """\
library (block_ss) {
  time_unit : "1ps";
  cell (block) {
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("100,200");
        }
        rise_transition(template_2) {
 values("10,20");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("120,220");
        }
        rise_transition(template_2) {
 values("10,20");
        }
      }
    }
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("30,40");
        }
      }
    }
  }
}
"""


def run(folder, view_text, sdc_text):
    view = os.path.join(folder, "view.lib")
    sdc = os.path.join(folder, "view.sdc")
    out = os.path.join(folder, "derated.lib")
    with open(view, "w") as handle:
        handle.write(view_text)
    with open(sdc, "w") as handle:
        handle.write(sdc_text)
    result = subprocess.run([sys.executable, SCRIPT, "--sdc", sdc, "--out", out, view],
                            capture_output=True, text=True)
    text = open(out).read() if result.returncode == 0 else ""
    return result, text


def values(text):
    return re.findall(r'values\("([^"]*)"\)', text)


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        result, text = run(folder, VIEW, SDC)
        if result.returncode != 0:
            failures.append(f"good view refused: {result.stdout.strip()}")
        elif values(text) != ["95,190", "10,20", "126,231", "10,20", "30,40"]:
            failures.append(f"derated values {values(text)}")

        bad_inputs = {
            "fast group unmarked": (VIEW.replace("""        sdf_cond : "1'b1";\n""", ""), SDC),
            "single group": (VIEW[:VIEW.index("      timing() {\n        related_pin : \"clk\";\n        timing_type : rising_edge;\n        cell_rise(template_1) {\n values(\"120")]
                             + VIEW[VIEW.index("    }\n    pin(\"data_in\")"):], SDC),
            "fast group slower": (VIEW.replace('values("100,200")', 'values("300,400")'), SDC),
            "net derate missing": (VIEW, SDC.replace("set_timing_derate -late  1.05 -net_delay\n", "")),
            "cell and net differ": (VIEW, SDC.replace("-early 0.95 -net_delay", "-early 0.9 -net_delay")),
        }
        for name, (view_text, sdc_text) in bad_inputs.items():
            result, _ = run(folder, view_text, sdc_text)
            if result.returncode != 2 or not result.stdout.startswith("FAIL"):
                failures.append(f"{name}: exit {result.returncode}, {result.stdout.strip()}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS view derate test: 1 view derated, {len(bad_inputs)} bad inputs refused")


if __name__ == "__main__":
    main()
