#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(DECAP|FILLER)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
UNITS = re.compile(r"\nUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+\w+(?:\s+\w+)?)*?)\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
NET = re.compile(r"^\s*-\s+(\S+)(.*)$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# A released cell that the legalizer shifted must have stood within this
# distance of a cell that the patch added, removed or resized, and may move
# no farther than this. The legalizer makes room for a new or resized cell
# on the free sites beside it, so a longer shift, or one away from every
# patch cell, is a placement change that the patch did not make.
MOVE_LIMIT_UM = 10.0
MOVED_REASON = (f"released cells that the legalizer shifted by at most {MOVE_LIMIT_UM:g} um, "
                f"each within {MOVE_LIMIT_UM:g} um of a patch cell")

# Each session of the ECO stage lists its own changes beside its results.
STAGE_LISTS = ("6_eco_patch_cells.jsonl", "6_eco_finish_cells.jsonl")
GROUP_KEYS = {
    "added": ("cell",),
    "removed": ("cell",),
    "resized": ("cell",),
    "clock": ("net", "cell"),
    "idle": ("net", "cell"),
}
SHOWN = 8


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")

    units = UNITS.search(text)
    if not units:
        raise InputError(f"{path} has no UNITS DISTANCE line")

    # CELLS
    components = {}
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise InputError(f"{path} has no COMPONENTS section")
    header = re.match(r"\nCOMPONENTS\s+(\d+)\s*;", text[start:])
    if not header:
        raise InputError(f"{path}: unreadable COMPONENTS line")
    for statement in text[start:end].split(";")[1:]:
        if not statement.strip():
            continue
        match = COMPONENT.search(statement)
        if not match:
            raise InputError(f"{path}: unparsed component: {statement.strip()[:120]}")
        name, master, _, status, x, y, orient = match.groups()
        components[unescape(name)] = (master, status, int(x), int(y), orient)
    if len(components) != int(header.group(1)):
        raise InputError(f"{path}: {len(components)} components read, {header.group(1)} declared")

    # NETS
    nets = set()
    clock_nets = {}
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise InputError(f"{path} has no NETS section")
    statement = ""
    for line in text[start:end].splitlines()[1:]:
        if NET.match(line) and statement:
            note_net(statement, nets, clock_nets)
            statement = ""
        statement += " " + line
    if statement:
        note_net(statement, nets, clock_nets)
    return int(units.group(1)), components, nets, clock_nets


def note_net(statement, nets, clock_nets):
    match = NET.match(statement)
    if not match:
        return
    name = unescape(match.group(1))
    nets.add(name)
    head = statement.split("+", 1)
    if len(head) < 2 or "USE CLOCK" not in statement:
        return
    clock_nets[name] = {unescape(instance) for instance, _ in PIN.findall(head[0]) if instance != "PIN"}


def read_lists(paths):
    entries = defaultdict(dict)
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.readlines()
        except OSError as error:
            raise InputError(f"cannot read the patch list {path}: {error}")
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            try:
                entry = json.loads(line)
            except ValueError as error:
                raise InputError(f"{path} line {number}: {error}")
            group = entry.get("group") if isinstance(entry, dict) else None
            if group not in GROUP_KEYS:
                raise InputError(f"{path} line {number}: no known group")
            fields = GROUP_KEYS[group] + ("reason",)
            if not all(isinstance(entry.get(field), str) and entry[field] for field in fields):
                raise InputError(f"{path} line {number}: a {group} entry needs {', '.join(fields)}")
            key = tuple(unescape(entry[field]) for field in GROUP_KEYS[group])
            entries[group].setdefault(key if len(key) > 1 else key[0], " ".join(entry["reason"].split()))
    return entries


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def shown(names):
    more = len(names) - SHOWN
    return ", ".join(names[:SHOWN]) + (f" and {more} more" if more > 0 else "")


def spread(cells, units):
    """Places of cells in bins of the move limit, for the search of the nearest."""
    size = int(MOVE_LIMIT_UM * units)
    bins = defaultdict(list)
    for x, y in cells:
        bins[(x // size, y // size)].append((x, y))
    return bins, size


def nearest(bins, size, x, y):
    best = None
    for column in range(x // size - 1, x // size + 2):
        for row in range(y // size - 1, y // size + 2):
            for other_x, other_y in bins.get((column, row), ()):
                distance = abs(other_x - x) + abs(other_y - y)
                if best is None or distance < best:
                    best = distance
    return best


def main():
    parser = argparse.ArgumentParser(description="The frozen check's exceptions of an ECO, from its lists of changes.")
    parser.add_argument("start", help="the released final DEF")
    parser.add_argument("final", help="the ECO's final DEF")
    parser.add_argument("--patch", action="append",
                        help="a list of the ECO stage's changes (default: "
                             + " and ".join(STAGE_LISTS) + " beside the ECO's final DEF)")
    parser.add_argument("--out", required=True, help="the TOML file with the [frozen] exceptions")
    args = parser.parse_args()
    lists = args.patch or [os.path.join(os.path.dirname(args.final), name) for name in STAGE_LISTS]

    try:
        units, start, start_nets, start_clock = read_def(args.start)
        final_units, final, _, final_clock = read_def(args.final)
        listed = read_lists(lists)
    except InputError as error:
        print(f"FROZEN FAIL: {error}")
        return 1
    if units != final_units:
        print(f"FROZEN FAIL: the DEFs have {units} and {final_units} units to the um")
        return 1

    logic_start = {name: cell for name, cell in start.items() if not PHYSICAL.match(cell[0])}
    logic_final = {name: cell for name, cell in final.items() if not PHYSICAL.match(cell[0])}
    removed = sorted(set(logic_start) - set(logic_final))
    added = sorted(set(logic_final) - set(logic_start))
    kept = set(logic_start) & set(logic_final)
    # A register that the stage removed and added again under its own name
    # may come back as another cell in another place.
    replaced = sorted(name for name in kept if name in listed["removed"] and name in listed["added"])
    resized = sorted(name for name in kept if start[name][0] != final[name][0] and name not in replaced)
    moved = sorted(name for name in kept if start[name][2:] != final[name][2:] and name not in replaced)
    failures = []

    # Cells that no ECO may take away or shift. A clock buffer may go only
    # with a whole branch: one of its clock nets has nothing else left.
    gone = set(removed)
    branches = set().union(*(net for net in start_clock.values() if net <= gone))
    clocked = set().union(*start_clock.values())
    fixed = sorted({name for name in removed + replaced + resized + moved if start[name][1] == "FIXED"})
    if fixed:
        failures.append(f"{counted(len(fixed), 'fixed cell')} removed, replaced, resized or moved: {shown(fixed)}")
    tree = [name for name in removed + moved
            if name in clocked and not SEQUENTIAL.match(start[name][0]) and name not in branches]
    if tree:
        failures.append(f"{counted(len(tree), 'clock buffer')} removed or moved without their branch: {shown(tree)}")

    # Changes that the stage did not list
    for label, names in (("removed", removed), ("added", added), ("resized", resized)):
        unlisted = [name for name in names if name not in listed[label]]
        if unlisted:
            failures.append(f"{counted(len(unlisted), 'cell')} {label} that the patch list does not name: "
                            f"{shown(unlisted)}")

    # MOVES
    places = [logic_final[name][2:4] for name in added + replaced]
    places += [logic_start[name][2:4] for name in removed + replaced + resized]
    bins, size = spread(places, units)
    limit = MOVE_LIMIT_UM * units
    patched = set(resized)
    too_far = []
    astray = []
    shifted = []
    for name in moved:
        x, y = logic_start[name][2:4]
        distance = abs(logic_final[name][2] - x) + abs(logic_final[name][3] - y)
        if distance > limit:
            too_far.append(f"{name} ({distance / units:.2f} um)")
        elif name not in patched:
            distance = nearest(bins, size, x, y)
            if distance is None or distance > limit:
                astray.append(name)
            else:
                shifted.append(name)
    if too_far:
        failures.append(f"{counted(len(too_far), 'cell')} moved more than {MOVE_LIMIT_UM:g} um: {shown(too_far)}")
    if astray:
        failures.append(f"{counted(len(astray), 'cell')} moved with no patch cell within {MOVE_LIMIT_UM:g} um: "
                        f"{shown(astray)}")

    # CLOCK NETS
    # A sink that joins a net of the release, or a released cell that joins
    # any clock net, must be named by the stage. A sink may leave a net of
    # the release only with its cell, and a tree buffer that keeps no sink
    # must be named as idle.
    joined = []
    unnamed = []
    for net, members in sorted(final_clock.items()):
        for name in sorted(members - start_clock.get(net, set())):
            joined.append((net, name))
            if (net in start_nets or name in logic_start) and (net, name) not in listed["clock"]:
                unnamed.append(f"{name} on {net}")
    if unnamed:
        failures.append(f"{counted(len(unnamed), 'sink')} on clock nets that the patch list does not name: "
                        f"{shown(unnamed)}")
    left = []
    idle = []
    unnamed_idle = []
    for net, members in sorted(start_clock.items()):
        after = final_clock.get(net, set())
        left += [f"{name} from {net}" for name in sorted(members - after - gone) if name not in replaced]
        if len(members) > 1 and len(after) == 1:
            buffer = next(iter(after))
            if (net, buffer) in listed["idle"]:
                idle.append((net, buffer))
            else:
                unnamed_idle.append(f"{buffer} on {net}")
    if left:
        failures.append(f"{counted(len(left), 'sink')} taken off clock nets of the release: {shown(left)}")
    if unnamed_idle:
        failures.append(f"{counted(len(unnamed_idle), 'tree buffer')} left without sinks that the patch list does "
                        f"not name: {shown(unnamed_idle)}")

    if failures:
        for failure in failures:
            print(f"FROZEN FAIL: {failure}")
        return 1

    # EXCEPTIONS
    groups = defaultdict(list)
    for name in removed:
        groups[("removed", listed["removed"][name])].append(name)
    for name in replaced:
        groups[("replaced", listed["added"][name])].append(name)
    for name in resized:
        groups[("resized", listed["resized"][name])].append(name)
    for name in shifted:
        groups[("moved", MOVED_REASON)].append(name)
    # The nets of the release that changed are given beside their cells.
    nets = {}
    for net, name in joined:
        groups[("clock tree", listed["clock"].get((net, name)) or listed["added"].get(name))].append(name)
        if net in start_nets:
            nets[name] = net
    for net, name in idle:
        groups[("idle", listed["idle"][(net, name)])].append(name)
        nets[name] = net
    counts = defaultdict(int)
    seen = set()
    with open(args.out, "w") as stream:
        stream.write(f"# Generated by scripts/eco_frozen.py from {args.start} and {args.final},\n")
        stream.write(f"# with the ECO stage's lists {', '.join(lists)}.\n")
        stream.write("[frozen]\nexcept = [\n")
        for (label, reason), names in groups.items():
            names = [name for name in dict.fromkeys(names) if name not in seen]
            if not names:
                continue
            seen.update(names)
            counts[label] += len(names)
            stream.write(f"  # {label}, {counted(len(names), 'cell')}: {reason}\n")
            for name in names:
                stream.write(f"  {json.dumps(name)},{f'  # on {nets[name]}' if name in nets else ''}\n")
        stream.write("]\n")

    print(f"frozen exceptions: {counts['removed']} removed, {counts['replaced']} replaced, "
          f"{counts['resized']} resized, {counts['moved']} moved, {counts['clock tree']} on the clock tree, "
          f"{counts['idle']} left idle")
    changed = {"added": set(added) | set(replaced), "removed": gone | set(replaced), "resized": set(resized),
               "clock": set(joined), "idle": set(idle)}
    unseen = sum(1 for group, keys in listed.items() for key in keys if key not in changed[group])
    if unseen:
        print(f"patch list: {counted(unseen, 'listed change')} not seen between the DEFs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
