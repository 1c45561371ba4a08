#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_hop_classes.py : scan chain hops by the clock branches they join
# -----------------------------------------------------------------------------
"""Classify the hops written by scripts/scan_hops.tcl by the pair of clock
branches that each one joins, and give for each class the hops, the hold
cells, and the clock arrival of the capture less that of the launch at FF.

    scan_hop_classes.py HOPS.csv [--markdown]

A flop's branch is read from its clock path (nearest cell first):

* its clock gate, the first gate:NAME on the path, if any;
* its leaf, the cell that drives its clock pin;
* at the top, its column, from the column's gate tap or register tap
  (u_clk_gates<c>, u_clk_band<c>); a flop on hclk is in the hclk chain.

Classes: the scan input port to the first flop; the same gate; the same
leaf of ungated flops; different branches (gates or leaves) below one
column tap; different columns; and the hclk chain. A level without column
taps (the tile) has only the first three and 'different branches'.

The arrival difference is taken between the mean of the early and late
arrival at each flop, so that it shows the tree's skew and not the derate.
A group crossing is a hop between two of the stitch's groups: clock gates,
else columns, else leaves, with the hclk chain as one group. The tile's
bins of ungated flops are not in the file, so there each leaf counts as a
group. Crossings are given apart, split by whether the capture's clock
comes later than the launch's.

Every line must parse, or the script fails.
"""

import collections
import csv
import re
import statistics
import sys

COLUMN_TAP = re.compile(r"^u_clk_(gates|band)(\d+)$")
FIELDS = ("chain", "position", "launch", "capture", "launch_clock", "capture_clock",
          "hold_cells", "other_buffers", "reached", "launch_early_ps", "launch_late_ps",
          "capture_early_ps", "capture_late_ps", "slack_ps", "distance_um")
ORDER = ("scan input port", "same gate", "same leaf", "gates or leaves on one column tap",
         "different columns", "different branches", "hclk chain")


def branch(path):
    cells = path.split(";")
    if not cells or not cells[-1].startswith("port:"):
        raise ValueError(f"clock path does not end on a port: {path}")
    gate = next((cell[5:] for cell in cells if cell.startswith("gate:")), None)
    column = None
    for cell in cells:
        match = COLUMN_TAP.match(cell)
        if match:
            column = int(match.group(2))
            break
    return {"port": cells[-1][5:], "gate": gate, "leaf": cells[0], "column": column}


def group(info):
    """The stitch's group: the clock gate, else the column, else the leaf"""
    if info["gate"]:
        return "gate " + info["gate"]
    if info["column"] is not None:
        return f"column {info['column']}"
    return "leaf " + info["leaf"]


def crossings(rows):
    """Hops between two stitch groups, split by the sign of the skew"""
    result = {"capture earlier": [0, 0], "capture later": [0, 0]}
    for row in rows:
        if not row["launch_clock"] or row["class"] == "hclk chain":
            continue
        if group(branch(row["launch_clock"])) == group(branch(row["capture_clock"])):
            continue
        entry = result["capture later" if row["skew_ps"] > 0 else "capture earlier"]
        entry[0] += 1
        entry[1] += row["hold_cells"]
    return result


def classify(row):
    if row["launch_clock"] == "":
        return "scan input port"
    launch, capture = branch(row["launch_clock"]), branch(row["capture_clock"])
    if launch["port"] != capture["port"]:
        raise ValueError(f"hop {row['launch']} -> {row['capture']} joins two clocks")
    if launch["port"] == "hclk":
        return "hclk chain"
    if launch["gate"] and launch["gate"] == capture["gate"]:
        return "same gate"
    if not launch["gate"] and not capture["gate"] and launch["leaf"] == capture["leaf"]:
        return "same leaf"
    if launch["column"] is None and capture["column"] is None:
        return "different branches"
    if launch["column"] == capture["column"]:
        return "gates or leaves on one column tap"
    return "different columns"


def read_hops(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if tuple(reader.fieldnames or ()) != FIELDS:
            raise ValueError(f"{path}: unexpected header {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                row["hold_cells"] = int(row["hold_cells"])
                row["other_buffers"] = int(row["other_buffers"])
                row["slack_ps"] = float(row["slack_ps"])
                row["class"] = classify(row)
                if row["launch_clock"]:
                    launch = (float(row["launch_early_ps"]) + float(row["launch_late_ps"])) / 2
                    capture = (float(row["capture_early_ps"]) + float(row["capture_late_ps"])) / 2
                    row["skew_ps"] = capture - launch
                    row["distance_um"] = float(row["distance_um"])
                else:
                    row["skew_ps"] = None
                    row["distance_um"] = None
            except (KeyError, ValueError) as error:
                raise ValueError(f"{path}:{number}: {error}") from None
            rows.append(row)
    if not rows:
        raise ValueError(f"{path}: no hops")
    return rows


def summary(rows):
    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    lines = []
    for name in ORDER:
        members = by_class.get(name)
        if not members:
            continue
        skews = [row["skew_ps"] for row in members if row["skew_ps"] is not None]
        wires = [row["distance_um"] for row in members if row["distance_um"] is not None]
        lines.append({
            "class": name,
            "hops": len(members),
            "with_cells": sum(1 for row in members if row["hold_cells"] > 0),
            "hold_cells": sum(row["hold_cells"] for row in members),
            "later": sum(1 for value in skews if value > 0),
            "skew_mean": statistics.fmean(skews) if skews else None,
            "skew_min": min(skews) if skews else None,
            "skew_max": max(skews) if skews else None,
            "wire": sum(wires),
        })
    return lines


def main(argv):
    if len(argv) not in (2, 3) or (len(argv) == 3 and argv[2] != "--markdown"):
        print(__doc__.strip())
        return 2
    try:
        rows = read_hops(argv[1])
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 2
    lines = summary(rows)

    def number(value, digits=1):
        return "-" if value is None else f"{value:.{digits}f}"

    header = ("Class", "Hops", "Hops with cells", "Hold cells", "Capture later",
              "Skew mean", "Skew min", "Skew max", "Wire um")
    table = [(line["class"], str(line["hops"]), str(line["with_cells"]), str(line["hold_cells"]),
              str(line["later"]), number(line["skew_mean"]), number(line["skew_min"]),
              number(line["skew_max"]), number(line["wire"], 0)) for line in lines]
    table.append(("total", str(len(rows)), str(sum(l["with_cells"] for l in lines)),
                  str(sum(l["hold_cells"] for l in lines)), str(sum(l["later"] for l in lines)),
                  "", "", "", number(sum(l["wire"] for l in lines), 0)))
    between = crossings(rows)
    notes = [f"group crossings ({name}): {hops} hops, {cells} hold cells"
             for name, (hops, cells) in between.items()]
    if len(argv) == 3:
        print("| " + " | ".join(header) + " |")
        print("|" + "---|" * len(header))
        for entry in table:
            print("| " + " | ".join(entry) + " |")
    else:
        widths = [max(len(header[i]), *(len(entry[i]) for entry in table)) for i in range(len(header))]
        print("  ".join(header[i].ljust(widths[i]) if i == 0 else header[i].rjust(widths[i])
                        for i in range(len(header))))
        for entry in table:
            print("  ".join(entry[i].ljust(widths[i]) if i == 0 else entry[i].rjust(widths[i])
                            for i in range(len(header))))
    print()
    for note in notes:
        print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
