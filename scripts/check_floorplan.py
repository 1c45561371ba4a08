#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed floorplan and scan against the targets
# ----------------------------------------------------------------------------

import argparse
import glob
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Targets
# ============================================================================
TILE_UTILIZATION_LIMIT  = 0.70
TILE_UTILIZATION_TARGET = 0.68
TILE_CLOCK_SPAN         = 0.05
TILE_TOP_LAYER          = "M6"
TILE_SCAN_CHAINS        = 2

TOP_RATIO_RANGE         = (1.2, 1.4)
TOP_TILE_COLUMNS        = 4
TOP_TILES_RANGE         = (6, 12)
TOP_CHANNEL_MAX         = 12.0
# The plan's south band is about 40 um tall
TOP_SOUTH_BAND_RANGE    = (38.0, 42.0)
TOP_WEST_BAND_MIN       = 14.0
TOP_CLOCK_CORNER_MAX    = 20.0
TOP_TOP_LAYER           = "M7"
TOP_SCAN_CHAINS         = 3
TILE_MASTER             = "galago_tile"

# Physical-only cells left out of utilization
FILL_PATTERN = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
PLAIN_FLOP   = re.compile(r"^(DFF|ASYNC_DFF)")
SCAN_FLOP    = re.compile(r"^SDF")
LATCH        = re.compile(r"^(DHL|DLL)")
CHAIN_BUFFER = re.compile(r"^(BUF|HB|INV)")
CHAIN_BUFFER_DEPTH = 12

# Spare clusters
SPARE_PREFIX            = "spare_c"
SPARE_NAME              = re.compile(r"^spare_c(\d{2})_")
SPARE_FLOP              = "SDFHx1_ASAP7_75t_L"
SPARE_TIE               = re.compile(r"^TIE(LO|HI)")
SPARE_BUFFER            = re.compile(r"^BUF(x[0-9a-z]+)_")
SPARE_FLOPS_MIN         = 4
SPARE_GATES_MIN         = 20
SPARE_GATE_KINDS        = ("NAND2", "NOR2", "INV", "AOI", "OAI", "XOR2", "XNOR2", "BUF")
SPARE_BUFFER_DRIVES_MIN = 2

# Boxes that share an edge do not overlap, within half a DEF unit of rounding
OVERLAP_TOLERANCE = 0.0005


class InputError(Exception):
    pass


# ============================================================================
# Results
# ============================================================================
class Report:
    def __init__(self, only=(), skip=()):
        self.lines = []
        self.only = set(only)
        self.skip = set(skip)
        self.seen = set()

    def counted(self, item):
        if item in ("input", "selected items"):
            return True
        if self.only:
            return item in self.only
        return item not in self.skip

    # An item left out by --only or --skip is still printed, in lower case,
    # and does not decide the exit status
    def add(self, status, item, measured, limit):
        self.seen.add(item)
        if not self.counted(item):
            status = status.lower()
        self.lines.append((status, item, measured, limit))
        print(f"{status:<5} {item:<34} {measured:<44} {limit}", flush=True)

    def check(self, passed, item, measured, limit):
        self.add("PASS" if passed else "FAIL", item, measured, limit)

    def count(self, status):
        return sum(1 for line in self.lines if line[0] == status)


# ============================================================================
# Settings file
# ============================================================================
def read_settings(path):
    """Top-level `set NAME VALUE` lines of a Tcl settings file."""
    if not path.is_file():
        raise InputError(f"settings file {path} missing")
    settings = {}
    pending = ""
    for line in path.read_text().splitlines():
        text = pending + line
        if text.count("{") > text.count("}"):
            pending = text + " "
            continue
        pending = ""
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", text)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        elif value.startswith("[") or value.startswith("$"):
            value = None
        settings[name] = value
    return settings


def setting(settings, name, path):
    if name not in settings:
        raise InputError(f"{path} sets no {name}")
    if settings[name] is None:
        raise InputError(f"{path} sets {name} from a command, which is not evaluated")
    return settings[name]


def setting_number(settings, name, path):
    value = setting(settings, name, path)
    try:
        return float(value)
    except (TypeError, ValueError):
        raise InputError(f"{path}: {name} = {value} is not a number") from None


def top_layer_of(range_text):
    match = re.fullmatch(r"(M\d+)-(M\d+)", str(range_text))
    if not match:
        raise InputError(f"layer range '{range_text}' is not of the form Mi-Mj")
    return match.group(2)


# ============================================================================
# LEF
# ============================================================================
class Library:
    def __init__(self):
        self.sizes = {}
        self.outputs = {}
        self.inputs = {}
        self.clocks = {}
        self.sites = {}
        self.routing_layers = []

    def read(self, path):
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} missing")
        macro = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    macro = words[1]
                    self.outputs.setdefault(macro, set())
                    self.inputs.setdefault(macro, set())
                    self.clocks.setdefault(macro, set())
                elif key == "SITE" and len(words) == 2 and macro is None:
                    layer = ("site", words[1])
                elif key == "LAYER" and len(words) == 2 and macro is None:
                    layer = ("layer", words[1])
                elif key == "TYPE" and layer and layer[0] == "layer" and "ROUTING" in words:
                    if layer[1] not in self.routing_layers:
                        self.routing_layers.append(layer[1])
                elif key == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None and pin is None:
                        self.sizes[macro] = size
                    elif layer and layer[0] == "site":
                        self.sites[layer[1]] = size
                elif key == "PIN" and macro is not None:
                    pin = words[1]
                elif key == "DIRECTION" and pin is not None:
                    if words[1] == "OUTPUT":
                        self.outputs[macro].add(pin)
                    elif words[1] == "INPUT":
                        self.inputs[macro].add(pin)
                elif key == "USE" and pin is not None and words[1] == "CLOCK":
                    self.clocks[macro].add(pin)
                elif key == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif macro is not None and words[1] == macro:
                        macro = None
                    elif layer and words[1] == layer[1]:
                        layer = None

    def layer_index(self, name):
        if name not in self.routing_layers:
            raise InputError(f"layer {name} is not a routing layer of the technology LEF")
        return self.routing_layers.index(name)


