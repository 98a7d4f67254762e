#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not match:
            raise ValueError(f"{path}: no UNITS")
        self.units = int(match.group(1))
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            raise ValueError(f"{path}: no rectangular DIEAREA")
        self.die = tuple(int(value) / self.units for value in match.groups())
        self.rows = [tuple(int(value) / self.units for value in row)
                     for row in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                           text, re.M)]
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            location = (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units,
                        placed.group(3)) if placed else None
            self.components[unescape(match.group(1))] = (match.group(2), location)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = unescape(re.match(r"-\s+(\S+)", statement).group(1))
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            self.pins.setdefault(name, []).append((
                layer.group(1) if layer else None,
                (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units) if placed else None,
                use.group(1) if use else "SIGNAL"))
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = unescape(re.match(r"-\s+(\S+)", statement).group(1))
            self.nets[name] = [(unescape(inst), pin) for inst, pin in
                               re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def lef_masters(paths):
    """Size of each LEF macro, and the names of those of class BLOCK."""
    sizes = {}
    blocks = set()
    for path in paths:
        with open(path) as stream:
            for master, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", stream.read(), re.M | re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                sizes[master] = (float(size.group(1)), float(size.group(2)))
                if re.search(r"CLASS BLOCK", body):
                    blocks.add(master)
    return sizes, blocks


def matches(name, pattern):
    """A pattern with a bit index names that bit; others are shell patterns."""
    if re.search(r"\[\d+\]$", pattern):
        return name == pattern
    return fnmatch.fnmatchcase(name, pattern)


def config_values(path):
    """The exported settings of a flow configuration, with its includes."""
    values = {}
    folder = os.path.dirname(path)
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
            match = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", line)
            if match:
                values.update({key: value for key, value in
                               config_values(os.path.join(folder, match.group(1))).items() if key not in values})
    return values


class Checker:
    def __init__(self):
        self.faults = []
        self.passed = []
        self.failed = []

    def check(self, name, faults):
        if faults:
            self.failed.append(name)
            for fault in faults[:20]:
                self.faults.append(f"{name}: {fault}")
            if len(faults) > 20:
                self.faults.append(f"{name}: and {len(faults) - 20} more")
        else:
            self.passed.append(name)


def check_outline(plan, design):
    faults = []
    if abs(design.die[2] - design.die[0] - plan.width) > 0.001 or \
            abs(design.die[3] - design.die[1] - plan.height) > 0.001:
        faults.append(f"die {design.die} is not {plan.width} x {plan.height} um")
    return faults


def check_utilization(plan, design, sizes):
    left, bottom, right, top = plan.core()
    core = (right - left) * (top - bottom)
    missing = {master for master, _ in design.components.values() if master not in sizes}
    if missing:
        return [f"no LEF size for {sorted(missing)[:5]}"]
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in design.components.values())
    share = used / core
    print(f"utilization {share:.1%} of a {core:.0f} um2 core")
    least, most = plan.utilization
    if not least <= share <= most:
        return [f"{share:.1%} lies outside {least:.0%} to {most:.0%}"]
    return []


def macro_boxes(design, sizes, blocks):
    boxes = {}
    for name, (master, location) in design.components.items():
        if master in blocks and location:
            width, height = sizes[master]
            if location[2] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (location[0], location[1], location[0] + width, location[1] + height)
    return boxes


ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def check_macros(plan, design, blocks):
    faults = []
    slots = [list(slot) for slot in plan.slots]
    for name, (master, location) in sorted(design.components.items()):
        if master not in blocks:
            continue
        if location is None:
            faults.append(f"{name} is not placed")
            continue
        x, y, orientation = location
        match = [slot for slot in slots if slot[0] == master and abs(slot[1] - x) < 0.001
                 and abs(slot[2] - y) < 0.001]
        if not match:
            faults.append(f"{name} ({master}) at ({x}, {y}) is in no slot of the plan")
            continue
        if ORIENTATIONS.get(orientation) != match[0][3]:
            faults.append(f"{name} is {ORIENTATIONS.get(orientation, orientation)}, the plan has {match[0][3]}")
        slots.remove(match[0])
    for slot in slots:
        faults.append(f"slot {slot} holds no macro")
    return faults


