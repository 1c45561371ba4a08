#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_sdc.py : stand-alone hand-off SDC from the sign-off SDC
# -----------------------------------------------------------------------------
"""Write the hand-off SDC of one level and mode from the project's SDC and the
port delay calls that the layout session of each corner recorded. The helper's
source line and the reference lookups are dropped, and every delay that counts
from a reference register counts from that register's clock arrival, written
as a number for each corner. Exit 2 on an input that cannot be translated."""

import argparse
import csv
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
DELAY_COMMANDS = ("set_input_delay", "set_output_delay")
LOOKUP = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
HELPER = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
CLOCK_NAME = re.compile(r"^\s*create_clock\b.*\s-name\s+(\S+)")


def stop(message):
    print(f"FAIL input: {message}")
    sys.exit(2)


def words(line):
    """Spans of the Tcl words of one complete command line."""
    spans = []
    depth = 0
    quoted = False
    start = None
    for at, char in enumerate(line):
        if start is None:
            if char.isspace():
                continue
            start = at
        if char == "\\":
            stop(f"escaped character in '{line.strip()}'")
        if char == '"' and depth == 0:
            quoted = not quoted
        elif char in "{[" and not quoted:
            depth += 1
        elif char in "}]" and not quoted:
            depth -= 1
        elif char.isspace() and depth == 0 and not quoted:
            spans.append((start, at))
            start = None
    if start is not None:
        spans.append((start, len(line)))
    if depth != 0 or quoted:
        stop(f"unbalanced command '{line.strip()}'")
    return spans


def read_calls(path, sdc_path):
    if not os.path.isfile(path):
        stop(f"missing {path}")
    calls = {}
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        stop(f"{path} records no port delay")
    for row in rows:
        if None in row.values() or None in row:
            stop(f"{path}: unreadable row {row}")
        if os.path.realpath(row["file"]) != os.path.realpath(sdc_path):
            stop(f"{path}: {row['command']} from {row['file']}:{row['line']}, outside {sdc_path}")
        line = int(row["line"])
        calls.setdefault(line, []).append(row)
    return calls


def references(calls, path):
    """The one reference register of each clock, with its late and early arrival."""
    found = {}
    for rows in calls.values():
        for row in rows:
            if row["reference"] == "-":
                continue
            entry = (row["reference"], row["late_ps"], row["early_ps"])
            if found.setdefault(row["clock"], entry) != entry:
                stop(f"{path}: clock {row['clock']} counts from two reference registers, "
                     f"{found[row['clock']][0]} and {row['reference']}")
    return found


