#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_spare_checks.py : floorplan check against faulty spare cells
# ----------------------------------------------------------------------------

import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan as floorplan

CHECK   = ROOT / "scripts" / "check_floorplan.py"
OUT_DIR = ROOT / "build" / "spare_checks"

SPARE_ITEMS = ("spare share", "spare clusters", "spare inputs connected", "spare inputs on tie nets",
               "spare tie fan-out", "spare outputs open", "spare flop clocks", "spare reach",
               "spare cells fixed")
KEEPOUT_ITEM = {"galago_tile": "spare clear of slices", "galago_pea": "spare clear of channels"}


class CaseError(Exception):
    pass


# ============================================================================
# DEF text
# ============================================================================
class DefText:
    """Lines of a DEF, with the line span of each component and net."""

    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines(keepends=True)
        self.spans = {"COMPONENTS": {}, "NETS": {}}
        section = None
        first = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in self.spans:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if words[0] == "-":
                first = number
                name = floorplan.unescape(words[1])
            if words[-1] == ";":
                self.spans[section][name] = (first, number)

    def statement(self, section, name):
        first, last = self.spans[section][name]
        return "".join(self.lines[first:last + 1])

    def replace(self, section, name, text):
        first, last = self.spans[section][name]
        self.lines[first] = text if text.endswith("\n") else text + "\n"
        for number in range(first + 1, last + 1):
            self.lines[number] = ""

    def write(self, path):
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("".join(self.lines))


def without_pin(statement, inst, pin):
    words = statement.split()
    for index in range(len(words) - 3):
        if words[index:index + 4] == ["(", inst, pin, ")"]:
            return " ".join(words[:index] + words[index + 4:])
    raise CaseError(f"( {inst} {pin} ) not found in its net")


def with_pins(statement, pins):
    words = statement.split()
    added = [word for inst, pin in pins for word in ("(", inst, pin, ")")]
    return " ".join(words[:2] + added + words[2:])