def kit_lefs():
    if os.environ.get("PLATFORM_DIR"):
        lef_dir = Path(os.environ["PLATFORM_DIR"]) / "lef"
    elif os.environ.get("FLOW_HOME"):
        lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    else:
        raise InputError("neither PLATFORM_DIR nor FLOW_HOME is set, so the kit LEFs cannot be found")
    tech = sorted(glob.glob(str(lef_dir / "asap7_tech_*.lef")))
    cells = sorted(glob.glob(str(lef_dir / "asap7sc7p5t_28_*_1x_*.lef")))
    cells = [path for path in cells if "_SRAM_" not in path]
    if len(tech) != 1 or not cells:
        raise InputError(f"kit LEFs not found in {lef_dir}")
    return tech + cells


# ============================================================================
# DEF
# ============================================================================
ORIENT = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
PLACEMENT = ("PLACED", "FIXED", "FIRM", "COVER")


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.counts = {}


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError("point expected")
    return int(tokens[index + 1]), int(tokens[index + 2])


def parse_component(tokens):
    name, master = tokens[1], tokens[2]
    placed = None
    for index, token in enumerate(tokens):
        if token in PLACEMENT and index > 0 and tokens[index - 1] == "+":
            placed = (token, point(tokens, index + 1), tokens[index + 5])
            break
        if token == "UNPLACED":
            break
    return name, master, placed


def parse_pin(tokens):
    name = tokens[1]
    use = "SIGNAL"
    ports = [{"shapes": [], "placed": None}]
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "USE":
            use = tokens[index + 1]
        elif token == "PORT":
            if ports[-1]["shapes"] or ports[-1]["placed"]:
                ports.append({"shapes": [], "placed": None})
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] != "(":
                index += 2
            low = point(tokens, index)
            high = point(tokens, index + 4)
            ports[-1]["shapes"].append((layer, low, high))
            index += 8
            continue
        elif token in PLACEMENT:
            ports[-1]["placed"] = (point(tokens, index + 1), tokens[index + 5])
            index += 6
            continue
        index += 1
    return name, use, ports


def parse_net(tokens):
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        else:
            index += 1
    return name, connections


def unescape(name):
    return name.replace("\\", "")


