# TOOLS OF THE OWN CHECKS
# The layout checks run through the stock flow's run target, which takes the
# router from FLOW_TOOL_ARGS in tools.mk. The simulator runs the reset bench
# and the BIST bench.

# The router's errors, of which the first is shown when a session stops.
OWN_LAYOUT_ERROR := ^(\[ERROR|Error)

SIM_EXE ?= poppy

# Four-state run of the reset bench: $(1) file list, $(2) defines, $(3) log.
# The simulator starts every variable unknown and exits 1 on $error.
own_reset_sim = $(SIM_EXE) sim -f $(1) --top reset_tb --seed 1 --timescale 1ns/1ps $(2) > $(3) 2>&1

# Its failures in its own words, beside the bench's.
OWN_SIM_FAILURE := ^ERROR:|^poppy: error|: error:

# Gate-level run of the BIST bench: $(1) file list, $(2) plusargs, $(3) log.
own_bist_sim = $(SIM_EXE) sim -f $(1) --top bist_tb --seed 1 --timescale 1ns/1ps --threads $(OWN_CHECK_THREADS) \
  --build-threads $(OWN_CHECK_THREADS) $(2) > $(3) 2>&1
