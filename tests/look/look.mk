# LOOK-LATENCY BOUND OF RELEASE 1.1
# The top bench runs on the ECO's sources with a probe bound into every ring
# index, and each slice of each run is held to the bound (cycles).

include $(PROJECT_ROOT)/tools/sim.mk

PYTHON ?= python3
LOOK_DIR ?= $(BUILD)/look
LOOK_THREADS ?= 4
LOOK_BOUND ?= 11298
LOOK_TESTS ?= peak minsize workload config reconfig backpressure
LOOK_SEEDS ?= 1 2 3

# Sources, time scale and clock period of the ECO's top, which sign-off reads too
LOOK_DESIGN := $(PROJECT_ROOT)/designs/rxp_top_eco1.json
look_field = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(LOOK_DESIGN))
LOOK_RTL := $(call look_field," ".join(design["files"]))
LOOK_TOP := $(call look_field,design["bench"]["top"])
LOOK_SOURCES := $(call look_field," ".join(design["bench"]["files"]))
LOOK_TIMESCALE := $(call look_field,design["bench"]["timescale"])
LOOK_PERIOD := $(call look_field,design["clocks"][0]["period_ns"])

LOOK_MODELS := $(patsubst $(PROJECT_ROOT)/%,%,$(sort $(wildcard $(PROJECT_ROOT)/sim/*.sv))) \
  tests/models/ICGx1_ASAP7_75t_R.sv
LOOK_PROBE := tests/look/rxp_look_probe.sv
LOOK_FILES := $(LOOK_RTL) $(LOOK_MODELS) $(LOOK_SOURCES) $(LOOK_PROBE)
LOOK_BINARY := $(LOOK_DIR)/verilator/V$(LOOK_TOP)
LOOK_RUNS := $(foreach test,$(LOOK_TESTS),$(foreach seed,$(LOOK_SEEDS),$(test)_$(seed)))
LOOK_TABLE = $(PYTHON) $(PROJECT_ROOT)/tests/look/look_table.py --failure-pattern '$(SIM_FAILURE_PATTERN)'

define look_require
	@test -n "$(strip $(LOOK_TOP))" -a -n "$(strip $(LOOK_RTL))" -a -n "$(strip $(LOOK_SOURCES))" \
	  -a -n "$(strip $(LOOK_TIMESCALE))" -a -n "$(strip $(LOOK_PERIOD))" \
	  || (echo "cannot read the bench settings of $(LOOK_DESIGN)"; exit 1)
endef

# BENCH WITH THE PROBE
$(LOOK_BINARY): $(ECO_SOURCES)/patched $(addprefix $(PROJECT_ROOT)/,$(LOOK_MODELS) $(LOOK_PROBE)) $(LOOK_DESIGN)
	$(look_require)
	mkdir -p $(@D)
	cd $(PROJECT_ROOT) && $(call sim_verilate,$(@D),$(LOOK_TOP),$(LOOK_TIMESCALE),$(LOOK_THREADS),$(LOOK_FILES)) \
	  > $(@D)/build.log 2>&1 || (grep -E '^%Error' $(@D)/build.log | head -20; exit 1)

# ONE RUN
# A log is named test_seed. The run's exit status is appended to its log,
# because a crash after the bench's verdict can leave a log that looks
# whole. A run that make cuts short leaves no log.
$(LOOK_DIR)/runs/%.log: $(LOOK_BINARY)
	mkdir -p $(@D)
	run=$*; cd $(PROJECT_ROOT) && timeout 600 $(LOOK_BINARY) +test=$${run%_*} +seed=$${run##*_} +period_ns=$(LOOK_PERIOD) \
	  > $@.part 2>&1; echo "- look run exit $$?" >> $@.part
	mv $@.part $@

.PHONY: look-bound
look-bound: $(addprefix $(LOOK_DIR)/runs/,$(addsuffix .log,$(LOOK_RUNS)))
	$(LOOK_TABLE) --bound $(LOOK_BOUND) $^

# CASES
# The check must fail on a short run held to a bound that no slice can meet,
# and on the same log with one slice's summary cut out.
LOOK_CASES := $(PROJECT_ROOT)/tests/cases/look
LOOK_CASE_DIR := $(LOOK_DIR)/cases
.PHONY: look-bound-cases
look-bound-cases: $(LOOK_BINARY)
	rm -rf $(LOOK_CASE_DIR) && mkdir -p $(LOOK_CASE_DIR)/cut
	cd $(PROJECT_ROOT) && timeout 600 $(LOOK_BINARY) $$(cat $(LOOK_CASES)/small_bound.args) +period_ns=$(LOOK_PERIOD) \
	  > $(LOOK_CASE_DIR)/latency_1.log 2>&1; echo "- look run exit $$?" >> $(LOOK_CASE_DIR)/latency_1.log
	! $(LOOK_TABLE) --bound $$(cat $(LOOK_CASES)/small_bound.bound) $(LOOK_CASE_DIR)/latency_1.log > $(LOOK_CASE_DIR)/small_bound.out
	grep -E -f $(LOOK_CASES)/small_bound.expect $(LOOK_CASE_DIR)/small_bound.out
	sed -f $(LOOK_CASES)/cut_summary.sed $(LOOK_CASE_DIR)/latency_1.log > $(LOOK_CASE_DIR)/cut/latency_1.log
	! $(LOOK_TABLE) --bound $(LOOK_BOUND) $(LOOK_CASE_DIR)/cut/latency_1.log > $(LOOK_CASE_DIR)/cut_summary.out
	grep -E -f $(LOOK_CASES)/cut_summary.expect $(LOOK_CASE_DIR)/cut_summary.out
	@echo "look-bound-cases: 2 passed, 0 failed"