def read_def(path, want_nets):
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} missing")
    design = Design()
    section = None
    statement = []
    parsers = {"COMPONENTS": "components", "PINS": "pins"}
    if want_nets:
        parsers["NETS"] = "nets"
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                key = words[0]
                if key == "DESIGN":
                    design.name = words[1]
                elif key == "UNITS":
                    design.dbu = int(words[3])
                elif key == "DIEAREA":
                    tokens = words[1:]
                    if len(tokens) != 9:
                        raise InputError(f"{path}:{number}: DIEAREA is not a rectangle")
                    design.die = (*point(tokens, 0), *point(tokens, 4))
                elif key == "ROW":
                    try:
                        count_x, count_y = int(words[7]), int(words[9])
                        step_x, step_y = int(words[11]), int(words[12])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: ROW not understood") from None
                    design.rows.append((words[2], int(words[3]), int(words[4]),
                                        count_x, count_y, step_x, step_y))
                elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS",
                             "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES",
                             "SCANCHAINS", "PROPERTYDEFINITIONS", "FILLS"):
                    section = key
                    design.counts[key] = [int(words[1]) if len(words) > 1 and words[1].isdigit() else None, 0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                expected, found = design.counts[section]
                if section in parsers and expected is not None and expected != found:
                    raise InputError(f"{path}: {section} declares {expected} entries, {found} read")
                section = None
                continue
            if section not in parsers:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            tokens, statement = statement, []
            if tokens[0] != "-":
                raise InputError(f"{path}:{number}: {section} entry not understood")
            design.counts[section][1] += 1
            try:
                if section == "COMPONENTS":
                    name, master, placed = parse_component(tokens)
                    design.components[unescape(name)] = (master, placed)
                elif section == "PINS":
                    name, use, ports = parse_pin(tokens)
                    design.pins[unescape(name)] = (use, ports)
                else:
                    name, connections = parse_net(tokens)
                    design.nets[unescape(name)] = [(unescape(a), b) for a, b in connections]
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: {section} entry '{' '.join(tokens[:3])} ...' not understood") from None
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    for key, value in (("DESIGN", design.name), ("UNITS", design.dbu), ("DIEAREA", design.die)):
        if value is None:
            raise InputError(f"{path}: no {key}")
    for key in ("COMPONENTS", "PINS") + (("NETS",) if want_nets else ()):
        if key not in design.counts:
            raise InputError(f"{path}: no {key} section")
    return design


# ============================================================================
# Geometry
# ============================================================================
def microns(design, value):
    return value / design.dbu


def pin_box(design, name):
    use, ports = design.pins[name]
    boxes = []
    for port in ports:
        if port["placed"] is None or not port["shapes"]:
            continue
        (origin_x, origin_y), orient = port["placed"]
        transform = ORIENT[orient]
        for layer, low, high in port["shapes"]:
            corners = [transform(x, y) for x in (low[0], high[0]) for y in (low[1], high[1])]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return boxes


def pin_edge(design, name):
    """Edge, position along that edge in um, and layers of a placed pin."""
    boxes = pin_box(design, name)
    if not boxes:
        return None, None, []
    x0, y0, x1, y1 = design.die
    low_x = min(box[1] for box in boxes)
    low_y = min(box[2] for box in boxes)
    high_x = max(box[3] for box in boxes)
    high_y = max(box[4] for box in boxes)
    center_x = microns(design, (low_x + high_x) / 2)
    center_y = microns(design, (low_y + high_y) / 2)
    edges = []
    if low_y <= y0:
        edges.append(("south", center_x))
    if high_y >= y1:
        edges.append(("north", center_x))
    if low_x <= x0:
        edges.append(("west", center_y))
    if high_x >= x1:
        edges.append(("east", center_y))
    layers = sorted({box[0] for box in boxes})
    if len(edges) != 1:
        return ("corner" if edges else "inside"), (center_x, center_y), layers
    return edges[0][0], edges[0][1], layers


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def is_register(master):
    return bool(SCAN_FLOP.match(master) or PLAIN_FLOP.match(master) or LATCH.match(master))


def overlaps(first, second):
    gap = OVERLAP_TOLERANCE
    return (first[0] < second[2] - gap and second[0] < first[2] - gap
            and first[1] < second[3] - gap and second[1] < first[3] - gap)


def signal_pins(design):
    return sorted(name for name, (use, _) in design.pins.items() if use not in ("POWER", "GROUND"))


def summarize(names, limit=4):
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def check_pin_side(report, design, item, names, edge, low, high):
    """Every named pin on one edge, its position within [low, high] um."""
    wrong = []
    for name in names:
        side, position, _ = pin_edge(design, name)
        if side != edge or not (low <= position <= high):
            wrong.append(name)
    measured = f"{len(names) - len(wrong)} of {len(names)} pins"
    if wrong:
        measured += f", off: {summarize(wrong, 2)}"
    report.check(bool(names) and not wrong, item, measured, f"{edge} edge, {low:.1f} to {high:.1f} um")


def check_pin_layers(report, design, library, top_layer):
    limit = library.layer_index(top_layer)
    highest = None
    above = []
    unplaced = []
    for name in signal_pins(design):
        side, _, layers = pin_edge(design, name)
        if not layers:
            unplaced.append(name)
            continue
        for layer in layers:
            index = library.layer_index(layer)
            if highest is None or index > library.layer_index(highest):
                highest = layer
            if index > limit:
                above.append(name)
    report.check(not unplaced, "signal pins placed",
                 f"{len(signal_pins(design)) - len(unplaced)} of {len(signal_pins(design))}"
                 + (f", none: {summarize(unplaced, 2)}" if unplaced else ""), "all")
    report.check(highest is not None and not above, "signal pin layers",
                 f"highest {highest}" + (f", above: {summarize(above, 2)}" if above else ""),
                 f"at most {top_layer}")


def check_routing_setting(report, settings, settings_path, top_layer):
    for name in ("signal_layers", "clock_layers"):
        layer = top_layer_of(setting(settings, name, settings_path))
        limit_index = int(top_layer[1:])
        if name == "signal_layers":
            report.check(layer == top_layer, f"setting {name}", f"top {layer}", f"{top_layer}")
        else:
            report.check(int(layer[1:]) <= limit_index, f"setting {name}", f"top {layer}", f"at most {top_layer}")


def check_die_setting(report, design, settings, settings_path):
    width = setting_number(settings, "die_width", settings_path)
    height = setting_number(settings, "die_height", settings_path)
    x0, y0, x1, y1 = design.die
    die_width = microns(design, x1 - x0)
    die_height = microns(design, y1 - y0)
    equal = abs(die_width - width) < 0.0015 and abs(die_height - height) < 0.0015
    report.check(equal, "die size", f"{die_width:.3f} x {die_height:.3f} um",
                 f"settings {width:.3f} x {height:.3f} um")
    return die_width, die_height


def check_placed(report, design):
    unplaced = sorted(name for name, (_, placed) in design.components.items() if placed is None)
    report.check(not unplaced, "components placed",
                 f"{len(design.components) - len(unplaced)} of {len(design.components)}"
                 + (f", unplaced: {summarize(unplaced, 2)}" if unplaced else ""), "all")


# ============================================================================
# Scan
# ============================================================================
def trace_chains(design, library):
    """Chains from scan_in ports to scan_out ports through SI pins."""
    loads = {}
    drivers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = design.components.get(inst, (None,))[0]
            if master is None:
                raise InputError(f"net {net} names component {inst}, which the DEF does not hold")
            if pin in library.outputs.get(master, ()):
                drivers[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin, master))
    outputs_of = {}
    for (inst, pin), net in drivers.items():
        outputs_of.setdefault(inst, []).append(net)

    # Scan paths may pass repair buffers that share a net with functional
    # buffers, so each hop searches every buffer path for the next SI pin.
    def next_hop(start_net):
        flops_found = set()
        ends_found = set()
        frontier = [start_net]
        visited = {start_net}
        depth = 0
        while frontier and depth <= CHAIN_BUFFER_DEPTH:
            following = []
            for hop_net in frontier:
                ends_found.update(pin for inst, pin in design.nets[hop_net]
                                  if inst == "PIN" and pin.startswith("scan_out"))
                for inst, pin, master in loads.get(hop_net, []):
                    if pin == "SI" and SCAN_FLOP.match(master):
                        flops_found.add(inst)
                    elif CHAIN_BUFFER.match(master) and len(outputs_of.get(inst, [])) == 1:
                        out_net = outputs_of[inst][0]
                        if out_net not in visited:
                            visited.add(out_net)
                            following.append(out_net)
            frontier = following
            depth += 1
        return flops_found, ends_found

    chains = []
    faults = []
    for port in sorted(name for name in design.pins if name.startswith("scan_in")):
        net = next((n for n, c in design.nets.items() if ("PIN", port) in c), None)
        members = []
        end = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            flops_found, ends_found = next_hop(net)
            if len(flops_found) + len(ends_found) > 1:
                faults.append(f"{port}: net {net} leads to {len(flops_found)} SI pins and "
                              f"{len(ends_found)} scan outputs")
                break
            if ends_found:
                end = ends_found.pop()
                break
            if not flops_found:
                break
            inst = flops_found.pop()
            if inst in seen:
                faults.append(f"{port}: chain loops back to {inst}")
                break
            seen.add(inst)
            members.append(inst)
            outputs = outputs_of.get(inst, [])
            net = outputs[0] if len(outputs) == 1 else None
        chains.append((port, len(members), end, members))
    return chains, faults


