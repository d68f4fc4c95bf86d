#!/usr/bin/env python3
"""Layout picture from a DEF, with an optional congestion overlay."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_layout(def_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = False
    config.produce_routing = True
    config.produce_special_routing = True
    config.instance_property_name = "name"
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def congestion_boxes(report_path):
    boxes = []
    pattern = re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)")
    with open(report_path) as report:
        for line in report:
            match = pattern.search(line)
            if match:
                boxes.append([float(value) for value in match.groups()])
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="area to draw in um, with Metal2 and Metal3 shown")
    parser.add_argument("--mark", help="file of instance names to outline in red")
    parser.add_argument("--mark-grow", type=float, default=1.0, help="um around each outlined instance")
    args = parser.parse_args()

    print(f"picture: reading {args.def_path}")
    layout = read_layout(args.def_path, args.lef)
    top = layout.top_cell()
    if top is None:
        sys.exit("picture: the DEF gave no top cell")

    # mark congested areas
    if args.congestion:
        boxes = congestion_boxes(args.congestion)
        print(f"picture: {len(boxes)} congestion areas from {args.congestion}")
        marker = layout.layer(db.LayerInfo(1000, 0, "CONGESTION"))
        for x1, y1, x2, y2 in boxes:
            box = db.DBox(x1, y1, x2, y2).enlarged(6.0, 6.0)
            top.shapes(marker).insert(box)

    # outline the named instances
    if args.mark:
        names = set(open(args.mark).read().split())
        marker = layout.layer(db.LayerInfo(1001, 0, "MARK"))
        found = 0
        for inst in top.each_inst():
            if inst.property("name") in names:
                top.shapes(marker).insert(inst.dbbox().enlarged(args.mark_grow, args.mark_grow))
                found += 1
        if found != len(names):
            sys.exit(f"picture: {found} of {len(names)} instances of {args.mark} found")
        print(f"picture: {found} instances marked")

    # draw
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.def_path, True) if False else view.show_layout(layout, False)
    view.max_hier()
    for layer in view.each_layer():
        info = layer.source
        name = layer.name or info
        if "CONGESTION" in str(info) or "MARK" in str(info):
            layer.fill_color = 0xff0000
            layer.frame_color = 0xff0000
            layer.dither_pattern = 0
        elif "OUTLINE" in str(info) and args.window:
            layer.visible = False
        elif "OUTLINE" in str(info):
            layer.fill_color = 0x7090c0
            layer.frame_color = 0x304060
            layer.dither_pattern = 1
        elif args.window:
            layer.visible = any(name in str(info) for name in ("Metal2", "Metal3"))
            layer.fill_color = 0xa8d0a8 if "Metal2" in str(info) else 0xb0b8e8
            layer.frame_color = layer.fill_color
            layer.dither_pattern = 1
        else:
            layer.visible = "Metal5" in str(info) or "TopMetal1" in str(info)
            layer.fill_color = 0xc0c0c0
            layer.frame_color = 0xc0c0c0
            layer.dither_pattern = 1
    box = db.DBox(*args.window) if args.window else top.dbbox()
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
