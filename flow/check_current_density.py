#!/usr/bin/env python3
"""DC current density of the supply grid against the technology LEF's DCCURRENTDENSITY."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

BUCKET = 20.0


def lef_layers(path):
    """Per layer: its kind, minimum width and average DC limit (mA per um, or per cut)."""
    layers = {}
    text = Path(path).read_text()
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", text, re.M | re.S):
        kind = re.search(r"TYPE\s+(\S+)\s*;", body)
        limit = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            layers[name] = {"kind": kind.group(1), "limit": float(limit.group(1)) if limit else None,
                            "width": float(width.group(1)) if width else None}
    order = [name for name in re.findall(r"^LAYER\s+(\S+)", text, re.M) if name in layers]
    return layers, order


def def_grid(path, net):
    """The net's special wires (layer, width, box) and vias (x, y, name), and the cut count of each via."""
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    cuts = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for block in re.split(r"^\s*- ", vias.group(1) if vias else "", flags=re.M)[1:]:
        name = block.split()[0]
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", block)
        rects = re.findall(r"RECT (Via\w*|TopVia\w*)", block)
        cuts[name] = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else max(1, len(rects))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        raise ValueError(f"{path}: no SPECIALNETS")
    body = None
    for block in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
        if block.split()[0] == net:
            body = block
    if body is None:
        raise ValueError(f"{path}: no special net {net}")
    wires = defaultdict(list)
    points = {}
    for layer, width, x0, y0, rest in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ \S+(?: \S+)?)* \( (\S+) (\S+) \)(.*?)(?=\n|$)", body):
        end = re.match(r" \( (\S+) (\S+) \)", rest)
        half = int(width) / 2
        if end:
            x1 = x0 if end.group(1) == "*" else end.group(1)
            y1 = y0 if end.group(2) == "*" else end.group(2)
            xs = sorted((int(x0), int(x1)))
            ys = sorted((int(y0), int(y1)))
            wires[layer].append((int(width) / units, (xs[0] - half) / units, (ys[0] - half) / units,
                                 (xs[1] + half) / units, (ys[1] + half) / units))
        else:
            via = re.match(r" (\S+)", rest)
            if via and via.group(1) in cuts:
                points[(round(int(x0) / units, 3), round(int(y0) / units, 3))] = via.group(1)
    return wires, points, cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--ir-dir", required=True, help="sign-off's ir folder with NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        layers, order = lef_layers(args.tech_lef)
        print(f"current density: reading {args.tech_lef}")
    except OSError as error:
        print(f"current density: FAILED: {error}", file=sys.stderr)
        return 2
    failures = []
    unjudged = []
    lines = [f"{'net':<5} {'layer':<10} {'pieces':>8} {'worst_mA':>10} {'worst_density':>14} {'limit':>8} {'unit':<8} "
             f"{'ratio':>6} {'size':>6} {'worst segment':<42} {'assumed':>8}"]
    for net in args.nets:
        table = Path(args.ir_dir) / f"{net}.current.csv"
        try:
            print(f"current density: reading {table}")
            with open(table) as stream:
                rows = list(csv.DictReader(stream))
            wires, points, cuts = def_grid(args.def_path, net)
        except (OSError, ValueError, AttributeError) as error:
            unjudged.append(f"{net}: cannot be read ({error})")
            continue
        if not rows or "Current" not in rows[0]:
            unjudged.append(f"{net}: {table} holds no currents")
            continue
        # bucket the wires so that each piece looks at its neighbourhood only
        buckets = defaultdict(list)
        for layer, shapes in wires.items():
            for shape in shapes:
                for column in range(int(shape[1] // BUCKET), int(shape[3] // BUCKET) + 1):
                    buckets[(layer, column)].append(shape)
        worst = {}
        assumed = defaultdict(int)
        counts = defaultdict(int)
        for row in rows:
            layer0, layer1 = row["Node0 Layer"], row["Node1 Layer"]
            x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
            x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
            milliamps = abs(float(row["Current"])) * 1e3
            if layer0 == layer1:
                # a wire piece: its width from the special wire that holds both ends
                layer = layer0
                width = None
                for wide, left, bottom, right, top in buckets.get((layer, int(x0 // BUCKET)), []):
                    if all(left - 1e-3 <= x <= right + 1e-3 and bottom - 1e-3 <= y <= top + 1e-3
                           for x, y in ((x0, y0), (x1, y1))):
                        width = wide if width is None else max(width, wide)
                if width is None:
                    # pins inside the macros and cells: the minimum width, which reads the density high
                    width = layers[layer]["width"]
                    assumed[layer] += 1
                density, unit, size = milliamps / width, "mA/um", width
            else:
                # a via between two adjacent layers: its cut count, or one cut where none is drawn in the DEF
                low, high = sorted((layer0, layer1), key=order.index)
                between = order[order.index(low) + 1:order.index(high)]
                if len(between) != 1 or layers[between[0]]["kind"] != "CUT":
                    unjudged.append(f"{net}: a piece from {layer0} to {layer1} is no single via")
                    continue
                layer = between[0]
                name = points.get((round(x0, 3), round(y0, 3)))
                count = cuts.get(name, 0) if name else 0
                if not count:
                    count = 1
                    assumed[layer] += 1
                density, unit, size = milliamps / count, "mA/cut", count
            if layers.get(layer, {}).get("limit") is None:
                unjudged.append(f"{net}: the technology LEF gives {layer} no DCCURRENTDENSITY")
                continue
            counts[layer] += 1
            if layer not in worst or density > worst[layer][0]:
                segment = f"({x0:g}, {y0:g})" if (x0, y0) == (x1, y1) else f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"
                worst[layer] = (density, milliamps, unit, segment, size)
            if density > layers[layer]["limit"]:
                failures.append(f"{net}: {density:.3f} {unit} on {layer} at ({x0:g}, {y0:g}), "
                                f"limit {layers[layer]['limit']}")
        for layer in sorted(worst, key=order.index):
            density, milliamps, unit, segment, size = worst[layer]
            lines.append(f"{net:<5} {layer:<10} {counts.get(layer, 0):>8} {milliamps:>10.4f} {density:>14.4f} "
                         f"{layers[layer]['limit']:>8} {unit:<8} {density / layers[layer]['limit']:>6.3f} {size:>6g} "
                         f"{segment:<42} {assumed[layer]:>8}")
        print(f"current density: {net}: {len(rows)} pieces, worst share of a limit "
              f"{max(density / layers[layer]['limit'] for layer, (density, *_) in worst.items()):.3f}")
    lines.append("limit is the DCCURRENTDENSITY AVERAGE of the technology LEF, and ratio the worst density over it. "
                 "size is the width in um or the cut count at which the worst segment was taken. Segment ends are in um.")
    lines.append("assumed: pieces without a DEF wire taken at the layer's minimum width, or vias taken as one cut")
    lines += [f"FAILED: {failure}" for failure in unjudged + failures]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"current density: report {args.report}")
    # exit 2 where an input could not be judged, 1 where a limit is missed
    if unjudged or failures:
        for failure in (unjudged + failures)[:20]:
            print(f"current density: FAILED: {failure}", file=sys.stderr)
        return 2 if unjudged else 1
    print("current density: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
