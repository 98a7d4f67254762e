#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from dataclasses import dataclass, field

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08
# Macro pins stand on the routing tracks only if the macro's origin is on the
# tracks' pitch: M4 (0.048 um) for the SRAMs' pins, and M4, M5 and M6 (0.048,
# 0.048 and 0.064 um) for a hardened block's.
SRAM_STEP = 0.048
BLOCK_STEP_X = 0.048
BLOCK_STEP_Y = 0.192
PIN_GUARD = 1.5               # um of M5 blockage beside pins on every M4 track, less for sparser pins


@dataclass
class PinEdge:
    side: str             # west, east, north or south
    ports: list           # names or patterns; a name with a bit index is taken literally
    start: float          # along the edge, from the die's south or west corner
    end: float
    layers: list


@dataclass
class Plan:
    name: str
    width: float
    height: float
    utilization: tuple    # least and most, of cells, taps and macros over the core
    signal_layers: tuple
    supply_pin_layer: str
    keepout: float        # rows kept away from each macro's sides, in um
    slots: list = field(default_factory=list)       # (master, x, y, orientation)
    pin_edges: list = field(default_factory=list)
    route_blockages: list = field(default_factory=list)   # (layer, x0, y0, x1, y1)
    regions: list = field(default_factory=list)   # (instance pattern, x0, y0, x1, y1)

    def core(self):
        return (CORE_MARGIN, CORE_MARGIN, self.width - CORE_MARGIN, self.height - CORE_MARGIN)


def snap(value, step, origin=CORE_MARGIN):
    return round(origin + math.floor((value - origin) / step + 1e-6) * step, 3)


def snap_up(value, step, origin=CORE_MARGIN):
    return round(origin + math.ceil((value - origin) / step - 1e-6) * step, 3)


def lef_size(platform, master, lef_dirs=()):
    """SIZE of a macro from the platform's LEF or a hardened block's."""
    for folder in (os.path.join(platform, "lef"), *lef_dirs):
        path = os.path.join(folder, master + ".lef")
        if os.path.exists(path):
            with open(path) as lef:
                match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
            if match:
                return float(match.group(1)), float(match.group(2))
    sys.exit(f"floorplan.py: no LEF size for {master}")


def pin_pitch(platform, master):
    """Closest spacing of an SRAM's signal pins along its pin edge."""
    with open(os.path.join(platform, "lef", master + ".lef")) as lef:
        text = lef.read()
    places = sorted(float(match.group(1)) for name, body in re.findall(r"^\s*PIN (\S+)(.*?)END \1", text, re.M | re.S)
                    if name not in ("VDD", "VSS")
                    for match in [re.search(r"RECT\s+[\d.]+\s+([\d.]+)", body)] if match)
    return min(round(second - first, 3) for first, second in zip(places, places[1:]))


def guard_pins(plan, platform):
    """M5 blockages along the pin edge of each SRAM whose pins stand closer
    than six M4 tracks. The router then leaves such pins on M4 before it
    turns up, where vias on the pins themselves broke the spacing rules."""
    for master, x, y, orientation in plan.slots:
        if master.startswith("rxp_") or pin_pitch(platform, master) >= round(6 * SRAM_STEP, 3):
            continue
        width, height = lef_size(platform, master)
        reach = PIN_GUARD * SRAM_STEP / pin_pitch(platform, master)
        if orientation == "MY":
            plan.route_blockages.append(("M5", round(x + width - 0.1, 3), y, round(x + width + reach, 3),
                                         round(y + height, 3)))
        else:
            plan.route_blockages.append(("M5", round(x - reach, 3), y, round(x + 0.1, 3), round(y + height, 3)))


def bits(name, width, index):
    """The port bits of one slice's share of a bus packed by slice."""
    return [f"{name}[{bit}]" for bit in range(index * width, (index + 1) * width)]


# SLICE
# Two columns of 256x64 macros against the west and east core edges, pin
# edges facing a central channel, with the 128x64 register file at the top of
# that channel. Payload and host writes use the south half of the side edges,
# beside the delay line and the rotator.
# The routed slice holds 7,277 um2 of cells, taps and macros (slice run 12).
# At 52% that needs 13,994 um2 of core: 1,549 sites by 620 rows, 83.646 x
# 167.4 um, inside the core margin on every side.
SLICE_WIDTH = 85.806
SLICE_HEIGHT = 169.56
SLICE_PAYLOAD = (4.0, 74.0)   # stretch of the west and east pins