def check_keepouts(plan, design, sizes, blocks, placed):
    """Rows stop short of the keep-out around each macro, and after detailed
    placement no cell lies in it."""
    faults = []
    margin = plan.keepout - 0.001
    boxes = macro_boxes(design, sizes, blocks)
    for name, box in boxes.items():
        outer = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        for x, y, count, _, step, _ in design.rows:
            row = (x, y, x + count * step, y + floorplan.ROW_HEIGHT)
            if overlaps(row, outer):
                faults.append(f"a row at ({x}, {y}) enters the keep-out of {name}")
                break
        if not placed:
            continue
        for cell, (master, location) in design.components.items():
            if master in blocks or location is None:
                continue
            width, height = sizes[master]
            if overlaps((location[0], location[1], location[0] + width, location[1] + height), outer):
                faults.append(f"{cell} lies in the keep-out of {name}")
    return faults


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_pins(plan, design):
    faults = []
    left, bottom, right, top = design.die
    for name, shapes in sorted(design.pins.items()):
        for layer, location, use in shapes:
            if use in ("POWER", "GROUND"):
                if layer != plan.supply_pin_layer:
                    faults.append(f"supply pin {name} on {layer}, the plan has {plan.supply_pin_layer}")
                continue
            edges = [edge for edge in plan.pin_edges if any(matches(name, pattern) for pattern in edge.ports)]
            if len(edges) != 1:
                faults.append(f"{name} belongs to {len(edges)} edges of the plan")
                continue
            edge = edges[0]
            if location is None:
                faults.append(f"{name} is not placed")
                continue
            x, y = location
            side = {abs(x - left): "west", abs(x - right): "east", abs(y - bottom): "south", abs(y - top): "north"}
            nearest = side[min(side)]
            along = y if nearest in ("west", "east") else x
            if nearest != edge.side or min(side) > 0.5:
                faults.append(f"{name} at ({x}, {y}) is not on the {edge.side} edge")
            elif not edge.start - 0.5 <= along <= edge.end + 0.5:
                faults.append(f"{name} at {along} um lies outside {edge.start} to {edge.end} um of the {edge.side} edge")
            if layer not in edge.layers:
                faults.append(f"{name} on {layer}, the plan has {edge.layers}")
    return faults


def check_layers(plan, design, settings, limits):
    faults = []
    low, high = plan.signal_layers
    top = LAYER_ORDER.index(high)
    for key, wanted in (("MIN_ROUTING_LAYER", low), ("MAX_ROUTING_LAYER", high)):
        value = settings.get(key)
        if value != wanted:
            faults.append(f"{key} is {value}, the plan has {wanted}")
    if limits.get("top_layer") and limits["top_layer"] != high:
        faults.append(f"the limits route signals up to {limits['top_layer']}, the plan up to {high}")
    if limits.get("top_supply_layer") and limits["top_supply_layer"] != plan.supply_pin_layer:
        faults.append(f"the limits put supplies up to {limits['top_supply_layer']}, the plan's pins are on "
                      f"{plan.supply_pin_layer}")
    for name, shapes in design.pins.items():
        for layer, _, use in shapes:
            if use == "SIGNAL" and layer and LAYER_ORDER.index(layer) > top:
                faults.append(f"{name} on {layer}, above {high}")
    return faults


