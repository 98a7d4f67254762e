#!/usr/bin/env python3

import argparse
import json
import re
import sys


class InputError(Exception):
    pass


def figure(value):
    return value["value"] if isinstance(value, dict) else value


def functional_drops(path):
    """Drop per supply net in percent, and the power in mW, from sign-off's report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read sign-off's report {path}: {error}")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise InputError(f"{path}: cannot read the drop of {item['name']}: {item.get('text')!r}")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise InputError(f"{path} holds no drop per net: sign-off's ir check has not run on it")
    power = figure(report.get("figures", {}).get("power_mw", report.get("checks", {}).get("power", {})
                                                 .get("figures", {}).get("power_mw")))
    return drops, power


def shift_drops(path):
    """Drop per supply net in percent, and the power in mW, from the shift-mode analysis."""
    drops, power = {}, None
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError(f"no shift-mode drop: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0] == "power_mw":
            power = float(fields[1])
        elif len(fields) == 3 and fields[0] == "drop_pct":
            drops[fields[1]] = float(fields[2])
        else:
            raise InputError(f"{path}: cannot read the line {line!r}")
    if not drops or power is None:
        raise InputError(f"{path} lacks the power or the drops")
    return drops, power


def main():
    parser = argparse.ArgumentParser(description="Static drop of both workloads at a multiple of their power.")
    parser.add_argument("--factor", type=float, required=True, help="power multiple of the limit")
    parser.add_argument("--total", type=float, required=True, help="drop allowed per rail over all levels, percent")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "SHARE", "SIGNOFF_REPORT", "SHIFT_DROPS"),
                        help="a level, its share of the drop at the workload's own power, and its figures")
    args = parser.parse_args()

    faults = []
    workloads = {"functional": {}, "shift": {}}
    for name, share, report, shift in args.level:
        for workload, reader, path in (("functional", functional_drops, report), ("shift", shift_drops, shift)):
            try:
                drops, power = reader(path)
            except InputError as error:
                faults.append(f"{workload}, {name}: {error}")
                continue
            workloads[workload][name] = drops
            for net, drop in sorted(drops.items()):
                print(f"{workload}, {name}, {net}: {drop:.3f}% at {power} mW, share {float(share):g}%")
                # Sign-off holds the functional drop of each level to its share.
                if workload == "shift" and drop > float(share):
                    faults.append(f"shift, {name}, {net}: {drop:.3f}% over the level's share of {float(share):g}%")

    # The levels' drops add, and the limit holds at the multiple of the power,
    # to which static drop is proportional.
    for workload, levels in workloads.items():
        if len(levels) != len(args.level):
            continue
        nets = set.intersection(*(set(drops) for drops in levels.values()))
        if not nets:
            faults.append(f"{workload}: no supply net is common to the levels")
        for net in sorted(nets):
            scaled = args.factor * sum(drops[net] for drops in levels.values())
            print(f"{workload}, {net}: {scaled:.3f}% at {args.factor:g} times the power, over all levels")
            if scaled > args.total:
                faults.append(f"{workload}, {net}: {scaled:.3f}% at {args.factor:g} times the power, "
                              f"over {args.total:g}%")

    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"IR BUDGET FAIL: {len(faults)} faults")
        return 1
    print(f"IR BUDGET PASS: both workloads within {args.total:g}% per rail at {args.factor:g} times their power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