def functional_flops(design):
    """Scan flops, other flops and latches of the design, spare cells apart."""
    scan = set()
    other = {}
    spare = 0
    for name, (master, _) in design.components.items():
        if not is_register(master):
            continue
        if is_spare(name):
            spare += 1
        elif SCAN_FLOP.match(master):
            scan.add(name)
        else:
            other[name] = master
    return scan, other, spare


def check_flops_on_chains(report, item, scan, complete):
    on_chains = {inst for chain in complete for inst in chain[3]}
    spare_on = sorted(inst for inst in on_chains if is_spare(inst))
    report.check(scan <= on_chains and not spare_on, item,
                 f"{len(scan & on_chains)} of {len(scan)}"
                 + (f", spare on chains: {summarize(spare_on, 2)}" if spare_on else ""),
                 "all scan flops, no spare flop")


def check_scan(report, design, library, settings, settings_path):
    scan, other, spare = functional_flops(design)
    names = sorted(set(other.values()))
    report.check(scan and not other, "scan flops",
                 f"{len(scan)} SDF*, {len(other)} other" + (f" ({summarize(names, 3)})" if other else "")
                 + f", {spare} spare apart", "every flop SDF*")

    chains, faults = trace_chains(design, library)
    stitched = [chain for chain in chains if chain[1] > 0]
    required = "scan_chains" in settings
    if required:
        expected = int(setting_number(settings, "scan_chains", settings_path))
        if expected != TILE_SCAN_CHAINS:
            report.check(False, "setting scan_chains", f"{expected}", f"{TILE_SCAN_CHAINS}")
    if not stitched and not faults:
        if required:
            report.check(False, "scan chains", "chains not stitched", f"{TILE_SCAN_CHAINS} chains")
        else:
            report.add("OPEN", "scan chains", "chains not stitched", "settings set no scan_chains yet")
        return
    complete = [chain for chain in chains if chain[1] > 0 and chain[2] is not None]
    lengths = ", ".join(f"{port} {flops}" + ("" if end else " open") for port, flops, end, _ in chains)
    report.check(not faults and len(complete) == TILE_SCAN_CHAINS == len(chains), "scan chains",
                 f"{len(complete)} complete ({lengths})" + (f", {faults[0]}" if faults else ""),
                 f"{TILE_SCAN_CHAINS} chains")
    check_flops_on_chains(report, "flops on chains", scan, complete)


# ============================================================================
# Spare cells
# ============================================================================
def read_slices(path):
    """Registers that the slice script places, by DEF name."""
    if not path.is_file():
        raise InputError(f"slices file {path} missing")
    names = []
    in_list = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if in_list:
            if text == "}":
                in_list = False
            elif not re.fullmatch(r"\{[^{}]+\}", text):
                raise InputError(f"{path}:{number}: line not understood")
            continue
        match = re.match(r"^place_inst\s+-name\s+\{([^{}]+)\}\s", text)
        if match:
            names.append(unescape(match.group(1)))
        elif re.fullmatch(r"set\s+\w+\s+\{", text):
            in_list = True
        else:
            raise InputError(f"{path}:{number}: line not understood")
    if in_list:
        raise InputError(f"{path}: list not closed")
    if not names:
        raise InputError(f"{path} places no register")
    return names


