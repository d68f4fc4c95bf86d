#!/usr/bin/env python3
# Power by unit and by kind, before and after

import argparse
import csv
import re
import sys
from collections import defaultdict

from sram_power import activity

REGISTERS = re.compile(r"^sg13g2_s?df")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp_")
BUFFERS = re.compile(r"^sg13g2_(buf|inv)_")
SRAMS = re.compile(r"^RM_IHPSG13_")
KINDS = ["registers", "clock buffers", "clock gates", "logic", "SRAMs"]


def fail(message):
    print(f"power-report: FAIL, {message}")
    sys.exit(1)


# Walk the clock network from the ports through buffers and gates
def clock_buffers(def_path, clocks):
    text = open(def_path).read()
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")], re.M))
    nets_text = text[text.index("\nNETS"):text.index("END NETS")]
    loads = defaultdict(list)
    driven = {}
    port_nets = {}
    for body in nets_text.split(";"):
        name = re.search(r"^\s*- (\S+)", body, re.M)
        if not name:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        for instance, pin in pins:
            if instance == "PIN":
                port_nets[pin] = name.group(1)
            elif pin in ("X", "Y", "GCLK"):
                driven[instance] = name.group(1)
            else:
                loads[name.group(1)].append(instance)
    found = set()
    queue = [port_nets[clock] for clock in clocks if clock in port_nets]
    if len(queue) != len(clocks):
        fail(f"{def_path} lacks a net on one of the ports {clocks}")
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance in loads[net]:
            master = masters.get(instance, "")
            if BUFFERS.match(master) or CLOCK_GATES.match(master):
                if BUFFERS.match(master):
                    found.add(instance)
                if instance in driven:
                    queue.append(driven[instance])
    return found


# Registers and leaf buffers below each clock gate
def gate_banks(def_path):
    text = open(def_path).read()
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")], re.M))
    nets_text = text[text.index("\nNETS"):text.index("END NETS")]
    loads = defaultdict(list)
    driven = {}
    for body in nets_text.split(";"):
        name = re.search(r"^\s*- (\S+)", body, re.M)
        if not name:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]):
            if instance == "PIN":
                continue
            if pin in ("X", "Y", "GCLK"):
                driven[instance] = name.group(1)
            else:
                loads[name.group(1)].append(instance)
    banks = {}
    for gate, master in masters.items():
        if not CLOCK_GATES.match(master):
            continue
        registers, buffers = [], []
        queue = [driven[gate]] if gate in driven else []
        while queue:
            for instance in loads[queue.pop()]:
                kind = masters.get(instance, "")
                if BUFFERS.match(kind):
                    buffers.append(instance)
                    if instance in driven:
                        queue.append(driven[instance])
                elif REGISTERS.match(kind):
                    registers.append(instance)
        banks[gate.replace("\\", "")] = ([name.replace("\\", "") for name in registers],
                                           [name.replace("\\", "") for name in buffers])
    return banks


