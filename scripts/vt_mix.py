#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_mix.py : SLVT share of cells in a final netlist or DEF
# -----------------------------------------------------------------------------
"""Counts the standard cells of each level by threshold voltage.

The threshold is read from the suffix of the cell's master (_SL, _L or _R).
Fill, decap and tap cells are left out because they hold no transistor that
switches, and hard blocks (the tile at the top) are left out because each
level is counted on its own. Spare cells (instances named spare_c*) are
counted on a line of their own and left out of the share. Exit 1 on a
failed limit, 2 on an input that cannot be read.
"""

import argparse
import re
import sys

SLVT_LIMIT_PCT = 32.0

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
SPARE = re.compile(r"^\\?spare_c")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class InputError(Exception):
    pass


def def_cells(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise InputError("no COMPONENTS section")
    cells = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(cells) != int(match.group(1)):
        raise InputError(f"COMPONENTS declares {match.group(1)} entries, {len(cells)} read")
    return cells


def verilog_cells(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;#]", text)
    if len(modules) != 1:
        raise InputError(f"expected one flat module, found {len(modules)}")
    body = text[text.index("module"):]
    end = body.rfind("endmodule")
    if end < 0:
        raise InputError("no endmodule")
    statements = body[:end].split(";")[1:]
    cells = []
    for statement in statements:
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        if len(words) < 2 or "(" not in statement:
            raise InputError(f"statement not understood: {' '.join(words)[:80]}")
        cells.append((words[1], words[0]))
    return cells


def count(path, blocks):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(str(error))
    if re.search(r"^DESIGN\s", text, re.M):
        cells = def_cells(text)
    else:
        cells = verilog_cells(text)

    counts = {"SL": 0, "L": 0, "R": 0, "physical": 0, "blocks": 0}
    spares = {"SL": 0, "L": 0, "R": 0}
    for name, master in cells:
        if master in blocks:
            counts["blocks"] += 1
            continue
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        match = VT_SUFFIX.search(master)
        if not match:
            raise InputError(f"master without a Vt suffix: {master}")
        if SPARE.match(name):
            spares[match.group(1)] += 1
        else:
            counts[match.group(1)] += 1
    if counts["SL"] + counts["L"] + counts["R"] == 0:
        raise InputError("no standard cells")
    return counts, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("inputs", nargs="+", help="final netlist (.v) or DEF of each level")
    parser.add_argument("--max-slvt-pct", type=float, default=SLVT_LIMIT_PCT)
    parser.add_argument("--block", action="append", default=["galago_tile"],
                        help="master of a hard block, left out of the count")
    args = parser.parse_args()

    failed = False
    print(f"{'input':<40} {'cells':>7} {'SLVT':>7} {'LVT':>7} {'RVT':>5} {'left out':>9} {'SLVT %':>7}")
    for path in args.inputs:
        try:
            counts, spares = count(path, set(args.block))
        except InputError as error:
            print(f"FAIL {path}: {error}")
            sys.exit(2)
        cells = counts["SL"] + counts["L"] + counts["R"]
        share = 100.0 * counts["SL"] / cells
        left_out = counts["physical"] + counts["blocks"]
        print(f"{path:<40} {cells:>7} {counts['SL']:>7} {counts['L']:>7} {counts['R']:>5} "
              f"{left_out:>9} {share:>7.1f}")
        print(f"{'  spare cells, apart':<40} {sum(spares.values()):>7} {spares['SL']:>7} {spares['L']:>7} "
              f"{spares['R']:>5}")
        verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} SLVT share {share:.1f}% of {cells} cells, limit {args.max_slvt_pct:g}% "
              f"({counts['physical']} fill and tap cells, {counts['blocks']} blocks left out)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