# ============================================================================
# Faults
# ============================================================================
class Placed:
    def __init__(self, def_path, level, settings):
        self.level = level
        self.settings = settings
        self.library = floorplan.Library()
        lefs = floorplan.kit_lefs()
        if level == "galago_pea":
            lefs.append(str(ROOT / "build" / "galago_tile" / "views" / "galago_tile.lef"))
        for lef in lefs:
            self.library.read(lef)
        self.design = floorplan.read_def(def_path, want_nets=True)
        self.spares = {name: master for name, (master, _) in self.design.components.items()
                       if floorplan.is_spare(name)}
        self.clusters = {}
        for name in self.spares:
            match = floorplan.SPARE_NAME.match(name)
            if not match:
                raise CaseError(f"spare cell {name} has no cluster number")
            self.clusters.setdefault(match.group(1), []).append(name)
        self.ties = {name for name, master in self.spares.items() if floorplan.SPARE_TIE.match(master)}

        # Tie nets and their loads
        self.tie_nets = {}
        for net, connections in self.design.nets.items():
            drivers = [inst for inst, pin in connections
                       if inst in self.ties and pin in self.library.outputs[self.spares[inst]]]
            if drivers:
                loads = [(inst, pin) for inst, pin in connections if inst not in drivers]
                self.tie_nets[net] = (drivers[0], loads)

    def number(self, name):
        return floorplan.SPARE_NAME.match(name).group(1)

    def box(self, name):
        return floorplan.macro_box(self.design, self.library, name)

    def cluster_box(self, names):
        boxes = [self.box(name) for name in names]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def disconnect_input(self, text):
        for net, (_, loads) in sorted(self.tie_nets.items()):
            for inst, pin in loads:
                if inst in self.spares:
                    text.replace("NETS", net, without_pin(text.statement("NETS", net), inst, pin))
                    return f"{inst}/{pin} taken off {net}", None
        raise CaseError("no spare input on a tie net")

    def overload_tie(self, text):
        bound = int(floorplan.setting_number(self.settings[0], "spare_tie_fanout", self.settings[1]))
        by_cluster = {}
        for net, (tie, loads) in self.tie_nets.items():
            by_cluster.setdefault(self.number(tie), []).append((len(loads), net))
        number = max(by_cluster, key=lambda key: (sum(count for count, _ in by_cluster[key]), key))
        nets = sorted(by_cluster[number], reverse=True)
        if sum(count for count, _ in nets) <= bound:
            raise CaseError(f"cluster c{number} holds only {sum(count for count, _ in nets)} tied pins")
        target = nets[0][1]
        moved = []
        load_count = nets[0][0]
        for _, net in nets[1:]:
            if load_count > bound:
                break
            statement = text.statement("NETS", net)
            for inst, pin in self.tie_nets[net][1]:
                if load_count > bound:
                    break
                statement = without_pin(statement, inst, pin)
                moved.append((inst, pin))
                load_count += 1
            text.replace("NETS", net, statement)
        text.replace("NETS", target, with_pins(text.statement("NETS", target), moved))
        return f"{target} given {len(moved)} more loads from its cluster's other tie nets, {load_count} in all", None

    def move_cluster(self, text):
        registers = []
        for name, (master, placed) in self.design.components.items():
            if floorplan.is_register(master) and not floorplan.is_spare(name) and placed is not None:
                x0, y0, x1, y1 = self.box(name)
                registers.append(((x0 + x1) / 2, (y0 + y1) / 2))
        boxes = {number: self.cluster_box(names) for number, names in self.clusters.items()}
        centres = {number: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for number, box in boxes.items()}

        def distances(centre_list):
            return [min(abs(x - cx) + abs(y - cy) for cx, cy in centre_list) for x, y in registers]

        # Core corners, on the row grid
        dbu = self.design.dbu
        site_width = self.design.rows[0][5] / dbu
        row_ys = sorted({row[2] for row in self.design.rows})
        row_height = min(high - low for low, high in zip(row_ys, row_ys[1:])) / dbu
        core_x0 = min(row[1] for row in self.design.rows) / dbu
        core_y0 = row_ys[0] / dbu
        core_x1 = max(row[1] + row[3] * row[5] for row in self.design.rows) / dbu
        core_y1 = row_ys[-1] / dbu + row_height
        moves = []
        for number, box in sorted(boxes.items()):
            width, height = box[2] - box[0], box[3] - box[1]
            for x, y in ((core_x0, core_y0), (core_x1 - width, core_y0),
                         (core_x0, core_y1 - height), (core_x1 - width, core_y1 - height)):
                step_x = int((x - box[0]) / site_width) * site_width
                step_y = int((y - box[1]) / (2 * row_height)) * 2 * row_height
                moved = dict(centres)
                moved[number] = (centres[number][0] + step_x, centres[number][1] + step_y)
                moves.append((max(distances(moved.values())), number, step_x, step_y))

        # A reach with room for a lost cluster is tightened to the unmodified
        # layout's own largest distance, in a settings copy, because otherwise
        # no single move takes a register out of reach.
        reach = floorplan.setting_number(self.settings[0], "spare_reach", self.settings[1])
        settings_path = None
        largest, number, step_x, step_y = max(moves)
        if largest <= reach:
            reach = math.ceil(max(distances(centres.values())) * 10) / 10
            if largest <= reach:
                raise CaseError(f"no cluster, moved to a core corner, leaves a register beyond {reach:g} um")
            settings_path = OUT_DIR / self.level / "setup_reach.tcl"
            settings_path.parent.mkdir(parents=True, exist_ok=True)
            settings_path.write_text(re.sub(r"^set\s+spare_reach\s+\S+", f"set spare_reach {reach:g}",
                                            self.settings[1].read_text(), flags=re.M))

        shift_x = round(step_x * dbu)
        shift_y = round(step_y * dbu)
        for name in self.clusters[number]:
            words = text.statement("COMPONENTS", name).split()
            for index, word in enumerate(words):
                if word in floorplan.PLACEMENT and words[index - 1] == "+":
                    words[index + 2] = str(int(words[index + 2]) + shift_x)
                    words[index + 3] = str(int(words[index + 3]) + shift_y)
                    break
            text.replace("COMPONENTS", name, "    " + " ".join(words))
        change = f"c{number} moved by {step_x:.2f}, {step_y:.2f} um, largest distance {largest:.1f} um"
        if settings_path:
            change += f", spare_reach tightened to {reach:g} um"
        return change, settings_path

    def unfix_cell(self, text):
        name = sorted(self.spares)[0]
        words = text.statement("COMPONENTS", name).split()
        if "FIXED" not in words:
            raise CaseError(f"{name} is not FIXED")
        words[words.index("FIXED")] = "PLACED"
        text.replace("COMPONENTS", name, "    " + " ".join(words))
        return f"{name} left PLACED", None