def slice_plan(platform):
    plan = Plan("rxp_slice", SLICE_WIDTH, SLICE_HEIGHT, utilization=(0.45, 0.60), signal_layers=("M2", "M6"),
                supply_pin_layer="M6", keepout=2.0)
    left, bottom, right, top = plan.core()
    ram_width, ram_height = lef_size(platform, "fakeram_256x64")
    file_width, file_height = lef_size(platform, "fakeregfile_128x64")
    stack_gap = 0.54

    upper = snap(top - ram_height, SRAM_STEP, 0)
    lower = snap(upper - stack_gap - ram_height, SRAM_STEP, 0)
    east = snap(right - ram_width, SITE_WIDTH)
    for y in (upper, lower):
        plan.slots.append(("fakeram_256x64", left, y, "MY"))
        plan.slots.append(("fakeram_256x64", east, y, "R0"))
    middle = snap((left + right - file_width) / 2, SITE_WIDTH)
    plan.slots.append(("fakeregfile_128x64", middle, snap(top - file_height, SRAM_STEP, 0), "R0"))
    guard_pins(plan, platform)

    plan.pin_edges = [
        PinEdge("west", ["pl_*"], *SLICE_PAYLOAD, ["M4", "M6"]),
        PinEdge("east", ["hw_*"], *SLICE_PAYLOAD, ["M4", "M6"]),
        PinEdge("north", ["clk", "rst_n", "fl_*", "qr_*", "bist_*", "st_*", "scan_*", "test_mode"],
                left + ram_width + 2.0, east - 2.0, ["M5"]),
    ]
    return plan


# TOP
# A west strip of payload input registers, the four slices stacked south to
# north in one orientation with a plain channel above each, and an east
# column of top logic. The column's macros stand against the slices, mirrored
# so that their pins face east, which leaves the whole east edge to pins and
# a strip of rows beside it. Each slice's ring-index macro is level with the
# north half of its slice, next to the channel that carries its reports and
# fills. The south half is left to the host-write registers, level with
# their pins. The completion macro takes the south half of slice 2, at the
# middle of the column.
WEST_STRIP = 10.0             # rows of payload input registers
CHANNEL = 8.0                 # plain channel above each slice
COLUMN = 64.0                 # east column of top logic, its macros included
STACK_MARGIN = 10.0           # south of the first slice and north of the last channel
SLICES = 4
SLICE_CHAINS = 16             # scan chains of each slice's group
TOP_CHAINS = 32               # the top's own group, after the slices' groups
SLICE_PORTS = {               # name: width per slice
    "pl_valid": 1, "pl_ready": 1, "pl_data": 256, "pl_sop": 1, "pl_eop": 1, "pl_queue": 9, "pl_len": 14,
}
HOST_PORTS = {
    "hw_valid": 1, "hw_ready": 1, "hw_data": 512, "hw_addr": 58, "hw_first": 6, "hw_last": 6, "hw_queue": 9,
    "hw_sop": 1, "hw_eop": 1, "hw_error": 1,
}


def top_plan(platform, lef_dirs=()):
    # The outline follows the slice: its height is the stack of four slices
    # and channels, its width the west strip, a slice and the column.
    slice_width, slice_height = lef_size(platform, "rxp_slice", lef_dirs)
    ring_width, ring_height = lef_size(platform, "fakeram7_256x256")
    pitch = round(math.ceil((slice_height + CHANNEL) / BLOCK_STEP_Y - 1e-6) * BLOCK_STEP_Y, 3)
    keepout = 2.0
    width = math.ceil(2 * CORE_MARGIN + WEST_STRIP + slice_width + 3 * keepout + COLUMN)
    height = math.ceil(SLICES * pitch + 2 * STACK_MARGIN)
    plan = Plan("rxp_top", width, height, utilization=(0.30, 0.75), signal_layers=("M2", "M7"),
                supply_pin_layer="M9", keepout=keepout)
    left, bottom, right, top = plan.core()

    base = snap(bottom + (top - bottom - SLICES * pitch) / 2, BLOCK_STEP_Y, 0)
    slice_x = snap(left + WEST_STRIP + plan.keepout, BLOCK_STEP_X, 0)
    column_x = snap_up(slice_x + slice_width + 2 * plan.keepout, SITE_WIDTH)
    slice_y = [round(base + index * pitch, 3) for index in range(SLICES)]
    for index, y in enumerate(slice_y):
        plan.slots.append(("rxp_slice", slice_x, y, "R0"))
        plan.slots.append(("fakeram7_256x256", column_x, snap(y + slice_height - ring_height, SRAM_STEP, 0), "MY"))
    plan.slots.append(("fakeram7_64x256", column_x, slice_y[2], "MY"))
    guard_pins(plan, platform)
    # Each slice's fill port stands in the channel above it, over the pins
    # that it drives, and in the rows of the column at the channel's height,
    # beside the ring index that feeds it.
    for index, y in enumerate(slice_y):
        plan.regions.append((f"g_slice[{index}].u_fill_port.*", slice_x, round(y + slice_height, 3), right,
                             round(y + pitch, 3)))

    low, high = SLICE_PAYLOAD
    for index, y in enumerate(slice_y):
        payload = [bit for name, width in SLICE_PORTS.items() for bit in bits(name, width, index)]
        writes = [bit for name, width in HOST_PORTS.items() for bit in bits(name, width, index)]
        scan = bits("scan_in", SLICE_CHAINS, index) + bits("scan_out", SLICE_CHAINS, index)
        plan.pin_edges.append(PinEdge("west", payload, y + low, y + high, ["M4", "M6"]))
        plan.pin_edges.append(PinEdge("west", scan, y + high + 4.0, y + high + 24.0, ["M4", "M6"]))
        plan.pin_edges.append(PinEdge("east", writes, y + low, y + high, ["M4", "M6"]))
        # A quarter of the top's own chains ends beside each channel.
        share = TOP_CHAINS // SLICES
        first = SLICES * SLICE_CHAINS + index * share
        top_scan = [f"{name}[{bit}]" for name in ("scan_in", "scan_out") for bit in range(first, first + share)]
        plan.pin_edges.append(PinEdge("west", top_scan, y + slice_height, y + pitch, ["M4", "M6"]))
    centre_low = slice_y[1] + high + 28.0
    centre_high = slice_y[2]
    # The descriptor-request queues of all four slices stand in the column's
    # rows east of the completion macro, level with the dr_* pins: dr_ready
    # gates their shift within the cycle, and from slice 3's queue beside its
    # ring index it missed setup by up to 59 ps (top run 28).
    queue_x = round(column_x + ring_width + plan.keepout, 3)
    plan.regions.append(("u_prefetch.g_slice[*].u_request_fifo.*", queue_x, centre_low, right, centre_high))
    # The scan controls go to the clock control in the east column.
    plan.pin_edges.append(PinEdge("east", ["clk", "rst_n", "dr_*", "cp_*", "tck", "tms", "tdi", "tdo", "trst_n",
                                           "st_drop_count*", "shift_phase", "scan_en", "test_mode"],
                                  centre_low, centre_high, ["M4", "M6"]))
    return plan


