#!/usr/bin/env python3
"""GDS of the final layout, merged with the cells' and macros' own layouts."""

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="comma-separated cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_path, args.map, *args.lef, *args.gds]:
        if not Path(path).is_file():
            print(f"gds: FAILED: {path} is missing", file=sys.stderr)
            return 1

    # read the routed DEF with absolute LEF paths
    # The paths are given whole, because a technology file's relative LEF
    # paths count from the DEF's folder and a miss only warns.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.map_file = str(Path(args.map).resolve())
    config.dbu = 0.001
    config.produce_net_names = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    print(f"gds: reading {args.def_path}")
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: FAILED: no cell {args.top} in {args.def_path}", file=sys.stderr)
        return 1

    # replace the abstract views with the real layouts
    placed = {layout.cell(index).name for index in top.called_cells()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        print(f"gds: reading {gds}")
        layout.read(gds)

    # every placed cell needs a layout of its own
    allowed = {name for name in args.allow_empty.split(",") if name}
    empty = sorted(name for name in placed
                   if not name.startswith("VIA") and name not in allowed and layout.cell(name).is_empty())
    if empty:
        print(f"gds: FAILED: {len(empty)} placed cells have no layout: {' '.join(empty[:20])}", file=sys.stderr)
        return 1

    # write the top cell and what it calls
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.out)
    print(f"gds: wrote {args.out} with {len(placed)} cell kinds under {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
