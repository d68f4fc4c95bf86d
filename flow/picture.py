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
        if "CONGESTION" in str(info):
            layer.fill_color = 0xff0000
            layer.frame_color = 0xff0000
            layer.dither_pattern = 0
        elif "OUTLINE" in str(info):
            layer.fill_color = 0x7090c0
            layer.frame_color = 0x304060
            layer.dither_pattern = 1
        else:
            layer.visible = "Metal5" in str(info) or "TopMetal1" in str(info)
            layer.fill_color = 0xc0c0c0
            layer.frame_color = 0xc0c0c0
            layer.dither_pattern = 1
    view.zoom_box(top.dbbox())
    height = int(args.width * top.dbbox().height() / top.dbbox().width())
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
