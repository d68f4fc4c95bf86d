#!/usr/bin/env python3
"""Nets with wire on the held layers."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = set(args.layers)
    held = set()
    net = None
    in_nets = False
    seen_end = False
    count = 0
    with open(args.def_file) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                seen_end = True
                break
            if not in_nets:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
                count += 1
            if net in held:
                continue
            # wires name their layer after ROUTED or NEW, vias after a point
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line):
                if layer in layers:
                    held.add(net)
            for via in re.findall(r"\)\s+([A-Za-z]\w*)", line):
                if re.sub(r"_\w+$", "", via) in layers:
                    held.add(net)
    if not seen_end:
        sys.exit(f"held_nets: no complete NETS section in {args.def_file}")
    with open(args.out, "w") as out:
        out.write("".join(name + "\n" for name in sorted(held)))
    print(f"held_nets: {len(held)} of {count} nets have wire on {' '.join(args.layers)}")


if __name__ == "__main__":
    main()
