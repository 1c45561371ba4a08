#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_cells.py : hold cells of the top by interface
# -----------------------------------------------------------------------------
"""Count the hold cells (instances named hold*) of a routed top netlist by
the interface whose paths they delay.

    hold_cells.py NETLIST TILE_LEF

A chain of hold cells that ends on a scan input (SI) counts as a shift path.
Otherwise the cone ahead of the chain is traced back through combinational
cells: a chain fed from input ports counts for their interface, one fed from
a tile's outputs for the tile outputs, and the rest as internal paths.
Spare cells (instances named spare_c*) are counted on a line of their own.
"""

import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
INTERFACES = (
    ("lanes", re.compile(r"^act_(data|valid)")),
    ("weights", re.compile(r"^wgt_(data|valid)")),
    ("drain", re.compile(r"^drain_ready")),
    ("AHB", re.compile(r"^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hresetn)")),
    ("scan ports", re.compile(r"^scan_(in|en)")),
    ("reset", re.compile(r"^rst_n")),
)
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|galago_tile)")
SPARE = re.compile(r"^\\?spare_c")


def tile_outputs(lef_path):
    outputs, pin = set(), None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin and words[1].upper().startswith("OUTPUT"):
                outputs.add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


def read_netlist(path, outputs):
    text = open(path).read()
    body = re.search(r"module galago_pea\s*\(.*?\);(.*?)endmodule", text, re.S)
    if not body:
        raise ValueError(f"{path}: no module galago_pea")
    ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]+\]\s*)?([^;]+);", body.group(1), re.M))
    inputs = {name.strip() for group in ports for name in group.split(",")}
    driver, loads, cells = {}, collections.defaultdict(list), {}
    for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body.group(1), re.M | re.S):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            net = net.strip()
            if not net:
                continue
            pins[pin] = net
            is_output = (re.sub(r"\d+$", "", pin) in outputs or pin in outputs) if cell == "galago_tile" \
                else pin in OUTPUT_PINS
            if is_output:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        cells[name] = (cell, pins)
    return inputs, driver, loads, cells


def port_group(net):
    base = re.sub(r"\[\d+\]$", "", net)
    for label, pattern in INTERFACES:
        if pattern.match(base):
            return label
    return "other ports"


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip())
        return 2
    try:
        inputs, driver, loads, cells = read_netlist(argv[1], tile_outputs(argv[2]))
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 2
    spares = {name for name in cells if SPARE.match(name)}
    hold = {name for name in cells if name.startswith("hold")}
    if not hold:
        print("FAIL input: no hold cells found")
        return 2

    def net_of(name, pin):
        return cells[name][1].get(pin)

    counts = collections.Counter()
    chains = collections.Counter()
    for start in sorted(hold):
        source = driver.get(net_of(start, "A"))
        if source and source[0] in hold:
            continue
        members, sinks, stack = set(), [], [start]
        while stack:
            name = stack.pop()
            if name in members:
                continue
            members.add(name)
            for load in loads[net_of(name, "Y")]:
                (stack if load[0] in hold else sinks).append(load if load[0] not in hold else load[0])
        if any(pin == "SI" for _, pin in sinks):
            label = "scan shift paths"
        else:
            found, seen, frontier = set(), set(), [net_of(start, "A")]
            while frontier and len(seen) < 2000:
                net = frontier.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in inputs or re.sub(r"\[\d+\]$", "", net) in inputs or net.split("[")[0] in inputs:
                    found.add(port_group(net))
                    continue
                source = driver.get(net)
                if source is None:
                    continue
                cell, pins = cells[source[0]]
                if cell == "galago_tile":
                    found.add("tile outputs")
                elif not SEQUENTIAL.match(cell):
                    frontier.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
            ports = sorted(found - {"tile outputs"})
            label = " and ".join(ports) if ports else ("tile outputs" if found else "internal paths")
        counts[label] += len(members)
        chains[label] += 1
    print(f"{'paths':<28} {'hold cells':>10} {'chains':>7}")
    for label, count in counts.most_common():
        print(f"{label:<28} {count:>10} {chains[label]:>7}")
    print(f"{'total':<28} {sum(counts.values()):>10} {sum(chains.values()):>7}")
    print(f"{len(spares)} spare cells, not counted")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
