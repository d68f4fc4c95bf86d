#!/usr/bin/env python3
"""Equivalence of a layout netlist with the RTL."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import design  # noqa: E402


def run(command, log):
    print(f"equiv: {' '.join(command[:2])} .. (log {log})")
    with open(log, "w") as out:
        return subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)


def drop_ports(text, ports):
    for port in ports:
        text = re.sub(rf"(\bmodule\s+\w+\s*\()([^;]*?);", lambda m: m.group(1) + re.sub(
            rf"\s*,?\s*\b{port}\b\s*(?=[,)])", "", m.group(2), count=1) + ";", text, count=1, flags=re.S)
        text = re.sub(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", r"\1wire\2 " + port + ";", text, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    data = design.load(args.design)
    top = data["top"]
    clocks = [clock["port"] for clock in data.get("clocks") or []]
    resets = {}
    for reset in [data.get("reset")] + list(data.get("more_resets") or []):
        if reset:
            resets[reset["port"]] = 0 if reset.get("active") == "low" else 1

    # eqcheck refuses a path through a link, so work in the resolved folder
    work = Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    root = Path.cwd()

    # Reference from the RTL, without the scan outputs
    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", top, "--threads", args.threads, "-o", str(reference),
               "--findings", str(inputs / "ref.findings")]
    for lib in args.lib:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [str(root / name) for name in data["files"]]
    if run(command, work / "ref.log"):
        sys.exit(f"equiv: FAILED: the reference was not written, see {work / 'ref.log'}")

    # An x or an open case in the RTL lets the netlist take either value there
    kinds = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    print(f"equiv: reference findings {', '.join(sorted(kinds)) or 'none'}; golden_x {golden_x}")

    # Netlist copy with the scan outputs turned into wires
    netlist = inputs / "netlist.v"
    netlist.write_text(drop_ports(Path(args.netlist).read_text(), args.remove_port))

    # Job
    holds = dict(item.split("=", 1) for item in args.hold)
    lines = [
        f"input_paths:",
        f"  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: [{', '.join(repr(os.path.realpath(lib)) for lib in args.lib)}]",
        f"mode: replace",
        f"golden_x: {golden_x}",
        f"coarse_cells: true",
        f"clock: [{', '.join(clocks)}]",
        f"control_rule: off",
        f"reset: {{{', '.join(f'{port}: {value}' for port, value in resets.items())}}}",
        f"reset_cycles: 4",
        f"constants: {{{', '.join(f'{port}: {value}' for port, value in holds.items())}}}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        f"report_json: report.json",
        f"log_file: check.log",
    ]
    if args.stages and Path(args.stages).is_dir():
        shutil.copytree(args.stages, inputs / "stages")
        lines.append("hints: ['in/stages']")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")

    # Prove
    print(f"equiv: proving {args.netlist} against the RTL of {top} in {work}")
    status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work,
                             stdout=open(work / "eqcheck.out", "w"), stderr=subprocess.STDOUT)
    tail = (work / "eqcheck.out").read_text().splitlines()[-5:]
    for line in tail:
        print(f"equiv:   {line}")
    if status != 0:
        sys.exit(f"equiv: FAILED with exit {status} (0 is a proof), see {work}")
    print("equiv: PASS")


if __name__ == "__main__":
    main()
