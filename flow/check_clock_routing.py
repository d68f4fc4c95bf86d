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


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            outputs[name] = {pin for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
                             if re.search(r"DIRECTION\s+OUTPUT", pin_body)}
    return outputs


def tech_widths(path):
    text = open(path).read()
    widths = {}
    for layer, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width and re.search(r"TYPE\s+ROUTING", body):
            widths[layer] = float(width.group(1))
    return widths


def read_rules(text, units):
    rules = {}
    try:
        body = section(text, "NONDEFAULTRULES")
    except ValueError:
        return rules
    for block in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        name = block.split()[0]
        rules[name] = {layer: int(width) / units
                       for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", block)}
    return rules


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--rule", default="clock_eol")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_cfg"])
    parser.add_argument("--access", type=float, default=15.0,
                        help="reach from a pin of the net within which wire below Metal4, or at the default width, "
                             "counts as pin access, um")
    parser.add_argument("--landing", type=float, default=0.5,
                        help="longest piece that counts as a via's landing, um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        print(f"clock routing: reading {args.def_path}")
        text = open(args.def_path).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        masters = dict(re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M))
        places = {name: (int(x) / units, int(y) / units) for name, x, y in re.findall(
            r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", section(text, "COMPONENTS"), re.M)}
        for block in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
            if place:
                places[("PIN", block.split()[0])] = (int(place.group(1)) / units, int(place.group(2)) / units)
        outputs = lef_outputs([args.cell_lef])
        minimum = tech_widths(args.tech_lef)
        rules = read_rules(text, units)
        nets = read_nets(text)
    except (OSError, ValueError, AttributeError) as error:
        print(f"clock routing: FAILED: cannot read the inputs ({error})", file=sys.stderr)
        return 1
    print(f"clock routing: {len(nets)} nets, {len(rules)} non-default rules")

    # walk the clock network from the ports
    by_pin = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            by_pin[(instance, pin)] = name
    failures = []
    upper = []
    queue = []
    for clock in args.clocks:
        found = [name for name, net in nets.items() if ("PIN", clock) in net["pins"]]
        if not found:
            failures.append(f"no net reaches the port {clock}")
        queue += found
    seen = set()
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
            if pin in outputs.get(master, set()):
                continue
            if BUFFERS.match(master) or CLOCK_GATES.match(master):
                queue += [by_pin[(instance, out)] for out in outputs.get(master, set()) if (instance, out) in by_pin]
            if not BUFFERS.match(master):
                leaf = True
        if not leaf:
            upper.append(name)
    if not upper:
        failures.append("no clock net above the leaves")

    # hold every upper net to the rule
    rule = rules.get(args.rule)
    if rule is None:
        failures.append(f"the DEF has no non-default rule {args.rule}")
        rule = {}
    for layer in CLOCK_LAYERS:
        if layer in rule and rule[layer] < 2 * minimum[layer] - 1e-6:
            failures.append(f"{args.rule} is {rule[layer]} um wide on {layer}, under twice the minimum {minimum[layer]} um")
    lines = [f"{'net':<40} {'rule':<10} " + " ".join(f"{layer + '_um':>10}" for layer in minimum)
             + f" {'access_um':>10} {'width_um':>18}"]
    excepted_total = 0.0
    for name in upper:
        net = nets[name]
        lengths = defaultdict(float)
        access = 0.0
        widths = set()
        anchors = [places[("PIN", pin) if instance == "PIN" else instance] for instance, pin in net["pins"]
                   if (("PIN", pin) if instance == "PIN" else instance) in places]
        for layer, tapered, length, ends in segments(net["wiring"], units):
            lengths[layer] += length
            on_rule = net["rule"] == args.rule and not tapered and layer in rule
            width = rule[layer] if on_rule else minimum.get(layer, 0.0)
            if layer in CLOCK_LAYERS and on_rule:
                widths.add(width)
                continue
            near_pins = all(any(abs(x - ax) + abs(y - ay) <= args.access for ax, ay in anchors) for x, y in ends)
            if near_pins or length <= args.landing:
                access += length
                continue
            failures.append(f"{name}: {length:.2f} um on {layer} at {width} um, outside the clock layers or rule")
        if net["rule"] != args.rule:
            failures.append(f"{name}: carries rule {net['rule']}, not {args.rule}")
        if not net["wiring"]:
            failures.append(f"{name}: not routed")
        excepted_total += access
        lines.append(f"{name:<40} {str(net['rule']):<10} " + " ".join(f"{lengths[layer]:>10.1f}" for layer in minimum)
                     + f" {access:>10.2f} {','.join(f'{width:g}' for width in sorted(widths)):>18}")

    lines.append(f"{len(upper)} clock nets above the leaf buffers; excepted as pin access: wire below Metal4 or at "
                 f"the default width whose both ends lie within {args.access} um of a pin of the net (cell origin or "
                 f"port), every via with its landing pieces of at most {args.landing} um, {excepted_total:.1f} um in all")
    lines += [f"FAILED: {failure}" for failure in failures]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"clock routing: {len(upper)} nets above the leaves, report {args.report}")
    if failures:
        for failure in failures[:20]:
            print(f"clock routing: FAILED: {failure}", file=sys.stderr)
        print(f"clock routing: FAILED: {len(failures)} faults", file=sys.stderr)
        return 1
    print("clock routing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