class Spares:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.cells = {}
        self.cluster_of = {}
        self.clusters = {}
        for name, (master, placed) in design.components.items():
            if not is_spare(name):
                continue
            match = SPARE_NAME.match(name)
            if not match:
                raise InputError(f"spare cell {name} has no cluster number")
            if master not in library.sizes:
                raise InputError(f"cell {master} not in the LEFs")
            if placed is None:
                raise InputError(f"spare cell {name} is not placed")
            self.cells[name] = master
            self.cluster_of[name] = match.group(1)
            self.clusters.setdefault(match.group(1), []).append(name)
        if not self.cells:
            raise InputError("no spare cell in the DEF")
        self.ties = {name for name, master in self.cells.items() if SPARE_TIE.match(master)}

        # Cluster boxes and centres in um
        self.boxes = {}
        for number, names in self.clusters.items():
            cell_boxes = [macro_box(design, library, name) for name in names]
            self.boxes[number] = (min(box[0] for box in cell_boxes), min(box[1] for box in cell_boxes),
                                  max(box[2] for box in cell_boxes), max(box[3] for box in cell_boxes))

        # Nets on spare pins, whether each is driven, and the tie nets
        self.net_of = {}
        self.driven = set()
        self.tie_of = {}
        for net, connections in design.nets.items():
            driven = False
            for inst, pin in connections:
                if inst == "PIN":
                    driven = True
                    continue
                master = design.components.get(inst, (None,))[0]
                if master is None:
                    raise InputError(f"net {net} names component {inst}, which the DEF does not hold")
                if pin in library.outputs.get(master, ()):
                    driven = True
                    if inst in self.ties:
                        self.tie_of[net] = inst
                if inst in self.cells:
                    self.net_of[(inst, pin)] = net
            if driven:
                self.driven.add(net)

    def pins(self, name, kind):
        master = self.cells[name]
        if kind == "input":
            return sorted(self.library.inputs.get(master, ()))
        if kind == "clock":
            return sorted(self.library.clocks.get(master, ()))
        return sorted(self.library.outputs.get(master, ()))

    def share(self, settings, settings_path):
        bounds = setting(settings, "spare_share", settings_path)
        try:
            low, high = (float(value) for value in bounds)
        except (TypeError, ValueError):
            raise InputError(f"{settings_path}: spare_share = {bounds} is not two numbers") from None
        design_cells = sum(1 for name, (master, _) in self.design.components.items()
                           if not is_spare(name) and not FILL_PATTERN.match(master) and master != TILE_MASTER)
        if design_cells == 0:
            raise InputError("no design cells")
        share = len(self.cells) / design_cells
        return (low <= share <= high,
                f"{100 * share:.2f}% ({len(self.cells)} spare, {design_cells} design cells)",
                f"{100 * low:.1f}% to {100 * high:.1f}%")

    def mix(self):
        faults = []
        counts = {}
        for number, names in sorted(self.clusters.items()):
            masters = [self.cells[name] for name in names]
            flops = sum(1 for master in masters if master == SPARE_FLOP)
            ties = sum(1 for master in masters if SPARE_TIE.match(master))
            others = sorted({master for master in masters if is_register(master) and master != SPARE_FLOP})
            gates = [master for master in masters if not is_register(master) and not SPARE_TIE.match(master)]
            missing = [kind for kind in SPARE_GATE_KINDS if not any(gate.startswith(kind) for gate in gates)]
            drives = {match.group(1) for match in map(SPARE_BUFFER.match, gates) if match}
            counts[number] = (len(names), flops, len(gates), ties)
            lacks = []
            if flops < SPARE_FLOPS_MIN:
                lacks.append(f"{flops} {SPARE_FLOP.split('_')[0]}")
            if len(gates) < SPARE_GATES_MIN:
                lacks.append(f"{len(gates)} gates")
            if missing:
                lacks.append("no " + "/".join(missing))
            if len(drives) < SPARE_BUFFER_DRIVES_MIN:
                lacks.append(f"{len(drives)} buffer drive")
            if not ties:
                lacks.append("no tie")
            if others:
                lacks.append(f"other register {others[0]}")
            if lacks:
                faults.append(f"c{number} " + ", ".join(lacks))
        smallest = min(counts, key=lambda number: (counts[number][0], number))
        _, flops, gates, ties = counts[smallest]
        measured = f"{len(self.clusters)} clusters, smallest c{smallest}: {flops} flops, {gates} gates, {ties} ties"
        if faults:
            measured += f"; {faults[0]}" + (f" and {len(faults) - 1} more" if len(faults) > 1 else "")
        return (not faults, measured,
                f"each {SPARE_FLOPS_MIN} flops, {SPARE_GATES_MIN} gates of {len(SPARE_GATE_KINDS)} kinds, a tie")

    def inputs_driven(self):
        floating = []
        total = 0
        for name in sorted(self.cells):
            for pin in self.pins(name, "input"):
                total += 1
                if self.net_of.get((name, pin)) not in self.driven:
                    floating.append(f"{name}/{pin}")
        return (total > 0 and not floating,
                f"{total - len(floating)} of {total}" + (f", floating: {summarize(floating, 2)}" if floating else ""),
                "every input on a driven net")

    def inputs_tied(self):
        untied = []
        total = 0
        for name in sorted(self.cells):
            clocks = self.pins(name, "clock")
            for pin in self.pins(name, "input"):
                net = self.net_of.get((name, pin))
                if pin in clocks or net not in self.driven:
                    continue
                total += 1
                tie = self.tie_of.get(net)
                if tie is None or self.cluster_of[tie] != self.cluster_of[name]:
                    untied.append(f"{name}/{pin}")
        return (total > 0 and not untied,
                f"{total - len(untied)} of {total}" + (f", not tied: {summarize(untied, 2)}" if untied else ""),
                "every non-clock input, own cluster's tie")

    def tie_fanout(self, settings, settings_path):
        bound = setting_number(settings, "spare_tie_fanout", settings_path)
        if not self.tie_of:
            raise InputError("no net is driven by a spare tie cell")
        loads = {}
        for net in self.tie_of:
            loads[net] = sum(1 for inst, pin in self.design.nets[net]
                             if not (inst in self.ties and pin in self.pins(inst, "output")))
        largest = max(loads, key=lambda net: (loads[net], net))
        over = sum(1 for count in loads.values() if count > bound)
        return (over == 0, f"largest {loads[largest]} ({largest}), {over} of {len(loads)} nets over",
                f"at most {bound:g} loads")

    def outputs_open(self):
        connected = []
        total = 0
        for name in sorted(self.cells):
            if name in self.ties:
                continue
            for pin in self.pins(name, "output"):
                total += 1
                net = self.net_of.get((name, pin))
                if net is not None and len(self.design.nets[net]) > 1:
                    connected.append(f"{name}/{pin}")
        return (total > 0 and not connected,
                f"{total - len(connected)} of {total}" + (f", on nets: {summarize(connected, 2)}" if connected else ""),
                "no other pin on any output")

    def flop_clocks(self):
        flops = sorted(name for name, master in self.cells.items() if is_register(master))
        if not flops:
            raise InputError("no spare flops")
        wrong = []
        for name in flops:
            clocks = self.pins(name, "clock")
            nets = [self.net_of.get((name, pin)) for pin in clocks]
            if not clocks or any(net not in self.driven or net in self.tie_of for net in nets):
                wrong.append(name)
        return (not wrong, f"{len(flops) - len(wrong)} of {len(flops)}"
                + (f", off: {summarize(wrong, 2)}" if wrong else ""), "driven net, not a tie net")

    def reach(self, settings, settings_path):
        limit = setting_number(settings, "spare_reach", settings_path)
        centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in self.boxes.values()]
        largest = (-1.0, None)
        beyond = 0
        registers = 0
        for name, (master, placed) in self.design.components.items():
            if is_spare(name) or not is_register(master) or placed is None:
                continue
            x0, y0, x1, y1 = macro_box(self.design, self.library, name)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            registers += 1
            beyond += distance > limit
            largest = max(largest, (distance, name))
        if registers == 0:
            raise InputError("no placed register")
        return (beyond == 0, f"largest {largest[0]:.1f} um, {beyond} of {registers} beyond ({largest[1]})",
                f"at most {limit:g} um")

    def clear_of_slices(self, slices_path):
        names = read_slices(slices_path)
        missing = [name for name in names if name not in self.design.components]
        if missing:
            raise InputError(f"{len(missing)} slice registers not in the DEF ({summarize(missing, 1)})")
        inside = []
        for name in names:
            box = macro_box(self.design, self.library, name)
            inside += [f"{name} in c{number}" for number, cluster in sorted(self.boxes.items())
                       if overlaps(box, cluster)]
        return (not inside, f"{len(inside)} of {len(names)} inside" + (f", {inside[0]}" if inside else ""),
                "none inside a cluster's box")

    def clear_of_channels(self, channels):
        if not channels:
            raise InputError("channels not known, the tile array did not pass")
        inside = sorted(name for name in self.cells
                        if any(overlaps(macro_box(self.design, self.library, name), channel)
                               for channel in channels))
        return (not inside, f"{len(inside)} of {len(self.cells)} in {len(channels)} channels"
                + (f", {summarize(inside, 2)}" if inside else ""), "none in a channel")

    def fixed(self):
        loose = sorted(name for name in self.cells if self.design.components[name][1][0] != "FIXED")
        status = f", {loose[0]} {self.design.components[loose[0]][1][0]}" if loose else ""
        return (not loose, f"{len(self.cells) - len(loose)} of {len(self.cells)} FIXED{status}", "all FIXED")


