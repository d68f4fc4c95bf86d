#!/usr/bin/env python3
"""Instance paths of chosen modules in an elaborated design."""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def modules(text):
    found = {}
    for match in re.finditer(r"^module\s+([A-Za-z_][\w$]*)(.*?)^endmodule", text, re.M | re.S):
        found[match.group(1)] = [(kind, name.lstrip("\\")) for kind, name in INSTANCE.findall(match.group(2))]
    return found


def walk(tree, module, prefix, wanted, out):
    for kind, name in tree.get(module, []):
        path = f"{prefix}{name}"
        if kind in wanted:
            out.append((path, kind))
        if kind in tree:
            walk(tree, kind, path + ".", wanted, out)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: hierarchy.py ELABORATED.sv TOP MODULE..")
    text = open(sys.argv[1]).read()
    tree = modules(text)
    if sys.argv[2] not in tree:
        sys.exit(f"hierarchy: no module {sys.argv[2]} in {sys.argv[1]}")
    found = []
    walk(tree, sys.argv[2], "", set(sys.argv[3:]), found)
    for path, kind in found:
        print(f"{path} {kind}")
    print(f"hierarchy: {len(found)} instances of {' '.join(sys.argv[3:])}", file=sys.stderr)


if __name__ == "__main__":
    main()
