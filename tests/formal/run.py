#!/usr/bin/env python3
# Scheduler and array proofs

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BUILD = ROOT / "build" / "formal"
TIME_LIMIT = 600

# Each proof must end PROVEN by k-induction.
PROOFS = ["sched_phase", "sched_command", "sched_preempt", "array_tap", "batch_done"]

# Each broken copy, of the RTL or of a checker, must be refused with a counterexample.
BROKEN = {
    "sched_phase_stale_offer": {
        "proof": "sched_phase",
        "file": "rtl/srch_sched.sv",
        "about": "bat_valid comes out of reset high, so a batch with an unset phase is offered",
        "old": "      gate_settle <= '0;\n      bat_valid <= 1'b0;\n",
        "new": "      gate_settle <= '0;\n      bat_valid <= 1'b1;\n",
    },
    "sched_phase_drift": {
        "proof": "sched_phase",
        "file": "rtl/srch_sched.sv",
        "about": "issue_phase steps while a batch is offered, which the mutant would pass on",
        "old": "  always_ff @(posedge issue_clk) begin\n    if (issue_write) begin\n",
        "new": "  always_ff @(posedge issue_clk) begin\n    if (issue_state == ISS_OFFER) begin\n      issue_phase <= issue_phase + 16'd1;\n    end\n    if (issue_write) begin\n",
    },
    "sched_command_midamble_end": {
        "proof": "sched_command",
        "file": "rtl/srch_sched.sv",
        "about": "the descriptor check lets a midamble set end at code 32, the SYNC-DL end",
        "old": "(7'(desc_code_first) + 7'(desc_codes) > 7'(MIDAMBLE_CODES))",
        "new": "(7'(desc_code_first) + 7'(desc_codes) > 7'(SYNCDL_CODES))",
    },
    "sched_command_uncapped": {
        "proof": "sched_command",
        "file": "rtl/srch_sched.sv",
        "about": "a batch takes all remaining positions, not at most LANES / G",
        "old": "issue_npos <= issue_remaining < 13'(run_lanes) ? issue_remaining[5:0] : run_lanes;",
        "new": "issue_npos <= issue_remaining[5:0];",
    },
    "sched_command_table": {
        "proof": "sched_command",
        "file": "tests/formal/code_sets.sv",
        "about": "a code-set table without the midamble size 12, which the scheduler accepts",
        "old": "MIDAMBLE_SIZES [7] = '{1, 2, 3, 4, 6, 8, 12};",
        "new": "MIDAMBLE_SIZES [6] = '{1, 2, 3, 4, 6, 8};",
    },
    "sched_phase_no_quiet": {
        "proof": "sched_phase",
        "file": "tests/formal/batch_owed.sv",
        "about": "the array's count of owed batches runs on across idle, past the scheduler's flush",
        "old": "      if (quiet) begin\n        owed <= 3'(accept);\n",
        "new": "      if (1'b0) begin\n        owed <= 3'(accept);\n",
    },
    "sched_preempt_wrap": {
        "proof": "sched_preempt",
        "file": "rtl/srch_sched.sv",
        "about": "the gap wait counter steps past 65,535 and wraps to 0",
        "old": "        end else if (gap_wait[i] != '1) begin\n          gap_wait[i] <= gap_wait[i] + 16'd1;\n",
        "new": "        end else begin\n          gap_wait[i] <= gap_wait[i] + 16'd1;\n",
    },
    "array_tap_used_size": {
        "proof": "array_tap",
        "file": "tests/formal/array_tap_props.sv",
        "about": "the wrong tap under G = 12, whose second position lanes 12 to 23 take",
        "old": "  parameter int SIZE = 16\n",
        "new": "  parameter int SIZE = 12\n",
    },
    "array_tap_table": {
        "proof": "array_tap",
        "file": "tests/formal/code_sets.sv",
        "about": "a code-set table that lists SYNC-DL G = 16 in place of 24",
        "old": "SYNCDL_SIZES [8] = '{1, 2, 3, 4, 6, 8, 12, 24};",
        "new": "SYNCDL_SIZES [8] = '{1, 2, 3, 4, 6, 8, 12, 16};",
    },
    "array_tap_no_tail": {
        "proof": "array_tap",
        "file": "rtl/srch_array.sv",
        "about": "the lane groups get no clock edge after the last chip, so a hold can stay stale",
        "old": "      tail_used <= issue_last ? group_used : '0;\n",
        "new": "      tail_used <= '0;\n",
    },
    "batch_done_early_idle": {
        "proof": "batch_done",
        "file": "rtl/srch_array.sv",
        "about": "the drain clears drain_busy at its last hold, so idle rises before the store",
        "old": "    if (nrg_stored) begin\n      drain_busy_d = 1'b0;\n",
        "new": "    if (hold_valid & hold_last) begin\n      drain_busy_d = 1'b0;\n",
    },
    "batch_done_double_store": {
        "proof": "batch_done",
        "file": "rtl/srch_accum.sv",
        "about": "a read that waits for a write also moves on, so a batch's last word is stored twice",
        "old": "      pend_valid <= read_valid & !write_valid;\n",
        "new": "      pend_valid <= read_valid;\n",
    },
}


