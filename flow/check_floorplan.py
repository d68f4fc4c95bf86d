#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design."""

import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def lef_pins(paths):
    pins = {}
    directions = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                box = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body)
                if box:
                    x0, y0, x1, y1 = (float(value) for value in box.groups())
                    pins[(name, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if direction:
                    directions[(name, pin)] = direction.group(1)
    return pins, directions


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))
    components = []
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)",
            section(text, "COMPONENTS"), re.M):
        components.append({"name": name, "master": master, "status": status,
                           "x": float(x) / units, "y": float(y) / units, "orient": orient})
    pins = []
    for block in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
        name = block.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        place = re.search(r"(PLACED|FIXED) \( (\S+) (\S+) \)", block)
        layer = re.search(r"LAYER (\S+)", block)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        direction = direction.group(1) if direction else None
        if place:
            pins.append({"name": name, "x": float(place.group(2)) / units, "y": float(place.group(3)) / units,
                         "layer": layer.group(1) if layer else None, "direction": direction})
        else:
            pins.append({"name": name, "x": None, "y": None, "layer": None, "direction": direction})
    blockages = []
    for block in re.split(r"^\s*- ", section(text, "BLOCKAGES"), flags=re.M)[1:]:
        if block.startswith("PLACEMENT"):
            box = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)
            if box:
                blockages.append([float(value) / units for value in box.groups()])
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", section(text, "SPECIALNETS")))
    nets = {}
    for block in re.split(r"^\s*- ", section(text, "NETS"), flags=re.M)[1:]:
        name = block.split()[0]
        connections = block.split("+")[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
    groups = {}
    for block in re.split(r"^\s*- ", section(text, "GROUPS"), flags=re.M)[1:]:
        fields = block.split("+")[0].split()
        for member in fields[1:]:
            groups[member] = fields[0]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "special_layers": special_layers, "nets": nets, "groups": groups}


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.04)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--register-strip", type=float, default=0.0)
    parser.add_argument("--route-layers", required=True)
    parser.add_argument("--tie-fanout", type=int, required=True)
    parser.add_argument("--tie-span", type=float, required=True)
    parser.add_argument("--ties-only", action="store_true", help="judge the tie nets alone, as on a routed layout")
    args = parser.parse_args()

    failures = []

    def check(ok, text):
        print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    print(f"check_floorplan: reading {args.def_file}")
    layout = read_def(args.def_file)
    sizes = lef_sizes([args.cell_lef] + args.macro_lefs)
    macro_names = set(lef_sizes(args.macro_lefs))
    if args.ties_only:
        check_ties(layout, args, sizes, macro_names, check)
        return finish(failures)

    # outline
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check(die[0] == 0 and die[1] == 0 and abs(width - args.die[0]) < 1e-3 and abs(height - args.die[1]) < 1e-3,
          f"die {width:.2f} x {height:.2f} um at the origin, frozen at {args.die[0]:.2f} x {args.die[1]:.2f} um")

    # utilization
    if not layout["rows"]:
        check(False, "the DEF has no rows")
        return finish(failures)
    core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), max(row[1] for row in layout["rows"]) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = sorted({item["master"] for item in layout["components"] if item["master"] not in sizes})
    fill = [name for name in missing if "fill" in name or "decap" in name]
    check(not [name for name in missing if name not in fill], f"every placed cell has a LEF size {missing or ''}")
    # The spare cells are added to the placed design on purpose and are left
    # out, so that the check still measures the netlist against its outline.
    placed = [item for item in layout["components"]
              if item["master"] in sizes and "fill" not in item["master"] and "decap" not in item["master"]]
    spare = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in placed
                if unescape(item["name"]).startswith("spare_"))
    used = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in placed) - spare
    utilization = used / core_area
    check(abs(utilization - args.utilization) <= args.tolerance,
          f"utilization {100 * utilization:.1f}% within {100 * args.tolerance:.0f} points of {100 * args.utilization:.0f}%, "
          f"spare cells ({spare:.0f} um2, {100 * spare / core_area:.2f}%) left out")

    # macros
    macros = [item for item in layout["components"] if item["master"] in macro_names]
    check(len(macros) == 10, f"{len(macros)} SRAM macros placed, 10 expected")
    for macro in macros:
        width, height = sizes[macro["master"]]
        check(macro["orient"] == "N" and macro["status"] in ("FIXED", "FIRM"),
              f"{unescape(macro['name'])} is R0 and fixed ({macro['orient']}, {macro['status']})")
        check(core[0] - 1e-3 <= macro["x"] and macro["x"] + width <= core[2] + 1e-3
              and core[1] - 1e-3 <= macro["y"] and macro["y"] + height <= core[3] + 1e-3,
              f"{unescape(macro['name'])} lies inside the core")
        channel = [box for box in layout["blockages"]
                   if abs(box[1] - (macro["y"] - args.channel)) < 0.5
                   and abs(box[3] - (macro["y"] - args.register_strip)) < 0.5
                   and box[0] <= macro["x"] + 0.5 and box[2] >= macro["x"] + width - 0.5]
        check(bool(channel), f"{unescape(macro['name'])} has a {args.channel:.0f} um channel below it, kept out "
              f"but for {args.register_strip:.0f} um at the pins")
        for other in macros:
            if other is macro:
                continue
            other_width, other_height = sizes[other["master"]]
            overlaps = (other["x"] < macro["x"] + width and macro["x"] < other["x"] + other_width
                        and other["y"] < macro["y"] and macro["y"] - args.channel < other["y"] + other_height)
            if overlaps:
                check(False, f"{unescape(other['name'])} sits in the channel of {unescape(macro['name'])}")

    # pins
    order = [line.split("#")[0].strip() for line in open(args.pin_order)]
    order = [name for name in order if name]
    pins = {pin["name"]: pin for pin in layout["pins"]}
    check(set(order) == set(pins), f"the pin order and the design hold the same {len(pins)} ports")
    south = [name for name, pin in pins.items() if pin["y"] is not None and pin["y"] <= layout["die"][1] + 1.0]
    check(len(south) == len(pins), f"{len(south)} of {len(pins)} pins on the south edge")
    placed = [pins[name]["x"] for name in order if name in pins and pins[name]["x"] is not None]
    check(placed == sorted(placed) and len(placed) == len(order), "pins run west to east in the pin order")
    high = [name for name, pin in pins.items() if pin["layer"] not in LAYERS[:5]]
    check(not high, f"every pin on Metal1 to Metal5 {high[:4] if high else ''}")

    # layers
    low, _, top = args.route_layers.partition("-")
    check(low in LAYERS[:5] and top == "Metal5", f"signal routing on {args.route_layers}, up to Metal5")
    check("TopMetal2" not in layout["special_layers"], "no supply wire on TopMetal2")
    check({"Metal1", "TopMetal1"} <= layout["special_layers"], "Metal1 rails and TopMetal1 straps present")

    check_ties(layout, args, sizes, macro_names, check)

    # scan chains
    chains = {}
    for line in open(args.chains):
        fields = line.split()
        if fields and fields[0] == "chain":
            chains[int(fields[1])] = {"clock": fields[2], "flops": int(fields[4])}
    check(sorted(chains) == [0, 1, 2, 3], f"four scan chains ({sorted(chains)})")
    check(all(chains.get(index, {}).get("clock") == "clk_core" for index in (0, 1, 2))
          and chains.get(3, {}).get("clock") == "clk_cfg", "chains 0 to 2 on clk_core, chain 3 on clk_cfg")
    core_lengths = [chains[index]["flops"] for index in (0, 1, 2) if index in chains]
    check(bool(core_lengths) and max(core_lengths) - min(core_lengths) <= 2,
          f"clk_core chains balanced ({core_lengths})")
    for index in range(4):
        scan_in = [net for net, members in layout["nets"].items() if ("PIN", f"scan_in[{index}]") in members]
        scan_out = [net for net, members in layout["nets"].items() if ("PIN", f"scan_out[{index}]") in members]
        into = [pin for net in scan_in for _, pin in layout["nets"][net] if pin == "SCD"]
        out_of = [pin for net in scan_out for _, pin in layout["nets"][net] if pin == "Q"]
        check(len(into) == 1 and len(out_of) == 1, f"scan_in[{index}] feeds one SCD and scan_out[{index}] one Q")

    return finish(failures)


