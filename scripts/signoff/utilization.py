#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import Def, lef_masters  # noqa: E402

# Filler and decap cells only fill the rows after routing, so they are no part
# of the utilization.
FILLER = re.compile(r"^(FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(
        description="Utilization of a level's core by its cells, taps and macros, fill left out, against a window.")
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--least", type=float, required=True, help="the lowest utilization allowed, in percent")
    parser.add_argument("--most", type=float, required=True, help="the highest utilization allowed, in percent")
    parser.add_argument("--lef", action="append", default=[], help="a LEF file with cell or macro sizes")
    args = parser.parse_args()

    design = Def(args.def_file)
    if not design.rows:
        print(f"UTILIZATION FAIL: {args.def_file} has no rows")
        return 1
    if not design.components:
        print(f"UTILIZATION FAIL: {args.def_file} has no components")
        return 1
    sizes, _ = lef_masters(args.lef)

    # Core: the box of the rows, which the flow may cut round macros
    heights = sorted({row[1] for row in design.rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
    if pitch <= 0:
        print(f"UTILIZATION FAIL: {args.def_file} has a single row height")
        return 1
    left = min(row[0] for row in design.rows)
    bottom = heights[0]
    right = max(row[0] + row[2] * design.units * row[4] for row in design.rows)
    top = heights[-1] + pitch
    core = (right - left) * (top - bottom)

    used = 0.0
    missing = set()
    for master, _ in design.components.values():
        if FILLER.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
    if missing:
        print(f"UTILIZATION FAIL: no LEF size for {', '.join(sorted(missing)[:5])}")
        return 1

    share = 100.0 * used / core
    print(f"utilization: {args.level} {share:.1f}% of a {core:.0f} um2 core, {used:.0f} um2 of cells and macros")
    if share > args.most:
        print(f"UTILIZATION FAIL: {args.level} over the window's top of {args.most:g}%")
        return 1
    if share < args.least:
        print(f"UTILIZATION FAIL: {args.level} under the window's bottom of {args.least:g}%")
        return 1
    print(f"UTILIZATION PASS: {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
