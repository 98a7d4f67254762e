#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def read_def(path):
    """Cells (master and place) and a digest of each net's wiring."""
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "cells"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = COMPONENT.match(text)
            if not match:
                continue
            if section == "cells":
                place = PLACE.search(match.group(3))
                cells[match.group(1)] = (match.group(2), place.groups() if place else None)
            else:
                routed = text.find("+ ROUTED")
                wiring = text[routed:] if routed >= 0 else ""
                nets[match.group(1)] = hashlib.sha1(wiring.encode()).hexdigest() if wiring else None
    return cells, nets


def worst_slacks(reports):
    """The worst slack of each of the final stage's timing reports."""
    slacks = {}
    for check in ("setup", "hold"):
        for corner in ("slow", "fast"):
            path = os.path.join(reports, f"6_final_{check}_{corner}.rpt")
            value = None
            if os.path.exists(path):
                with open(path) as stream:
                    for line in stream:
                        match = SLACK.match(line)
                        if match:
                            value = float(match.group(1)) if value is None else min(value, float(match.group(1)))
            slacks[f"{check} {corner}"] = value
    return slacks


def main():
    parser = argparse.ArgumentParser(description="What an ECO changed in a routed layout, against the release's.")
    parser.add_argument("release", help="the release's final DEF")
    parser.add_argument("patched", help="the ECO's final DEF")
    parser.add_argument("--cones", help="the summary of the patch")
    parser.add_argument("--reports", nargs=2, metavar=("RELEASE", "PATCHED"),
                        help="the folders of the final stage's timing reports")
    args = parser.parse_args()

    old_cells, old_nets = read_def(args.release)
    new_cells, new_nets = read_def(args.patched)
    logic_old = {name: cell for name, cell in old_cells.items() if not PHYSICAL.match(cell[0])}
    logic_new = {name: cell for name, cell in new_cells.items() if not PHYSICAL.match(cell[0])}
    added = sorted(set(logic_new) - set(logic_old))
    removed = sorted(set(logic_old) - set(logic_new))
    kept = set(logic_new) & set(logic_old)
    resized = sorted(name for name in kept if logic_new[name][0] != logic_old[name][0])
    moved = sorted(name for name in kept if logic_new[name][1] != logic_old[name][1])
    common = set(old_nets) & set(new_nets)
    rerouted = sorted(name for name in common if old_nets[name] != new_nets[name])

    if args.cones and os.path.exists(args.cones):
        with open(args.cones) as stream:
            print(stream.read().rstrip())
        print()
    print("| change | count |")
    print("| --- | --- |")
    for label, names in (("cells added", added), ("cells removed", removed), ("cells resized", resized),
                         ("cells moved", moved)):
        print(f"| {label} | {len(names)} |")
    print(f"| nets added | {len(set(new_nets) - set(old_nets))} |")
    print(f"| nets removed | {len(set(old_nets) - set(new_nets))} |")
    print(f"| nets rerouted | {len(rerouted)} |")
    print(f"| logic cells, release and patched | {len(logic_old)} and {len(logic_new)} |")
    kinds = Counter(re.match(r"[A-Za-z]*", name.split(".")[-1]).group(0) or "other" for name in added)
    print("cells added by name: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common(12)))

    if args.reports:
        before = worst_slacks(args.reports[0])
        after = worst_slacks(args.reports[1])
        print()
        print("| worst slack (ps) | release | patched |")
        print("| --- | --- | --- |")
        for key in before:
            print(f"| {key} | {before[key]} | {after[key]} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
