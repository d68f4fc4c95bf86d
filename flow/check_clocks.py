#!/usr/bin/env python3
"""Utilization, clock skew and insertion delay of the final layout."""

import argparse
import re
import sys
from pathlib import Path


def lef_areas(paths):
    areas = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              Path(path).read_text(), re.M | re.S):
            areas[name] = float(width) * float(height)
    return areas


def utilization(def_path, lefs, filler):
    text = Path(def_path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ValueError(f"{def_path}: no rows")
    height = {}
    for x, y, count, step, _ in rows:
        height[int(y)] = max(height.get(int(y), 0), int(x) + int(count) * int(step))
    lows = [int(x) for x, *_ in rows]
    ys = sorted(height)
    core_box = (min(lows), ys[0], max(height.values()), ys[-1] + (ys[1] - ys[0] if len(ys) > 1 else 0))
    core = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1]) / units ** 2
    areas = lef_areas(lefs)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = macros = 0.0
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
        if master not in areas:
            raise ValueError(f"no LEF size for {master}")
        if re.match(filler, master):
            continue
        if master.startswith("RM_"):
            macros += areas[master]
        else:
            cells += areas[master]
    return cells, macros, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--filler", default=r"sg13g2_fill_")
    parser.add_argument("--insertion", required=True, help="the flow's insertion report of the routed layout")
    parser.add_argument("--skew-groups", required=True, help="the flow's macro skew group report of the routed layout")
    parser.add_argument("--group-limit", type=float, required=True, help="ns")
    parser.add_argument("--difference-limit", type=float, required=True, help="ns between the clocks' mean insertion")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        print(f"clocks: reading {args.def_path}")
        cells, macros, core = utilization(args.def_path, args.lef, args.filler)
        lines.append(f"utilization {100 * (cells + macros) / core:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
                     f"core {core:.0f} um2)")
        print(f"clocks: reading {args.insertion}")
        insertion = Path(args.insertion).read_text()
        print(f"clocks: reading {args.skew_groups}")
        groups = Path(args.skew_groups).read_text()
    except (OSError, ValueError, AttributeError) as error:
        print(f"clocks: FAILED: cannot read the inputs ({error})", file=sys.stderr)
        return 1

    clocks = re.findall(r"^(\S+)\s+sinks\s+(\d+) min ([-\d.]+) mean ([-\d.]+) max ([-\d.]+) spread ([-\d.]+) ns",
                        insertion, re.M)
    difference = re.search(r"mean insertion ([-\d.]+) ns", insertion)
    if len(clocks) < 2 or not difference:
        failures.append(f"{args.insertion} lacks the clocks or their difference")
    for name, sinks, low, mean, high, spread in clocks:
        lines.append(f"{name}: {sinks} sinks, insertion {low} to {high} ns, mean {mean} ns, spread {spread} ns")
    if difference:
        lines.append(f"mean insertion difference {difference.group(1)} ns, limit {args.difference_limit} ns")
        if abs(float(difference.group(1))) > args.difference_limit:
            failures.append(f"the clocks' mean insertion differs by {difference.group(1)} ns")

    rows = re.findall(r"^(\S+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$", groups, re.M)
    if not rows:
        failures.append(f"{args.skew_groups} lists no skew group")
    for macro, registers, at_macro, first, last, spread in rows:
        lines.append(f"{macro}: {registers} read registers, spread {spread} ns")
        if float(spread) > args.group_limit:
            failures.append(f"{macro} and its read registers spread {spread} ns, over {args.group_limit} ns")

    lines += [f"FAILED: {failure}" for failure in failures]
    Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines[:3]:
        print(f"clocks: {line}")
    print(f"clocks: report {args.report}")
    if failures:
        for failure in failures:
            print(f"clocks: FAILED: {failure}", file=sys.stderr)
        return 1
    print("clocks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