def plan_for(level, platform, lef_dirs=()):
    if level == "rxp_slice":
        return slice_plan(platform)
    return top_plan(platform, lef_dirs)


LEVELS = ("rxp_slice", "rxp_top")


def tcl_list(values):
    return "{" + " ".join(str(value) for value in values) + "}"


def write_tcl(plan, path):
    with open(path, "w") as out:
        out.write(f"# Generated by flow/floorplan.py for {plan.name}; edit the plan there.\n")
        out.write(f"set floorplan_keepout {plan.keepout}\n")
        out.write("set floorplan_macro_slots {\n")
        for master, x, y, orientation in plan.slots:
            out.write(f"  {{{master} {x:g} {y:g} {orientation}}}\n")
        out.write("}\n")
        out.write("set floorplan_pin_edges {\n")
        for edge in plan.pin_edges:
            out.write(f"  {{{edge.side} {tcl_list(edge.ports)} {edge.start:g} {edge.end:g} {tcl_list(edge.layers)}}}\n")
        out.write("}\n")
        out.write("set floorplan_regions {\n")
        for pattern, *box in plan.regions:
            out.write(f"  {{{pattern} {' '.join(f'{value:g}' for value in box)}}}\n")
        out.write("}\n")
        out.write("set floorplan_route_blockages {\n")
        for layer, *box in plan.route_blockages:
            out.write(f"  {{{layer} {' '.join(f'{value:g}' for value in box)}}}\n")
        out.write("}\n")


def write_make(plan, path):
    left, bottom, right, top = plan.core()
    with open(path, "w") as out:
        out.write(f"# Generated by flow/floorplan.py for {plan.name}; edit the plan there.\n")
        out.write(f"export DIE_AREA = 0 0 {plan.width:g} {plan.height:g}\n")
        out.write(f"export CORE_AREA = {left:g} {bottom:g} {right:g} {top:g}\n")


def report(plan, platform, lef_dirs):
    left, bottom, right, top = plan.core()
    core = (right - left) * (top - bottom)
    macros = sum(lef_size(platform, master, lef_dirs)[0] * lef_size(platform, master, lef_dirs)[1]
                 for master, *_ in plan.slots)
    return f"{plan.name}: die {plan.width:g} x {plan.height:g} um, core {core:.0f} um2, macros {macros:.0f} um2"


def main():
    parser = argparse.ArgumentParser(
        description="Floorplan of each level: outline, macro slots, pin edges and routing layers.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--lef-dir", action="append", default=[], help="folder of a hardened block's LEF")
    parser.add_argument("--out", help="folder for floorplan.tcl and floorplan.mk")
    args = parser.parse_args()

    plan = plan_for(args.level, args.platform, args.lef_dir)
    print(report(plan, args.platform, args.lef_dir))
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        write_tcl(plan, os.path.join(args.out, "floorplan.tcl"))
        write_make(plan, os.path.join(args.out, "floorplan.mk"))


if __name__ == "__main__":
    main()
