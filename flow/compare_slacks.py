#!/usr/bin/env python3
"""Endpoint slacks of two sign-off runs."""

import argparse
import sys
from pathlib import Path


def read_slacks(folder, mode, corner):
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"compare_slacks: {path} is missing")
    slacks = {"max": {}, "min": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            sys.exit(f"compare_slacks: unreadable line in {path}: {line}")
        side, value, endpoint = fields[1], float(fields[4]), fields[5]
        startpoint = fields[6] if len(fields) > 6 else ""
        if side not in slacks:
            sys.exit(f"compare_slacks: unknown side {side} in {path}")
        # keep the worst path to each endpoint
        if endpoint not in slacks[side] or value < slacks[side][endpoint][0]:
            slacks[side][endpoint] = (value, startpoint)
    if not slacks["max"] or not slacks["min"]:
        sys.exit(f"compare_slacks: {path} has no setup or no hold slacks")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off folder of the start layout")
    parser.add_argument("--after", required=True, help="sign-off folder of the changed layout")
    parser.add_argument("--view", action="append", required=True, metavar="MODE/CORNER")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--threshold", type=float, default=0.005, help="ns")
    parser.add_argument("--worst-only", action="store_true", help="leave out the list of moved endpoints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    for view in args.view:
        mode, corner = view.split("/")
        before = read_slacks(args.before, mode, corner)
        after = read_slacks(args.after, mode, corner)
        for side, name in (("max", "setup"), ("min", "hold")):
            old, new = before[side], after[side]
            lines.append(f"{name}, {mode}, {corner}: {len(old)} endpoints before, {len(new)} after")
            lines.append(f"  {'before':>9} {'after':>9} {'change':>8}  endpoint (startpoint)")
            worst = sorted(set(sorted(old, key=lambda e: old[e][0])[:args.count])
                           | set(sorted(new, key=lambda e: new[e][0])[:args.count]),
                           key=lambda e: min(old.get(e, (1e9,))[0], new.get(e, (1e9,))[0]))
            for endpoint in worst:
                lines.append(row(endpoint, old, new))
            if args.worst_only:
                lines.append("")
                continue
            changed = [e for e in sorted(set(old) | set(new))
                       if e not in old or e not in new or abs(new[e][0] - old[e][0]) > args.threshold]
            lines.append(f"  endpoints new, gone or moved by over {args.threshold * 1000:.0f} ps: {len(changed)}")
            for endpoint in sorted(changed, key=lambda e: min(old.get(e, (1e9,))[0], new.get(e, (1e9,))[0])):
                lines.append(row(endpoint, old, new))
            lines.append("")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def row(endpoint, old, new):
    first = f"{old[endpoint][0]:9.3f}" if endpoint in old else f"{'-':>9}"
    second = f"{new[endpoint][0]:9.3f}" if endpoint in new else f"{'-':>9}"
    change = f"{new[endpoint][0] - old[endpoint][0]:+8.3f}" if endpoint in old and endpoint in new else f"{'':>8}"
    start = (new.get(endpoint) or old.get(endpoint))[1]
    return f"  {first} {second} {change}  {endpoint} ({start})"


if __name__ == "__main__":
    main()
