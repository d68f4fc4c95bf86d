#!/usr/bin/env python3
"""Agreement of the block's hand-off views with each other and with the routed block."""

import argparse
import json
import re
import sys
from pathlib import Path

from liberty import LibertyError, arc_value
from liberty import read as read_liberty


class ViewError(Exception):
    pass


def expand(name, high, low):
    step = 1 if high <= low else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# LEF abstract

def read_lef(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin)
        use = re.search(r"USE\s+(\S+)\s*;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if rect:
                shapes.append((layer, *(float(value) for value in rect.groups())))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1)) if obstruction else []
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "blocked": blocked}


def die_area(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not area:
        raise ViewError(f"{path}: no UNITS or DIEAREA")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in area.groups())
    return x1 - x0, y1 - y0


# Netlist and constraints

def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.M | re.S)
    if not module:
        raise ViewError(f"{path}: no module {top}")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                  module.group(1), re.M):
        for name in (item.strip() for item in names.split(",")):
            for bit in expand(name, int(high), int(low)) if high else [name]:
                ports[bit] = direction
    return ports


def read_sdc(path):
    text = Path(path).read_text()
    ports = {}
    for command, names in re.findall(r"^(\w+)\b.*?\[get_ports \{([^}]*)\}\]", text, re.M):
        direction = {"set_input_delay": "input", "set_driving_cell": "input", "create_clock": "input",
                     "set_input_transition": "input", "set_output_delay": "output", "set_load": "output"}.get(command)
        for name in names.split():
            if direction is None:
                ports.setdefault(name, None)
            elif ports.get(name) not in (None, direction):
                raise ViewError(f"{path}: {name} is constrained both as input and as output")
            else:
                ports[name] = direction
    loads = {name: float(value) for value, name in
             re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", text, re.M)}
    return ports, loads


# Flat timing of the routed block

def arrival_at(points, pin):
    for point in points:
        if point["pin"] == pin:
            return point
    raise ViewError(f"no point {pin} on the path")


def flat_figures(folder, index, name, direction):
    figures = {}
    for side in ("max", "min"):
        path = folder / f"flat_{index}_{side}.json"
        checks = json.loads(path.read_text())["checks"]
        if not checks:
            raise ViewError(f"{path}: no timed path at {name}")
        check = checks[0]
        if direction == "input":
            port = arrival_at(check["source_path"], name)
            inside = check["data_arrival_time"] - port["arrival"]
            clock = check["target_clock_path"]
            latency = clock[-1]["arrival"] - clock[0]["arrival"]
            # the margin is the setup time, or the hold time with its sign turned
            value = inside + check["margin"] - latency if side == "max" else latency - check["margin"] - inside
            figures[side] = {"value": value * 1e9, "clock": check["target_clock"],
                             "point": {"related_pin_transition": clock[0]["slew"] * 1e9,
                                       "constrained_pin_transition": port["slew"] * 1e9}}
        else:
            clock = check["source_clock_path"]
            figures[side] = {"value": (check["data_arrival_time"] - clock[0]["arrival"]) * 1e9,
                             "clock": check["source_clock"],
                             "point": {"input_net_transition": clock[0]["slew"] * 1e9}}
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF, for the die")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--flat", required=True, help="folder of the flat timing at the slow corner")
    parser.add_argument("--slow", default="slow", help="the corner of --liberty that --flat was timed at")
    parser.add_argument("--blocked", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"])
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--tolerance", type=float, default=0.02, help="ns")
    args = parser.parse_args()

    faults = []
    try:
        # read every view
        print(f"check views: reading {args.lef}")
        lef = read_lef(args.lef, args.top)
        die = die_area(args.def_path)
        libraries = {}
        for item in args.liberty:
            corner, _, path = item.partition("=")
            print(f"check views: reading {path}")
            libraries[corner] = read_liberty(path, args.top)
        print(f"check views: reading {args.netlist}")
        netlist = read_netlist(args.netlist, args.top)
        constraints = {}
        for path in args.sdc:
            print(f"check views: reading {path}")
            constraints[path] = read_sdc(path)
        if args.slow not in libraries:
            raise ViewError(f"no Liberty for the {args.slow} corner")
        flat = Path(args.flat)
        table = (flat / "flat_ports.tsv").read_text().split("\n")
        named = [line.split("\t") for line in table if line]
        if not named:
            raise ViewError(f"{flat}: no port timed flat")
    except (ViewError, LibertyError, OSError, KeyError, ValueError) as error:
        print(f"check views: FAILED: cannot read the views ({error})", file=sys.stderr)
        return 2
    if not netlist:
        faults.append(f"{args.netlist}: module {args.top} has no port")

    # ports and directions
    signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    views = {f"LEF {args.lef}": signal}
    views.update({f"Liberty {corner}": {name: pin["direction"] for name, pin in library["pins"].items()}
                  for corner, library in libraries.items()})
    for name, view in views.items():
        for port in sorted(set(netlist) - set(view)):
            faults.append(f"{name}: no port {port}")
        for port in sorted(set(view) - set(netlist)):
            faults.append(f"{name}: port {port} is not in the netlist")
        for port in sorted(set(view) & set(netlist)):
            if view[port] != netlist[port]:
                faults.append(f"{name}: {port} is {view[port]}, the netlist has {netlist[port]}")
    for path, (ports, _) in constraints.items():
        for port in sorted(set(netlist) - set(ports)):
            faults.append(f"SDC {path}: no constraint names {port}")
        for port in sorted(set(ports) - set(netlist)):
            faults.append(f"SDC {path}: names {port}, which is not in the netlist")
        for port in sorted(set(ports) & set(netlist)):
            if ports[port] and ports[port] != netlist[port]:
                faults.append(f"SDC {path}: constrains {port} as {ports[port]}, the netlist has {netlist[port]}")
    print(f"check views: {len(netlist)} ports compared in the LEF, {len(libraries)} Liberty files, "
          f"the netlist and {len(constraints)} SDC files")

    # outline, pins and obstructions
    if any(abs(lef["size"][axis] - die[axis]) > 0.001 for axis in (0, 1)):
        faults.append(f"LEF size {lef['size'][0]:g} x {lef['size'][1]:g} um differs from the die "
                      f"{die[0]:g} x {die[1]:g} um")
    for name in signal:
        shapes = lef["pins"][name]["shapes"]
        if not shapes or min(shape[2] for shape in shapes) > 0.001:
            faults.append(f"LEF pin {name} does not reach the south edge")
    supplies = [name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        faults.append("LEF has no supply pin")
    for name in supplies:
        layers = {shape[0] for shape in lef["pins"][name]["shapes"]}
        if layers != {args.supply_layer}:
            faults.append(f"LEF supply pin {name} lies on {', '.join(sorted(layers)) or 'no layer'}, "
                          f"not {args.supply_layer} alone")
    if sorted(lef["blocked"]) != sorted(args.blocked):
        faults.append(f"LEF obstructions on {', '.join(lef['blocked']) or 'no layer'}, "
                      f"not {', '.join(args.blocked)}")
    print(f"check views: LEF {lef['size'][0]:g} x {lef['size'][1]:g} um, die {die[0]:g} x {die[1]:g} um, "
          f"{len(supplies)} supply pins, obstructions on {', '.join(lef['blocked'])}")

    # slow model against flat timing
    slow = libraries[args.slow]
    loads = {}
    for _, (_, found) in constraints.items():
        loads.update(found)
    print(f"check views: {args.slow} model against flat timing, tolerance {args.tolerance} ns")
    print(f"  {'port':<16} {'figure':<18} {'clock':<9} {'flat_ns':>8} {'model_ns':>8} {'diff_ns':>8}")
    for index, name, direction in named:
        try:
            figures = flat_figures(flat, index, name, direction)
            pin = slow["pins"].get(name)
            if pin is None:
                raise ViewError(f"the {args.slow} Liberty has no pin {name}")
            if direction == "input":
                compared = [("setup", figures["max"], ("setup_rising",), False, max),
                            ("hold", figures["min"], ("hold_rising",), False, max)]
                tables = ("rise_constraint", "fall_constraint")
            else:
                if name not in loads:
                    raise ViewError(f"no set_load on {name}")
                for side in figures.values():
                    side["point"]["total_output_net_capacitance"] = loads[name]
                compared = [("clock-to-output", figures["max"], ("rising_edge",), False, max),
                            ("clock-to-out min", figures["min"], ("rising_edge",), True, min)]
                tables = ("cell_rise", "cell_fall")
            for label, figure, kinds, early, pick in compared:
                model = arc_value(pin, slow["templates"], figure["clock"], kinds, tables, figure["point"], early, pick)
                difference = model - figure["value"]
                print(f"  {name:<16} {label:<18} {figure['clock']:<9} {figure['value']:>8.3f} {model:>8.3f} "
                      f"{difference:>8.3f}")
                if abs(difference) > args.tolerance:
                    faults.append(f"{name}: {label} {model:.3f} ns in the model, {figure['value']:.3f} ns flat")
        except (ViewError, LibertyError, OSError, KeyError, ValueError) as error:
            faults.append(f"{name}: cannot be compared ({error})")

    if faults:
        for fault in faults[:40]:
            print(f"check views: FAILED: {fault}", file=sys.stderr)
        print(f"check views: FAILED: {len(faults)} faults", file=sys.stderr)
        return 1
    print("check views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