def check_ties(layout, args, sizes, macro_names, check):
    """Tie nets: at most the fanout limit's loads, within the span, in one zone."""
    # A tie net may reach at most the fanout limit's loads, all within the
    # span (half-perimeter of its pins), and in one zone: one fence, one
    # macro channel or the open core.
    by_name = {item["name"]: item for item in layout["components"]}
    cell_pins, directions = lef_pins([args.cell_lef] + args.macro_lefs)
    pins = {pin["name"]: pin for pin in layout["pins"]}
    macros = [item for item in layout["components"] if item["master"] in macro_names]
    channels = []
    for macro in macros:
        width, _ = sizes[macro["master"]]
        channels.append((macro["name"], macro["x"], macro["y"] - args.channel, macro["x"] + width, macro["y"]))
    group_names = set(layout["groups"].values())

    def point(name, pin):
        if name == "PIN":
            port = pins.get(pin)
            return (port["x"], port["y"]) if port and port["x"] is not None else None
        item = by_name.get(name)
        offset = cell_pins.get((item["master"], pin)) if item else None
        if offset is None:
            return None
        width, height = sizes[item["master"]]
        x = width - offset[0] if item["orient"] in ("S", "FN") else offset[0]
        y = height - offset[1] if item["orient"] in ("S", "FS") else offset[1]
        return (item["x"] + x, item["y"] + y)

    def zone(name, where):
        item = by_name.get(name)
        if item is not None and item["master"] in macro_names:
            fence = f"{name}_pins"
            return f"fence {fence}" if fence in group_names else f"channel {name}"
        if name in layout["groups"]:
            return f"fence {layout['groups'][name]}"
        for channel, x0, y0, x1, y1 in channels:
            if x0 <= where[0] <= x1 and y0 <= where[1] <= y1:
                return f"channel {channel}"
        return "core"

    def drives(name, pin):
        if name == "PIN":
            return pins.get(pin, {}).get("direction") == "INPUT"
        item = by_name.get(name)
        return item is not None and directions.get((item["master"], pin)) == "OUTPUT"

    # The spare cells' tie nets keep their clusters' places, some at a
    # channel's edge and up to 73 um wide, so only the fanout limit binds them.
    tie_nets = 0
    spare_nets = 0
    crowded, long_nets, crossing, unplaced = [], [], [], []
    for net, members in layout["nets"].items():
        if not any(by_name.get(name, {}).get("master", "").startswith("sg13g2_tie") for name, _ in members):
            continue
        tie_nets += 1
        drivers = [(name, pin) for name, pin in members if drives(name, pin)]
        loads = [(name, pin) for name, pin in members if (name, pin) not in drivers]
        places = [(name, point(name, pin)) for name, pin in members]
        if any(where is None for _, where in places):
            unplaced.append(unescape(net))
            continue
        xs = [where[0] for _, where in places]
        ys = [where[1] for _, where in places]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        if len(loads) > args.tie_fanout or len(drivers) != 1:
            crowded.append(f"{unescape(net)} ({len(drivers)} drivers, {len(loads)} loads)")
        if unescape(net).startswith("spare_"):
            spare_nets += 1
            continue
        if span > args.tie_span:
            long_nets.append(f"{unescape(net)} ({span:.1f} um)")
        zones = sorted({zone(name, where) for name, where in places})
        if len(zones) > 1:
            crossing.append(f"{unescape(net)} ({', '.join(zones)})")
    check(tie_nets > 0, f"{tie_nets} tie nets found")
    check(not unplaced, f"every pin of a tie net has a place {unplaced[:4] if unplaced else ''}")
    check(not crowded, f"every tie net has one tie cell and at most {args.tie_fanout} loads "
          f"{'(' + '; '.join(crowded[:4]) + ')' if crowded else ''}")
    check(not long_nets, f"every tie net but the spare cells' {spare_nets} spans at most {args.tie_span:.0f} um "
          f"{'(' + '; '.join(long_nets[:4]) + ')' if long_nets else ''}")
    check(not crossing, f"every tie net but the spare cells' {spare_nets} stays in one fence, macro channel "
          f"or the open core {'(' + '; '.join(crossing[:4]) + ')' if crossing else ''}")


def finish(failures):
    if failures:
        print(f"check_floorplan: FAILED, {len(failures)} of the targets missed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
