#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_sdc_check.py : hand-off SDC against the sign-off SDC, per port
# -----------------------------------------------------------------------------
"""Compare the port times of the layout read with the hand-off SDC against the
same layout read with the sign-off SDC: arrival at every input, at the port
and at the pins it drives, and required time at every output, by clock, side
and edge. Exit 1 on a difference over the tolerance or a time that stands in
one session only, 2 on a table that is missing or cannot be read."""

import argparse
import csv
import os
import sys

COLUMNS = ("port", "group", "direction", "clock", "side", "edge", "arrival_ps", "required_ps", "pin_arrival_ps")


def stop(message):
    print(f"FAIL input: {message}")
    sys.exit(2)


def number(text, path):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        stop(f"{path}: '{text}' is no time")


def read_times(path):
    """{(port, clock, side, edge): {quantity: ps}} of the times that the check reads."""
    if not os.path.isfile(path):
        stop(f"missing {path}")
    times = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if tuple(reader.fieldnames or ()) != COLUMNS:
            stop(f"{path}: columns {reader.fieldnames}, expected {list(COLUMNS)}")
        for row in reader:
            if None in row.values():
                stop(f"{path}: short row {row}")
            key = (row["port"], row["clock"], row["side"], row["edge"])
            if row["direction"] == "out":
                picked = {"required": number(row["required_ps"], path)}
            elif row["direction"] in ("in", "clock"):
                picked = {"arrival": number(row["arrival_ps"], path),
                          "pin arrival": number(row["pin_arrival_ps"], path)}
            else:
                continue
            times[key] = (row["group"], row["direction"], picked)
    if not times:
        stop(f"{path} holds no port time")
    return times


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="folder of the level folders of session tables")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out", help="table to write")
    args = parser.parse_args()

    lines = []
    failures = []
    header = f"{'Level':<13}{'Mode':<7}{'Corner':<8}{'Ports':>7}{'Times':>8}{'Inputs':>10}{'Outputs':>10}  Result"
    lines += [header, "-" * len(header)]
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                stem = f"{mode}_{corner}_ports.tsv"
                layout = read_times(os.path.join(args.dir, level, f"layout_{stem}"))
                handoff = read_times(os.path.join(args.dir, level, f"handoff_{stem}"))
                label = f"{level} {mode} {corner.upper()}"
                worst = {"in": 0.0, "out": 0.0}
                found = []
                compared = 0
                for key in sorted(set(layout) | set(handoff)):
                    if key not in layout or key not in handoff:
                        where = "hand-off" if key in handoff else "sign-off"
                        found.append(f"{label}: {' '.join(key)} timed with the {where} SDC only")
                        continue
                    group, direction, expected = layout[key]
                    side = "out" if direction == "out" else "in"
                    for quantity, value in expected.items():
                        other = handoff[key][2][quantity]
                        if (value is None) != (other is None):
                            found.append(f"{label}: {' '.join(key)} {quantity} {value} against {other}")
                            continue
                        if value is None:
                            continue
                        compared += 1
                        difference = other - value
                        worst[side] = max(worst[side], abs(difference))
                        if abs(difference) > args.tolerance_ps:
                            found.append(f"{label}: {' '.join(key)} {quantity} {other:.4f} ps with the hand-off "
                                         f"SDC, {value:.4f} ps with the sign-off SDC")
                ports = len({key[0] for key in layout})
                result = "FAIL" if found else "pass"
                lines.append(f"{level:<13}{mode:<7}{corner.upper():<8}{ports:>7}{compared:>8}"
                             f"{worst['in']:>10.4f}{worst['out']:>10.4f}  {result}")
                failures += found
    lines.append("")
    lines.append(f"Largest difference in ps, arrival at inputs and required time at outputs; "
                 f"tolerance {args.tolerance_ps:g} ps.")

    for line in lines:
        print(line)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if failures:
        for text in failures[:40]:
            print(f"FAIL {text}")
        if len(failures) > 40:
            print(f"FAIL and {len(failures) - 40} more")
        print(f"FAIL the hand-off SDC differs from the sign-off SDC at {len(failures)} port times")
        sys.exit(1)
    print(f"PASS the hand-off SDC puts the sign-off's delays on every port within {args.tolerance_ps:g} ps")


if __name__ == "__main__":
    main()
