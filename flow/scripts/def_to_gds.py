#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# def_to_gds.py : routed DEF merged with the kit's cell layouts
# -----------------------------------------------------------------------------
"""Stream a routed DEF to GDS with KLayout, taking every standard cell's
layout from the kit's GDS files.

The LEF files are given with absolute paths, because the kit's technology
file lists them relative to the DEF's folder, and a DEF read from another
folder then loses its vias with only a warning.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

VTS = ("L", "SL")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEF = "asap7sc7p5t_28_{vt}_1x_220121a.lef"
CELL_GDS = "asap7sc7p5t_28_{vt}_220121a.gds"
LAYER_MAP = re.compile(r"<layer-map>(layer_map\(.+?\))</layer-map>")


def kit_path(kit, *parts):
    path = Path(kit, *parts)
    if not path.is_file():
        raise SystemExit(f"def_to_gds: kit file missing: {path}")
    return str(path.resolve())


def def_layer_map(technology_file):
    """The layer map of the technology file's LEF/DEF reader."""
    text = Path(technology_file).read_text()
    for found in LAYER_MAP.findall(text):
        if found != "layer_map()":
            return found
    raise SystemExit(f"def_to_gds: no LEF/DEF layer map in {technology_file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True, help="the kit's platform folder")
    parser.add_argument("--work", required=True, help="folder for the merge log")
    args = parser.parse_args()

    technology_file = kit_path(args.kit, "KLayout", "asap7.lyt")
    technology = db.Technology()
    technology.load(technology_file)

    # Cell layouts of every Vt, read once and handed to the DEF reader
    cells = db.Layout()
    for vt in VTS:
        cells.read(kit_path(args.kit, "gds", CELL_GDS.format(vt=vt)))

    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [kit_path(args.kit, "lef", TECH_LEF)] + \
        [kit_path(args.kit, "lef", CELL_LEF.format(vt=vt)) for vt in VTS]
    config.read_lef_with_def = False
    config.macro_layouts = [cells]
    config.layer_map = db.LayerMap.from_string(eval_layer_map(def_layer_map(technology_file)))
    config.map_file = ""

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"def_to_gds: {args.def_file} has no cell {args.top}")

    # Every placed master must have come from the kit's layouts, not the LEF
    missing = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        name = child.name.split("$")[0]
        if name.upper().startswith("VIA"):
            continue
        if cells.cell(name) is None:
            missing.append(child.name)
    if missing:
        raise SystemExit(f"def_to_gds: {len(missing)} cells without a kit layout: "
                         + ", ".join(sorted(missing)[:5]))

    Path(args.work).mkdir(parents=True, exist_ok=True)
    # No time stamps, so that a layout streamed again has the same checksum
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds, options)

    vias = sum(1 for index in top.each_child_cell()
               if layout.cell(index).name.upper().startswith("VIA"))
    print(f"def_to_gds: {args.gds}: {len(list(top.each_child_cell()))} child cells, "
          f"{vias} via cells, {top.child_instances()} instances")
    if vias == 0:
        raise SystemExit("def_to_gds: no via cell in the layout")
    return 0


def eval_layer_map(text):
    """Layer map entries from the technology file's layer_map('...';...) text."""
    entries = re.findall(r"'([^']*)'", text)
    if not entries:
        raise SystemExit("def_to_gds: empty layer map")
    return "\n".join(entries)


if __name__ == "__main__":
    sys.exit(main())
