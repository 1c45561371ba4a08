#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_sites.py : fixed registers keep their placed sites
# -----------------------------------------------------------------------------
"""Compare every FIXED component of the placement DEF with a later DEF of
the same block. Each must stand at the same location and orientation, still
FIXED. Tap cells are counted apart from the scripted registers."""

import argparse
import re
import sys

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
TAP = re.compile(r"^TAPCELL")


def read_components(path):
    components = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            text, pending = pending, ""
            match = COMPONENT.match(text)
            if match:
                name, master, status, x, y, orient = match.groups()
                components[name] = (master, status, int(x), int(y), orient)
            elif "+ UNPLACED" not in text:
                raise SystemExit(f"check_sites: unparsed component in {path}: {text[:120]}")
    if not components:
        raise SystemExit(f"check_sites: {path} has no COMPONENTS")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="DEF of the placement stage")
    parser.add_argument("later", help="DEF of a later stage")
    args = parser.parse_args()

    placed = read_components(args.placed)
    later = read_components(args.later)

    fixed = {name: value for name, value in placed.items() if value[1] in ("FIXED", "FIRM")}
    registers = [name for name, value in fixed.items() if not TAP.match(value[0])]
    if not registers:
        print(f"FAIL check_sites: {args.placed} holds no fixed register")
        return 1

    moved = []
    resized = 0
    for name, (master, _, x, y, orient) in sorted(fixed.items()):
        if name not in later:
            moved.append(f"{name} missing")
            continue
        new_master, new_status, new_x, new_y, new_orient = later[name]
        if (new_x, new_y, new_orient) != (x, y, orient) or new_status not in ("FIXED", "FIRM"):
            moved.append(f"{name} ({x} {y} {orient}) to ({new_x} {new_y} {new_orient}) {new_status}")
        if new_master != master:
            resized += 1

    taps = len(fixed) - len(registers)
    print(f"check_sites: {len(registers)} fixed registers and {taps} taps of {args.placed}")
    print(f"check_sites: {resized} of them changed size in {args.later}")
    if moved:
        for line in moved[:20]:
            print(f"  moved: {line}")
        print(f"FAIL check_sites: {len(moved)} fixed cells left their sites")
        return 1
    print(f"PASS check_sites: every fixed cell keeps its site in {args.later}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
