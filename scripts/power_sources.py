#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_sources.py : sign-off feed points against the flow's list
# -----------------------------------------------------------------------------
"""Compare the [power] feed points of a sign-off configuration with the list
that the power grid stage writes, or write that list into the configuration.

    power_sources.py check  CONFIG FLOW_LIST
    power_sources.py update CONFIG FLOW_LIST
"""

import re
import sys
import tomllib

NETS = ("VDD", "VSS")
PER_LINE = 4


def holder(config):
    """The configuration file that holds the feed points, following its includes."""
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    if "sources" in data.get("power", {}):
        return config
    included = data.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        try:
            return holder(path)
        except ValueError:
            continue
    raise ValueError(f"{config}: no [power] sources, nor in its includes")


def load(path, table):
    if table:
        path = holder(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    if table:
        data = data.get(table, {})
    sources = data.get("sources")
    if not isinstance(sources, dict):
        raise ValueError(f"{path}: no sources table")
    points = {}
    for net in NETS:
        if net not in sources:
            raise ValueError(f"{path}: no sources.{net}")
        points[net] = [(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in sources[net]]
        if not points[net]:
            raise ValueError(f"{path}: sources.{net} is empty")
    return points


def check(config, flow_list):
    committed = load(config, "power")
    written = load(flow_list, None)
    failures = 0
    for net in NETS:
        ours, theirs = committed[net], written[net]
        missing = sorted(set(theirs) - set(ours))
        extra = sorted(set(ours) - set(theirs))
        repeated = len(ours) - len(set(ours))
        status = "PASS" if not (missing or extra or repeated or len(ours) != len(theirs)) else "FAIL"
        print(f"{status} {net}: {len(ours)} committed, {len(theirs)} written by the flow, "
              f"{len(missing)} missing, {len(extra)} extra, {repeated} repeated")
        for point in (missing[:3] + extra[:3]):
            print(f"     {point}")
        failures += status == "FAIL"
    if failures:
        print(f"power sources differ: run 'make power-sources' to rewrite them in {config}")
    return 1 if failures else 0


def block(net, points):
    cells = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points]
    lines = [", ".join(cells[start:start + PER_LINE]) for start in range(0, len(cells), PER_LINE)]
    body = ",\n  ".join(lines)
    return f"# {net}: {len(points)} points\nsources.{net} = [\n  {body}\n]\n"


def update(config, flow_list):
    config = holder(config)
    written = load(flow_list, None)
    with open(config) as handle:
        text = handle.read()
    for net in NETS:
        pattern = re.compile(rf"# {net}: \d+ points\nsources\.{net} = \[\n.*?\n\]\n", re.S)
        if len(pattern.findall(text)) != 1:
            print(f"{config}: expected one generated sources.{net} block")
            return 2
        text = pattern.sub(lambda _: block(net, written[net]), text)
    with open(config, "w") as handle:
        handle.write(text)
    return check(config, flow_list)


def main(argv):
    if len(argv) != 4 or argv[1] not in ("check", "update"):
        print(__doc__.strip())
        return 2
    try:
        return (check if argv[1] == "check" else update)(argv[2], argv[3])
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
