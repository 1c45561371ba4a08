#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cones.py : changed fan-in cones between two synthesized netlists
# ----------------------------------------------------------------------------
"""Fan-in cones of a functional patch, between the frozen and the patched
synthesized netlists. With --cut, write copies of both netlists for an
equivalence run that finds the changed register inputs and output ports.
With the run's differences, write the new registers and the gates of their
cones and of the changed endpoints' cones as a list that the layout ECO
script reads."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\?\S+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\),?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);")


class NetlistError(Exception):
    pass


def lef_outputs(paths):
    """Output pins of every macro in the LEF files."""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def is_output(outputs, master, pin):
    """A pin of a cell, or a bus of a block, that drives."""
    pins = outputs.get(master, ())
    return pin in pins or f"{pin}[0]" in pins


def bits(text):
    """Nets of one connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text.strip("{} ").split(",")]
    return [text]


class Netlist:
    def __init__(self, path, outputs, macros, text=None):
        self.text = Path(path).read_text() if text is None else text
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        lines = self.text.splitlines()
        index = 0
        while index < len(lines):
            line = lines[index]
            port = PORT.match(line)
            if port:
                direction, _, msb, lsb, name = port.groups()
                names = [name] if msb is None else [f"{name}[{bit}]" for bit in
                                                   range(int(lsb), int(msb) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(names)
            if re.match(r"^\s*assign\b", line):
                raise NetlistError(f"{path}: assign statements are not read: {line.strip()}")
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in ("module",):
                master, name = instance.groups()
                name = name[1:] if name.startswith("\\") else name
                pins = {}
                index += 1
                while not lines[index].strip().startswith(");"):
                    connection = CONNECTION.match(lines[index])
                    if not connection:
                        raise NetlistError(f"{path}:{index + 1}: unparsed line {lines[index]}")
                    pins[connection.group(1)] = bits(connection.group(2))
                    index += 1
                if master not in outputs and master not in macros:
                    raise NetlistError(f"{path}: no LEF for {master}")
                self.cells[name] = (master, pins)
            index += 1
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                if is_output(outputs, master, pin):
                    for bit, net in enumerate(reversed(nets)):
                        if net in self.driver:
                            raise NetlistError(f"{path}: {net} has two drivers")
                        self.driver[net] = (name, pin, bit if len(nets) > 1 else None)
        for net in self.inputs:
            self.driver[net] = ("port", net, None)
        self.outputs_of = outputs
        self.macros = macros
        self.memo = {}

    def is_leaf(self, cell):
        master = self.cells[cell][0]
        return master in self.macros or master.startswith(("DFF", "ICG", "SDF", "DHL", "DLL"))

    def endpoints(self):
        """Register, gate and tile inputs and output ports, with their nets."""
        result = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_leaf(name):
                continue
            for pin, nets in pins.items():
                if is_output(self.outputs_of, master, pin):
                    continue
                for bit, net in enumerate(reversed(nets)):
                    result[(name, pin, bit if len(nets) > 1 else None)] = net
        for port in self.outputs:
            result[("port", port, None)] = port
        return result


def write_cut(source, target, netlist, flops, outputs, unread=()):
    """A copy of a netlist for the equivalence run: each register of flops
    is taken out and its output becomes an input port, and each output port
    bit of outputs is tied low, with its logic left on an internal net."""
    text = netlist.text
    ports = []
    for flop, port in flops.items():
        qn = netlist.cells[flop][1]["QN"][0]
        name = re.escape(flop if re.match(r"^\w+$", flop) else "\\" + flop)
        pattern = re.compile(r"^\s*\S+\s+" + name + r"\s*\(\s*\n(.*?\n)\s*\);\n", re.M | re.S)
        match = pattern.search(text)
        if not match:
            raise NetlistError(f"{source}: register {flop} not found")
        text = text[:match.start()] + text[match.end():]
        text, count = re.subn(r"(?<![\w$\\])" + re.escape(qn) + r"(?![\w$\[])", port, text)
        text = text.replace(f"  wire {port};\n", "", 1)
        ports.append(port)
    ports += list(unread)
    ties = []
    for index, bit in enumerate(outputs):
        internal = f"eco_po_{index}"
        # Connections only, so that a scalar port keeps its declaration
        text, count = re.subn(r"(?m)^(\s*\..*?)(?<![\w$\\])" + re.escape(bit) + r"(?![\w$])",
                              lambda match: match.group(1) + internal, text)
        if count == 0:
            raise NetlistError(f"{source}: output {bit} is not driven")
        ties.append(f"  TIELOx1_ASAP7_75t_L eco_tie_{index} (\n    .L({bit})\n  );\n")
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    declarations = "".join(f"  input {port};\n" for port in ports)
    declarations += "".join(f"  wire eco_po_{index};\n" for index in range(len(outputs)))
    if ports or outputs:
        text = (text[:header.end(1)] + "".join(", " + port for port in ports) +
                text[header.end(1):header.end()] + "\n" + declarations + text[header.end():])
    end = text.rindex("endmodule")
    text = text[:end] + "".join(ties) + text[end:]
    Path(target).write_text(text)


def register_base(name):
    return name.split("$_", 1)[0]


def matching_registers(frozen, patched):
    """Patched registers that differ from a frozen one only by suffix."""
    lost = [cell for cell in frozen.cells
            if frozen.is_leaf(cell) and cell not in patched.cells and "$_" in cell]
    new = [cell for cell in patched.cells
           if patched.is_leaf(cell) and cell not in frozen.cells and "$_" in cell]
    renames = {}
    for cell in lost:
        same = [other for other in new if register_base(other) == register_base(cell)]
        others = [other for other in lost if register_base(other) == register_base(cell)]
        if len(same) == 1 and len(others) == 1:
            renames[same[0]] = cell
    return renames


def read_differences(path):
    """Registers and output bits that an equivalence run found to differ."""
    registers, outputs = [], []
    if path is None or not path.exists():
        return registers, outputs
    for line in path.read_text().splitlines():
        point = line.strip()
        if not point:
            continue
        if point.endswith(":data"):
            registers.append(point[:-len(":data")])
        elif ":" in point:
            raise NetlistError(f"{path}: difference {point} is not at a register's data or a port")
        else:
            outputs.append(point)
    return sorted(set(registers)), sorted(set(outputs))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, type=Path)
    parser.add_argument("--patched", required=True, type=Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="hardened blocks, taken as leaves")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", type=Path, help="cell list for the layout ECO")
    parser.add_argument("--cut", type=Path,
                        help="write frozen.v and patched.v here for the equivalence run, and stop")
    parser.add_argument("--differences", type=Path,
                        help="the endpoints that the equivalence run found to differ, one a line")
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    macros = set(args.macro)
    missing = sorted(macro for macro in macros if macro not in outputs)
    if missing:
        raise NetlistError(f"no LEF outputs for the blocks {missing}")

    frozen = Netlist(args.frozen, outputs, macros)
    patched = Netlist(args.patched, outputs, macros)

    # A register whose RTL changed its enable or reset form keeps its name
    # but not the cell-type suffix that synthesis appends. Such a register
    # takes its frozen name again when exactly one on each side matches.
    renames = matching_registers(frozen, patched)
    if renames:
        text = patched.text
        for new, old in sorted(renames.items()):
            print(f"register {new} taken as {old}")
            text, count = re.subn(r"(?<=\\)" + re.escape(new) + r"(?=\s)", old, text)
            if count != 1:
                raise NetlistError(f"{args.patched}: register {new} found {count} times")
        patched = Netlist(args.patched, outputs, macros, text)

    # Changed and new endpoints
    frozen_ends = frozen.endpoints()
    patched_ends = patched.endpoints()
    lost = sorted(set(frozen_ends) - set(patched_ends))
    lost_cells = sorted({end[0] for end in lost if end[0] != "port"} - set(patched.cells))
    if lost_cells:
        raise NetlistError(f"registers of the frozen netlist missing from the patched one: {lost_cells[:10]}")
    new_leaves = sorted(name for name in patched.cells
                        if patched.is_leaf(name) and name not in frozen.cells)
    registers, output_bits = read_differences(args.differences)
    if args.cut:
        cut_new = {cell: f"eco_cut_{index}" for index, cell in enumerate(new_leaves)}
        cut_changed = {cell: f"eco_cut_changed_{index}" for index, cell in enumerate(registers)}
        args.cut.mkdir(parents=True, exist_ok=True)
        write_cut(args.frozen, args.cut / "frozen.v", frozen, cut_changed, output_bits,
                  cut_new.values())
        write_cut(args.patched, args.cut / "patched.v", patched, {**cut_new, **cut_changed}, output_bits)
        print(f"new registers {len(new_leaves)}, registers cut {len(registers)}, "
              f"outputs tied {len(output_bits)}, netlists in {args.cut}")
        return
    if args.out is None or args.differences is None:
        raise NetlistError("--out and --differences are needed without --cut")

    # Changed endpoints: the new registers' and those that the equivalence
    # run of the cut netlists found to differ
    changed = [end for end in patched_ends if end[0] in new_leaves]
    changed += [(cell, "D", None) for cell in registers]
    changed += [("port", bit, None) for bit in output_bits]
    for end in changed:
        if end not in patched_ends or (end[0] not in new_leaves and end not in frozen_ends):
            raise NetlistError(f"difference {end} is no endpoint of both netlists")
    changed.sort(key=str)
    for end in changed:
        cell = end[0]
        if cell != "port" and cell not in new_leaves and patched.cells[cell][0] in macros:
            raise NetlistError(f"a tile input changed: {end}")

    # Cells to copy: each cone is walked back to registers, blocks and ports.
    # Gates of the layout are never shared, so that no loaded net of the 1.2
    # top takes new loads.
    copied = {}
    net_ref = {}

    def reference(net):
        if net in net_ref:
            return net_ref[net]
        if net in ("1'b0", "1'b1"):
            raise NetlistError(f"constant {net} in a copied cone")
        cell, pin, bit = patched.driver[net]
        if cell == "port":
            ref = f"port:{pin}"
        elif patched.is_leaf(cell):
            if cell in new_leaves:
                ref = f"new:{args.prefix}n_{cell_index(cell)}_{pin}"
            else:
                ref = f"leaf:{cell}:{pin}" + ("" if bit is None else f":{bit}")
        else:
            master, pins = patched.cells[cell]
            if cell not in copied:
                copied[cell] = None
                connections = []
                for name, nets in sorted(pins.items()):
                    if is_output(patched.outputs_of, master, name):
                        connections.append((name, f"new:{args.prefix}n_{cell_index(cell)}_{name}"))
                    else:
                        connections.append((name, reference(nets[0])))
                copied[cell] = (master, connections)
            ref = f"new:{args.prefix}n_{cell_index(cell)}_{pin}"
        net_ref[net] = ref
        return ref

    indices = {}

    def cell_index(cell):
        return indices.setdefault(cell, len(indices))

    lines = []
    endpoint_lines = []
    for end in changed:
        cell, pin, bit = end
        net = patched_ends[end]
        ref = reference(net)
        if cell == "port":
            endpoint_lines.append(f"endpoint port {pin} {ref}")
        elif cell not in new_leaves:
            endpoint_lines.append(f"endpoint leaf {cell} {pin} {ref}")
    for cell in new_leaves:
        master, pins = patched.cells[cell]
        clock = pins.get("CLK", [None])[0]
        if not master.startswith("DFF") or clock not in patched.inputs:
            raise NetlistError(f"new register {cell} ({master}) is not a flop on a clock port")
        data = reference(pins["D"][0])
        lines.append(f"flop {cell} {master} {clock} {data} {args.prefix}n_{cell_index(cell)}_QN")
    for cell, (master, connections) in copied.items():
        lines.append(f"cell {args.prefix}{cell_index(cell)} {master} " +
                     " ".join(f"{pin}={ref}" for pin, ref in connections))

    with open(args.out, "w") as handle:
        handle.write(f"# changed endpoints {len(changed)}, new registers {len(new_leaves)}, "
                     f"copied gates {len(copied)}\n")
        for line in lines + endpoint_lines:
            handle.write(line + "\n")
    print(f"changed endpoints {len(changed)}")
    for end in changed:
        if end[0] not in new_leaves:
            print(f"  changed {end[0]} {end[1]}" + ("" if end[2] is None else f"[{end[2]}]"))
    print(f"new registers {len(new_leaves)}")
    print(f"copied gates {len(copied)}")
    print(f"patch cells {len(copied) + len(new_leaves)}")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"cones: {error}", file=sys.stderr)
        sys.exit(1)
