#!/usr/bin/env python3
"""Scan chain lengths for the shift simulation."""

import argparse
import re
import sys

CLOCKS = ["clk_core", "clk_core", "clk_core", "clk_cfg"]
LINE = re.compile(r"chain (\d+) (\w+) flops (\d+) ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="scan_chains.txt from the stitching step")
    parser.add_argument("output", help="hex file, one chain length a line in chain order")
    args = parser.parse_args()

    # read the chains
    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"scan_lengths: cannot read {args.report} ({error})")
    chains = {}
    for number, clock, flops in LINE.findall(text):
        chains[int(number)] = (clock, int(flops))

    # check them against the scan plan
    if sorted(chains) != list(range(len(CLOCKS))):
        sys.exit(f"scan_lengths: {args.report} lists chains {sorted(chains)}, expected 0 to {len(CLOCKS) - 1}")
    for number, clock in enumerate(CLOCKS):
        if chains[number][0] != clock:
            sys.exit(f"scan_lengths: chain {number} is on {chains[number][0]}, expected {clock}")
        if chains[number][1] < 1:
            sys.exit(f"scan_lengths: chain {number} has no flops")

    with open(args.output, "w") as out:
        for number in range(len(CLOCKS)):
            out.write("%08x\n" % chains[number][1])
    lengths = ", ".join(f"chain {n} {chains[n][1]}" for n in range(len(CLOCKS)))
    print(f"scan_lengths: {lengths} written to {args.output}")


if __name__ == "__main__":
    main()
