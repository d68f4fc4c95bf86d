#!/usr/bin/env python3
"""Content stamps for the flow's stages."""

import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import design  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("--design", help="design.json whose RTL files count as inputs")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[], metavar="NAME=VALUE")
    args = parser.parse_args()

    # hash the inputs
    digest = hashlib.sha256()
    files = list(args.files)
    if args.design:
        data = design.load(args.design)
        files = [args.design] + data["files"] + files
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {name} is missing")
        digest.update(name.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    for value in args.values:
        digest.update(value.encode() + b"\0")
    key = digest.hexdigest() + "\n"

    # rewrite only on a change, so that make sees the old date otherwise
    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == key:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(key)
    print(f"stamp: {stamp.name} changed")


if __name__ == "__main__":
    main()
