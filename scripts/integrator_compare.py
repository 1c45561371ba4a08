#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# integrator_compare.py : port slack of the views against the layout
# -----------------------------------------------------------------------------
"""Compare one level's port groups timed from its LEF and Liberty views, as an
integrator reads them with the hand-off SDC, with the same groups on the
routed layout timed as in the level's sign-off. Both sessions must put the
same times on the block's pins, counted from the block's clock pin. The views
may be pessimistic but never optimistic. Exit 1 on a check that fails, 2 on a
table that is missing or cannot be read, or a layout session that does not
reproduce the sign-off's own slack."""

import argparse
import csv
import math
import os
import sys

# Agreement of the layout session with the sign-off's own figures, in ps
SIGNOFF_AGREEMENT_PS = 0.5

CHECKS = (("setup", "ss", "max"), ("hold", "ff", "min"), ("setup", "tt", "max"))
PORT_COLUMNS = ("port", "group", "direction", "clock", "side", "edge", "arrival_ps", "required_ps",
                "pin_arrival_ps")


def stop(message):
    print(f"FAIL input: {message}")
    sys.exit(2)


def read_rows(path, columns=None):
    if not os.path.isfile(path):
        stop(f"missing {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if columns and tuple(reader.fieldnames or ()) != columns:
            stop(f"{path}: columns {reader.fieldnames}, expected {list(columns)}")
        rows = list(reader)
    if not rows:
        stop(f"{path} is empty")
    for row in rows:
        if None in row.values():
            stop(f"{path}: short row {row}")
    return rows


def number(text, path):
    if text in ("-", "untimed"):
        return None
    try:
        return float(text)
    except ValueError:
        stop(f"{path}: '{text}' is no time")


def read_slacks(path):
    slacks = {}
    for row in read_rows(path):
        slacks[(row["group"], row["direction"], row["check"])] = number(row["slack_ps"], path)
    return slacks


def read_ports(path):
    """Times at the block's pins counted from the clock pin, and each port's group."""
    rows = read_rows(path, PORT_COLUMNS)
    clock_pin = {}
    for row in rows:
        if row["direction"] == "clock" and row["clock"] == row["port"]:
            clock_pin[(row["clock"], row["side"])] = number(row["pin_arrival_ps"], path)
        elif row["direction"] == "clock" and row["clock"] == f"{row['port']}/fall":
            clock_pin[(row["clock"], row["side"])] = number(row["pin_arrival_ps"], path)
    times = {}
    members = {}
    for row in rows:
        if row["direction"] not in ("in", "out"):
            continue
        members[row["port"]] = (row["group"], row["direction"])
        reference = clock_pin.get((row["clock"], row["side"]))
        if reference is None:
            stop(f"{path}: no arrival at the clock pin of {row['clock']} for {row['port']}")
        quantity = "pin_arrival_ps" if row["direction"] == "in" else "required_ps"
        value = number(row[quantity], path)
        key = (row["port"], row["clock"], row["side"], row["edge"])
        times[key] = (row["group"], row["direction"], None if value is None else value - reference)
    return times, members, clock_pin


def signoff_group_slacks(path, members, side):
    """Worst slack of each group among the paths that the sign-off lists, one
    per endpoint. An input whose paths all end where another start is worse
    does not appear there, so an input group's figure is an upper bound."""
    if not os.path.isfile(path):
        stop(f"missing {path}")
    worst = {}
    listed = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7 or fields[1] != side:
                continue
            listed += 1
            slack_ps = 1000.0 * float(fields[4])
            end, start = fields[5], fields[6]
            for port in (start, end):
                if port in members:
                    key = members[port]
                    worst[key] = min(worst.get(key, math.inf), slack_ps)
    if listed == 0:
        stop(f"{path} lists no {side} slack")
    return worst


def figure(value):
    return "untimed" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="folder of the level's session tables")
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--tolerance-ps", type=float, required=True,
                        help="views' slack over the layout's that fails")
    parser.add_argument("--pessimism-bound-ps", type=float, required=True,
                        help="views' slack under the layout's that fails")
    parser.add_argument("--time-tolerance-ps", type=float, required=True,
                        help="difference of pin times from the clock pin that fails")
    parser.add_argument("--out", help="comparison table to write")
    args = parser.parse_args()

    lines = []
    findings = []
    pessimism = []
    disagreements = []
    judged = 0
    unloaded = set()
    for mode in args.modes:
        table = {}
        spread = {}
        clock_lines = []
        for check, corner, side in CHECKS:
            stem = f"{mode}_{corner}"
            views = read_slacks(os.path.join(args.dir, f"views_{stem}_groups.tsv"))
            layout = read_slacks(os.path.join(args.dir, f"layout_{stem}_groups.tsv"))
            view_times, _, view_clock = read_ports(os.path.join(args.dir, f"views_{stem}_ports.tsv"))
            layout_times, members, layout_clock = read_ports(os.path.join(args.dir, f"layout_{stem}_ports.tsv"))
            signoff = signoff_group_slacks(
                os.path.join(args.signoff, "timing", mode, corner.upper(), "sta.tsv"), members, side)

            # Times at the pins, from the clock pin
            for key in sorted(set(view_times) | set(layout_times)):
                if key not in view_times or key not in layout_times:
                    where = "views" if key in view_times else "layout"
                    findings.append(f"{mode} {corner.upper()}: {' '.join(key)} timed in the {where} only")
                    continue
                group, direction, view_value = view_times[key]
                layout_value = layout_times[key][2]
                if layout_value is None and direction == "in":
                    # The port drives no cell of the layout, so there is no
                    # pin time to compare. Its group's slack still is.
                    unloaded.add((mode, key[0]))
                    continue
                if (view_value is None) != (layout_value is None):
                    findings.append(f"{mode} {corner.upper()}: {' '.join(key)} {figure(view_value)} in the views, "
                                    f"{figure(layout_value)} in the layout")
                    continue
                if view_value is None:
                    continue
                cell = spread.setdefault((group, direction), {}).setdefault(corner, [0.0, ""])
                difference = view_value - layout_value
                if abs(difference) > abs(cell[0]):
                    cell[0], cell[1] = difference, key[0]
            for clock_key in sorted(layout_clock):
                if clock_key[1] == side and clock_key in view_clock:
                    clock_lines.append(f"{mode} {corner.upper()} {clock_key[0]:<9} {side}: clock pin "
                                       f"{figure(view_clock[clock_key])} ps in the views, "
                                       f"{figure(layout_clock[clock_key])} ps in the layout")

            # Slack of each group
            for (group, direction, row_check), layout_slack in layout.items():
                if row_check != check:
                    continue
                if (group, direction, check) not in views:
                    stop(f"views_{stem}_groups.tsv has no {group} {direction} {check}")
                view_slack = views[(group, direction, check)]
                listed = signoff.get((group, direction))
                if layout_slack is not None and listed is not None:
                    judged += 1
                    exact = direction == "out"
                    off = layout_slack - listed
                    if (exact and abs(off) > SIGNOFF_AGREEMENT_PS) or (not exact and off > SIGNOFF_AGREEMENT_PS):
                        disagreements.append(f"{mode} {group} {direction} {check} at {corner.upper()}: layout "
                                             f"{layout_slack:.1f} ps, sign-off lists {listed:.1f} ps")
                mark = " "
                difference = None
                if view_slack is None or layout_slack is None:
                    if (view_slack is None) != (layout_slack is None):
                        mark = "*"
                        findings.append(f"{mode} {group} {direction} {check} at {corner.upper()}: views "
                                        f"{figure(view_slack)}, layout {figure(layout_slack)}")
                else:
                    difference = view_slack - layout_slack
                    if difference > args.tolerance_ps:
                        mark = "*"
                        findings.append(f"{mode} {group} {direction} {check} at {corner.upper()}: views "
                                        f"{view_slack:.1f} ps, layout {layout_slack:.1f} ps, "
                                        f"{difference:+.1f} ps optimistic")
                    elif difference < -args.pessimism_bound_ps:
                        mark = "*"
                        findings.append(f"{mode} {group} {direction} {check} at {corner.upper()}: views "
                                        f"{view_slack:.1f} ps, layout {layout_slack:.1f} ps, "
                                        f"{difference:+.1f} ps pessimistic, beyond {args.pessimism_bound_ps:g} ps")
                    elif difference < -args.tolerance_ps:
                        mark = "p"
                        pessimism.append(f"{mode} {group} {direction} {check} at {corner.upper()}: "
                                         f"{difference:+.1f} ps")
                table.setdefault((group, direction), {})[(check, corner)] = (view_slack, layout_slack,
                                                                             difference, mark)

        header = f"{'Group':<9}{'Dir':<5}" + "".join(
            f"{f'{check.title()} {corner.upper()} views':>17}{'layout':>9}{'diff':>8} " for check, corner, _ in CHECKS)
        lines += [f"{args.level}, {mode} mode: port slack (ps)", header, "-" * len(header)]
        for (group, direction), checks in table.items():
            cells = []
            for check, corner, _ in CHECKS:
                view_slack, layout_slack, difference, mark = checks[(check, corner)]
                diff_text = "-" if difference is None else f"{difference:+.1f}"
                cells.append(f"{figure(view_slack):>17}{figure(layout_slack):>9}{diff_text:>8}{mark}")
            lines.append(f"{group:<9}{direction:<5}" + "".join(cells))
        lines.append("")

        header = f"{'Group':<9}{'Dir':<5}" + "".join(f"{corner.upper():>9}" for _, corner, _ in CHECKS) + "  Port"
        lines += [f"{args.level}, {mode} mode: largest difference of pin times from the clock pin, "
                  f"views - layout (ps)", header, "-" * len(header)]
        for (group, direction), corners in sorted(spread.items()):
            cells = []
            worst_port = ""
            worst = 0.0
            for _, corner, _ in CHECKS:
                difference, port = corners.get(corner, [0.0, ""])
                over = abs(difference) > args.time_tolerance_ps
                cells.append(f"{difference:>+8.3f}{'*' if over else ' '}")
                if over:
                    findings.append(f"{mode} {group} {direction} at {corner.upper()}: pin time of {port} "
                                    f"{difference:+.3f} ps from the layout's, over {args.time_tolerance_ps:g} ps")
                if abs(difference) >= abs(worst):
                    worst, worst_port = difference, port
            lines.append(f"{group:<9}{direction:<5}" + "".join(cells) + f"  {worst_port}")
        lines += [""] + clock_lines + [""]

    lines.append(f"diff = views - layout. * fails: slack over +{args.tolerance_ps:g} ps or under "
                 f"-{args.pessimism_bound_ps:g} ps, pin time beyond {args.time_tolerance_ps:g} ps. "
                 f"p: pessimism beyond {args.tolerance_ps:g} ps.")

    for line in lines:
        print(line)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if disagreements:
        for text in disagreements:
            print(f"FAIL layout session against the sign-off: {text}")
        sys.exit(2)
    if judged == 0:
        stop("no port group of the layout session is listed in the sign-off's slack")
    print(f"layout session agrees with the sign-off's listed paths within {SIGNOFF_AGREEMENT_PS} ps "
          f"({judged} group checks listed)")
    if unloaded:
        names = sorted({port for _, port in unloaded})
        print(f"{len(names)} inputs drive no cell of the layout and have no pin time: "
              f"{' '.join(names[:12])}{' ...' if len(names) > 12 else ''}")
    for text in pessimism:
        print(f"pessimism {text}")
    if findings:
        for text in findings[:60]:
            print(f"FAIL {text}")
        if len(findings) > 60:
            print(f"FAIL and {len(findings) - 60} more")
        print(f"FAIL {args.level}: {len(findings)} findings")
        sys.exit(1)
    print(f"PASS {args.level}: no views' slack over the layout's by more than {args.tolerance_ps:g} ps, "
          f"none under by more than {args.pessimism_bound_ps:g} ps, pin times within {args.time_tolerance_ps:g} ps")


if __name__ == "__main__":
    main()
