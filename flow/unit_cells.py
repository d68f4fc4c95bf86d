#!/usr/bin/env python3
"""Unit cell counts"""

import re
import sys


def main():
    rows = []
    for path in sys.argv[1:]:
        text = open(path).read()
        unit = re.search(r"^unit (\S+)", text, re.M)
        cells = re.search(r"^cells (\d+)", text, re.M)
        registers = re.search(r"^registers (\d+)", text, re.M)
        area = re.search(r"^area ([\d.]+)", text, re.M)
        if not (unit and cells and registers and area):
            sys.exit(f"unit_cells: no result in {path}")
        rows.append((unit.group(1), int(cells.group(1)), int(registers.group(1)), float(area.group(1))))
    print(f"{'unit':<14} {'cells':>8} {'registers':>10} {'area um2':>12}")
    for unit, cells, registers, area in rows:
        print(f"{unit:<14} {cells:>8} {registers:>10} {area:>12.0f}")
    print(f"{'sum':<14} {sum(r[1] for r in rows):>8} {sum(r[2] for r in rows):>10} {sum(r[3] for r in rows):>12.0f}")


if __name__ == "__main__":
    main()
