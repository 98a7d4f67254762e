ifeq ($(PROJECT_ROOT),)
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
export PROJECT_ROOT

export PLATFORM = asap7

# LIBRARIES
# Flops and clock buffers come from the first threshold named.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# The typical corner serves only the abstract that sign-off's power and typical
# corner read.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The kit ships no layout for its fake SRAMs, so their GDS cells stay empty.
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export FLOORPLAN_PLAN = $(WORK_HOME)/floorplan/floorplan.tcl
include $(WORK_HOME)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/place_macros.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/io_constraints.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export REMOVE_ABC_BUFFERS = 0

# SCAN
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
# Buffer that the port repair puts between an input port and any logic that
# a repair left on the port's net
export PORT_BUFFER = BUFx4_ASAP7_75t_R
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_CHAIN_LENGTH = 400
export SCAN_PORT_OFFSET ?= 0

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/place_regions.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The tree step only builds the tree. Its hooks take the SRAMs' clock pins off
# before and hang them on a tap after, read the level's SDC again and repair.
# The tree's arguments replace the stock ones, and the tool layer adds its
# tree builder's own options, such as its skew limit.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC ?= $(SDC_FILE)
# The tree takes the three largest buffers only. With the small ones as well
# the slice's registers were clocked 321 to 325 ps after its pin, with these
# 234 to 248 ps.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CTS_TOOL_OPTIONS)
# Each SRAM is clocked this many ps ahead of the registers' mean, through one
# of these buffers.
export SRAM_CLOCK_ADVANCE = 50
export SRAM_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
# A buffer takes its clock from a tap within this many um where one exists,
# and stands on a supply strap at most this many um further out from its
# SRAM.
export SRAM_CLOCK_TAP_REACH = 150
export SRAM_CLOCK_STRAP_REACH = 5.4
# An SRAM still early by more than half this window (ps) after its tap gets
# a chain of these buffers in front of its own.
export SRAM_CLOCK_WINDOW = 20
export SRAM_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# Hold is repaired to 10 ps, and the buffers that it takes may be at most 10%
# of the cell area.
export HOLD_SLACK_MARGIN = 10
export HOLD_AREA_LIMIT = 10

# ROUTING
# Setup and hold are repaired once more on the extracted routed layout, with
# these margins (ps), and the router reroutes what the repair changed. The
# setup margin covers the difference between the flow's extraction and
# sign-off's: the top's completion inputs ended at -1.2 ps with none (top run
# 30).
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_eco.tcl
export ROUTE_ECO_SETUP_MARGIN = 5
export ROUTE_ECO_HOLD_MARGIN = 3
# Slew and load limits are kept with this margin (%).
export ROUTE_ECO_SLEW_MARGIN = 10

