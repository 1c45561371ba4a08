#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# merge_gds.py : top DEF merged with kit cells and tile GDS
# -----------------------------------------------------------------------------
"""Stream the top's routed DEF to GDS with KLayout. Standard cells come from
the kit's GDS files and the tile from its own signed-off GDS, whose copies
of the kit's cells are dropped in favour of the kit's."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import def_to_gds  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True, help="the kit's platform folder")
    parser.add_argument("--macro", nargs=3, action="append", default=[],
                        metavar=("NAME", "LEF", "GDS"), help="a hardened block")
    args = parser.parse_args()

    technology_file = def_to_gds.kit_path(args.kit, "KLayout", "asap7.lyt")
    technology = db.Technology()
    technology.load(technology_file)

    # Kit cells first, so that a block's copy of a cell is skipped
    cells = db.Layout()
    for vt in def_to_gds.VTS:
        cells.read(def_to_gds.kit_path(args.kit, "gds", def_to_gds.CELL_GDS.format(vt=vt)))
    kit_cells = {cells.cell(index).name for index in range(cells.cells())}
    skip_known = db.LoadLayoutOptions()
    skip_known.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    macro_lefs = []
    for name, lef, gds in args.macro:
        for path in (lef, gds):
            if not Path(path).is_file():
                raise SystemExit(f"merge_gds: {path} missing")
        cells.read(gds, skip_known)
        if cells.cell(name) is None:
            raise SystemExit(f"merge_gds: {gds} has no cell {name}")
        macro_lefs.append(str(Path(lef).resolve()))

    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [def_to_gds.kit_path(args.kit, "lef", def_to_gds.TECH_LEF)] + \
        [def_to_gds.kit_path(args.kit, "lef", def_to_gds.CELL_LEF.format(vt=vt))
         for vt in def_to_gds.VTS] + macro_lefs
    config.read_lef_with_def = False
    config.macro_layouts = [cells]
    config.layer_map = db.LayerMap.from_string(
        def_to_gds.eval_layer_map(def_to_gds.def_layer_map(technology_file)))
    config.map_file = ""

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # Every placed master must come from a layout, not from its LEF outline
    known = kit_cells | {name for name, _, _ in args.macro}
    missing = []
    for index in top.each_child_cell():
        name = layout.cell(index).name.split("$")[0]
        if not name.upper().startswith("VIA") and name not in known:
            missing.append(name)
    if missing:
        raise SystemExit(f"merge_gds: {len(missing)} cells without a layout: "
                         + ", ".join(sorted(missing)[:5]))

    # No time stamps, so that a layout streamed again has the same checksum
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds, options)
    vias = sum(1 for index in top.each_child_cell()
               if layout.cell(index).name.upper().startswith("VIA"))
    print(f"merge_gds: {args.gds}: {len(list(top.each_child_cell()))} child cells, "
          f"{vias} via cells, {top.child_instances()} instances")
    if vias == 0:
        raise SystemExit("merge_gds: no via cell in the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
