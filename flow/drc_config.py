#!/usr/bin/env python3
"""Sign-off configuration with the kit's extra DRC rules."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--patience", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # fold the shared block settings in, since an include cannot be overridden
    config = open(args.config).read()
    block = open(args.block).read()
    include = f', "{args.block}"'
    if include not in config or "extra_rules = false" not in config or "patience = " not in block:
        sys.exit(f"drc_config: {args.config} or {args.block} lacks the lines to change")
    config = config.replace(include, "").replace("extra_rules = false", "extra_rules = true")
    block = re.sub(r"patience = \d+", f"patience = {args.patience}", block)

    # keep top-level keys ahead of the first table
    first_table = re.search(r"^\[", config, flags=re.M).start()
    head, tables = config[:first_table], config[first_table:]
    block_table = re.search(r"^\[", block, flags=re.M).start()
    text = head + "\n" + block[:block_table] + "\n" + block[block_table:] + "\n" + tables
    with open(args.out, "w") as out:
        out.write(text)
    print(f"drc_config: wrote {args.out} with the extra rules on and a patience of {args.patience}")


if __name__ == "__main__":
    main()
