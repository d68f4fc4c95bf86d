#!/usr/bin/env python3
# Report unit proofs

import argparse
import shutil
import sys
from pathlib import Path

from run import TIME_LIMIT, run_sby

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BUILD = ROOT / "build" / "formal" / "report"

# Each proof must end PROVEN by k-induction.
PROOFS = ["report_filled"]

# Each broken copy, of the RTL or of the checker, must be refused with a counterexample.
BROKEN = {
    "report_filled_bit0": {
        "proof": "report_filled",
        "file": "tests/formal/report_filled_props.sv",
        "about": "the mutant's filled leaves reset with bit 0 set, a beat that the port shows",
        "old": "  parameter logic [4:0] MUTANT_RESET = 5'b00100\n",
        "new": "  parameter logic [4:0] MUTANT_RESET = 5'b00001\n",
    },
    "report_filled_lost_send": {
        "proof": "report_filled",
        "file": "rtl/srch_report.sv",
        "about": "a beat that arrives in the cycle of a send ignores the send",
        "old": "      filled <= read_arrived ? {kept[PREFETCH-2:0], 1'b1} : kept;\n",
        "new": "      filled <= read_arrived ? {filled[PREFETCH-2:0], 1'b1} : kept;\n",
    },
}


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
    copy = folder / original.name
    copy.write_text(source.replace(case["old"], case["new"]))

    # point the proof's file list at the copy
    lines = []
    in_files = False
    for line in (HERE / (case["proof"] + ".sby")).read_text().splitlines():
        if line.startswith("["):
            in_files = line.strip() == "[files]"
        elif in_files and line.strip():
            path = Path(line.strip())
            line = str(copy) if path.name == original.name else str((HERE / path).resolve())
        lines.append(line)
    sby_file = folder / (case["proof"] + ".sby")
    sby_file.write_text("\n".join(lines) + "\n")

    status, seconds, text = run_sby(sby_file, folder / "run", folder)
    refused = status in ("FAIL", "UNKNOWN") and "Assert failed" in text
    verdict = "REFUSED" if refused else "ACCEPTED"
    print(f"{name:32s} {verdict:12s} {status:8s} {seconds:6.1f} s  ({case['about']})", flush=True)
    shown = set()
    for line in text.splitlines():
        if "Assert failed" in line:
            failure = line.split("##")[-1].strip()
            if failure not in shown:
                shown.add(failure)
                print("    " + failure, flush=True)
    return refused


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Run the report unit proofs and their broken inputs.")
    parser.add_argument("names", nargs="*", help="proofs or broken inputs to run (default: all)")
    parser.add_argument("--out", type=Path, default=BUILD, help="folder for work folders and logs (default: build/formal/report)")
    args = parser.parse_args()

    if shutil.which("sby") is None or shutil.which("yosys") is None:
        print("sby or yosys is not on PATH")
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
        print(f"running {name} (limit {TIME_LIMIT} s)", flush=True)
        ok = prove(name) if name in PROOFS else refuse(name, BROKEN[name])
        failures += not ok
    print("report proofs: all passed" if failures == 0 else f"report proofs: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
