#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# integrator_compare.py : port slack of the views against the layout
# -----------------------------------------------------------------------------
"""Compare the worst slack of each port group of galago_pea, timed from its
LEF and Liberty views as an integrator reads them, with the same group timed
on the routed layout as in the top's sign-off. Setup is compared at SS and
hold at FF. Exit 1 on a difference over the tolerance, 2 on an input that
cannot be read or a layout session that does not reproduce the sign-off."""

import argparse
import collections
import csv
import math
import os
import sys

# Agreement of the layout session with the sign-off's own figures, in ps
SIGNOFF_AGREEMENT_PS = 0.5

CHECKS = (("setup", "ss", "max"), ("hold", "ff", "min"))


def stop(message):
    print(f"FAIL input: {message}")
    sys.exit(2)


def read_rows(path):
    if not os.path.isfile(path):
        stop(f"missing {path}")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_slacks(path):
    slacks = {}
    for row in read_rows(path):
        value = row["slack_ps"]
        slack = None if value == "untimed" else float(value)
        slacks[(row["group"], row["direction"], row["check"])] = (slack, row["startpoint"], row["endpoint"])
    return slacks


def read_members(path):
    if not os.path.isfile(path):
        stop(f"missing {path}")
    members = {}
    with open(path) as handle:
        for line in handle:
            group, direction, port = line.rstrip("\n").split("\t")
            members[port] = (group, direction)
    return members


def signoff_group_slacks(path, members, side):
    """Worst slack of each group among the paths that the sign-off lists, one
    per endpoint. An input whose paths all end where another start is worse
    does not appear there, so an input group's figure is an upper bound."""
    if not os.path.isfile(path):
        stop(f"missing {path}")
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            slack_ps = 1000.0 * float(fields[4])
            end, start = fields[5], fields[6]
            for port in (start, end):
                if port in members:
                    key = members[port]
                    worst[key] = min(worst.get(key, math.inf), slack_ps)
    return worst


def figure(value):
    return "untimed" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="folder of the four session tables")
    parser.add_argument("--signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out", help="comparison table to write")
    args = parser.parse_args()

    lines = []
    findings = []
    disagreements = []
    table = collections.OrderedDict()
    for check, corner, side in CHECKS:
        views = read_slacks(os.path.join(args.dir, f"views_{corner}.tsv"))
        layout = read_slacks(os.path.join(args.dir, f"layout_{corner}.tsv"))
        members = read_members(os.path.join(args.dir, f"layout_{corner}_ports.tsv"))
        signoff = signoff_group_slacks(
            os.path.join(args.signoff, "timing", "func", corner.upper(), "sta.tsv"), members, side)

        for (group, direction, row_check), (layout_slack, _, _) in layout.items():
            if row_check != check:
                continue
            view_slack = views.get((group, direction, check), (None,))[0]
            listed = signoff.get((group, direction))
            if layout_slack is not None and listed is not None:
                exact = direction == "out"
                off = layout_slack - listed
                if (exact and abs(off) > SIGNOFF_AGREEMENT_PS) or (not exact and off > SIGNOFF_AGREEMENT_PS):
                    disagreements.append(f"{group} {direction} {check}: layout {layout_slack:.1f} ps, "
                                         f"sign-off lists {listed:.1f} ps")
            if view_slack is None or layout_slack is None:
                difference = None
                over = (view_slack is None) != (layout_slack is None)
            else:
                difference = view_slack - layout_slack
                over = abs(difference) > args.tolerance_ps
            table.setdefault((group, direction), {})[check] = (view_slack, layout_slack, difference, over)
            if over:
                findings.append(f"{group} {direction} {check} at {corner.upper()}: views {figure(view_slack)} ps, "
                                f"layout {figure(layout_slack)} ps")

    header = (f"{'Group':<8}{'Dir':<5}{'Setup SS views':>16}{'layout':>10}{'diff':>9}"
              f"{'Hold FF views':>16}{'layout':>10}{'diff':>9}")
    lines.append(header)
    lines.append("-" * len(header))
    for (group, direction), checks in table.items():
        cells = []
        for check, _, _ in CHECKS:
            view_slack, layout_slack, difference, over = checks[check]
            mark = "*" if over else " "
            diff_text = "-" if difference is None else f"{difference:+.1f}"
            cells.append(f"{figure(view_slack):>16}{figure(layout_slack):>10}{diff_text:>8}{mark}")
        lines.append(f"{group:<8}{direction:<5}" + "".join(cells))
    lines.append("")
    lines.append(f"Slack in ps. diff = views - layout; * over the tolerance of {args.tolerance_ps:g} ps.")

    for line in lines:
        print(line)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if disagreements:
        for text in disagreements:
            print(f"FAIL layout session against the sign-off: {text}")
        sys.exit(2)
    print(f"layout session agrees with the sign-off's listed paths within {SIGNOFF_AGREEMENT_PS} ps")
    if findings:
        for text in findings:
            print(f"FAIL {text}")
        print(f"FAIL {len(findings)} of {2 * len(table)} group checks differ by more than {args.tolerance_ps:g} ps")
        sys.exit(1)
    print(f"PASS every group within {args.tolerance_ps:g} ps")


if __name__ == "__main__":
    main()
