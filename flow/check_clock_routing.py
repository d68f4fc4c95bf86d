#!/usr/bin/env python3
"""Layers and widths of the clock nets above the leaf buffers, from the routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

CLOCK_LAYERS = ("Metal4", "Metal5")
BUFFERS = re.compile(r"^sg13g2_(buf|inv)_")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp_")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def lef_cells(paths):
    """Output pins, size and pin shapes by layer of each cell."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            cell = {"outputs": set(), "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                    "shapes": {}}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    cell["outputs"].add(pin)
                shapes = []
                for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
                    layer = None
                    for line in port.splitlines():
                        found = re.match(r"\s*LAYER\s+(\S+)", line)
                        if found:
                            layer = found.group(1)
                        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
                        if found and layer:
                            shapes.append((layer, *map(float, found.groups())))
                cell["shapes"][pin] = shapes
            cells[name] = cell
    return cells


def placed_shape(shape, origin, orient, size):
    """A cell's pin rectangle in die coordinates, for the row orientations."""
    layer, x1, y1, x2, y2 = shape
    width, height = size
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "S", "FN", "FS"):
        raise ValueError(f"orientation {orient} is not handled")
    return (layer, origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def tech_widths(path):
    """Each routing layer's minimum width and its minimum area, um and um2."""
    text = open(path).read()
    widths = {}
    areas = {}
    for layer, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width and re.search(r"TYPE\s+ROUTING", body):
            widths[layer] = float(width.group(1))
            area = re.search(r"^\s*AREA\s+([\d.]+)\s*;", body, re.M)
            if area:
                areas[layer] = float(area.group(1))
    return widths, areas


def tech_spacings(path):
    """Each routing layer's minimum spacing, from its SPACING lines and the first entry of its spacing table."""
    text = open(path).read()
    spacings = {}
    for layer, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", text, re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n\s*WIDTH\s+[\d.]+\s+([\d.]+)", body)
        if table:
            values.append(float(table.group(1)))
        if values:
            spacings[layer] = min(values)
    return spacings


def read_rules(text, units):
    """Widths and spacings of each non-default rule, by layer; a spacing the rule does not give is None."""
    rules = {}
    spacings = {}
    try:
        body = section(text, "NONDEFAULTRULES")
    except ValueError:
        return rules, spacings
    for block in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        name = block.split()[0]
        found = re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", block)
        rules[name] = {layer: int(width) / units for layer, width, _ in found}
        spacings[name] = {layer: int(spacing) / units if spacing else None for layer, _, spacing in found}
    return rules, spacings


def read_nets(text):
    nets = {}
    for block in re.split(r"^\s*- ", section(text, "NETS"), flags=re.M)[1:]:
        name = block.split()[0]
        head, _, wiring = block.partition("+ ROUTED")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
        nets[name] = {"pins": re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0]),
                      "rule": rule.group(1) if rule else None,
                      "wiring": "NEW".join(["", wiring]) if wiring else ""}
    return nets


def segments(wiring, units):
    """Wire pieces of one net: (layer, tapered, length in um, both ends in um)."""
    found = []
    for piece in wiring.split("NEW")[1:]:
        piece = piece.split(" + ")[0]
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        tapered = "TAPER" in words[1:3]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else x
                y = previous[1] if y == "*" else y
                length = (abs(int(x) - int(previous[0])) + abs(int(y) - int(previous[1]))) / units
                if length > 0:
                    ends = ((int(previous[0]) / units, int(previous[1]) / units), (int(x) / units, int(y) / units))
                    found.append((layer, tapered, length, ends))
            previous = (x, y)
    return found


