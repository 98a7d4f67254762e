#!/usr/bin/env python3

import argparse
import fnmatch
import sys
import tomllib

from netlist import FLOP, SCAN_FLOP, Design, NetlistError


def group_of(path, groups):
    """The group whose instance holds a flop: the deepest one that matches."""
    owner = None
    for group in groups:
        prefix = group["instance"] + "/" if group["instance"] else ""
        if path.startswith(prefix) and (owner is None or len(prefix) > len(owner["instance"])):
            owner = group
    return owner


def check(design, rules):
    faults = []
    groups = rules["group"]
    roots = {group["clock"] for group in groups}
    memo = {}
    chained = {}
    for group in groups:
        lengths = []
        for chain in range(group["first_chain"], group["first_chain"] + group["chains"]):
            try:
                flops, _, end = design.chain(f"scan_in[{chain}]")
            except NetlistError as error:
                faults.append(f"chain {chain}: {error}")
                continue
            lengths.append(len(flops))
            if end != f"scan_out[{chain}]":
                faults.append(f"chain {chain} ends at {end}, not at scan_out[{chain}]")
            if not flops:
                faults.append(f"chain {chain} holds no flop")
            if len(flops) > rules["chain_limit"]:
                faults.append(f"chain {chain} holds {len(flops)} flops, over {rules['chain_limit']}")
            for flop in flops:
                chained[flop.path] = chain
                owner = group_of(flop.path, groups)
                if owner is not group:
                    faults.append(f"chain {chain} of group {group['name']} holds {flop.path} of group {owner['name']}")
                root = design.clock_root(flop.pins.get("CLK"), roots, memo)
                if root != group["clock"]:
                    faults.append(f"chain {chain} holds {flop.path}, clocked from {root}, not from {group['clock']}")
                if any(fnmatch.fnmatchcase(flop.path, pattern) for pattern in rules["unscanned"]):
                    faults.append(f"chain {chain} holds {flop.path}, which must not be scanned")
        if lengths:
            print(f"group {group['name']}: {len(lengths)} of {group['chains']} chains traced, "
                  f"{sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")

    # Every scan flop is on a chain, and every other flop is one that must
    # not be scanned.
    for cell in design.cells:
        if SCAN_FLOP.match(cell.type) and cell.path not in chained:
            faults.append(f"scan flop {cell.path} is on no chain")
        elif FLOP.match(cell.type) and not SCAN_FLOP.match(cell.type):
            if not any(fnmatch.fnmatchcase(cell.path, pattern) for pattern in rules["unscanned"]):
                faults.append(f"flop {cell.path} ({cell.type}) is not scanned")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Scan chain rules of one level's netlist.")
    parser.add_argument("level")
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then those of its blocks")
    parser.add_argument("--groups", required=True)
    args = parser.parse_args()

    try:
        with open(args.groups, "rb") as stream:
            rules = tomllib.load(stream)[args.level]
        design = Design(args.netlists, args.level)
    except (OSError, KeyError, NetlistError, tomllib.TOMLDecodeError) as error:
        print(f"SCAN RULES FAIL: cannot read the inputs: {error}")
        return 1

    faults = check(design, rules)
    for fault in faults[:40]:
        print(f"FAULT: {fault}")
    if len(faults) > 40:
        print(f"and {len(faults) - 40} more")
    if faults:
        print(f"SCAN RULES FAIL: {len(faults)} faults in {args.level}")
        return 1
    print(f"SCAN RULES PASS: {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
