#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_output_driver.py : output driver check on good and faulty netlists
# -----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "output_driver_check.py"
TILE_LEF = ROOT / "build" / "galago_tile" / "views" / "galago_tile.lef"
KIT = Path(os.environ.get("ASAP7_DIR") or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
KIT_VTS = ("L", "SL", "R")
KIT_LIB_GROUPS = (("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
                  ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib"))


# =============================================================================
# Small cell library
# =============================================================================

def lef_macro(name, macro_class, pins):
    lines = [f"MACRO {name}", f"  CLASS {macro_class} ;"]
    for pin, direction in pins + [("VDD", "INOUT"), ("VSS", "INOUT")]:
        use = {"VDD": "POWER", "VSS": "GROUND"}.get(pin, "SIGNAL")
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M1 ;", "        RECT 0 0 0.1 0.1 ;", "    END", f"  END {pin}"]
    lines += ["  OBS", "    LAYER M1 ;", "      RECT 0 0 1 1 ;", "  END", f"END {name}", ""]
    return "\n".join(lines)


CELL_LEF = "VERSION 5.8 ;\n# small library for the check's own tests\n\n" + "".join([
    lef_macro("BUFX1", "CORE", [("A", "INPUT"), ("Y", "OUTPUT")]),
    lef_macro("INVX1", "CORE", [("A", "INPUT"), ("Y", "OUTPUT")]),
    lef_macro("NOR2X1", "CORE", [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")]),
    lef_macro("TIELOX1", "CORE TIELOW", [("L", "OUTPUT")]),
    lef_macro("DFFX1", "CORE", [("CLK", "INPUT"), ("D", "INPUT"), ("Q", "OUTPUT"), ("QN", "OUTPUT")]),
    lef_macro("DHLX1", "CORE", [("CLK", "INPUT"), ("D", "INPUT"), ("Q", "OUTPUT")]),
    lef_macro("MYSTERYX1", "CORE", [("A", "INPUT"), ("Y", "OUTPUT")]),
]) + "END LIBRARY\n"

BLOCK_LEF = "VERSION 5.8 ;\n\n" + lef_macro(
    "tilex", "BLOCK", [("data_in[1]", "INPUT"), ("data_in[0]", "INPUT"),
                       ("data_out[1]", "OUTPUT"), ("data_out[0]", "OUTPUT")]) + "END LIBRARY\n"


def liberty_cell(name, pins, extra=""):
    text = [f"  cell ({name}) {{", "    area : 1.0 ;",
            "    pg_pin (VDD) { pg_type : primary_power ; voltage_name : \"VDD\" ; }",
            "    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : \"VSS\" ; }"]
    for pin, direction, function in pins:
        text.append(f"    pin ({pin}) {{")
        text.append(f"      direction : {direction} ;")
        if function is not None:
            text.append(f"      function : \"{function}\" ;")
            text += ["      timing () {", "        related_pin : \"A\" ;",
                     "        cell_rise (delay_template) {", "          index_1 (\"5, 10\") ;",
                     "          values (\"10.0, 12.0\", \\", "                  \"11.0, 13.0\") ;",
                     "        }", "      }"]
        text.append("    }")
    if extra:
        text.append(extra)
    text.append("  }")
    return "\n".join(text) + "\n"


COMBINATIONAL_LIB = ("library (small_comb) {\n  /* buffers, inverters and gates */\n"
                     "  delay_model : table_lookup ;\n"
                     + liberty_cell("BUFX1", [("A", "input", None), ("Y", "output", "A")])
                     + liberty_cell("INVX1", [("A", "input", None), ("Y", "output", "A'")])
                     + liberty_cell("NOR2X1", [("A", "input", None), ("B", "input", None),
                                               ("Y", "output", "!(A + B)")])
                     + liberty_cell("TIELOX1", [("L", "output", "0")])
                     + "}\n")

SEQUENTIAL_LIB = ("library (small_seq) {\n  delay_model : table_lookup ;\n"
                  + liberty_cell("DFFX1", [("CLK", "input", None), ("D", "input", None),
                                           ("Q", "output", "IQ"), ("QN", "output", "IQN")],
                                 "    ff (IQ,IQN) {\n      clocked_on : \"CLK\" ;\n      next_state : \"D\" ;\n    }")
                  + liberty_cell("DHLX1", [("CLK", "input", None), ("D", "input", None), ("Q", "output", "IQ")],
                                 "    latch (IQ,IQN) {\n      enable : \"CLK\" ;\n      data_in : \"D\" ;\n    }")
                  + "}\n")


# =============================================================================
# Synthetic netlists
# =============================================================================

def netlist(body, ports="irq", outputs=" output irq;\n", before=""):
    return (f"{before}module top (clk, in_a, {ports});\n input clk;\n input in_a;\n{outputs}"
            f" wire n1;\n wire n2;\n wire n3;\n\n{body}endmodule\n")


FLOP = " DFFX1 u_flag (.CLK(clk),\n    .D(in_a),\n    .QN(n1));\n"
OTHER_MODULE = "`timescale 1ns/1ps\nmodule unused (a, y);\n input a;\n output y;\n assign y = ~a;\nendmodule\n\n"

# name, netlist, ports, exit code, text of the last line
CASES = [
    ("flop, inverter, buffer",
     netlist(FLOP + " INVX1 u_inv (.A(n1),\n    .Y(n2));\n BUFX1 u_buf (.A(n2),\n    .Y(irq));\n"),
     ["irq"], 0, "OUTPUT DRIVER PASS irq: register u_flag through 2 buffers/inverters"),
    ("escaped names, bus port, assign alias, comments, other module",
     netlist(" // status register\n DFFX1 \\u_regs.done_q  (.CLK(clk), .D(in_a), .Q(n1), .QN());\n"
             " /* straight out */\n assign status[1] = n1;\n"
             " BUFX1 \\u_out.status[0]  (.A(n1), .Y(status[0]));\n",
             ports="status", outputs=" output [1:0] status;\n", before=OTHER_MODULE),
     ["status"], 0, "OUTPUT DRIVER PASS: 2 of 2 ports pass"),
    ("gate in the chain",
     netlist(FLOP + " NOR2X1 u_nor (.A(n1),\n    .B(in_a),\n    .Y(n2));\n BUFX1 u_buf (.A(n2),\n    .Y(irq));\n"),
     ["irq"], 1, 'n2 is driven by the gate u_nor (NOR2X1, Y = "!(A + B)")'),
    ("undriven net",
     netlist(FLOP + " BUFX1 u_buf (.A(n3),\n    .Y(irq));\n"),
     ["irq"], 1, "n3 is undriven"),
    ("open buffer input",
     netlist(FLOP + " BUFX1 u_buf (.A(),\n    .Y(irq));\n"),
     ["irq"], 1, "input A of u_buf (BUFX1) is open"),
    ("port to port feedthrough",
     netlist(FLOP + " assign irq = in_a;\n"),
     ["irq"], 1, "comes straight from the input port in_a"),
    ("constant by assign",
     netlist(" assign irq = 1'b0;\n"),
     ["irq"], 1, "irq is tied to 1'b0"),
    ("tie cell",
     netlist(" TIELOX1 u_tie (.L(n1));\n BUFX1 u_buf (.A(n1),\n    .Y(irq));\n"),
     ["irq"], 1, 'driven by the constant u_tie (TIELOX1, L = "0")'),
    ("macro pin",
     netlist(" tilex \\g_tile[0].u_tile  (.data_in({in_a,\n    clk}),\n    .data_out({n1,\n    n2}));\n"
             " BUFX1 u_buf (.A(n2),\n    .Y(irq));\n"),
     ["irq"], 1, "n2 is driven by pin data_out[0] of the macro \\g_tile[0].u_tile (tilex)"),
    ("latch",
     netlist(" DHLX1 u_latch (.CLK(clk),\n    .D(in_a),\n    .Q(irq));\n"),
     ["irq"], 1, "driven by the latch u_latch"),
    ("two drivers",
     netlist(FLOP + " BUFX1 u_buf0 (.A(n1),\n    .Y(irq));\n BUFX1 u_buf1 (.A(n1),\n    .Y(irq));\n"),
     ["irq"], 1, "irq has 2 drivers"),
    ("inverter loop",
     netlist(" INVX1 u_inv0 (.A(n1),\n    .Y(n2));\n INVX1 u_inv1 (.A(n2),\n    .Y(n1));\n"
             " BUFX1 u_buf (.A(n2),\n    .Y(irq));\n"),
     ["irq"], 1, "combinational loop"),
    ("one of two ports fails",
     netlist(FLOP + " BUFX1 u_buf (.A(n1),\n    .Y(irq));\n assign hresp = in_a;\n",
             ports="irq, hresp", outputs=" output irq;\n output hresp;\n"),
     ["irq", "hresp"], 1, "OUTPUT DRIVER FAIL: 1 of 2 ports pass"),
    ("unknown cell",
     netlist(FLOP + " XYZZYX1 u_odd (.A(n1),\n    .Y(irq));\n"),
     ["irq"], 2, "unknown cell XYZZYX1 (instance u_odd): no LEF macro"),
    ("cell without Liberty",
     netlist(FLOP + " MYSTERYX1 u_odd (.A(n1),\n    .Y(irq));\n"),
     ["irq"], 2, "unknown cell MYSTERYX1 (instance u_odd): no Liberty cell"),
    ("unparsed line",
     netlist(FLOP + " always @(posedge clk) n2 <= n1;\n BUFX1 u_buf (.A(n1),\n    .Y(irq));\n"),
     ["irq"], 2, "line 12: cannot parse 'always'"),
    ("wire with a value",
     netlist(FLOP + " wire n4 = n1;\n BUFX1 u_buf (.A(n4),\n    .Y(irq));\n"),
     ["irq"], 2, "expected ';', found '='"),
    ("port that is an input",
     netlist(FLOP + " BUFX1 u_buf (.A(n1),\n    .Y(irq));\n"),
     ["in_a"], 2, "in_a is an input port, not an output"),
    ("missing netlist", None, ["irq"], 2, "cannot read"),
]


# =============================================================================
# Release netlist and its rewired copy
# =============================================================================

def rewire(text):
    """Drive net3356 from the spare flop's QN and leave the NOR2 output on a
    net of its own, as the metal-only change does."""
    spare = re.search(r"SDFHx1_ASAP7_75t_L spare_c00_sdfh0 \(([^;]*)\);", text)
    if spare is None or ".QN(" in spare.group(1):
        raise ValueError("spare_c00_sdfh0 missing, or its QN already connected")
    text, count = re.subn(r"(NOR2x1_ASAP7_75t_L _18736_ \([^;]*?\.Y\()net3356\)", r"\1net3356_open)", text)
    if count != 1:
        raise ValueError(f"_18736_ .Y(net3356) found {count} times")
    text, count = re.subn(r"(SDFHx1_ASAP7_75t_L spare_c00_sdfh0 \([^;]*)\);", r"\1,\n    .QN(net3356));", text)
    if count != 1:
        raise ValueError(f"spare_c00_sdfh0 found {count} times")
    text, count = re.subn(r"^ wire net3356;$", " wire net3356;\n wire net3356_open;", text, flags=re.M)
    if count != 1:
        raise ValueError(f"wire net3356 declared {count} times")
    return text


def kit_views():
    lefs = [KIT / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in KIT_VTS]
    libs = [KIT / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{vt}VT_TT_nldm_{date}{suffix}"
            for vt in KIT_VTS for group, date, suffix in KIT_LIB_GROUPS]
    present = [path for path in lefs if path.is_file()]
    missing = [str(path) for path in (lefs[:2] + [TILE_LEF]) if not path.is_file()]
    missing += [str(path) for path in libs if "_RVT_" not in path.name and not path.is_file()]
    libs = [path for path in libs if path.is_file()]
    return present + [TILE_LEF], libs, missing


# =============================================================================
# Runs
# =============================================================================

def run_check(netlist_path, top, ports, lefs, libs):
    command = [sys.executable, str(CHECK), str(netlist_path), "--top", top]
    for port in ports:
        command += ["--port", port]
    command += ["--lef"] + [str(path) for path in lefs] + ["--liberty"] + [str(path) for path in libs]
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    seconds = time.monotonic() - start
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else "", seconds, result.stdout + result.stderr


def judge(name, outcome, code, text):
    returned, last, seconds, output = outcome
    good = returned == code and last.startswith("OUTPUT DRIVER") and text in last
    print(f"{'PASS' if good else 'FAIL'}  {name}: exit {returned}, {seconds:.1f} s")
    print(f"      {last}")
    if not good:
        print(f"      expected exit {code} and '{text}'")
        for line in output.splitlines()[-12:]:
            print(f"      | {line}")
    return good


def main():
    parser = argparse.ArgumentParser(description="Output driver check on synthetic netlists and the release netlist.")
    parser.add_argument("netlist", nargs="?", help="routed netlist of galago_pea before the irq change")
    parser.add_argument("--synthetic-only", action="store_true")
    arguments = parser.parse_args()

    results = []
    with tempfile.TemporaryDirectory(prefix="output_driver_") as folder:
        folder = Path(folder)
        cell_lef = folder / "cells.lef"
        block_lef = folder / "tilex.lef"
        comb_lib = folder / "small_comb.lib.gz"
        seq_lib = folder / "small_seq.lib"
        cell_lef.write_text(CELL_LEF)
        block_lef.write_text(BLOCK_LEF)
        comb_lib.write_bytes(gzip.compress(COMBINATIONAL_LIB.encode()))
        seq_lib.write_text(SEQUENTIAL_LIB)

        # Synthetic cases
        for number, (name, text, ports, code, expected) in enumerate(CASES):
            path = folder / f"case{number:02d}.v"
            if text is not None:
                path.write_text(text)
            outcome = run_check(path, "top", ports, [cell_lef, block_lef], [comb_lib, seq_lib])
            results.append(judge(name, outcome, code, expected))

        if arguments.synthetic_only:
            print("release netlist cases skipped (--synthetic-only)")
        else:
            lefs, libs, missing = kit_views()
            release = Path(arguments.netlist) if arguments.netlist else None
            if release is None or not release.is_file():
                print(f"FAIL  release netlist: {f'{release} not found' if release else 'no netlist given'}")
                results.append(False)
            elif missing:
                print(f"FAIL  release netlist: views missing: {', '.join(missing)}")
                results.append(False)
            else:
                outcome = run_check(release, "galago_pea", ["irq"], lefs, libs)
                results.append(judge(f"release netlist {release}", outcome, 1,
                                     'net3356 is driven by the gate _18736_ (NOR2x1_ASAP7_75t_L, Y = "(!A * !B)")'))
                try:
                    rewired = folder / "final_rewired.v"
                    rewired.write_text(rewire(release.read_text()))
                except ValueError as error:
                    print(f"FAIL  rewired copy: {error}")
                    results.append(False)
                else:
                    outcome = run_check(rewired, "galago_pea", ["irq"], lefs, libs)
                    results.append(judge("release netlist, irq rewired to spare_c00_sdfh0 QN", outcome, 0,
                                         "OUTPUT DRIVER PASS irq: register spare_c00_sdfh0 "
                                         "through 2 buffers/inverters"))

    passed = sum(results)
    print(f"test_output_driver: {passed} of {len(results)} cases as expected")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
