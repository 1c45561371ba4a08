#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_derate.py : OCV derate on a timing view's delay arcs
# -----------------------------------------------------------------------------
"""A timing view holds each clock-to-output arc twice, for the fastest path (the
group with an sdf_cond) and the slowest, with nominal delays. The SDC's derates are applied to both: the
late factor to the slow arc and the early factor to the fast one, so that a
session which does not derate the block's instance times it as its sign-off
did. Check arcs are left alone, since the view already carries the derate on
their data and clock paths. Exit 2 on a view or SDC that cannot be read."""

import argparse
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def stop(message):
    print(f"FAIL input: {message}")
    sys.exit(2)


def sdc_derates(path):
    """Early and late factors, which must be equal on cells and nets."""
    found = {}
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"{path}: {error}")
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        # A derate on named objects leaves the global one in force
        if len(words) == 5 and words[-1].startswith(("$", "[")):
            continue
        side = "early" if "-early" in words else "late" if "-late" in words else None
        kinds = [kind for kind in ("-cell_delay", "-net_delay") if kind in words]
        values = [word for word in words[1:] if NUMBER.fullmatch(word)]
        if side is None or len(kinds) != 1 or len(values) != 1 or len(words) != 4:
            stop(f"{path}: derate line not understood: {line.strip()}")
        found[(side, kinds[0])] = float(values[0])
    factors = {}
    for side in ("early", "late"):
        cell = found.get((side, "-cell_delay"))
        net = found.get((side, "-net_delay"))
        if cell is None or net is None:
            stop(f"{path}: no {side} derate on both cells and nets")
        if cell != net:
            stop(f"{path}: {side} derate differs on cells ({cell}) and nets ({net})")
        factors[side] = cell
    return factors


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    position = text.index("{", start)
    while position < len(text):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    stop("unbalanced braces")


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match.group(1) if match else None


def tables(body):
    """{table name: list of numbers} of the delay tables in a timing group."""
    found = {}
    for name in DELAY_TABLES:
        match = re.search(rf"\b{name}\s*\([^)]*\)\s*\{{\s*values\s*\((.*?)\)\s*;", body, re.S)
        if match:
            found[name] = [float(value) for value in NUMBER.findall(match.group(1))]
    return found


def scale(body, factor):
    def scale_values(match):
        numbers = NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.6g}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    for name in DELAY_TABLES:
        pattern = re.compile(rf"(\b{name}\s*\([^)]*\)\s*\{{\s*values\s*\()(.*?)(\)\s*;)", re.S)
        body, count = pattern.subn(scale_values, body, count=1)
    return body


def delay_groups(text):
    """(start, end, pin, related pin, kind) of every delay arc's timing group."""
    groups = []
    pin = None
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{|\btiming\s*\(\s*\)\s*\{", text):
        if match.group(1) is not None:
            pin = match.group(1)
            continue
        end = group_end(text, match.start())
        body = text[match.start():end]
        kind = attribute(body, "timing_type") or "combinational"
        if kind in ("rising_edge", "falling_edge", "combinational", "combinational_rise",
                    "combinational_fall") and tables(body):
            groups.append((match.start(), end, pin, attribute(body, "related_pin"), kind))
    return groups


def derate(text, factors):
    pairs = {}
    for group in delay_groups(text):
        pairs.setdefault(group[2:], []).append(group)

    edits = []
    for key, groups in pairs.items():
        if len(groups) != 2:
            stop(f"arc {key} has {len(groups)} timing groups, expected a fast and a slow one")
        conditions = [attribute(text[start:end], "sdf_cond") is not None for start, end, *_ in groups]
        if conditions.count(True) != 1:
            stop(f"arc {key}: expected the fast group alone to carry an sdf_cond")
        fast, slow = (groups[0], groups[1]) if conditions[0] else (groups[1], groups[0])
        fast_tables, slow_tables = (tables(text[group[0]:group[1]]) for group in (fast, slow))
        if fast_tables.keys() != slow_tables.keys():
            stop(f"arc {key}: the fast and slow groups have different tables")
        for name in fast_tables:
            if min(fast_tables[name]) > min(slow_tables[name]) + 0.01:
                stop(f"arc {key}: {name} of the fast group is slower than the slow one")
        edits.append((fast[0], fast[1], factors["early"]))
        edits.append((slow[0], slow[1], factors["late"]))

    if not edits:
        stop("no delay arc found")
    pieces = []
    position = 0
    for start, end, factor in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(scale(text[start:end], factor))
        position = end
    pieces.append(text[position:])
    return "".join(pieces), len(pairs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="SDC whose derates apply")
    parser.add_argument("--out", required=True)
    parser.add_argument("view")
    arguments = parser.parse_args()

    factors = sdc_derates(arguments.sdc)
    try:
        text = open(arguments.view).read()
    except OSError as error:
        stop(f"{arguments.view}: {error}")
    library = re.search(r"\blibrary\s*\([^)]*\)\s*\{", text)
    if library is None:
        stop(f"{arguments.view}: no library group")

    derated, arcs = derate(text, factors)
    note = (f"\n  /* Delay arcs derated from {arguments.sdc}: early {factors['early']:g} on the fast "
            f"group, late {factors['late']:g} on the slow one, by scripts/view_derate.py. */")
    derated = derated[:library.end()] + note + derated[library.end():]
    with open(arguments.out, "w") as handle:
        handle.write(derated)
    print(f"PASS view derate: {arcs} arcs, early {factors['early']:g}, late {factors['late']:g}, {arguments.out}")


if __name__ == "__main__":
    main()
