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
    blockages: list = field(default_factory=list)   # (x0, y0, x1, y1), no cells

    def core(self):
        return (CORE_MARGIN, CORE_MARGIN, self.width - CORE_MARGIN, self.height - CORE_MARGIN)


def snap(value, step, origin=CORE_MARGIN):
    return round(origin + math.floor((value - origin) / step + 1e-6) * step, 3)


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


def bits(name, width, index):
    """The port bits of one slice's share of a bus packed by slice."""
    return [f"{name}[{bit}]" for bit in range(index * width, (index + 1) * width)]


# SLICE
# Two columns of 256x64 macros against the west and east core edges, pin
# edges facing a central channel, with the 128x64 register file at the top of
# that channel. Payload and host writes use the south half of the side edges,
# beside the delay line and the rotator.
SLICE_WIDTH = 81.0
SLICE_HEIGHT = 162.0
SLICE_PAYLOAD = (4.0, 74.0)   # stretch of the west and east pins


def slice_plan(platform):
    plan = Plan("rxp_slice", SLICE_WIDTH, SLICE_HEIGHT, utilization=(0.45, 0.60), signal_layers=("M2", "M6"),
                supply_pin_layer="M6", keepout=2.0)
    left, bottom, right, top = plan.core()
    ram_width, ram_height = lef_size(platform, "fakeram_256x64")
    file_width, file_height = lef_size(platform, "fakeregfile_128x64")
    stack_gap = 0.54

    upper = snap(top - ram_height, ROW_HEIGHT)
    lower = snap(upper - stack_gap - ram_height, ROW_HEIGHT)
    east = snap(right - ram_width, SITE_WIDTH)
    for y in (upper, lower):
        plan.slots.append(("fakeram_256x64", left, y, "MY"))
        plan.slots.append(("fakeram_256x64", east, y, "R0"))
    middle = snap((left + right - file_width) / 2, SITE_WIDTH)
    plan.slots.append(("fakeregfile_128x64", middle, snap(top - file_height, ROW_HEIGHT), "R0"))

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
# column of top logic. Each slice's ring-index macro stands in the column
# beside the half of its slice that is further from the middle of the top, so
# that the middle of the column, between slices 1 and 2, is left to the
# completion macro and the logic beside the pins of the descriptor request,
# completion, TAP, clock and reset ports.
TOP_WIDTH = 140.0
TOP_HEIGHT = 700.0
WEST_STRIP = 10.0             # rows of payload input registers
CHANNEL = 8.0                 # plain channel above each slice
SLICES = 4
SLICE_PORTS = {               # name: width per slice
    "pl_valid": 1, "pl_ready": 1, "pl_data": 256, "pl_sop": 1, "pl_eop": 1, "pl_queue": 9, "pl_len": 14,
}
HOST_PORTS = {
    "hw_valid": 1, "hw_ready": 1, "hw_data": 512, "hw_addr": 58, "hw_first": 6, "hw_last": 6, "hw_queue": 9,
    "hw_sop": 1, "hw_eop": 1, "hw_error": 1,
}


def top_plan(platform, lef_dirs=()):
    plan = Plan("rxp_top", TOP_WIDTH, TOP_HEIGHT, utilization=(0.30, 0.75), signal_layers=("M2", "M7"),
                supply_pin_layer="M9", keepout=2.0)
    left, bottom, right, top = plan.core()
    slice_width, slice_height = lef_size(platform, "rxp_slice", lef_dirs)
    ring_width, ring_height = lef_size(platform, "fakeram7_256x256")
    buffer_width, buffer_height = lef_size(platform, "fakeram7_64x256")

    pitch = math.ceil((slice_height + CHANNEL) / ROW_HEIGHT - 1e-6) * ROW_HEIGHT
    base = snap(bottom + (top - bottom - SLICES * pitch) / 2, ROW_HEIGHT)
    slice_x = snap(left + WEST_STRIP + plan.keepout, SITE_WIDTH)
    ring_x = snap(right - ring_width, SITE_WIDTH)
    slice_y = [round(base + index * pitch, 3) for index in range(SLICES)]
    for index, y in enumerate(slice_y):
        plan.slots.append(("rxp_slice", slice_x, y, "R0"))
        ring_y = y if index < SLICES // 2 else snap(y + slice_height - ring_height, ROW_HEIGHT)
        plan.slots.append(("fakeram7_256x256", ring_x, ring_y, "R0"))
        # Channels carry wires only, across the slice's width.
        plan.blockages.append((slice_x - plan.keepout, y + slice_height, slice_x + slice_width + plan.keepout,
                               round(y + pitch, 3)))
    middle = (slice_y[1] + slice_height + CHANNEL + slice_y[2]) / 2
    plan.slots.append(("fakeram7_64x256", snap(right - buffer_width, SITE_WIDTH),
                       snap(middle - buffer_height / 2, ROW_HEIGHT), "R0"))

    low, high = SLICE_PAYLOAD
    for index, y in enumerate(slice_y):
        payload = [bit for name, width in SLICE_PORTS.items() for bit in bits(name, width, index)]
        writes = [bit for name, width in HOST_PORTS.items() for bit in bits(name, width, index)]
        scan = bits("scan_in", 16, index) + bits("scan_out", 16, index)
        plan.pin_edges.append(PinEdge("west", payload, y + low, y + high, ["M4", "M6"]))
        plan.pin_edges.append(PinEdge("west", scan, y + high + 4.0, y + high + 24.0, ["M4", "M6"]))
        plan.pin_edges.append(PinEdge("east", writes, y + low, y + high, ["M4", "M6"]))
    centre_low = slice_y[1] + high + 28.0
    centre_high = slice_y[2]
    plan.pin_edges.append(PinEdge("west", bits("scan_in", 16, 4) + bits("scan_out", 16, 4),
                                  centre_low, centre_high, ["M4", "M6"]))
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
        out.write("set floorplan_blockages {\n")
        for box in plan.blockages:
            out.write(f"  {tcl_list(f'{value:g}' for value in box)}\n")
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