# ============================================================================
# Check runs
# ============================================================================
def run_check(level, def_path, arguments):
    command = [sys.executable, str(CHECK), level, str(def_path)] + arguments
    result = subprocess.run(command, capture_output=True, text=True)
    lines = {}
    for line in result.stdout.splitlines():
        status = line[:5].strip()
        if status in ("PASS", "FAIL", "OPEN"):
            lines[line[6:40].strip()] = (status, " ".join(line[41:].split()))
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="Floorplan check against faulty copies of a placed DEF.")
    parser.add_argument("def_file", metavar="DEF", nargs="?",
                        default=str(ROOT / "build" / "galago_tile" / "4_place.def"))
    parser.add_argument("--settings", help="settings file, flow/LEVEL/setup.tcl by default")
    arguments = parser.parse_args()

    def_path = Path(arguments.def_file)
    level = None
    if def_path.is_file():
        with open(def_path) as def_file:
            for line in def_file:
                if line.startswith("DESIGN "):
                    level = line.split()[1]
                    break
    if level not in KEEPOUT_ITEM:
        print(f"FAIL  input: {def_path} is not a placed DEF of galago_tile or galago_pea")
        return 2
    settings_path = Path(arguments.settings or ROOT / "flow" / level / "setup.tcl")
    slices = ["--slices", str(def_path.parent / "slices.tcl")] if level == "galago_tile" else []
    print(f"test_spare_checks {level}: {def_path}")

    try:
        placed = Placed(def_path, level, (floorplan.read_settings(settings_path), settings_path))
    except (floorplan.InputError, CaseError) as error:
        print(f"FAIL  input: {error}")
        return 2
    if not placed.spares:
        print(f"FAIL  input: {def_path} holds no spare cell")
        return 2

    results = []

    # Unmodified
    items = SPARE_ITEMS + (KEEPOUT_ITEM[level],)
    code, lines = run_check(level, def_path, ["--settings", str(settings_path)] + slices)
    failing = sorted(item for item, (status, _) in lines.items() if status != "PASS")
    missing = [item for item in items if item not in lines]
    passed = code == 0 and not failing and not missing
    detail = f"{len(lines)} lines PASS" if passed else \
        f"exit {code}, failing: {', '.join(failing) or 'none'}, missing: {', '.join(missing) or 'none'}"
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {'unmodified':<22} {detail}")

    # Faulty copies
    cases = (
        ("input_disconnected", "spare inputs connected", placed.disconnect_input),
        ("tie_overloaded",     "spare tie fan-out",      placed.overload_tie),
        ("cluster_moved",      "spare reach",            placed.move_cluster),
        ("cell_placed",        "spare cells fixed",      placed.unfix_cell),
    )
    for case, item, fault in cases:
        text = DefText(def_path)
        try:
            change, case_settings = fault(text)
        except CaseError as error:
            results.append(False)
            print(f"FAIL  {case:<22} copy not written: {error}")
            continue
        check_arguments = ["--settings", str(case_settings or settings_path)] + slices

        # A tightened setting must still pass the unmodified DEF on that line
        notes = []
        baseline = "PASS"
        if case_settings:
            _, lines = run_check(level, def_path, check_arguments)
            baseline, measured = lines.get(item, ("none", ""))
            notes.append(f"unmodified at {case_settings.name}, {item}: {baseline}, {measured}")

        copy = OUT_DIR / level / f"{case}.def"
        text.write(copy)
        code, lines = run_check(level, copy, check_arguments)
        status, measured = lines.get(item, ("none", ""))
        others = sorted(other for other, (found, _) in lines.items() if found == "FAIL" and other != item)
        passed = status == "FAIL" and code == 1 and baseline == "PASS"
        results.append(passed)
        notes.append(f"{item}: {status}, {measured}")
        if others:
            notes.append(f"also failing: {', '.join(others)}")
        print(f"{'PASS' if passed else 'FAIL'}  {case:<22} {change}")
        for note in notes:
            print(f"      {'':<22} {note}")

    print(f"test_spare_checks {level}: {sum(results)} of {len(results)} cases pass")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
