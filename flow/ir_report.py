#!/usr/bin/env python3
"""Static IR drop per rail from the sign-off run's ir folder."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

LOG_FIGURES = {
    "power_w": r"Total power\s*:\s*(\S+) W",
    "supply_v": r"Supply voltage\s*:\s*(\S+) V",
    "average_v": r"Average IR drop\s*:\s*(\S+) V",
    "worst_v": r"Worstcase IR drop\s*:\s*(\S+) V",
    "percent": r"Percentage drop\s*:\s*(\S+) %",
    "current_a": r"Maximum current\s*:\s*(\S+) A",
    "resistors": r"Number of resistors\s*:\s*(\d+)",
}


# Filler cells draw no current, and the solver gives them the voltage of the rail under them.
FILLERS = re.compile(r"^FILLER_")


class ReportError(Exception):
    pass


def read_log(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    text = path.read_text()
    figures = {}
    for key, pattern in LOG_FIGURES.items():
        match = re.search(pattern, text)
        if not match:
            raise ReportError(f"{path}: no '{pattern.split(chr(92))[0]}' line, so the solver did not finish")
        figures[key] = float(match.group(1))
    if "SCRIPT FINISHED" not in text:
        raise ReportError(f"{path}: the solver's script did not finish")
    return figures


def worst_instances(path, supply, count):
    """The cells with the largest drop from the rail's own supply, one line each, fillers left out."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    worst = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            drop = abs(supply - float(row["Voltage"]))
            name = row["Instance"].replace("\\", "")
            if FILLERS.match(name):
                continue
            if name not in worst or drop > worst[name][0]:
                worst[name] = (drop, row["Terminal"], row["Layer"], row["X location"], row["Y location"], row["Voltage"])
    if not worst:
        raise ReportError(f"{path}: holds no node voltage")
    return len(worst), sorted(worst.items(), key=lambda item: -item[1][0])[:count]


def feed_points(path, net):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    try:
        points = tomllib.loads(path.read_text())["power"]["sources"][net]
    except (KeyError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"{path}: no feed points for {net} ({error})")
    if not points:
        raise ReportError(f"{path}: no feed points for {net}")
    layers = sorted({layer for layer, _, _ in points})
    xs = sorted({x for _, x, _ in points})
    ys = sorted({y for _, _, y in points})
    return {"count": len(points), "layers": layers, "xs": xs, "ys": ys}


def pitch(values):
    steps = [round(b - a, 3) for a, b in zip(values, values[1:])]
    return f"{min(steps):g}" if steps else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True, help="sign-off's ir folder")
    parser.add_argument("--sources", required=True, help="the sign-off's feed points (power.sources)")
    parser.add_argument("--limits", required=True, help="the sign-off limits file with ir_drop_pct")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--design", required=True)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = Path(args.ir_dir)

    try:
        limits = tomllib.loads(Path(args.limits).read_text())
        limit = float(limits["limits"]["ir_drop_pct"])
        rails = {}
        for net in args.nets:
            print(f"ir report: reading {folder / net}.log")
            rails[net] = read_log(folder / f"{net}.log")
        supply = max(rail["supply_v"] for rail in rails.values())
        if supply <= 0:
            raise ReportError("no rail has a positive supply")
        for net, rail in rails.items():
            print(f"ir report: reading {folder / net}.voltage.csv")
            rail["instances"], rail["worst"] = worst_instances(folder / f"{net}.voltage.csv", rail["supply_v"], args.worst)
            rail["feeds"] = feed_points(Path(args.sources), net)
    except (ReportError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ir report: FAILED: {error}", file=sys.stderr)
        return 1

    lines = [f"Static IR drop of {args.design}", "",
             f"Sign-off solved each rail with the power of the final netlist on its simulated workload, "
             f"{rails[args.nets[0]]['power_w'] * 1e3:.1f} mW in all, at a supply of {supply:.2f} V, fed only at the "
             f"points below. Percentages are of the supply. The limit is {limit:g}% per rail.", "",
             f"{'rail':<5} {'worst_mV':>9} {'worst_%':>8} {'average_mV':>10} {'limit_%':>8} {'share':>7} {'met':>4} "
             f"{'max_current_mA':>14} {'resistors':>10} {'cells':>9}"]
    misses = []
    for net, rail in rails.items():
        percent = 100 * rail["worst_v"] / supply
        met = percent <= limit
        if not met:
            misses.append(net)
        lines.append(f"{net:<5} {rail['worst_v'] * 1e3:>9.3f} {percent:>8.3f} {rail['average_v'] * 1e3:>10.3f} "
                     f"{limit:>8g} {percent / limit:>7.1%} {'yes' if met else 'NO':>4} {rail['current_a'] * 1e3:>14.3f} "
                     f"{rail['resistors']:>10.0f} {rail['instances']:>9}")
    lines += ["share: the worst drop as a part of the rail's limit. cells: cells on the rail, fillers left out.", "",
              "Feed points"]
    lines.append(f"{'rail':<5} {'points':>6} {'layer':<10} {'columns':>7} {'x_first':>8} {'x_last':>8} {'x_pitch':>7} "
                 f"{'rows':>5} {'y_first':>8} {'y_last':>8} {'y_pitch':>7}")
    for net, rail in rails.items():
        feeds = rail["feeds"]
        lines.append(f"{net:<5} {feeds['count']:>6} {','.join(feeds['layers']):<10} {len(feeds['xs']):>7} "
                     f"{feeds['xs'][0]:>8g} {feeds['xs'][-1]:>8g} {pitch(feeds['xs']):>7} {len(feeds['ys']):>5} "
                     f"{feeds['ys'][0]:>8g} {feeds['ys'][-1]:>8g} {pitch(feeds['ys']):>7}")
    lines += ["Each point lies on a TopMetal1 strap of the block where a TopMetal2 strap of the chip is expected "
              "to cross it, in um from the die's lower left corner.", ""]
    for net, rail in rails.items():
        lines.append(f"Worst instances on {net}")
        lines.append(f"  {'drop_mV':>8} {'voltage_V':>10} {'instance':<44} {'pin':<10} {'layer':<8} {'x':>9} {'y':>9}")
        for name, (drop, terminal, layer, x, y, voltage) in rail["worst"]:
            lines.append(f"  {drop * 1e3:>8.3f} {float(voltage):>10.6f} {name:<44} {terminal:<10} {layer:<8} "
                         f"{float(x):>9.2f} {float(y):>9.2f}")
        lines.append("")
    Path(args.out).write_text("\n".join(lines))
    print(f"ir report: {args.out}")
    if misses:
        print(f"ir report: {', '.join(misses)} over the limit of {limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
