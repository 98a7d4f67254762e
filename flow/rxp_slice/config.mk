export DESIGN_NAME = rxp_slice
export MACROS = fakeregfile_128x64 fakeram_256x64

include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rxp_slice.sdc

# FLOORPLAN
export PDN_TCL = $(PROJECT_ROOT)/flow/rxp_slice/pdn.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62

# SCAN
# The slice holds no synchronizer, so every flop is scanned.
export SCAN_EXCLUDE =