def rewrite(line, number, rows, lookups):
    """The hand-off lines that stand for one delay call of the project's SDC."""
    spans = words(line)
    command = line[spans[0][0]:spans[0][1]]
    if command not in DELAY_COMMANDS or any(row["command"] != command for row in rows):
        stop(f"line {number}: recorded calls do not match '{line.strip()}'")
    clocks = {row["clock"] for row in rows}
    if len(clocks) != 1:
        stop(f"line {number}: one line sets delays on several clocks {sorted(clocks)}")
    clock = clocks.pop()
    referenced = {row["reference"] != "-" for row in rows}
    if len(referenced) != 1:
        stop(f"line {number}: counts from a reference register at some calls only")
    referenced = referenced.pop()

    pieces = [None] * len(spans)
    value_at = None
    sides = []
    index = 0
    while index < len(spans):
        word = line[spans[index][0]:spans[index][1]]
        if index == 0:
            pieces[index] = word
        elif word.startswith("{*}$"):
            if lookups.get(word[4:]) != clock:
                stop(f"line {number}: {word} is no reference lookup of clock {clock}")
            pieces[index] = f"-clock {clock}"
        elif word == "-reference_pin":
            index += 1
        elif word == "-clock":
            pieces[index] = word
            index += 1
            pieces[index] = line[spans[index][0]:spans[index][1]]
        elif word in ("-max", "-min"):
            sides.append(word[1:])
            pieces[index] = word
        elif word == "-add_delay":
            pieces[index] = word
        elif word.startswith("-") and not re.fullmatch(r"-[0-9.]+", word):
            stop(f"line {number}: option {word} of '{line.strip()}' is not carried")
        else:
            if value_at is None:
                value_at = index
            pieces[index] = word
        index += 1
    if value_at is None:
        stop(f"line {number}: no delay value in '{line.strip()}'")
    recorded_sides = sorted({row["side"] for row in rows})
    if sorted(sides or ["max", "min"]) != recorded_sides:
        stop(f"line {number}: sides {recorded_sides} recorded, '{line.strip()}' reads otherwise")

    value = line[spans[value_at][0]:spans[value_at][1]]
    sign = "+" if command == "set_input_delay" else "-"
    emitted = []
    for side in (sides or ["max", "min"]):
        parts = list(pieces)
        if referenced:
            table = "reference_late" if side == "max" else "reference_early"
            parts[value_at] = f"[expr {{{value} {sign} ${table}({clock})}}]"
        if not sides:
            parts[value_at] = f"-{side} {parts[value_at]}"
        text = line[:spans[0][0]]
        previous = None
        for index, (start, end) in enumerate(spans):
            if parts[index] is None:
                previous = end
                continue
            gap = line[previous:start] if previous is not None else ""
            if index > 0 and not gap:
                gap = " "
            text += gap + parts[index]
            previous = end
        emitted.append(text.rstrip())
    return emitted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="the project's SDC of this level and mode")
    parser.add_argument("--out", required=True, help="hand-off SDC to write")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, metavar="TSV",
                            help=f"delay calls recorded by the layout session at {corner.upper()}")
    args = parser.parse_args()

    if not os.path.isfile(args.sdc):
        stop(f"missing {args.sdc}")
    with open(args.sdc) as handle:
        lines = handle.read().split("\n")

    calls = {corner: read_calls(getattr(args, corner), args.sdc) for corner in CORNERS}
    shape = {corner: {line: sorted((row["command"], row["clock"], row["side"], row["value"],
                                    row["add_delay"], row["ports"]) for row in rows)
                      for line, rows in calls[corner].items()} for corner in CORNERS}
    for corner in CORNERS[1:]:
        if shape[corner] != shape[CORNERS[0]]:
            stop(f"the delay calls at {corner.upper()} differ from those at {CORNERS[0].upper()}")
    chosen = {corner: references(calls[corner], getattr(args, corner)) for corner in CORNERS}
    clocks = sorted(chosen[CORNERS[0]])
    for corner in CORNERS:
        if sorted(chosen[corner]) != clocks:
            stop(f"reference clocks at {corner.upper()} are {sorted(chosen[corner])}, not {clocks}")

    lookups = {}
    for line in lines:
        match = LOOKUP.match(line)
        if match:
            lookups[match.group(1)] = match.group(2)
    clock_names = [match.group(1) for match in map(CLOCK_NAME.match, lines) if match]

    name = os.path.basename(args.out)
    output = []
    banner_end = 0
    if len(lines) > 2 and lines[0].startswith("# ---") and lines[2].startswith("# ---"):
        title = re.sub(r"^#\s*\S+\s*:\s*", "", lines[1]).strip()
        output += [lines[0], f"# {name} : {title}, hand-off", lines[2]]
        banner_end = 3
    else:
        stop(f"{args.sdc} has no banner")
    output += ["# Generated by scripts/handoff_sdc.py from the project's SDC and the",
               "# sign-off layout of each corner. Edit the source and generate it again.",
               f"# Source: {args.sdc}",
               ""]

    # Corner and the clock reference of each corner
    rule = "# " + "-" * 76
    output += [rule, "# Corner and clock reference", rule]
    output += ["# The corner comes from the Tcl variable sdc_corner or, without it, from",
               "# the environment variable SDC_CORNER.",
               "if {[info exists ::sdc_corner]} {",
               "    set handoff_corner [string tolower $::sdc_corner]",
               "} elseif {[info exists ::env(SDC_CORNER)]} {",
               "    set handoff_corner [string tolower $::env(SDC_CORNER)]",
               "} else {",
               f"    error \"{name}: set sdc_corner or SDC_CORNER to one of {' '.join(CORNERS)}\"",
               "}",
               "",
               "# Port delays count from the late (max) and early (min) clock arrival, in",
               "# ps after the clock edge, at the port register that the sign-off chose",
               "# nearest the mean arrival of its clock.",
               "switch -- $handoff_corner {"]
    width = max(len(f"set reference_early({clock})") for clock in clocks)
    for corner in CORNERS:
        output.append(f"    {corner} {{")
        for clock in clocks:
            pin, late, early = chosen[corner][clock]
            output.append(f"        # {clock}: {pin}")
            output.append(f"        {f'set reference_late({clock})':<{width}}  {late}")
            output.append(f"        {f'set reference_early({clock})':<{width}}  {early}")
        output.append("    }")
    output += ["    default {",
               f"        error \"{name}: unknown corner '$handoff_corner', expected one of {' '.join(CORNERS)}\"",
               "    }",
               "}"]

    seen = set()
    last_clock_line = max((number for number, line in enumerate(lines) if CLOCK_NAME.match(line)
                           or re.match(r"^\s*set_clock_uncertainty\b", line)), default=None)
    if last_clock_line is None or not clock_names:
        stop(f"{args.sdc} creates no named clock")
    for number, line in enumerate(lines[banner_end:], start=banner_end):
        recorded = calls[CORNERS[0]].get(number + 1)
        stripped = line.strip()
        if HELPER.match(line) or LOOKUP.match(line):
            continue
        if recorded:
            if line.rstrip().endswith("\\"):
                stop(f"line {number + 1}: continued delay line")
            output += rewrite(line, number + 1, recorded, lookups)
            seen.add(number + 1)
        elif "at_mean_arrival" in line or "mean_clock_arrival" in line or "clock_arrival" in line:
            stop(f"line {number + 1}: '{stripped}' asks the helper, which the hand-off SDC does not source")
        elif not stripped.startswith("#") and any(f"{{*}}${name}" in line for name in lookups):
            stop(f"line {number + 1}: '{stripped}' uses a reference lookup but set no recorded delay")
        else:
            output.append(line)
        if number == last_clock_line:
            output += ["# The block's clock tree is built, so its clocks are propagated.",
                       f"set_propagated_clock [get_clocks {{{' '.join(clock_names)}}}]"]
    missing = sorted(set(calls[CORNERS[0]]) - seen)
    if missing:
        stop(f"recorded delay calls at lines {missing} were not found in {args.sdc}")

    while output and output[-1] == "":
        output.pop()
    with open(args.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    count = sum(len(rows) for rows in calls[CORNERS[0]].values())
    print(f"written {args.out}: {len(seen)} delay lines, {count} delays, clocks {' '.join(clocks)}")


if __name__ == "__main__":
    main()
