#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice_nets.py : routed ECO nets into the frozen DEF
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^\s+- (\S+)(\s|$)")
COUNT = re.compile(r"^NETS (\d+) ;$")


def nets_section(lines, path):
    starts = [index for index, line in enumerate(lines) if COUNT.match(line)]
    ends = [index for index, line in enumerate(lines) if line == "END NETS"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise SystemExit(f"SPLICE FAIL: {path} has no single NETS section")
    return starts[0], ends[0]


def entries(lines, first, last, path):
    """Each net's lines in the NETS section, in order."""
    result = {}
    order = []
    index = first + 1
    while index < last:
        match = ENTRY.match(lines[index])
        if not match:
            raise SystemExit(f"SPLICE FAIL: {path}:{index + 1}: unparsed line {lines[index][:80]}")
        name = match.group(1)
        begin = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= last:
                raise SystemExit(f"SPLICE FAIL: {path}: net {name} has no end")
        index += 1
        if name in result:
            raise SystemExit(f"SPLICE FAIL: {path}: net {name} listed twice")
        result[name] = lines[begin:index]
        order.append(name)
    return result, order


def main():
    parser = argparse.ArgumentParser(description="Replace the changed nets of a DEF by their routed copies")
    parser.add_argument("--frozen", required=True, type=Path)
    parser.add_argument("--routed", required=True, type=Path)
    parser.add_argument("--nets", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    changed = [line.strip() for line in args.nets.read_text().splitlines() if line.strip()]
    if not changed:
        raise SystemExit(f"SPLICE FAIL: {args.nets} lists no net")

    frozen = args.frozen.read_text().split("\n")
    routed = args.routed.read_text().split("\n")
    frozen_first, frozen_last = nets_section(frozen, args.frozen)
    routed_first, routed_last = nets_section(routed, args.routed)
    frozen_nets, frozen_order = entries(frozen, frozen_first, frozen_last, args.frozen)
    routed_nets, _ = entries(routed, routed_first, routed_last, args.routed)

    missing = [name for name in changed if name not in routed_nets]
    if missing:
        raise SystemExit(f"SPLICE FAIL: {args.routed} lacks the changed nets {missing}")
    for name in changed:
        if not any("+ ROUTED" in line for line in routed_nets[name]):
            raise SystemExit(f"SPLICE FAIL: changed net {name} is not routed in {args.routed}")

    # Frozen order kept, new nets last
    body = []
    for name in frozen_order:
        body += routed_nets[name] if name in changed else frozen_nets[name]
    added = [name for name in changed if name not in frozen_nets]
    for name in added:
        body += routed_nets[name]

    count = len(frozen_order) + len(added)
    if int(COUNT.match(frozen[frozen_first]).group(1)) != len(frozen_order):
        raise SystemExit(f"SPLICE FAIL: {args.frozen} counts other nets than it lists")
    result = frozen[:frozen_first] + [f"NETS {count} ;"] + body + frozen[frozen_last:]
    args.out.write_text("\n".join(result))
    print(f"spliced {len(changed) - len(added)} changed and {len(added)} new nets into {args.out} "
          f"({count} nets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