def check_scan(design, settings):
    """Chains run from scan_in[k] to scan_out[k] through SI pins of scan flops."""
    faults = []
    chain_count = int(settings.get("SCAN_CHAINS", "0"))
    limit = int(settings.get("SCAN_CHAIN_LENGTH", "0"))
    offset = int(settings.get("SCAN_PORT_OFFSET", "0"))
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    flops = {name for name, (master, _) in design.components.items() if re.match(r"SDF[HL]x", master)}
    plain = [name for name, (master, _) in design.components.items()
             if re.match(r"DFF", master) and not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)]
    if plain:
        faults.append(f"{len(plain)} flops are neither scanned nor excluded, such as {plain[0]}")
    for name in flops:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
            faults.append(f"{name} is excluded from scan but is a scan flop")
    # Port buffers, repair buffers and hold buffers may stand between links.
    buffers = {name for name, (master, _) in design.components.items() if re.match(r"(BUF|INV|HB)", master)}
    output_net = {}
    loads_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if (inst in flops and pin == "QN") or (inst in buffers and pin == "Y"):
                output_net[inst] = net
            loads_of.setdefault(net, []).append((inst, pin))
    port_net = {pin: net for net, pins in design.nets.items() for inst, pin in pins if inst == "PIN"}

    def next_links(net, seen):
        """Scan inputs and output ports that a net reaches through buffers."""
        found = []
        for inst, pin in loads_of.get(net, []):
            if inst == "PIN" or (inst in flops and pin == "SI"):
                found.append((inst, pin))
            elif inst in buffers and pin == "A" and inst not in seen and inst in output_net:
                seen.add(inst)
                found.extend(next_links(output_net[inst], seen))
        return found

    stitched = set()
    for chain in range(chain_count):
        port = offset + chain
        links = next_links(port_net.get(f"scan_in[{port}]"), set())
        length = 0
        ending = None
        while links:
            ports = [pin for inst, pin in links if inst == "PIN"]
            scan_inputs = [inst for inst, pin in links if inst != "PIN"]
            if len(scan_inputs) > 1:
                faults.append(f"chain {chain} forks after {length} flops")
                break
            if not scan_inputs:
                ending = ports
                break
            flop = scan_inputs[0]
            if flop in stitched:
                faults.append(f"chain {chain} reaches {flop} a second time")
                break
            stitched.add(flop)
            length += 1
            links = next_links(output_net.get(flop), set())
        scan_ports = [name for name in ending or [] if name.startswith("scan_out")]
        if scan_ports != [f"scan_out[{port}]"]:
            faults.append(f"chain {chain} ends at {scan_ports or 'no port'}, not at scan_out[{port}]")
        if length > limit:
            faults.append(f"chain {chain} holds {length} flops, over {limit}")
        if length == 0:
            faults.append(f"chain {chain} is empty")
    missing = flops - stitched
    if missing and stitched:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if not stitched:
        print("scan: no chain is stitched yet")
    else:
        print(f"scan: {len(stitched)} flops in {chain_count} chains")
    return faults


def read_limits(path):
    limits = {}
    if path and os.path.exists(path):
        with open(path) as stream:
            section = None
            for line in stream:
                header = re.match(r"\s*\[+([\w.]+)\]+", line)
                if header:
                    section = header.group(1)
                    continue
                match = re.match(r'\s*(\w+)\s*=\s*"([^"]*)"', line)
                if match and section == "routing":
                    limits[match.group(1)] = match.group(2)
    return limits


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF and the flow's settings to the floorplan plan and the scan targets.")
    parser.add_argument("level", choices=floorplan.LEVELS)
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--limits", help="the level's locked limits")
    parser.add_argument("--placed", action="store_true", help="the DEF is after detailed placement")
    parser.add_argument("--lef-dir", action="append", default=[], help="folder of a hardened block's LEF")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    plan = floorplan.plan_for(args.level, args.platform, args.lef_dir)
    design = Def(args.def_file)
    settings = config_values(args.config)
    lefs = [os.path.join(args.platform, "lef", name) for name in os.listdir(os.path.join(args.platform, "lef"))
            if re.match(r"asap7sc7p5t_28_(L|R|SL)_1x|fake", name)]
    lefs += [os.path.join(folder, name) for folder in args.lef_dir for name in os.listdir(folder)
             if name.endswith(".lef")]
    sizes, blocks = lef_masters(lefs)
    limits = read_limits(args.limits)

    checker = Checker()
    checker.check("outline", check_outline(plan, design))
    checker.check("utilization", check_utilization(plan, design, sizes))
    checker.check("macros", check_macros(plan, design, blocks))
    checker.check("keep-outs", check_keepouts(plan, design, sizes, blocks, args.placed))
    checker.check("pins", check_pins(plan, design))
    checker.check("layers", check_layers(plan, design, settings, limits))
    checker.check("scan", check_scan(design, settings))

    for name in checker.passed:
        print(f"pass: {name}")
    for fault in checker.faults:
        print(f"FAIL: {fault}")
    print(f"{len(checker.passed)} passed, {len(checker.failed)} failed")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
