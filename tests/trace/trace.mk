# TOP BENCH WITH THE TRACE

TRACE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(TRACE_ROOT)/tools/sim.mk

PYTHON ?= python3
TRACE_DIR ?= $(TRACE_ROOT)/build/trace
TRACE_THREADS ?= 4

# The window is given in the bench's cycles. The default is the minsize run's
# own measurement window at seed 1, so that window.gbps repeats the run's
# minsize_gbps figure.
TRACE_SEED ?= 1
TRACE_WINDOW ?= 29779:33779

TRACE_DESIGN := $(TRACE_ROOT)/designs/rxp_top.json
trace_field = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(TRACE_DESIGN))
TRACE_RTL := $(call trace_field," ".join(design["files"]))
TRACE_TOP := $(call trace_field,design["bench"]["top"])
TRACE_SOURCES := $(call trace_field," ".join(design["bench"]["files"]))
TRACE_TIMESCALE := $(call trace_field,design["bench"]["timescale"])
TRACE_PERIOD := $(call trace_field,design["clocks"][0]["period_ns"])

TRACE_MODELS := $(patsubst $(TRACE_ROOT)/%,%,$(sort $(wildcard $(TRACE_ROOT)/sim/*.sv))) \
  tests/models/ICGx1_ASAP7_75t_R.sv
TRACE_FILES := $(TRACE_RTL) $(TRACE_MODELS) $(TRACE_SOURCES) tests/trace/rxp_top_trace.sv
TRACE_BINARY := $(TRACE_DIR)/verilator/V$(TRACE_TOP)
TRACE_ARGS = +test=minsize +seed=$(TRACE_SEED) +trace_window=$(TRACE_WINDOW) +period_ns=$(TRACE_PERIOD)

$(TRACE_BINARY): $(addprefix $(TRACE_ROOT)/,$(TRACE_FILES)) $(TRACE_DESIGN)
	@test -n "$(strip $(TRACE_TOP))" -a -n "$(strip $(TRACE_RTL))" || (echo "cannot read $(TRACE_DESIGN)"; exit 1)
	mkdir -p $(TRACE_DIR)/verilator
	cd $(TRACE_ROOT) && verilator --binary --timing -Wno-fatal -Wno-WIDTH --timescale $(TRACE_TIMESCALE) \
	  -j $(TRACE_THREADS) --top $(TRACE_TOP) -Mdir $(TRACE_DIR)/verilator $(TRACE_FILES) \
	  > $(TRACE_DIR)/verilator/build.log 2>&1 \
	  || (grep -E '^%Error' $(TRACE_DIR)/verilator/build.log | head -20; exit 1)

$(TRACE_DIR)/sim/files.f: $(addprefix $(TRACE_ROOT)/,$(TRACE_FILES)) $(TRACE_DESIGN)
	mkdir -p $(@D)
	printf '%s\n' $(TRACE_FILES) > $@

# The run must still pass, so that the trace describes a run the bench accepts.
# $(1) is the command of the run and $(2) its folder.
define trace_run
	cd $(TRACE_ROOT) && timeout 600 $(1) > $(2)/minsize.log 2>&1
	grep -qx 'BENCH PASS' $(2)/minsize.log && ! grep -q 'BENCH FAIL' $(2)/minsize.log
	grep -E '^FIGURE minsize' $(2)/minsize.log
	grep '^TRACE ' $(2)/minsize.log | tee $(2)/minsize.trace
endef

.PHONY: trace-minsize trace-minsize-sim
trace-minsize: $(TRACE_BINARY)
	$(call trace_run,$(TRACE_BINARY) $(TRACE_ARGS),$(TRACE_DIR))

trace-minsize-sim: $(TRACE_DIR)/sim/files.f
	$(call trace_run,$(call sim_bench,$(TRACE_DIR)/sim/files.f,$(TRACE_TOP),1,$(TRACE_ARGS),$(TRACE_TIMESCALE)),$(TRACE_DIR)/sim)
