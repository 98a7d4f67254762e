# BENCH SIMULATION

SIM_EXE ?= poppy

# Four-state run of one bench: $(1) file list, $(2) top, $(3) seed, $(4) plusargs
# and $(5) the time unit and precision of files that set none (1ns/1ps if empty).
sim_bench = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) --timescale $(if $(5),$(5),1ns/1ps) $(4)

# Failures that the simulator reports in its own words.
SIM_FAILURE_PATTERN := ^poppy: error|: error:

# Two-state build of one bench in Verilator through the simulator: $(1) the
# build folder, $(2) top, $(3) time scale, $(4) threads and $(5) the files.
sim_verilate = $(SIM_EXE) verilate --binary --timing -Wno-fatal -Wno-WIDTH --timescale $(3) -j $(4) --top $(2) \
  -Mdir $(1) $(5)