def via_points(wiring, units):
    """Places of the vias of one net, um."""
    points = set()
    for piece in wiring.split("NEW")[1:]:
        found = re.match(r"\s*\S+(?: TAPER)? \( (\S+) (\S+)(?: \S+)? \) (\S+)\s*$", piece.split(" + ")[0].rstrip(" ;\n"))
        if found and not found.group(3).startswith("("):
            points.add((int(found.group(1)) / units, int(found.group(2)) / units))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--rule", default="clock_eol")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_cfg"])
    parser.add_argument("--report", required=True)
    parser.add_argument("--failing-nets", help="file that gets the names of the nets that break the rule")
    parser.add_argument("--failing-pieces", help="file that gets each piece off the rule: net, layer and both ends in um")
    args = parser.parse_args()

    try:
        print(f"clock routing: reading {args.def_path}")
        text = open(args.def_path).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        masters = dict(re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M))
        places = {name: ((int(x) / units, int(y) / units), orient) for name, x, y, orient in re.findall(
            r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section(text, "COMPONENTS"), re.M)}
        port_shapes = {}
        for block in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) N", block)
            shape = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)
            if place and shape:
                x, y = int(place.group(1)), int(place.group(2))
                x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
                port_shapes[block.split()[0]] = [(shape.group(1), (x + x1) / units, (y + y1) / units,
                                                  (x + x2) / units, (y + y2) / units)]
        cells = lef_cells([args.cell_lef])
        outputs = {name: cell["outputs"] for name, cell in cells.items()}
        minimum, areas = tech_widths(args.tech_lef)
        minimum_spacing = tech_spacings(args.tech_lef)
        rules, rule_spacings = read_rules(text, units)
        nets = read_nets(text)
    except (OSError, ValueError, AttributeError) as error:
        print(f"clock routing: FAILED: cannot read the inputs ({error})", file=sys.stderr)
        return 2
    print(f"clock routing: {len(nets)} nets, {len(rules)} non-default rules")

    # size the pin access
    # A via stack from a pin up to the clock layers needs, on each layer it
    # passes, only the via's landing, and a landing that meets the layer's
    # minimum area at the minimum width is area / width long. It lies within
    # that length of the pin, so only wire inside the pin's shape grown by
    # the landing counts as pin access.
    landing = {layer: areas.get(layer, 0.0) / width for layer, width in minimum.items()}

    # walk the clock network from the ports
    by_pin = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            by_pin[(instance, pin)] = name
    failures = []
    unjudged = []
    upper = []
    queue = []
    for clock in args.clocks:
        found = [name for name, net in nets.items() if ("PIN", clock) in net["pins"]]
        if not found:
            unjudged.append(f"no net reaches the port {clock}")
        queue += found
    # a net that reaches a register or a macro is a leaf; a clock gate roots its bank's tree
    seen = set()
    gate_nets = {}
    while queue:
        name = queue.pop(0)
        if name in seen:
            continue
        seen.add(name)
        leaf = False
        for instance, pin in nets[name]["pins"]:
            if instance == "PIN":
                continue
            master = masters.get(instance, "")
            if CLOCK_GATES.match(master):
                gate_nets.setdefault(instance, []).append(name)
            if pin in outputs.get(master, set()):
                continue
            if BUFFERS.match(master) or CLOCK_GATES.match(master):
                queue += [by_pin[(instance, out)] for out in outputs.get(master, set()) if (instance, out) in by_pin]
            else:
                leaf = True
        if not leaf:
            upper.append(name)
    if not upper:
        unjudged.append("no clock net above the leaves")

    # every net into and out of a clock gate must lie above the leaves
    for gate, gate_net_names in sorted(gate_nets.items()):
        for name in gate_net_names:
            if name not in upper:
                failures.append(f"{name}: enters or leaves clock gate {gate} and also reaches registers or macros")

    # hold every upper net to the rule
    rule = rules.get(args.rule)
    spacing = rule_spacings.get(args.rule, {})
    if rule is None:
        failures.append(f"the DEF has no non-default rule {args.rule}")
        rule = {}
    for layer in CLOCK_LAYERS:
        if layer not in rule:
            failures.append(f"{args.rule} gives {layer} no width")
            continue
        if rule[layer] < 2 * minimum[layer] - 1e-6:
            failures.append(f"{args.rule} is {rule[layer]} um wide on {layer}, under twice the minimum {minimum[layer]} um")
        if spacing.get(layer) is None or spacing[layer] < 2 * minimum_spacing.get(layer, 0.0) - 1e-6:
            failures.append(f"{args.rule} spaces {layer} at {spacing.get(layer)} um, under twice the minimum "
                            f"{minimum_spacing.get(layer)} um")
    lines = [f"Clock nets above the leaf buffers of {', '.join(args.clocks)}, from {args.def_path}",
             f"{len(gate_nets)} clock gates, each of whose nets in and out must lie above the leaves", ""]
    for layer in CLOCK_LAYERS:
        if layer in rule:
            lines.append(f"Rule {args.rule} on {layer}: width {rule[layer]:g} um, spacing {spacing.get(layer)} um "
                         f"(kit minimum {minimum[layer]:g} um and {minimum_spacing.get(layer)} um)")
    lines.append("")
    lines.append(f"{'net':<40} {'rule':<10} " + " ".join(f"{layer + '_um':>10}" for layer in minimum)
                 + f" {'access_um':>10} {'off_rule_um':>11} {'width_um':>18} {'spacing_um':>10}")
    excepted_total = 0.0
    via_landings = 0.0
    off_rule_total = 0.0
    pieces = []
    totals = defaultdict(float)
    access_only = []
    failing = set()
    failing_pieces = []
    for name in upper:
        net = nets[name]
        lengths = defaultdict(float)
        access = 0.0
        off_rule = 0.0
        widths = set()
        shapes = []
        for instance, pin in net["pins"]:
            if instance == "PIN":
                found = port_shapes.get(pin, [])
            elif instance in places and masters.get(instance) in cells:
                cell = cells[masters[instance]]
                origin, orient = places[instance]
                found = [placed_shape(shape, origin, orient, cell["size"]) for shape in cell["shapes"].get(pin, [])]
                # a pin drawn as a comb of bars counts by its outline
                if found:
                    found = [(found[0][0], min(shape[1] for shape in found), min(shape[2] for shape in found),
                              max(shape[3] for shape in found), max(shape[4] for shape in found))]
            else:
                found = []
            if not found:
                unjudged.append(f"{name}: no shape for pin {pin} of {instance}")
            shapes += found
        vias = via_points(net["wiring"], units)
        for layer, tapered, length, ends in segments(net["wiring"], units):
            lengths[layer] += length
            on_rule = net["rule"] == args.rule and not tapered and layer in rule
            width = rule[layer] if on_rule else minimum.get(layer, 0.0)
            if layer in CLOCK_LAYERS and on_rule:
                widths.add(width)
                continue
            reach = landing.get(layer, 0.0)
            if any(all(x1 - reach - 1e-6 <= x <= x2 + reach + 1e-6 and y1 - reach - 1e-6 <= y <= y2 + reach + 1e-6
                       for x, y in ends) for _, x1, y1, x2, y2 in shapes):
                access += length
                continue
            # a via on the clock layers needs the same landing
            if length <= reach + 1e-6 and any(point in vias for point in ends):
                via_landings += length
                continue
            off_rule += length
            pieces.append(f"{name:<40} {layer:<8} {length:>8.2f} {width:>6g}  ({ends[0][0]:.2f}, {ends[0][1]:.2f}) "
                          f"to ({ends[1][0]:.2f}, {ends[1][1]:.2f})")
            failures.append(f"{name}: {length:.2f} um on {layer} at {width} um from ({ends[0][0]:.2f}, {ends[0][1]:.2f}), "
                            "outside the clock layers or rule")
            failing.add(name)
            failing_pieces.append(f"{name} {layer} {ends[0][0]:.3f} {ends[0][1]:.3f} {ends[1][0]:.3f} {ends[1][1]:.3f}")
        if net["rule"] != args.rule:
            failures.append(f"{name}: carries rule {net['rule']}, not {args.rule}")
        if not net["wiring"]:
            failures.append(f"{name}: not routed")
        excepted_total += access
        off_rule_total += off_rule
        for layer, length in lengths.items():
            totals[layer] += length
        if net["wiring"] and not widths and not off_rule:
            access_only.append(name)
        spaced = sorted({spacing[layer] for layer in CLOCK_LAYERS if lengths[layer] > 0 and spacing.get(layer)})
        lines.append(f"{name:<40} {str(net['rule']):<10} " + " ".join(f"{lengths[layer]:>10.1f}" for layer in minimum)
                     + f" {access:>10.2f} {off_rule:>11.2f} {','.join(f'{width:g}' for width in sorted(widths)):>18}"
                     + f" {','.join(f'{value:g}' for value in spaced):>10}")
    lines.append(f"{'total':<40} {'':<10} " + " ".join(f"{totals[layer]:>10.1f}" for layer in minimum)
                 + f" {excepted_total:>10.2f} {off_rule_total:>11.2f}")

    # state the exceptions
    upper_total = sum(totals[layer] for layer in CLOCK_LAYERS)
    lines += ["", f"{len(upper)} clock nets above the leaf buffers, {sum(totals.values()):.1f} um of wire, "
              f"{upper_total:.1f} um of it on {' and '.join(CLOCK_LAYERS)} under {args.rule}."]
    lines.append("Wire below Metal4, or at the default width, counts as pin access only where both its ends lie "
                 "within the outline of a pin of the net grown by the layer's via landing (minimum area over minimum width: "
                 + ", ".join(f"{layer} {landing[layer]:.3f} um" for layer in minimum if landing[layer] > 0)
                 + f"). That is {excepted_total:.1f} um in all. Pieces no longer than the landing at a via of the net "
                 f"count as that via's landing, {via_landings:.2f} um in all. {off_rule_total:.2f} um lies off the rule.")
    if pieces:
        lines += ["", f"Pieces off the rule ({len(pieces)}):",
                  f"{'net':<40} {'layer':<8} {'um':>8} {'width':>6}  ends"] + pieces + [""]
    if access_only:
        lines.append(f"Nets short enough to lie wholly within pin access, with no wire on {' or '.join(CLOCK_LAYERS)} "
                     f"({len(access_only)}): {', '.join(access_only)}.")
    if failures:
        lines.append(f"Exceptions to the rule, each of which fails the check ({len(failures)}):")
    else:
        lines.append("There is no other exception. All other wire runs on the clock layers under the rule.")
    faults = unjudged + failures
    lines += [f"FAILED: {fault}" for fault in faults]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    if args.failing_nets:
        with open(args.failing_nets, "w") as listing:
            listing.write("".join(f"{name}\n" for name in sorted(failing)))
    if args.failing_pieces:
        with open(args.failing_pieces, "w") as listing:
            listing.write("".join(f"{piece}\n" for piece in failing_pieces))
    print(f"clock routing: {len(upper)} nets above the leaves, report {args.report}")
    if faults:
        for fault in faults[:20]:
            print(f"clock routing: FAILED: {fault}", file=sys.stderr)
        print(f"clock routing: FAILED: {len(faults)} faults", file=sys.stderr)
        # exit 2 where the clock network could not be judged, 1 where it breaks the rule
        return 2 if unjudged else 1
    print("clock routing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
