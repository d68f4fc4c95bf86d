#!/usr/bin/env python3
"""End-of-life set-up from the installed kit."""

import argparse
import json
import re
import sys
from pathlib import Path

OCV = 0.05
AGING = 0.06
DATA_TRANSITION_NS = 0.6
CLOCK_TRANSITION_NS = 0.3
NDR_LAYERS = ("Metal4", "Metal5")
NDR_FACTOR = 2.0
NDR_NAME = "clock_eol"
ROLES = ("slow", "typical", "fast")


class KitError(Exception):
    pass


def liberty_figures(path):
    text = Path(path).read_text()
    header = text.split("cell (", 1)[0]
    figures = {}
    for key in ("nom_voltage", "nom_temperature", "default_max_transition"):
        match = re.search(rf"^\s*{key}\s*:\s*([-\d.eE+]+)\s*;", header, re.M)
        if not match:
            raise KitError(f"{path}: no {key} in the library header")
        figures[key] = float(match.group(1))
    pin_limits = [float(value) for value in re.findall(r"^\s*max_transition\s*:\s*\"?([-\d.eE+]+)\"?\s*;", text, re.M)]
    figures["pin_max_transition"] = min(pin_limits) if pin_limits else None
    figures["ocv_tables"] = bool(re.search(r"^\s*ocv_derate\s*\(", text, re.M))
    return figures


def lef_layer(text, layer):
    match = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", text, re.M | re.S)
    if not match:
        raise KitError(f"no LAYER {layer} in the technology LEF")
    body = match.group(1)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    if not width:
        raise KitError(f"{layer}: no minimum WIDTH in the technology LEF")
    spacings = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n\s*WIDTH\s+[\d.]+\s+([\d.]+)", body)
    if table:
        spacings.append(float(table.group(1)))
    if not spacings:
        raise KitError(f"{layer}: no minimum spacing in the technology LEF")
    return float(width.group(1)), min(spacings)


def grid(value, step=0.005):
    return round(round(value / step) * step, 3)


def derates(role):
    late_cell = (1 + OCV) * (1 + AGING) if role == "slow" else 1 + OCV
    return {"early_cell": 1 - OCV, "late_cell": round(late_cell, 4), "early_net": 1 - OCV, "late_net": 1 + OCV}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="ROLE=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)

    try:
        libraries = {}
        for item in args.liberty:
            role, _, path = item.partition("=")
            if role not in ROLES or not path:
                raise KitError(f"--liberty {item}: expected ROLE=FILE with ROLE one of {', '.join(ROLES)}")
            if not Path(path).is_file():
                raise KitError(f"{path}: no such Liberty file")
            libraries[role] = path
        missing = [role for role in ROLES if role not in libraries]
        if missing:
            raise KitError(f"no Liberty file for the {', '.join(missing)} corner")

        # read the corners
        figures = {}
        for role in ROLES:
            print(f"eol: reading {libraries[role]}")
            figures[role] = liberty_figures(libraries[role])
            kit = figures[role]
            print(f"eol:   {role}: {kit['nom_voltage']} V, {kit['nom_temperature']} C, "
                  f"default_max_transition {kit['default_max_transition']} ns")

        # derates at least the requirement
        corner_derates = {role: derates(role) for role in ROLES}
        for role, values in corner_derates.items():
            if figures[role]["ocv_tables"]:
                raise KitError(f"{libraries[role]}: the library has its own ocv_derate tables, which this set-up does not merge")
            want_late_cell = (1 + OCV) * (1 + AGING) if role == "slow" else 1 + OCV
            if values["late_cell"] < round(want_late_cell, 4) or values["late_net"] < 1 + OCV:
                raise KitError(f"{role}: a late derate below the requirement")
            if values["early_cell"] > 1 - OCV or values["early_net"] > 1 - OCV:
                raise KitError(f"{role}: an early derate above the requirement")

        # transition limits
        kit_limits = []
        for role in ROLES:
            kit_limits.append(figures[role]["default_max_transition"])
            if figures[role]["pin_max_transition"] is not None:
                kit_limits.append(figures[role]["pin_max_transition"])
        kit_limit = min(kit_limits)
        data_limit = min(kit_limit, DATA_TRANSITION_NS)
        clock_limit = min(kit_limit, CLOCK_TRANSITION_NS)
        if data_limit > DATA_TRANSITION_NS or clock_limit > CLOCK_TRANSITION_NS:
            raise KitError("a transition limit looser than the requirement")
        print(f"eol: transition limits {data_limit} ns data, {clock_limit} ns clock (kit {kit_limit} ns)")

        # clock rule on the upper layers
        lef_path = Path(args.tech_lef)
        if not lef_path.is_file():
            raise KitError(f"{lef_path}: no such technology LEF")
        lef = lef_path.read_text()
        rule = {}
        for layer in NDR_LAYERS:
            width, spacing = lef_layer(lef, layer)
            rule[layer] = {"min_width": width, "min_spacing": spacing,
                           "width": grid(NDR_FACTOR * width), "spacing": grid(NDR_FACTOR * spacing)}
            if rule[layer]["width"] < NDR_FACTOR * width - 1e-9 or rule[layer]["spacing"] < NDR_FACTOR * spacing - 1e-9:
                raise KitError(f"{layer}: the clock rule came out narrower than twice the minimum")
            print(f"eol: {layer} minimum {width} / {spacing} um, clock rule {rule[layer]['width']} / {rule[layer]['spacing']} um")
    except (KitError, OSError) as error:
        print(f"eol: FAILED: {error}", file=sys.stderr)
        return 1

    # write the set-up
    out.mkdir(parents=True, exist_ok=True)
    banner = "# Written by flow/eol_setup.py from the installed kit; do not edit.\n"
    for role, values in corner_derates.items():
        text = banner + "".join([
            f"set_timing_derate -early -cell_delay {values['early_cell']}\n",
            f"set_timing_derate -late -cell_delay {values['late_cell']}\n",
            f"set_timing_derate -early -net_delay {values['early_net']}\n",
            f"set_timing_derate -late -net_delay {values['late_net']}\n",
        ])
        (out / f"derate_{role}.tcl").write_text(text)
    (out / "transition.tcl").write_text(banner + f"set eol_data_transition {data_limit}\nset eol_clock_transition {clock_limit}\n")
    widths = " ".join(f"{layer} {rule[layer]['width']}" for layer in NDR_LAYERS)
    spacings = " ".join(f"{layer} {rule[layer]['spacing']}" for layer in NDR_LAYERS)
    (out / "clock_ndr.tcl").write_text(banner + f"create_ndr -name {NDR_NAME} -width {{{widths}}} -spacing {{{spacings}}}\n")
    summary = {"liberty": libraries, "tech_lef": str(lef_path), "corners": figures, "derates": corner_derates,
               "transition_ns": {"data": data_limit, "clock": clock_limit, "kit": kit_limit},
               "clock_ndr": {"name": NDR_NAME, "layers": rule}}
    (out / "eol.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"eol: wrote {out}/derate_{{{','.join(ROLES)}}}.tcl, transition.tcl, clock_ndr.tcl, eol.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
