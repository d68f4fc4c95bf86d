#!/usr/bin/env python3
"""Clock-to-output arcs of a timing model scaled to the derated flat arrival at each output."""

import argparse
import json
import re
import sys
from pathlib import Path

from liberty import LibertyError, numbers, read, table_value

TABLES = {"cell_rise": "rise", "cell_fall": "fall"}


def flat_arrivals(folder):
    """{(port, clock, side, edge): ns} from the session's path reports, clocked from an ideal clock pin."""
    arrivals = {}
    files = sorted(folder.glob("outputs-*.json"))
    if not files:
        raise LibertyError(f"{folder}: no output path report")
    for path in files:
        edge = path.stem.split("-")[-1]
        for check in json.loads(path.read_text())["checks"]:
            side = check["path_type"]
            launch = check["source_clock_path"][0]
            if launch.get("slew", 0.0) > 1e-12:
                raise LibertyError(f"{path}: {check['endpoint']} is timed from a clock with a slew, not an ideal one")
            arrival = (check["data_arrival_time"] - launch["arrival"]) * 1e9
            arrivals[(check["endpoint"], check["source_clock"], side, edge)] = arrival
    return arrivals


def loads(path):
    text = Path(path).read_text()
    return {name: float(value) for value, name in
            re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", text, re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the model as the router wrote it")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--flat", required=True, help="folder of the session's output path reports")
    parser.add_argument("--sdc", required=True, help="the session's constraints as timed, for the port loads")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        model = read(args.model, args.cell)
        arrivals = flat_arrivals(Path(args.flat))
        port_loads = loads(args.sdc)
        lines = Path(args.model).read_text().split("\n")
    except (LibertyError, OSError, KeyError, ValueError) as error:
        print(f"derate model: FAILED: {error}", file=sys.stderr)
        return 1

    # walk the groups, keeping each output's timing attributes
    out = []
    stack = []
    timing = {}
    factors = []
    try:
        index = 0
        while index < len(lines):
            line = lines[index]
            opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$', line)
            if opened:
                kind, name = opened.groups()
                pin = next((group[1] for group in reversed(stack) if group[0] == "pin"), None)
                if kind == "timing":
                    timing = {}
                if (kind in TABLES and stack and stack[-1][0] == "timing" and pin in model["pins"]
                        and model["pins"][pin]["direction"] == "output"
                        and timing.get("timing_type") in ("rising_edge", "falling_edge")):
                    # take the whole table, scale it, and write it back
                    closing = next(number for number in range(index, len(lines)) if lines[number].strip() == "}")
                    body = " ".join(lines[index + 1:closing])
                    attributes = {key: value for key, value in
                                  re.findall(r'(index_1|index_2|values)\s*\(((?:"[^"]*"\s*,?\s*\\?\s*)+)\)', body)}
                    if pin not in port_loads:
                        raise LibertyError(f"no load on {pin} in {args.sdc}")
                    side = "min" if "sdf_cond" in timing else "max"
                    key = (pin, timing.get("related_pin"), side, TABLES[kind])
                    if key not in arrivals:
                        raise LibertyError(f"no flat {side} {TABLES[kind]} arrival at {pin} from {key[1]}")
                    point = {"input_net_transition": 0.0, "total_output_net_capacitance": port_loads[pin]}
                    factor = arrivals[key] / table_value(name, attributes, model["templates"], point)
                    factors.append(factor)
                    indent = re.match(r"\s*", lines[index + 1]).group(0)
                    axes = model["templates"].get(name, {})
                    columns = len(numbers(attributes.get("index_2", axes.get("index_2", "")))) \
                        or len(numbers(attributes["values"]))
                    values = [value * factor for value in numbers(attributes["values"])]
                    rows = [",".join(f"{value:.5f}" for value in values[start:start + columns])
                            for start in range(0, len(values), columns)]
                    out.append(line)
                    out += [f"{indent}{axis}({attributes[axis]});" for axis in ("index_1", "index_2") if axis in attributes]
                    out.append(f'{indent}values("' + '",\\\n "'.join(rows) + '");')
                    out.append(lines[closing])
                    index = closing + 1
                    continue
                stack.append((kind, name))
            elif line.strip() == "}":
                stack.pop()
            elif stack and stack[-1][0] == "timing":
                attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute:
                    timing[attribute.group(1)] = attribute.group(2)
            out.append(line)
            index += 1
    except (LibertyError, StopIteration, KeyError, ValueError, ZeroDivisionError) as error:
        print(f"derate model: FAILED: {error}", file=sys.stderr)
        return 1
    if not factors:
        print("derate model: FAILED: no clock-to-output arc in the model", file=sys.stderr)
        return 1
    Path(args.out).write_text("\n".join(out))
    print(f"derate model: {len(factors)} clock-to-output tables scaled by {min(factors):.3f} to {max(factors):.3f}, "
          f"{args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
