#!/usr/bin/env python3
# SRAM power from the datasheets

import argparse
import re
import sys
from pathlib import Path

ENABLE_PIN = "A_MEN"


def fail(message):
    print(f"sram-power: FAIL, {message}")
    sys.exit(1)


def macro_instances(def_path):
    found = {}
    for line in open(def_path):
        match = re.match(r"\s*- (\S+) (RM_IHPSG13_\S+) ", line)
        if match:
            found[match.group(1)] = match.group(2)
    if not found:
        fail(f"{def_path} places no SRAM")
    return found


def activity(tcl_path):
    probability = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for line in open(tcl_path):
        match = pattern.match(line)
        if match:
            probability[match.group(1).replace("\\", "")] = float(match.group(3))
    if not probability:
        fail(f"{tcl_path} holds no activity")
    return probability


# Read the typical column of the datasheet's power table
def datasheet(doc_dir, macro):
    path = Path(doc_dir) / f"{macro}.txt"
    if not path.exists():
        fail(f"no datasheet {path}")
    rows = {}
    columns = None
    for line in open(path, encoding="latin-1"):
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        if cells and cells[0] == "Power":
            columns = cells
        elif columns and cells[0] in ("Leakage Power", "Total Typical Power"):
            rows[cells[0]] = dict(zip(columns, cells))
    typical = "tc_1d20V_25C"
    try:
        energy_pj = float(rows["Total Typical Power"][typical])
        leakage_uw = float(rows["Leakage Power"][typical]) / 1000.0
    except (KeyError, ValueError):
        fail(f"{path} has no typical power table that this script can read")
    if rows["Total Typical Power"].get("Units", "").replace(" ", "") != "1*uW/MHz":
        fail(f"{path} gives the access power in another unit")
    if rows["Leakage Power"].get("Units") != "1nW":
        fail(f"{path} gives the leakage in another unit")
    return energy_pj, leakage_uw


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--activity", required=True, help="the sign-off's activity/activity.tcl")
    parser.add_argument("--doc-dir", required=True)
    parser.add_argument("--clock-mhz", type=float, required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    instances = macro_instances(args.def_path)
    probability = activity(args.activity)

    # Price each access at the datasheet's energy
    rows = []
    busiest = {}
    for instance, macro in sorted(instances.items()):
        pin = f"{instance}.{ENABLE_PIN}"
        if pin not in probability:
            fail(f"the activity has no entry for {pin}")
        energy_pj, leakage_uw = datasheet(args.doc_dir, macro)
        access_mhz = probability[pin] * args.clock_mhz
        power_mw = (access_mhz * energy_pj + leakage_uw) / 1000.0
        rows.append((instance, macro, probability[pin], access_mhz, energy_pj, leakage_uw, power_mw))
        if power_mw > busiest.get(macro, (None, -1.0))[1]:
            busiest[macro] = (instance, power_mw)
        print(f"sram-power: {instance} {macro} {access_mhz:.3f} M accesses/s, {power_mw:.4f} mW")

    lines = [f"SRAM power estimated from the datasheets' typical access energy and leakage, with accesses counted "
             f"as the cycles in which {ENABLE_PIN} is high in {args.activity}, at {args.clock_mhz} MHz", ""]
    lines.append(f"{'instance':<28} {'macro':<34} {'enable_duty':>11} {'access_MHz':>10} {'pJ_access':>9} "
                 f"{'leak_uW':>8} {'power_mW':>9}")
    for instance, macro, duty, access_mhz, energy_pj, leakage_uw, power_mw in rows:
        lines.append(f"{instance:<28} {macro:<34} {duty:>11.5f} {access_mhz:>10.3f} {energy_pj:>9.2f} "
                     f"{leakage_uw:>8.3f} {power_mw:>9.4f}")
    lines.append("")
    total = sum(row[-1] for row in rows)
    lines.append(f"total {total:.3f} mW over {len(rows)} SRAMs")
    Path(args.report).write_text("\n".join(lines) + "\n")

    # Give every instance of a type its busiest instance's figure
    toml = ["# Written by flow/sram_power.py from a sign-off's activity and the SRAM datasheets; do not edit.",
            "# Each figure is the busiest instance of its macro type in the workload, at the typical corner.",
            "[power]"]
    for macro, (instance, power_mw) in sorted(busiest.items()):
        toml.append(f"macro_mw.{macro} = {power_mw:.4f}  # {instance}")
    Path(args.toml).write_text("\n".join(toml) + "\n")
    print(f"sram-power: {total:.3f} mW in all; {args.toml} and {args.report} written")


if __name__ == "__main__":
    main()