def check_spares(report, design, library, settings, settings_path, keepout):
    checks = (
        ("spare share",              "share",         (settings, settings_path)),
        ("spare clusters",           "mix",           ()),
        ("spare inputs connected",   "inputs_driven", ()),
        ("spare inputs on tie nets", "inputs_tied",   ()),
        ("spare tie fan-out",        "tie_fanout",    (settings, settings_path)),
        ("spare outputs open",       "outputs_open",  ()),
        ("spare flop clocks",        "flop_clocks",   ()),
        ("spare reach",              "reach",         (settings, settings_path)),
        keepout,
        ("spare cells fixed",        "fixed",         ()),
    )
    try:
        spares = Spares(design, library)
    except InputError as error:
        for item, _, _ in checks:
            report.check(False, item, str(error), "check not run")
        return
    for item, method, arguments in checks:
        try:
            passed, measured, limit = getattr(spares, method)(*arguments)
        except InputError as error:
            passed, measured, limit = False, str(error), "check not run"
        report.check(passed, item, measured, limit)


# ============================================================================
# Tile
# ============================================================================
def check_tile(report, design, library, settings, settings_path, slices_path):
    die_width, die_height = check_die_setting(report, design, settings, settings_path)
    check_placed(report, design)

    # Utilization over the rows
    row_area = 0.0
    for site, _, _, count_x, count_y, _, _ in design.rows:
        if site not in library.sites:
            raise InputError(f"site {site} not in the LEFs")
        site_width, site_height = library.sites[site]
        row_area += count_x * count_y * site_width * site_height
    if row_area == 0:
        raise InputError("DEF has no rows")
    cell_area = 0.0
    spare_area = 0.0
    for name, (master, _) in design.components.items():
        if FILL_PATTERN.match(master):
            continue
        if master not in library.sizes:
            raise InputError(f"cell {master} not in the LEFs")
        width, height = library.sizes[master]
        cell_area += width * height
        if is_spare(name):
            spare_area += width * height
    utilization = cell_area / row_area
    report.check(utilization <= TILE_UTILIZATION_LIMIT, "utilization",
                 f"{100 * utilization:.1f}% ({cell_area:.0f} of {row_area:.0f} um2, {spare_area:.0f} spare)",
                 f"at most {100 * TILE_UTILIZATION_LIMIT:.0f}% (target {100 * TILE_UTILIZATION_TARGET:.0f}%)")

    # Pin sides
    pins = signal_pins(design)
    operand = [name for name in pins if re.match(r"^(act_|wgt_|cfg_)", name)]
    drain = [name for name in pins if name.startswith("drain_") or name == "bank_update"]
    check_pin_side(report, design, "operand pins", operand, "south", 0.0, die_width / 2)
    check_pin_side(report, design, "drain pins", drain, "south", die_width / 2, die_width)
    if "clk" not in design.pins:
        raise InputError("DEF has no clk pin")
    span = TILE_CLOCK_SPAN * die_height
    check_pin_side(report, design, "clock pin", ["clk"], "west",
                   die_height / 2 - span, die_height / 2 + span)

    check_pin_layers(report, design, library, TILE_TOP_LAYER)
    check_routing_setting(report, settings, settings_path, TILE_TOP_LAYER)
    check_scan(report, design, library, settings, settings_path)
    check_spares(report, design, library, settings, settings_path,
                 ("spare clear of slices", "clear_of_slices", (slices_path,)))


