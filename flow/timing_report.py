#!/usr/bin/env python3
"""End-of-life timing report from the routed timing sessions, one corner each."""

import argparse
import json
import re
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}
PORT_GROUPS = ("samples", "timer", "job", "report", "axi", "scan", "resets")


class ReportError(Exception):
    pass


def ns(seconds):
    return seconds * 1e9


def read_figures(folder):
    path = folder / "figures.tsv"
    if not path.is_file():
        raise ReportError(f"{path}: missing, so the session did not finish")
    figures = {"groups": {}, "paths": {}, "latency": {}, "ports": {}, "macros": []}
    for line in path.read_text().splitlines():
        kind, *fields = line.split("\t")
        if kind == "session":
            figures["session"] = fields
        elif kind == "annotation":
            figures["annotation"] = [int(value) for value in fields]
        elif kind == "group":
            side, group, *rest = fields
            figures["groups"][(side, group)] = None if rest == ["none"] else \
                (float(rest[0]), float(rest[1]), int(rest[2]))
        elif kind == "path":
            side, group, _, slack, start, end = fields
            figures["paths"].setdefault((side, group), []).append((float(slack), start, end))
        elif kind == "latency":
            figures["latency"][fields[0]] = tuple(float(value) for value in fields[1:4]) + (int(fields[4]),)
        elif kind == "ports":
            figures["ports"][(fields[0], fields[1])] = fields[3].split()
        elif kind == "macro":
            figures["macros"].append((fields[0], fields[1], fields[2]))
    for key in ("session", "annotation"):
        if key not in figures:
            raise ReportError(f"{path}: no {key} line")
    if not figures["latency"] or not figures["macros"]:
        raise ReportError(f"{path}: no clock latency or no macro")
    return figures


