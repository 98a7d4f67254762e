#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "signoff"))
from netlist import NetlistError, read_modules  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Fails when a cell of the netlists has no simulation model.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    for path in args.netlists + args.models:
        if not os.path.isfile(path):
            print(f"BIST FAIL: no file {path}")
            return 1
    try:
        modules = read_modules(args.netlists)
    except (OSError, NetlistError) as error:
        print(f"BIST FAIL: cannot read the netlists: {error}")
        return 1

    defined = set(modules)
    for path in args.models:
        with open(path) as stream:
            defined.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.MULTILINE))

    used = {}
    for module in modules.values():
        for cell_type, _, _ in module.instances:
            used[cell_type] = used.get(cell_type, 0) + 1
    missing = sorted(set(used) - defined)
    if missing:
        print(f"BIST FAIL: no model for {len(missing)} cell types: {', '.join(missing)}")
        return 1
    print(f"{sum(used.values())} instances of {len(used)} cell types, each with a model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