# ============================================================================
# Top
# ============================================================================
def macro_box(design, library, name):
    master, placed = design.components[name]
    width, height = library.sizes[master]
    (x, y), orient = placed[1], placed[2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = microns(design, x)
    y = microns(design, y)
    return x, y, x + width, y + height


def check_top(report, design, library, settings, settings_path):
    channels = check_top_floorplan(report, design, library, settings, settings_path)
    check_spares(report, design, library, settings, settings_path,
                 ("spare clear of channels", "clear_of_channels", (channels,)))


def check_top_floorplan(report, design, library, settings, settings_path):
    """Array, bands, pins and scan of the top, and its channel areas."""
    x0, y0, x1, y1 = design.die
    die_width = microns(design, x1 - x0)
    die_height = microns(design, y1 - y0)
    check_die_setting(report, design, settings, settings_path)
    ratio = die_width / die_height
    low, high = TOP_RATIO_RANGE
    report.check(low <= ratio <= high, "die ratio", f"{ratio:.3f} ({die_width:.1f} x {die_height:.1f} um)",
                 f"{low} to {high}")
    check_placed(report, design)

    # Tile array
    lanes = sorted(int(m.group(1)) for m in (re.fullmatch(r"act_valid\[(\d+)\]", n) for n in design.pins) if m)
    tile_count = len(lanes)
    if tile_count == 0:
        raise InputError("DEF has no act_valid pins, so N_TILES is unknown")
    if TILE_MASTER not in library.sizes:
        raise InputError(f"no LEF gives the size of {TILE_MASTER}")
    tiles = {}
    for name, (master, placed) in design.components.items():
        if master != TILE_MASTER:
            continue
        match = re.search(r"g_tile\[(\d+)\]", name)
        if not match:
            raise InputError(f"tile instance {name} has no g_tile index")
        tiles[int(match.group(1))] = name
    placed = {index: name for index, name in tiles.items() if design.components[name][1] is not None}
    low, high = TOP_TILES_RANGE
    report.check(len(placed) == tile_count and low <= tile_count <= high, "tile macros",
                 f"{len(placed)} placed of {len(tiles)}, N_TILES {tile_count}",
                 f"N_TILES, {low} to {high}")
    if len(placed) != tile_count or not low <= tile_count <= high:
        report.check(False, "tile array", "not checked", f"rows of {TOP_TILE_COLUMNS}")
        return None

    # Rows of four from the south, the last row partly filled
    row_count = (tile_count + TOP_TILE_COLUMNS - 1) // TOP_TILE_COLUMNS
    column_count = min(tile_count, TOP_TILE_COLUMNS)
    boxes = {index: macro_box(design, library, name) for index, name in placed.items()}
    orients = sorted({design.components[name][1][2] for name in placed.values()})
    report.check(len(orients) == 1, "tile orientation", " ".join(orients), "one orientation")

    columns = sorted({round(box[0], 3) for box in boxes.values()})
    rows = sorted({round(box[1], 3) for box in boxes.values()})
    in_grid = all(round(boxes[t][0], 3) == columns[t % TOP_TILE_COLUMNS]
                  and round(boxes[t][1], 3) == rows[t // TOP_TILE_COLUMNS]
                  for t in boxes) if (len(columns), len(rows)) == (column_count, row_count) else False
    report.check(in_grid, "tile array", f"{len(rows)} rows, {len(columns)} columns",
                 f"{row_count} rows of {TOP_TILE_COLUMNS}, tile t in row t/4, column t%4")
    if not in_grid:
        return None

    grid = {(t // TOP_TILE_COLUMNS, t % TOP_TILE_COLUMNS): boxes[t] for t in boxes}
    gaps_x = [grid[(r, c + 1)][0] - grid[(r, c)][2]
              for (r, c) in grid if (r, c + 1) in grid]
    gaps_y = [grid[(r + 1, c)][1] - grid[(r, c)][3]
              for (r, c) in grid if (r + 1, c) in grid]
    for item, gaps in (("vertical channels", gaps_x), ("horizontal channels", gaps_y)):
        if not gaps:
            continue
        report.check(min(gaps) >= 0 and max(gaps) <= TOP_CHANNEL_MAX, item,
                     f"{min(gaps):.3f} to {max(gaps):.3f} um", f"0 to {TOP_CHANNEL_MAX} um")

    # Channel areas, with the crossing where four tiles meet
    channels = []
    for (r, c), box in grid.items():
        if (r, c + 1) in grid:
            east = grid[(r, c + 1)]
            channels.append((box[2], max(box[1], east[1]), east[0], min(box[3], east[3])))
        if (r + 1, c) in grid:
            north = grid[(r + 1, c)]
            channels.append((max(box[0], north[0]), box[3], min(box[2], north[2]), north[1]))
        if (r, c + 1) in grid and (r + 1, c) in grid and (r + 1, c + 1) in grid:
            channels.append((box[2], box[3], grid[(r, c + 1)][0], grid[(r + 1, c)][1]))

    south_band = min(box[1] for box in boxes.values()) - microns(design, y0)
    west_band = min(box[0] for box in boxes.values()) - microns(design, x0)
    low, high = TOP_SOUTH_BAND_RANGE
    report.check(low <= south_band <= high, "south band", f"{south_band:.3f} um",
                 f"{low} to {high} um")
    report.check(west_band >= TOP_WEST_BAND_MIN, "west band", f"{west_band:.3f} um",
                 f"at least {TOP_WEST_BAND_MIN} um")

    # South pins, west to east by group
    def lane_pins(column):
        names = []
        for t in range(column, tile_count, TOP_TILE_COLUMNS):
            names += [f"act_valid[{t}]", f"act_ready[{t}]"]
            names += [f"act_data[{64 * t + bit}]" for bit in range(64)]
        return names

    pins = signal_pins(design)
    groups = [
        ("lanes of column 0", lane_pins(0)),
        ("lanes of column 1", lane_pins(1)),
        ("weight port", [name for name in pins if name.startswith("wgt_")]),
        ("drain", [name for name in pins if name.startswith("drain_")]),
        ("lanes of column 2", lane_pins(2)),
        ("lanes of column 3", lane_pins(3)),
    ]
    missing = [name for _, names in groups for name in names if name not in design.pins]
    if missing:
        raise InputError(f"DEF lacks pins {summarize(missing)}")
    spans = []
    for label, names in groups:
        check_pin_side(report, design, f"south pins, {label}", names, "south", 0.0, die_width)
        positions = [pin_edge(design, name)[1] for name in names if pin_edge(design, name)[0] == "south"]
        spans.append((label, min(positions, default=math.nan), max(positions, default=math.nan)))
    overlaps = [f"{spans[i][0]} / {spans[i + 1][0]}" for i in range(len(spans) - 1)
                if not spans[i][2] < spans[i + 1][1]]
    report.check(not overlaps, "south pin order",
                 " ".join(f"{low:.1f}-{high:.1f}" for _, low, high in spans)
                 + (f", overlap: {overlaps[0]}" if overlaps else ""), "groups west to east")

    # West pins and clock
    ahb = [name for name in pins if name.startswith("h") or name == "irq"]
    check_pin_side(report, design, "AHB-Lite and irq pins", ahb, "west", 0.0, die_height)
    if "clk" not in design.pins:
        raise InputError("DEF has no clk pin")
    boxes = pin_box(design, "clk")
    if boxes:
        center_x = microns(design, (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 - x0)
        center_y = microns(design, (min(b[2] for b in boxes) + max(b[4] for b in boxes)) / 2 - y0)
        distance = math.hypot(center_x, center_y)
        report.check(distance <= TOP_CLOCK_CORNER_MAX, "clock pin", f"{distance:.3f} um from the south-west corner",
                     f"at most {TOP_CLOCK_CORNER_MAX} um")
    else:
        report.check(False, "clock pin", "not placed", f"at most {TOP_CLOCK_CORNER_MAX} um from the corner")

    check_pin_layers(report, design, library, TOP_TOP_LAYER)
    check_routing_setting(report, settings, settings_path, TOP_TOP_LAYER)
    check_top_scan(report, design, library, len(placed))
    return channels


def check_top_scan(report, design, library, tile_count):
    """The top's own chains follow the tiles' chains on the scan ports."""
    scan, other, spare = functional_flops(design)
    report.check(scan and not other, "scan flops", f"{len(scan)} SDF*, {len(other)} other, {spare} spare apart",
                 "every flop SDF*")

    chains, faults = trace_chains(design, library)
    first = 2 * tile_count
    own = [chain for chain in chains if int(chain[0].split("[")[1].rstrip("]")) >= first]
    complete = [chain for chain in own if chain[1] > 0 and chain[2] is not None]
    lengths = ", ".join(f"{port} {flops}" + ("" if end else " open") for port, flops, end, _ in own)
    report.check(not faults and len(complete) == TOP_SCAN_CHAINS == len(own), "top scan chains",
                 f"{len(complete)} complete ({lengths})" + (f", {faults[0]}" if faults else ""),
                 f"{TOP_SCAN_CHAINS} chains from scan_in[{first}]")
    check_flops_on_chains(report, "flops on top chains", scan, complete)


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Check a placed level against the floorplan targets.")
    parser.add_argument("level", choices=("galago_tile", "galago_pea"))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", help="settings file, flow/LEVEL/setup.tcl by default")
    parser.add_argument("--slices", help="scripted slice placement of the tile, slices.tcl beside the DEF by default")
    parser.add_argument("--lef", action="append", default=[],
                        help="extra LEF; the kit LEFs are read from the platform, and the tile "
                             "LEF from build/galago_tile/views for the top")
    parser.add_argument("--only", action="append", default=[], metavar="ITEM",
                        help="let only this item decide the result; the others are printed in lower case")
    parser.add_argument("--skip", action="append", default=[], metavar="ITEM",
                        help="leave this item out of the result; it is still printed, in lower case")
    arguments = parser.parse_args()
    if arguments.only and arguments.skip:
        parser.error("--only and --skip do not go together")

    report = Report(arguments.only, arguments.skip)
    settings_path = Path(arguments.settings or ROOT / "flow" / arguments.level / "setup.tcl")
    print(f"check_floorplan {arguments.level}: {arguments.def_file}, {settings_path}")
    try:
        settings = read_settings(settings_path)
        library = Library()
        lefs = kit_lefs() + arguments.lef
        if arguments.level == "galago_pea" and not arguments.lef:
            lefs.append(str(ROOT / "build" / "galago_tile" / "views" / "galago_tile.lef"))
        for lef in lefs:
            library.read(lef)
        if not library.routing_layers:
            raise InputError("no routing layers in the LEFs")

        tile_level = arguments.level == "galago_tile"
        design = read_def(arguments.def_file, want_nets=True)
        if design.name != arguments.level:
            raise InputError(f"DEF holds design {design.name}, not {arguments.level}")
        if tile_level:
            slices_path = Path(arguments.slices or Path(arguments.def_file).parent / "slices.tcl")
            check_tile(report, design, library, settings, settings_path, slices_path)
        else:
            check_top(report, design, library, settings, settings_path)
    except InputError as error:
        report.add("FAIL", "input", str(error), "")
        print(f"check_floorplan {arguments.level}: FAIL, stopped on an input error")
        return 2

    # A named item that the level never reports is a typing error, not a pass
    unknown = sorted((report.only | report.skip) - report.seen)
    if unknown:
        report.add("FAIL", "selected items", f"not reported: {', '.join(unknown)}", "items of this level")

    failed = report.count("FAIL")
    left_out = len(report.lines) - sum(report.count(status) for status in ("PASS", "FAIL", "OPEN"))
    print(f"check_floorplan {arguments.level}: {report.count('PASS')} PASS, {failed} FAIL, "
          f"{report.count('OPEN')} OPEN" + (f", {left_out} left out" if left_out else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
