export DESIGN_NAME = rxp_top
export MACROS = fakeram7_256x256 fakeram7_64x256

include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rxp_top.sdc

# SLICE ABSTRACT
# The slice comes in as a LEF and one timing view for each corner.
SLICE_RESULTS ?= $(WORK_HOME)/../rxp_slice/results/asap7/rxp_slice/base
export ADDITIONAL_LEFS += $(SLICE_RESULTS)/rxp_slice.lef
export SLOW_LIB_FILES += $(SLICE_RESULTS)/rxp_slice_slow.lib
export FAST_LIB_FILES += $(SLICE_RESULTS)/rxp_slice_fast.lib
export ADDITIONAL_LIBS += $(SLICE_RESULTS)/rxp_slice_slow.lib
export ADDITIONAL_GDS += $(SLICE_RESULTS)/6_final.gds

# CLOCK TREE
# Each slice's clock pin is hung its insertion delay ahead of the top's
# registers, through a chain of these buffers, and a pin later than that by
# more than half of BLOCK_CLOCK_WINDOW ps first moves to an earlier net. Tree
# drivers whose loads see more slew than the limit (ps, slow corner) are
# made larger. Hold repair may use the kit's delay cells.
export BLOCK_CLOCK_INSERTION = $(shell cat $(SLICE_RESULTS)/rxp_slice_clock_insertion.txt)
export BLOCK_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# The slices' registers are clocked 40 ps after the top's. With them level,
# the 2,400 host-write bits from the slices into the top's host-write stages
# took 1,992 delay cells for hold (top run 29). At 20 ps the slice's views,
# now written without input drivers and from a layout whose host-write
# outputs came 12 ps sooner at the fast corner, left those bits with 4,378
# delay cells (top run 34), at 32 ps with 2,672 and four of them 1.0 ps
# short of hold at sign-off (top run 38). The paths into the slices, with
# over 80 ps of hold margin at the fast corner, and the slices' pl_ready,
# with 69.6 ps of setup slack at sign-off (top run 38), give up that time.
export BLOCK_CLOCK_LATE = 40
export BLOCK_CLOCK_WINDOW = 25
export CLOCK_BALANCE_CLOCK = clk
export CLOCK_SLEW_LIMIT = 60
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# FLOORPLAN
export PDN_TCL = $(PROJECT_ROOT)/flow/rxp_top/pdn.tcl

# FINAL REPORT
# The platform gives M8 and M9 no resistance, so the stock drop analysis of
# the mesh stops. Sign-off analyses the drop from the bumps instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export IO_PLACER_V = M5 M7

# SCAN
# The top's own chains are the fifth group of the scan ports, 32 chains after
# the slices' 64. The TAP, the clock control, the reset synchronizer and the
# first stages of the synchronizers stay out of them.
export SCAN_CHAINS = 32
export SCAN_PORT_OFFSET = 64
export SCAN_EXCLUDE = u_tap.* u_clock_control.* u_reset_sync.* *.first_stage*
# The top's scan flops take the sampled scan enable that the clock control
# gives the slices.
export SCAN_ENABLE_SOURCE = u_slice0/scan_en

# HOLD
# Hold is repaired to no margin after the clock tree, and not at global
# routing: there the repair put 6,001 delay cells on 171 failing endpoints,
# over 2,600 of them after the last one was met (top run 28). The repair on
# the extracted routed layout takes what is left, with its own margin.
export HOLD_SLACK_MARGIN = 0
export SKIP_INCREMENTAL_REPAIR = 1
# The routed repair mends slew once more after its delay cells, and runs a
# second round for slew and load alone on the first one's routed wires. It
# gives delay only to the ends that miss its hold margin, 8 ps: sign-off's
# extraction read a scan link between two request queues 4 ps worse than
# the flow's, and at 5 ps it missed by 0.08 ps (top run 41). Padding every
# end within the margin instead put 4,393 to 4,859 delay cells in (top runs
# 38 to 40), against 202 for the ends that missed (top run 41).
export ROUTE_ECO_SLEW_AFTER_HOLD = 1
export ROUTE_ECO_ROUNDS = 2
export ROUTE_ECO_HOLD_MARGIN = 8
export ROUTE_ECO_HOLD_MISSED_ONLY = 1

# FINAL
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_regions.tcl
