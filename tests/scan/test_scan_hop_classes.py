#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_scan_hop_classes.py : classes of a few hand-written scan hops
# -----------------------------------------------------------------------------
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "scan_hop_classes.py")
HEADER = ("chain,position,launch,capture,launch_clock,capture_clock,hold_cells,other_buffers,"
          "reached,launch_early_ps,launch_late_ps,capture_early_ps,capture_late_ps,slack_ps,distance_um")

GATE_A = "leaf1;gate:u_a.u_icg;u_clk_gates0;root;port:clk"
GATE_A2 = "leaf2;gate:u_a.u_icg;u_clk_gates0;root;port:clk"
GATE_B = "leaf3;gate:u_b.u_icg;u_clk_gates0;root;port:clk"
BAND_0 = "leaf4;u_clk_band0;root;port:clk"
BAND_1 = "leaf5;u_clk_band1;root;port:clk"
HCLK = "leaf6;port:hclk"


def hop(position, launch_clock, capture_clock, cells, launch_ps, capture_ps):
    if not launch_clock:
        return f"14,{position},scan_in[14],f{position},,{capture_clock},{cells},0,port,,,1,{capture_ps},20.0,"
    return (f"14,{position},f{position - 1},f{position},{launch_clock},{capture_clock},{cells},0,flop,"
            f"{launch_ps},{launch_ps},{capture_ps},{capture_ps},20.0,1.5")


GOOD = [
    HEADER,
    hop(0, "", GATE_A, 1, 0, 100),
    hop(1, GATE_A, GATE_A2, 0, 100, 101),      # same gate, other leaf
    hop(2, GATE_A2, GATE_B, 2, 101, 110),      # two gates on one tap, capture later
    hop(3, GATE_B, BAND_0, 0, 110, 105),       # gate to band on column 0, capture earlier
    hop(4, BAND_0, BAND_0, 0, 105, 105),       # same leaf
    hop(5, BAND_0, BAND_1, 1, 105, 120),       # different columns
    "16,0,scan_in[16],h0,," + HCLK + ",0,0,port,,,1,1,30.0,",
    "16,1,h0,h1," + HCLK + "," + HCLK + ",0,0,flop,1,1,1,1,30.0,1.0",
]


def run(lines):
    with tempfile.NamedTemporaryFile("w", suffix=".csv", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    try:
        result = subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    return result.returncode, result.stdout


def row_of(output, name):
    for line in output.splitlines():
        if line.startswith(name + "  ") or line.startswith(name + " "):
            return line.split()[len(name.split()):]
    return None


def main():
    failures = []

    code, output = run(GOOD)
    if code != 0:
        failures.append(f"good file: exit {code}\n{output}")
    else:
        expected = {
            "scan input port": ("2", "1", "1"),
            "same gate": ("1", "0", "0"),
            "same leaf": ("1", "0", "0"),
            "gates or leaves on one column tap": ("2", "1", "2"),
            "different columns": ("1", "1", "1"),
            "hclk chain": ("1", "0", "0"),
        }
        for name, (hops, with_cells, cells) in expected.items():
            fields = row_of(output, name)
            if fields is None:
                failures.append(f"no line {name!r} in the output")
            elif tuple(fields[:3]) != (hops, with_cells, cells):
                failures.append(f"{name}: {fields[:3]}, expected {(hops, with_cells, cells)}")
        if "group crossings (capture later): 2 hops, 3 hold cells" not in output:
            failures.append("later crossings not 2 hops and 3 cells:\n" + output)
        if "group crossings (capture earlier): 1 hops, 0 hold cells" not in output:
            failures.append("earlier crossings not 1 hop and 0 cells:\n" + output)

    # Inputs that must fail: a changed header, a clock path that ends on no
    # port, a hop that joins two clocks, a number that does not parse
    bad = {
        "header": [HEADER.replace("slack_ps", "slack")] + GOOD[1:],
        "no port": GOOD[:2] + [hop(1, GATE_A, "leaf1;gate:u_a.u_icg", 0, 1, 1)],
        "two clocks": GOOD[:2] + [hop(1, GATE_A, HCLK, 0, 1, 1)],
        "number": GOOD[:2] + [hop(1, GATE_A, GATE_A2, "x", 1, 1)],
        "empty": [HEADER],
    }
    for name, lines in bad.items():
        code, output = run(lines)
        if code == 0 or "FAIL input" not in output:
            failures.append(f"bad input '{name}' passed (exit {code})")

    for failure in failures:
        print("FAIL", failure)
    print("PASS test_scan_hop_classes" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