def read_checks(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    try:
        return json.loads(path.read_text())["checks"]
    except (ValueError, KeyError) as error:
        raise ReportError(f"{path}: not a path report ({error})")


def read_sdc(path):
    """Clocks, external port delays, derates and delay bounds of the constraints as timed."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    text = path.read_text()
    sdc = {"clocks": {}, "uncertainty": {}, "delays": {}, "derates": {}, "bounds": []}
    for name, period in re.findall(r"create_clock -name (\S+) -period ([\d.]+)", text):
        sdc["clocks"][name] = float(period)
    for side, value, clock in re.findall(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)$", text, re.M):
        sdc["uncertainty"][(clock, side)] = float(value)
    for kind, value, side, port in re.findall(
            r"^set_(input|output)_delay ([-\d.]+) .*?-(min|max) .*\[get_ports \{(\S+)\}\]$", text, re.M):
        sdc["delays"][(port, side)] = float(value)
    for words, value in re.findall(r"^set_timing_derate((?: -\S+)+) ([\d.]+)$", text, re.M):
        sdc["derates"][words.strip()] = float(value)
    for block in re.findall(r"^set_max_delay(.*?)(?=^\S)", text, re.M | re.S):
        value = re.search(r"\] ([\d.]+)\s*$", block)
        ports = re.findall(r"get_ports \{(\S+)\}", block)
        if value:
            sdc["bounds"].append((float(value.group(1)), ports))
    if not sdc["clocks"]:
        raise ReportError(f"{path}: no clock")
    if not sdc["derates"]:
        raise ReportError(f"{path}: no derate, so the end-of-life set-up was not read")
    return sdc


def derate_text(derates):
    early = derates.get("-early")
    late_cell = derates.get("-cell_delay -late", derates.get("-late"))
    late_net = derates.get("-net_delay -late", derates.get("-late"))
    if None in (early, late_cell, late_net):
        raise ReportError(f"the derates {derates} lack an early or a late value")
    return f"early {early}, late {late_cell} on cells and {late_net} on nets"


def point_arrival(check, pin):
    for point in check["source_path"]:
        if point["pin"] == pin:
            return point["arrival"]
    raise ReportError(f"no point {pin} on the path to {check['endpoint']}")


def inside(check, direction):
    """Delay inside the block: input pin to register, or clock pin to output pin, ns."""
    if direction == "input":
        return ns(check["data_arrival_time"] - point_arrival(check, check["startpoint"]))
    return ns(check["data_arrival_time"] - check["source_clock_path"][0]["arrival"])


def worst(checks):
    return min(checks, key=lambda check: check["slack"]) if checks else None


def fmt(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the sessions' figures")
    parser.add_argument("--session", action="append", required=True, metavar="CORNER:MODE:SIDES",
                        help="a session and its sides, such as slow:func:max,min")
    parser.add_argument("--paths", required=True, help="pattern of the full path files, with CORNER and MODE")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    work = Path(args.work)

    try:
        sessions = []
        for item in args.session:
            corner, mode, sides = item.split(":")
            folder = work / f"{corner}_{mode}"
            print(f"timing report: reading {folder}")
            figures = read_figures(folder)
            if figures["session"][:2] != [corner, mode]:
                raise ReportError(f"{folder}: holds the session {figures['session'][:2]}")
            sdc = read_sdc(folder / "effective.sdc")
            checks = {}
            for side in sides.split(","):
                for group, direction in figures["ports"]:
                    checks[(group, direction, side)] = read_checks(
                        folder / f"port_{group}_{direction}_{side}.json")
                for index, _, _ in figures["macros"]:
                    checks[("macro", index, side)] = read_checks(folder / f"macro_{index}_{side}.json")
            sessions.append({"corner": corner, "mode": mode, "sides": sides.split(","), "figures": figures,
                             "sdc": sdc, "checks": checks})
        setup = [session for session in sessions if "max" in session["sides"]]
        if len(setup) != 1:
            raise ReportError("exactly one session must time setup")
        setup = setup[0]
        holds = [session for session in sessions if "min" in session["sides"]]
        lines = []
        add = lines.append

        # sessions
        add(f"End-of-life timing of {args.design}")
        add("")
        add(f"Layout: {setup['figures']['session'][2]}")
        add("Each corner was timed in a router session of its own, from the sign-off parasitics of that corner "
            "and the mode's constraints, with clocks propagated.")
        add("")
        add(f"{'corner':<8} {'mode':<6} {'checks':<11} {'derates':<52} {'nets':>7} {'no_rc':>6} {'part_rc':>7}  parasitics")
        for session in sessions:
            nets, missing, partial = session["figures"]["annotation"]
            checks = ",".join(SIDES[side] for side in session["sides"])
            add(f"{session['corner']:<8} {session['mode']:<6} {checks:<11} {derate_text(session['sdc']['derates']):<52} "
                f"{nets:>7} {missing:>6} {partial:>7}  {session['figures']['session'][3]}")
        missing = max(session["figures"]["annotation"][1] + session["figures"]["annotation"][2] for session in sessions)
        if missing:
            add(f"Note: up to {missing} nets lacked their parasitics in the SPEF, in whole or in part, so the SPEF "
                "was not extracted from exactly this layout.")
        add("")

        # summary
        add("Summary")
        add(f"{'check':<6} {'corner':<8} {'mode':<6} {'worst_ns':>9} {'tns_ns':>9} {'failing':>8}  met")
        verdicts = []
        for session in sessions:
            for side in session["sides"]:
                values = [value for (each, _), value in session["figures"]["groups"].items()
                          if each == side and value is not None]
                if not values:
                    raise ReportError(f"{session['corner']} {session['mode']}: no {SIDES[side]} path at all")
                slack = min(value[0] for value in values)
                total = sum(value[1] for value in values)
                failing = sum(value[2] for value in values)
                verdicts.append(slack >= 0)
                add(f"{SIDES[side]:<6} {session['corner']:<8} {session['mode']:<6} {slack:>9.3f} {total:>9.3f} "
                    f"{failing:>8}  {'yes' if slack >= 0 else 'NO'}")
        add("")

        # clocks
        add("Clocks")
        columns = [(setup, "max")] + [(session, "min") for session in holds]
        names = [f"{SIDES[side]}_{session['corner']}_{session['mode']}" for session, side in columns]
        add(f"{'clock':<9} {'mode':<6} {'period':>7} {'unc_setup':>9} {'unc_hold':>8} " +
            " ".join(f"{name:>17}" for name in names))
        for clock in setup["sdc"]["clocks"]:
            for mode in dict.fromkeys(session["mode"] for session in sessions):
                sdc = next(session["sdc"] for session in sessions if session["mode"] == mode)
                cells = []
                for session, side in columns:
                    if session["mode"] != mode:
                        cells.append("")
                        continue
                    value = session["figures"]["groups"].get((side, clock))
                    cells.append(fmt(value[0]) if value else "no path")
                add(f"{clock:<9} {mode:<6} {sdc['clocks'][clock]:>7.2f} {fmt(sdc['uncertainty'].get((clock, 'setup')), 2):>9} "
                    f"{fmt(sdc['uncertainty'].get((clock, 'hold')), 2):>8} " + " ".join(f"{cell:>17}" for cell in cells))
        add("Slack columns are the worst of the clock's own path group, in ns.")
        add("")
        add("Clock arrival at the register clock pins, ns (late side, from the clock's edge at the port's driving cell)")
        add(f"{'clock':<9} {'corner':<8} {'mode':<6} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7}")
        for session in sessions:
            for clock, (low, mean, high, count) in session["figures"]["latency"].items():
                add(f"{clock:<9} {session['corner']:<8} {session['mode']:<6} {count:>9} {low:>7.3f} {mean:>7.3f} {high:>7.3f}")
        add("")

        # port groups
        add("Port groups against their budgets")
        add("The budget is the external delay of the constraints, counted from the mean clock arrival at the "
            "registers. 'inside' is the delay of the worst setup path inside the block, from the input pin to "
            "the register, or from the clock pin to the output pin.")
        hold_names = [f"hold_{session['corner']}_{session['mode']}" for session in holds]
        add(f"{'group':<8} {'dir':<4} {'ports':>5} {'clock':<8} {'budget':>7} {'setup':>8} {'inside':>7} " +
            " ".join(f"{name:>16}" for name in hold_names))
        for group in PORT_GROUPS:
            for direction in ("input", "output"):
                members = setup["figures"]["ports"].get((group, direction))
                if not members:
                    continue
                path = worst(setup["checks"][(group, direction, "max")])
                budgets = sorted({value for (port, side), value in setup["sdc"]["delays"].items()
                                  if side == "max" and port in members})
                cells = []
                for session in holds:
                    held = worst(session["checks"].get((group, direction, "min"), []))
                    cells.append(fmt(ns(held["slack"])) if held else "no path")
                add(f"{group:<8} {direction[:3]:<4} {len(members):>5} {(path['source_clock'] if path else '-'):<8} "
                    f"{'/'.join(f'{value:g}' for value in budgets) or '-':>7} "
                    f"{fmt(ns(path['slack'])) if path else 'no path':>8} {fmt(inside(path, direction)) if path else '-':>7} "
                    + " ".join(f"{cell:>16}" for cell in cells))
        for value, ports in setup["sdc"]["bounds"]:
            add(f"{' and '.join(ports)}: bounded by a maximum delay of {value:g} ns instead of a budget, with no hold check.")
        for session in sessions:
            if session["mode"] != setup["mode"]:
                budgets = sorted({value for (_, side), value in session["sdc"]["delays"].items() if side == "max"})
                add(f"In {session['mode']} mode every port has a budget of "
                    f"{'/'.join(f'{value:g}' for value in budgets)} ns.")
                break
        add("")

        # macro read paths
        add("Macro read paths (A_CLK to A_DOUT to the read register)")
        add(f"{'macro':<26} {'master':<32} {'setup':>7} {'access':>7} {'wire':>6} {'setup_t':>7} " +
            " ".join(f"{name:>16}" for name in hold_names) + "  register")
        for index, name, master in setup["figures"]["macros"]:
            path = worst(setup["checks"][("macro", index, "max")])
            if path is None:
                raise ReportError(f"{name}: no read path at {setup['corner']} {setup['mode']}")
            clock_pin = path["source_clock_path"][-1]["arrival"]
            access = ns(point_arrival(path, path["startpoint"]) - clock_pin)
            wire = ns(path["data_arrival_time"] - point_arrival(path, path["startpoint"]))
            cells = []
            for session in holds:
                held = worst(session["checks"].get(("macro", index, "min"), []))
                cells.append(fmt(ns(held["slack"])) if held else "no path")
            add(f"{name:<26} {master:<32} {ns(path['slack']):>7.3f} {access:>7.3f} {wire:>6.3f} "
                f"{ns(path['margin']):>7.3f} " + " ".join(f"{cell:>16}" for cell in cells) +
                f"  {path['endpoint'].rsplit('/', 1)[0]}")
        add("access: the macro's clock-to-output with the derate, wire: A_DOUT to the register's D pin, "
            "setup_t: the register's setup time.")
        add("")

        # worst paths
        add("Worst paths of each group")
        for session in sessions:
            for side in session["sides"]:
                for (each, group), paths in session["figures"]["paths"].items():
                    if each != side:
                        continue
                    add(f"{SIDES[side]}, {session['corner']} corner, {session['mode']} mode, group {group}")
                    for slack, start, end in paths:
                        add(f"  {slack:>8.3f}  {start:<50} {end}")
                empty = [group for (each, group), value in session["figures"]["groups"].items()
                         if each == side and value is None]
                if empty:
                    add(f"{SIDES[side]}, {session['corner']} corner, {session['mode']} mode: no path in "
                        f"{', '.join(empty)}")
            add(f"The worst path of each group in full: "
                f"{args.paths.replace('CORNER', session['corner']).replace('MODE', session['mode'])}")
            add("")
    except (ReportError, OSError, ValueError) as error:
        print(f"timing report: FAILED: {error}", file=sys.stderr)
        return 1

    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"timing report: {args.out}")
    if not all(verdicts):
        print("timing report: a check misses its limit, see the summary")
    return 0


if __name__ == "__main__":
    sys.exit(main())
