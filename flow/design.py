#!/usr/bin/env python3
"""Design description reader."""

import json
import sys
from pathlib import Path


def load(path):
    design = Path(path)
    if not design.is_file():
        sys.exit(f"design: {path} is missing; the flow takes its top and RTL file list from it")
    try:
        data = json.loads(design.read_text())
    except json.JSONDecodeError as error:
        sys.exit(f"design: {path} is not valid JSON ({error})")
    for key in ("top", "files"):
        if not data.get(key):
            sys.exit(f"design: {path} has no '{key}'")
    missing = [name for name in data["files"] if not Path(name).is_file()]
    if missing:
        sys.exit(f"design: {path} names files that do not exist: {' '.join(missing)}")
    return data


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("top", "files", "inc", "macros"):
        sys.exit("usage: design.py DESIGN.json top|files|inc|macros")
    data = load(sys.argv[1])
    value = data.get(sys.argv[2]) or []
    print(value if isinstance(value, str) else " ".join(value))


if __name__ == "__main__":
    main()
