# SLICE BENCH

SLICE_BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SLICE_BENCH_ROOT)/tools/sim.mk

PYTHON ?= python3
SLICE_BENCH_DIR ?= $(SLICE_BENCH_ROOT)/build/tb_slice
SLICE_BENCH_THREADS ?= 4

# Sources, runs, time scale and clock period come from the design description,
# which sign-off reads too.
SLICE_BENCH_DESIGN := $(SLICE_BENCH_ROOT)/designs/rxp_slice.json
slice_bench_field = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' \
  $(SLICE_BENCH_DESIGN))
SLICE_BENCH_RTL := $(call slice_bench_field," ".join(design["files"]))
SLICE_BENCH_TOP := $(call slice_bench_field,design["bench"]["top"])
SLICE_BENCH_SOURCES := $(call slice_bench_field," ".join(design["bench"]["files"]))
SLICE_BENCH_TIMESCALE := $(call slice_bench_field,design["bench"]["timescale"])
SLICE_BENCH_PERIOD := $(call slice_bench_field,design["clocks"][0]["period_ns"])
SLICE_BENCH_RUNS := $(call slice_bench_field," ".join(",".join(entry.split()) for entry in design["bench"]["plusargs"]))

SLICE_BENCH_MODELS := $(patsubst $(SLICE_BENCH_ROOT)/%,%,$(sort $(wildcard $(SLICE_BENCH_ROOT)/sim/*.sv))) \
  tests/models/ICGx1_ASAP7_75t_R.sv
SLICE_BENCH_FILES := $(SLICE_BENCH_RTL) $(SLICE_BENCH_MODELS) $(SLICE_BENCH_SOURCES)
SLICE_BENCH_DATA := tests/cases/slice_vectors/ops.hex tests/cases/slice_vectors/writes.hex \
  tests/cases/slice_vectors/expected.txt
SLICE_BENCH_BINARY := $(SLICE_BENCH_DIR)/verilator/V$(SLICE_BENCH_TOP)

# A description that cannot be read stops the bench targets rather than
# running an empty list.
define slice_bench_require
	@test -n "$(strip $(SLICE_BENCH_TOP))" -a -n "$(strip $(SLICE_BENCH_SOURCES))" -a -n "$(strip $(SLICE_BENCH_RTL))" \
	  -a -n "$(strip $(SLICE_BENCH_TIMESCALE))" -a -n "$(strip $(SLICE_BENCH_PERIOD))" -a -n "$(strip $(SLICE_BENCH_RUNS))" \
	  || (echo "cannot read the bench settings of $(SLICE_BENCH_DESIGN)"; exit 1)
	@cd $(SLICE_BENCH_ROOT) && ls $(SLICE_BENCH_DATA) > /dev/null
endef

# A run passes when its last line, Verilator's closing report aside, is
# BENCH PASS and nothing reports a failure.
slice_bench_verdict = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  && ! grep -qE 'BENCH FAIL|^%Error|^%Fatal|Assertion failed|$(SIM_FAILURE_PATTERN)' $(1)

# $(1) is the command of one run, with ARGS set by the loop to the run's
# plusargs, and $(2) the folder of its logs. Runs start from the project's root
# with the clock period last, as sign-off runs them.
define slice_bench_loop
	@cd $(SLICE_BENCH_ROOT) && passed=0 && failed=0 && \
	for RUN in $(SLICE_BENCH_RUNS); do \
	  TEST=$${RUN%%,*}; TEST=$${TEST#+test=}; ARGS=$$(echo $$RUN | tr , ' '); \
	  log=$(2)/$$TEST.log; \
	  timeout 600 $(1) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && $(call slice_bench_verdict,$$log); then \
	    passed=$$((passed + 1)); echo "PASS $$TEST"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$TEST (exit $$status), see $$log"; grep -m 5 -E '^ERROR' $$log; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/  /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

$(SLICE_BENCH_BINARY): $(addprefix $(SLICE_BENCH_ROOT)/,$(SLICE_BENCH_FILES)) $(SLICE_BENCH_DESIGN)
	$(slice_bench_require)
	mkdir -p $(SLICE_BENCH_DIR)/verilator
	cd $(SLICE_BENCH_ROOT) && verilator --binary --timing -Wno-fatal -Wno-WIDTH --timescale $(SLICE_BENCH_TIMESCALE) \
	  -j $(SLICE_BENCH_THREADS) --top $(SLICE_BENCH_TOP) -Mdir $(SLICE_BENCH_DIR)/verilator $(SLICE_BENCH_FILES) \
	  > $(SLICE_BENCH_DIR)/verilator/build.log 2>&1 \
	  || (grep -E '^%Error' $(SLICE_BENCH_DIR)/verilator/build.log | head -20; exit 1)

$(SLICE_BENCH_DIR)/sim/files.f: $(addprefix $(SLICE_BENCH_ROOT)/,$(SLICE_BENCH_FILES)) $(SLICE_BENCH_DESIGN)
	$(slice_bench_require)
	mkdir -p $(@D)
	printf '%s\n' $(SLICE_BENCH_FILES) > $@

.PHONY: bench-slice bench-slice-sim
bench-slice: $(SLICE_BENCH_BINARY)
	$(slice_bench_require)
	$(call slice_bench_loop,$(SLICE_BENCH_BINARY) $$ARGS +period_ns=$(SLICE_BENCH_PERIOD),$(SLICE_BENCH_DIR)/verilator)

bench-slice-sim: $(SLICE_BENCH_DIR)/sim/files.f
	$(slice_bench_require)
	$(call slice_bench_loop,$(call sim_bench,$(SLICE_BENCH_DIR)/sim/files.f,$(SLICE_BENCH_TOP),1,\
	  $$ARGS +period_ns=$(SLICE_BENCH_PERIOD),$(SLICE_BENCH_TIMESCALE)),$(SLICE_BENCH_DIR)/sim)

# COMPLETION CASES
# Directed cases of the top for a read held across generation changes, the
# limit of generations held, and completions shorter, empty or longer than
# their request. Each case must end with its own CASE PASS line.
COMPLETION_CASES := reuse limit short empty long
COMPLETION_DIR ?= $(SLICE_BENCH_ROOT)/build/completions
COMPLETION_BENCH := tests/cases/completions/completions_tb.sv

$(COMPLETION_DIR)/files.f: $(SLICE_BENCH_ROOT)/designs/rxp_top.json $(SLICE_BENCH_ROOT)/$(COMPLETION_BENCH)
	mkdir -p $(@D)
	cd $(SLICE_BENCH_ROOT) && $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  designs/rxp_top.json > $@.part
	test -s $@.part
	printf '%s\n' $(SLICE_BENCH_MODELS) $(COMPLETION_BENCH) >> $@.part
	mv $@.part $@

.PHONY: completion-cases
check: completion-cases
completion-cases: $(COMPLETION_DIR)/files.f
	@cd $(SLICE_BENCH_ROOT) && failed=0 && for name in $(COMPLETION_CASES); do \
	  log=$(COMPLETION_DIR)/$$name.log; \
	  timeout 600 $(call sim_bench,$<,completions_tb,1,+case=$$name) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "CASE PASS $$name" $$log && ! grep -qE '$(SIM_FAILURE_PATTERN)|CASE FAIL|^ERROR' $$log; then \
	    echo "PASS $$name"; else echo "FAIL $$name (exit $$status), see $$log"; failed=1; fi; \
	done; test $$failed -eq 0 && echo "completion-cases: $(words $(COMPLETION_CASES)) passed, 0 failed"

# PORT FIGURES
# The runs behind the figures that the interface and the specification state
# for the readys and the rates, outside check. The ready probe
# (tests/cases/probes) is bound beside the top bench and prints where the
# readys rise after sweeps and around pauses; the rate runs are the bench's
# own. Every run must end with the bench's pass line. The summary goes to
# build/port_figures/summary.txt.
PORT_FIGURE_DIR ?= $(SLICE_BENCH_ROOT)/build/port_figures
PORT_FIGURE_PROBE := tests/cases/probes/ready_probe.sv
PORT_FIGURE_PROBE_RUNS := reset bist,+sram_fault bist_reset order minsize backpressure buffers workload config
PORT_FIGURE_SEEDS := 1 2 3 4 5 6 7 8
PORT_FIGURE_JOBS ?= 4

$(PORT_FIGURE_DIR)/files.f: $(SLICE_BENCH_ROOT)/designs/rxp_top.json $(SLICE_BENCH_ROOT)/$(PORT_FIGURE_PROBE)
	mkdir -p $(@D)
	cd $(SLICE_BENCH_ROOT) && $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  designs/rxp_top.json > $@.part
	test -s $@.part
	printf '%s\n' $(SLICE_BENCH_MODELS) $(PORT_FIGURE_PROBE) >> $@.part
	mv $@.part $@

.PHONY: port-figures
port-figures: $(PORT_FIGURE_DIR)/files.f
	@cd $(SLICE_BENCH_ROOT) && rm -f $(PORT_FIGURE_DIR)/*.log $(PORT_FIGURE_DIR)/jobs && \
	for run in $(PORT_FIGURE_PROBE_RUNS); do echo "probe_$${run%%,*} +test=$$run +seed=1" | tr , ' ' >> $(PORT_FIGURE_DIR)/jobs; done && \
	for seed in $(PORT_FIGURE_SEEDS); do \
	  echo "minsize_$$seed +test=minsize +seed=$$seed +warm=10000 +window=20000" >> $(PORT_FIGURE_DIR)/jobs; \
	  echo "workload_$$seed +test=workload +seed=$$seed +window=100000" >> $(PORT_FIGURE_DIR)/jobs; done && \
	echo "aligned_1 +test=workload +seed=1 +window=100000 +placement=0" >> $(PORT_FIGURE_DIR)/jobs && \
	echo "byte_1 +test=workload +seed=1 +window=100000 +placement=1" >> $(PORT_FIGURE_DIR)/jobs && \
	xargs -P $(PORT_FIGURE_JOBS) -L 1 sh -c 'name=$$0; top=rxp_top_tb; case $$name in probe_*) top="rxp_top_tb --top ready_probe";; esac; \
	  timeout 1800 $(call sim_bench,$(PORT_FIGURE_DIR)/files.f,$$top,1,"$$@") > $(PORT_FIGURE_DIR)/$$name.log 2>&1 || echo "$$name: exit $$?"' \
	  < $(PORT_FIGURE_DIR)/jobs && \
	failed=0 && for log in $(PORT_FIGURE_DIR)/*.log; do grep -qx "BENCH PASS" $$log || { echo "no pass line: $$log"; failed=1; }; done && \
	$(PYTHON) scripts/port_figures.py $(PORT_FIGURE_DIR) | tee $(PORT_FIGURE_DIR)/summary.txt && test $$failed -eq 0

# SHIFT MACRO CASE
# The top bench's shift run, built with a checker bound into every macro model
# port: no macro may be enabled while test_mode and the sampled scan enable are
# high, and at least one port of a slice's macros and one of the top's must be
# enabled in capture mode, where the clearing sweeps write them.
# The run must report every checker bound (one per single-port macro, two per
# register file), no access in shift and those accesses in capture, and end
# with the bench's pass line.
SHIFT_MACRO_DIR ?= $(SLICE_BENCH_ROOT)/build/shift_macros
SHIFT_MACRO_CHECK := tests/cases/shift_macros/macro_shift_check.sv
SHIFT_MACRO_CHECKERS := 29

$(SHIFT_MACRO_DIR)/files.f: $(SLICE_BENCH_ROOT)/designs/rxp_top.json $(SLICE_BENCH_ROOT)/$(SHIFT_MACRO_CHECK)
	mkdir -p $(@D)
	cd $(SLICE_BENCH_ROOT) && $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  designs/rxp_top.json > $@.part
	test -s $@.part
	printf '%s\n' $(SLICE_BENCH_MODELS) $(SHIFT_MACRO_CHECK) >> $@.part
	mv $@.part $@

.PHONY: shift-macro-case
check: shift-macro-case
shift-macro-case: $(SHIFT_MACRO_DIR)/files.f
	@cd $(SLICE_BENCH_ROOT) && log=$(SHIFT_MACRO_DIR)/shift.log; \
	  timeout 900 $(call sim_bench,$<,rxp_top_tb,1,+test=shift +seed=1) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qE "^macro accesses in shift: 0, watched by $(SHIFT_MACRO_CHECKERS) checkers; [1-9][0-9]* in capture mode, at [1-9][0-9]* slice and [1-9][0-9]* top macro ports$$" $$log \
	    && grep -qx "BENCH PASS" $$log && ! grep -qE '$(SIM_FAILURE_PATTERN)|^ERROR' $$log; then \
	    echo "shift-macro-case: passed, $(SHIFT_MACRO_CHECKERS) checkers, no macro access in shift"; \
	  else grep -E "macro accesses|ERROR|error" $$log | head -5; echo "shift-macro-case: FAIL (exit $$status), see $$log"; exit 1; fi

# FAULT CASES
# Each case edits one RTL file with its sed script and runs the latency runs
# of both benches on the edited copy. A fault case must make each run fail
# with its check's own message. The control case edits a comment and must
# pass both runs, so that a case that cannot fail is seen. An edit that
# changes nothing stops the target.
FAULT_DIR ?= $(SLICE_BENCH_ROOT)/build/faults
FAULT_CASES := report_group_later report_comment
report_group_later_file := rtl/rxp_report.sv
report_group_later_expect := caught
report_comment_file := rtl/rxp_report.sv
report_comment_expect := passed
FAULT_SLICE_MESSAGE := ^ERROR.*report of queue [0-9]+ not offered within 10 cycles
FAULT_TOP_MESSAGE := ^ERROR: report path: request for queue [0-9]+ [0-9]+ cycles after

# $(1) case, $(2) bench name, $(3) file list, $(4) bench top, $(5) plusargs, $(6) message
define fault_run
	log=$(FAULT_DIR)/$(1)/$(2).log; \
	timeout 600 $(call sim_bench,$(3),$(4),1,$(5)) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|^ERROR|$(SIM_FAILURE_PATTERN)' $$log; then \
	  verdict=passed; \
	elif grep -qE '^BENCH FAIL' $$log && grep -qE '$(6)' $$log && ! grep -qE '$(SIM_FAILURE_PATTERN)' $$log; then \
	  verdict=caught; \
	else verdict="undecided (exit $$status)"; fi; \
	echo "$(1) $(2): $$verdict, want $($(1)_expect)"; \
	[ "$$verdict" = "$($(1)_expect)" ] || failed=1;
endef

.PHONY: fault-cases
check: fault-cases
fault-cases:
	@cd $(SLICE_BENCH_ROOT) && failed=0 && \
	top_files=$$($(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/rxp_top.json) && \
	test -n "$$top_files" && \
	$(foreach name,$(FAULT_CASES),\
	  mkdir -p $(FAULT_DIR)/$(name) && \
	  sed -f tests/cases/faults/$(name).sed $($(name)_file) > $(FAULT_DIR)/$(name)/$(notdir $($(name)_file)) && \
	  if cmp -s $($(name)_file) $(FAULT_DIR)/$(name)/$(notdir $($(name)_file)); then echo "$(name): the edit changes nothing"; exit 1; fi && \
	  printf '%s\n' $(patsubst $($(name)_file),$(FAULT_DIR)/$(name)/$(notdir $($(name)_file)),$(SLICE_BENCH_FILES)) > $(FAULT_DIR)/$(name)/slice.f && \
	  printf '%s\n' $$top_files $(SLICE_BENCH_MODELS) | sed 's#^$($(name)_file)$$#$(FAULT_DIR)/$(name)/$(notdir $($(name)_file))#' > $(FAULT_DIR)/$(name)/top.f && \
	  grep -qx '$(FAULT_DIR)/$(name)/$(notdir $($(name)_file))' $(FAULT_DIR)/$(name)/top.f && \
	  grep -qx '$(FAULT_DIR)/$(name)/$(notdir $($(name)_file))' $(FAULT_DIR)/$(name)/slice.f && \
	  { $(call fault_run,$(name),slice,$(FAULT_DIR)/$(name)/slice.f,$(SLICE_BENCH_TOP),+test=latency +seed=1 +period_ns=$(SLICE_BENCH_PERIOD),$(FAULT_SLICE_MESSAGE)) \
	    $(call fault_run,$(name),top,$(FAULT_DIR)/$(name)/top.f,rxp_top_tb,+test=latency +seed=1,$(FAULT_TOP_MESSAGE)) } && ) \
	test $$failed -eq 0 && echo "fault-cases: $(words $(FAULT_CASES)) cases as expected"
