#!/usr/bin/env python3

import argparse
import re
import sys

from netlist import Design, NetlistError

STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a level and the blocks below it.")
    parser.add_argument("level")
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then those of its blocks")
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    args = parser.parse_args()

    try:
        design = Design(args.netlists, args.level)
    except (OSError, NetlistError) as error:
        print(f"SLVT FAIL: cannot read the netlists: {error}")
        return 1

    # Tap, filler and decap cells have no pins and are not counted.
    counts = {}
    for cell in design.cells:
        flavour = STANDARD_CELL.match(cell.type)
        if not flavour or not cell.pins:
            continue
        block = cell.path.split("/")[0] if "/" in cell.path else args.level
        total, slvt = counts.get(block, (0, 0))
        counts[block] = (total + 1, slvt + (flavour.group(1) == "SL"))
    if not counts:
        print(f"SLVT FAIL: no standard cell in {args.level}")
        return 1

    # Each level holds its own share, so the whole design does too.
    over = []
    for block, (total, slvt) in sorted(counts.items()):
        share = 100 * slvt / total
        print(f"{block}: {slvt} of {total} cells SLVT, {share:.1f}%")
        if share > args.limit:
            over.append(block)
    total = sum(count for count, _ in counts.values())
    slvt = sum(count for _, count in counts.values())
    summary = f"{slvt} of {total} cells, {100 * slvt / total:.1f}%, at most {args.limit:g}% in each level"
    if over:
        print(f"SLVT FAIL: {', '.join(over)} over the limit; {summary}")
        return 1
    print(f"SLVT PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