def run_sby(sby_file, workdir, cwd):
    """Run one sby job in its own process group and return (status, seconds, log text)."""
    if workdir.exists():
        shutil.rmtree(workdir)
    log_path = workdir.parent / (workdir.name + ".log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sby", "-f", "-d", str(workdir), str(sby_file)], cwd=cwd,
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = time.monotonic() - start
    text = log_path.read_text(errors="replace")
    if code is None:
        return "TIMEOUT", seconds, text
    match = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    return (match.group(1) if match else "ERROR"), seconds, text


def prove(name):
    status, seconds, text = run_sby(HERE / (name + ".sby"), BUILD / name, HERE)
    proven = status == "PASS" and "successful proof by k-induction" in text
    verdict = "PROVEN" if proven else "NOT PROVEN"
    print(f"{name:32s} {verdict:12s} {status:8s} {seconds:6.1f} s", flush=True)
    return proven


def refuse(name, case):
    folder = BUILD / "broken" / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # patch a copy of one file
    original = ROOT / case["file"]
    source = original.read_text()
    if source.count(case["old"]) != 1:
        print(f"{name:32s} ERROR        the patch no longer matches {case['file']}", flush=True)
        return False
    (folder / original.name).write_text(source.replace(case["old"], case["new"]))

    # point the proof's file list at the copy
    lines = []
    in_files = False
    for line in (HERE / (case["proof"] + ".sby")).read_text().splitlines():
        if line.startswith("["):
            in_files = line.strip() == "[files]"
        elif in_files and line.strip():
            path = Path(line.strip())
            line = str(folder / path.name) if path.name == original.name else str((HERE / path).resolve())
        lines.append(line)
    sby_file = folder / (case["proof"] + ".sby")
    sby_file.write_text("\n".join(lines) + "\n")

    status, seconds, text = run_sby(sby_file, folder / "run", folder)
    refused = status in ("FAIL", "UNKNOWN") and "Assert failed" in text
    verdict = "REFUSED" if refused else "ACCEPTED"
    print(f"{name:32s} {verdict:12s} {status:8s} {seconds:6.1f} s  ({case['about']})", flush=True)
    for line in text.splitlines():
        if "Assert failed" in line:
            print("    " + line.split("##")[-1].strip(), flush=True)
            break
    return refused


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Run the scheduler and array proofs and their broken inputs.")
    parser.add_argument("names", nargs="*", help="proofs or broken inputs to run (default: all)")
    parser.add_argument("--out", type=Path, default=BUILD, help="folder for work folders and logs (default: build/formal)")
    args = parser.parse_args()

    missing = [tool for tool in ("sby", "yosys", "z3", "yices-smt2") if shutil.which(tool) is None]
    if missing:
        print("not on PATH: " + " ".join(missing))
        return 1
    names = args.names or PROOFS + list(BROKEN)
    unknown = [n for n in names if n not in PROOFS and n not in BROKEN]
    if unknown:
        print("unknown names: " + " ".join(unknown))
        return 1
    BUILD = args.out.resolve()
    BUILD.mkdir(parents=True, exist_ok=True)

    # run the proofs, then the broken inputs
    failures = 0
    for name in names:
        print(f"running {name}", flush=True)
        ok = prove(name) if name in PROOFS else refuse(name, BROKEN[name])
        failures += not ok
    print("formal: all passed" if failures == 0 else f"formal: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