def read_power(tsv_path, def_path, clocks):
    clock_tree = clock_buffers(def_path, clocks)
    rows = []
    with open(tsv_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                power_mw = float(row["total_w"]) * 1e3
            except (KeyError, ValueError):
                fail(f"{tsv_path} has a row without a total: {row}")
            cell = row["cell"]
            instance = row["instance"]
            if REGISTERS.match(cell):
                kind = "registers"
            elif CLOCK_GATES.match(cell):
                kind = "clock gates"
            elif SRAMS.match(cell):
                kind = "SRAMs"
            elif instance in clock_tree:
                kind = "clock buffers"
            else:
                kind = "logic"
            unit = instance.split(".")[0] if instance.startswith("u_") else "top and repair"
            rows.append((instance, cell, kind, unit, power_mw))
    if not rows:
        fail(f"{tsv_path} is empty")
    return rows


def gate_duty(activity_path):
    return {pin[:-len(".GATE")]: value for pin, value in activity(activity_path).items() if pin.endswith(".GATE")}


def table(before, after, key):
    totals = {}
    for label, rows in (("before", before), ("after", after)):
        sums = defaultdict(float)
        for row in rows:
            sums[key(row)] += row[4]
        totals[label] = sums
    names = sorted(set(totals["before"]) | set(totals["after"]), key=lambda name: -totals["before"].get(name, 0.0))
    lines = [f"{'':<22} {'before_mW':>10} {'after_mW':>10} {'change_mW':>10}"]
    for name in names:
        old = totals["before"].get(name, 0.0)
        new = totals["after"].get(name, 0.0)
        lines.append(f"{name:<22} {old:>10.3f} {new:>10.3f} {new - old:>+10.3f}")
    old = sum(totals["before"].values())
    new = sum(totals["after"].values())
    lines.append(f"{'total':<22} {old:>10.3f} {new:>10.3f} {new - old:>+10.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs=2, metavar=("TSV", "DEF"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("TSV", "DEF"), required=True)
    parser.add_argument("--activity", required=True, help="activity.tcl of the after run")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_cfg"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_power(*args.before, args.clocks)
    after = read_power(*args.after, args.clocks)
    duty = gate_duty(args.activity)

    lines = [f"Power at the typical corner in the workload, from {args.before[0]} (before) and {args.after[0]} (after)",
             "", "By kind"]
    lines += table(before, after, lambda row: row[2])
    lines += ["", "By unit, registers and clock gates only"]
    lines += table([row for row in before if row[2] in ("registers", "clock gates")],
                   [row for row in after if row[2] in ("registers", "clock gates")], lambda row: row[3])
    lines += ["", "By unit, all cells but the clock tree and SRAMs"]
    lines += table([row for row in before if row[2] not in ("clock buffers", "SRAMs")],
                   [row for row in after if row[2] not in ("clock buffers", "SRAMs")], lambda row: row[3])

    # Each gate with its bank, measured duty and saving
    # A bank's saving is what its registers and leaf buffers would draw
    # clocked in every cycle, at the mean of the free-running ones after,
    # less what they and the gate draw.
    banks = gate_banks(args.after[1])
    power_of = {row[0]: row[4] for row in after}
    gated = {name for registers, buffers in banks.values() for name in registers + buffers}
    free_registers = [row[4] for row in after if row[2] == "registers" and row[0] not in gated]
    free_buffers = [row[4] for row in after if row[2] == "clock buffers" and row[0] not in gated
                    and row[1] == "sg13g2_buf_4"]
    register_mw = sum(free_registers) / len(free_registers)
    buffer_mw = sum(free_buffers) / len(free_buffers) if free_buffers else 0.0
    lines += ["", f"Clock gates after: duty of the enable (fraction of time GATE is high) in the workload, the bank's "
              f"registers and leaf buffers, their power and the gate's, and the saving against "
              f"{register_mw * 1e3:.2f} uW a free-running register and {buffer_mw * 1e3:.2f} uW a free-running drive-4 buffer",
              f"{'gate':<44} {'duty':>7} {'regs':>5} {'bufs':>5} {'bank_uW':>8} {'gate_uW':>8} {'saved_uW':>9}"]
    gates = sorted(row for row in after if row[2] == "clock gates")
    missing = []
    unpaid = []
    total_saved = 0.0
    for instance, cell, kind, unit, power_mw in gates:
        owner = instance.rsplit(".u_cell", 1)[0] if instance.endswith(".u_cell") else instance
        value = duty.get(instance, duty.get(owner))
        registers, buffers = banks.get(instance, ([], []))
        bank_mw = sum(power_of.get(name, 0.0) for name in registers + buffers)
        saved = len(registers) * register_mw + len(buffers) * buffer_mw - bank_mw - power_mw
        total_saved += saved
        if saved <= 0:
            unpaid.append(owner)
        if value is None:
            missing.append(instance)
        shown = "none" if value is None else f"{value:.4f}"
        lines.append(f"{owner:<44} {shown:>7} {len(registers):>5} {len(buffers):>5} {bank_mw * 1e3:>8.1f} "
                     f"{power_mw * 1e3:>8.2f} {saved * 1e3:>9.1f}")
    lines.append(f"saved by all gates: {total_saved:.3f} mW; gates that do not pay: {', '.join(unpaid) or 'none'}")
    counts = {label: sum(1 for row in rows if row[2] == "registers") for label, rows in (("before", before), ("after", after))}
    lines += ["", f"{len(gates)} clock gates after; registers {counts['before']} before and {counts['after']} after"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    if missing:
        fail(f"{len(missing)} gates have no activity on GATE, first {missing[0]}")
    print(f"power-report: written to {args.out}")


if __name__ == "__main__":
    main()
