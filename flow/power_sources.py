#!/usr/bin/env python3
"""Sign-off feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps."""

import argparse
import re
import sys
from pathlib import Path

STRAP_LAYER = "TopMetal1"


def strap_lines(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{def_path}: no UNITS or SPECIALNETS section")
    dbu = int(units.group(1))
    straps = {}
    net = None
    pattern = re.compile(rf"{STRAP_LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
    for line in section.group(1).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        for width, x0, y0, x1, y1 in pattern.findall(line):
            if x0 == x1:
                straps.setdefault(net, []).append((int(x0) / dbu, int(y0) / dbu, int(y1) / dbu, int(width) / dbu))
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="the chip's TopMetal2 pitch per net, um")
    parser.add_argument("--offset", action="append", required=True, metavar="NET=Y",
                        help="y of the net's first TopMetal2 strap, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        straps = strap_lines(args.def_path)
    except (OSError, ValueError) as error:
        print(f"power_sources: FAILED: {error}", file=sys.stderr)
        return 1
    print(f"power_sources: read {args.def_path}")

    lines = ["# Written by flow/power_sources.py from the routed DEF; do not edit.",
             "# Feed points where the chip's TopMetal2 straps would cross the block's TopMetal1 straps.",
             "[power]"]
    for item in args.offset:
        net, _, value = item.partition("=")
        if net not in straps:
            print(f"power_sources: FAILED: no vertical {STRAP_LAYER} strap of {net} in the DEF", file=sys.stderr)
            return 1
        first = float(value)
        top = max(y1 for _, _, y1, _ in straps[net])
        bottom = min(y0 for _, y0, _, _ in straps[net])
        rows = []
        y = first
        while y <= top:
            if y >= bottom:
                rows.append(y)
            y += args.pitch
        points = [(x, y) for x, y0, y1, _ in sorted(straps[net]) for y in rows if y0 <= y <= y1]
        print(f"power_sources: {net}: {len(straps[net])} straps, {len(rows)} crossings each, {len(points)} feed points")
        body = ", ".join(f'["{STRAP_LAYER}", {x:.2f}, {y:.2f}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"power_sources: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
