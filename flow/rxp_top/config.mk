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
# Before routing, hold is repaired to no margin. Every endpoint within the
# margin takes a whole delay cell (about 25 ps), and at 5 ps the repair of
# global routing put 6,041 cells on 208 failing endpoints and thousands that
# met (top run 27). The repair on the extracted routed layout keeps a margin.
export HOLD_SLACK_MARGIN = 0
