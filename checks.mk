include $(PROJECT_ROOT)/tools/own_checks.mk

# OWN CHECKS
# Each check reads what the flow left for one level and ends with a PASS or
# FAIL line. None of them starts the flow, so a missing input fails the check.
OWN_CHECK_STAGE ?= 6_final
OWN_CHECK_THREADS ?= 4
OWN_CHECK_SEED ?= 1
OWN_CHECK_DIR ?= $(BUILD)/own_checks
OWN_LEVELS := rxp_slice rxp_top
OWN_SCAN_GROUPS := $(PROJECT_ROOT)/scripts/signoff/scan_groups.toml
OWN_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Limits of the specification
OWN_HOLD_BUFFER_PCT := 10
OWN_SLVT_PCT := 28
OWN_IR_TOTAL_PCT := 3.0
OWN_IR_POWER_FACTOR := 1.25
OWN_IR_SHARE_rxp_slice := 0.3
OWN_IR_SHARE_rxp_top := 2.1

# Drop analysis of the shift workload at the typical corner (0.7 V). The slice
# is fed at its M6 straps, which are its supply pins, and the top at its
# 50 um bump array, with 16 um pads and every other bump on each net.
OWN_IR_SUPPLY := 0.7
OWN_IR_SOURCES_rxp_slice := straps
OWN_IR_SOURCES_rxp_top := bumps 50 16 2

# Results of the stage, from the flow's folder unless OWN_CHECK_RESULTS_<level>
# names another. The netlists are the level's and then those of its blocks.
own_results = $(or $(OWN_CHECK_RESULTS_$(1)),$(call results,$(1)))
own_file = $(call own_results,$(1))/$(OWN_CHECK_STAGE).$(2)
own_netlists = $(call own_file,$(1),v) $(foreach block,$(BLOCKS_$(1)),$(call own_file,$(block),v))
# The sign-off run whose extraction and power a level's checks read, the
# level's own unless OWN_CHECK_SIGNOFF_<level> names another
own_signoff = $(or $(OWN_CHECK_SIGNOFF_$(1)),$(1))

# One session of the router with the flow's settings for level $(1): $(2)
# script, $(3) log name, $(4) inputs in the environment. Only the check's own
# lines are shown, with the first error of a session that stopped on its own,
# and the exit status is kept.
own_layout_run = mkdir -p $(OWN_CHECK_DIR)/$(1) && env $(4) $(call flow,$(1)) NUM_CORES=$(OWN_CHECK_THREADS) $(5) \
  LOG_DIR=$(OWN_CHECK_DIR)/$(1) REPORTS_DIR=$(OWN_CHECK_DIR)/$(1) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/signoff/$(2) \
  RUN_LOG_NAME_STEM=$(3) run > $(OWN_CHECK_DIR)/$(1)/$(3).out 2>&1; status=$$?; \
  grep -E '^(FAULT: |(hold buffers|clock tree|flat timing|shift drop): |[A-Z][A-Z ]+ (PASS|FAIL))' $(OWN_CHECK_DIR)/$(1)/$(3).out; \
  if [ $$status -ne 0 ] && ! grep -qE '^[A-Z][A-Z ]+ FAIL' $(OWN_CHECK_DIR)/$(1)/$(3).out; then \
    echo "FAIL: $(2) stopped: $$(grep -m 1 -E '$(OWN_LAYOUT_ERROR)' $(OWN_CHECK_DIR)/$(1)/$(3).out)"; fi; \
  test $$status -eq 0

# CELL MODELS
# The scan bench simulates the kit's cells from their Liberty functions. The
# clock gate, which that leaves out, has its own model in tests/models.
OWN_CELL_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
OWN_CELL_MODELS := $(OWN_CHECK_DIR)/cells/asap7_cells.v

$(OWN_CELL_MODELS):
	@test -n "$(OWN_CELL_LIBS)" || (echo "SCAN FAIL: no Liberty of the kit's cells in $(PLATFORM_DIR)"; exit 1)
	@echo "writing the cell models from $(words $(OWN_CELL_LIBS)) Liberty files"
	@mkdir -p $(@D)
	@yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(OWN_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@.new"
	@mv $@.new $@

define own_check_rules
# SCAN SHIFT
# The chains are traced from the netlist, and the bench is rebuilt only when
# a netlist, the bench or the models change.
.PHONY: scan-shift-$(1)
scan-shift-$(1): $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_CHECK_DIR)/$(1)/scan
	@$(PYTHON) tests/scan/write_chains.py $(1) $(call own_netlists,$(1)) --groups $(OWN_SCAN_GROUPS) \
	  --out $(OWN_CHECK_DIR)/$(1)/scan/chains.svh --stubs $(OWN_CHECK_DIR)/$(1)/scan/stubs.v
	@cd $(OWN_CHECK_DIR)/$(1)/scan && sha256sum $(call own_netlists,$(1)) $(PROJECT_ROOT)/tests/scan/scan_tb.sv \
	  $(OWN_CELL_MODELS) $(PROJECT_ROOT)/tests/models/asap7_clock_gates.sv chains.svh > inputs.new && (cmp -s inputs.new inputs.sha && test -x obj/Vscan_tb || { \
	  echo "building the scan bench of $(1)"; rm -rf obj; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
	    --timescale 1ns/1ps -j $(OWN_CHECK_THREADS) --top-module scan_tb -Mdir obj -I. $(if $(BLOCKS_$(1)),+define+SCAN_TOP) \
	    $(OWN_CELL_MODELS) $(PROJECT_ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv $(PROJECT_ROOT)/tests/models/asap7_clock_gates.sv \
	    $(wildcard $(PROJECT_ROOT)/sim/*.sv) \
	    stubs.v $(call own_netlists,$(1)) $(PROJECT_ROOT)/tests/scan/scan_tb.sv > build.log 2>&1 \
	  || { grep -m 10 '%Error' build.log; echo "SCAN FAIL: the bench of $(1) does not build"; exit 1; }; \
	  mv inputs.new inputs.sha; })
	@cd $(OWN_CHECK_DIR)/$(1)/scan && timeout 1800 obj/Vscan_tb +verilator+rand+reset+2 +verilator+seed+$(OWN_CHECK_SEED) \
	  > run.log 2>&1; status=$$$$?; grep -v '^- ' run.log | tail -n 40; \
	  test $$$$status -eq 0 && grep -v '^- ' run.log | tail -n 1 | grep -q '^SCAN PASS' \
	  || { grep -q '^SCAN FAIL' run.log || echo "SCAN FAIL: the bench stopped (exit $$$$status)"; exit 1; }

# SCAN RULES
.PHONY: scan-rules-$(1)
scan-rules-$(1):
	@$(PYTHON) scripts/signoff/scan_rules.py $(1) $(call own_netlists,$(1)) --groups $(OWN_SCAN_GROUPS)

# RESET IN FOUR STATES
# The bench runs on the level's RTL as its design description lists it.
.PHONY: reset-x-$(1)
reset-x-$(1):
	@mkdir -p $(OWN_CHECK_DIR)/$(1)/reset
	@printf '%s\n' $(RTL_$(1)) $(wildcard sim/*.sv) tests/models/ICGx1_ASAP7_75t_R.sv scripts/signoff/reset_tb.sv \
	  > $(OWN_CHECK_DIR)/$(1)/reset/files.f
	@$(call own_reset_sim,$(OWN_CHECK_DIR)/$(1)/reset/files.f,$(if $(BLOCKS_$(1)),+define+RESET_TOP),\
	  $(OWN_CHECK_DIR)/$(1)/reset/run.log); status=$$$$?; \
	  grep -E '$(OWN_SIM_FAILURE)|^RESET ' $(OWN_CHECK_DIR)/$(1)/reset/run.log; \
	  test $$$$status -eq 0 && tail -n 1 $(OWN_CHECK_DIR)/$(1)/reset/run.log | grep -q '^RESET PASS' \
	  || { grep -q '^RESET FAIL' $(OWN_CHECK_DIR)/$(1)/reset/run.log \
	    || echo "RESET FAIL: the bench stopped (exit $$$$status)"; exit 1; }

# SLVT SHARE
.PHONY: slvt-share-$(1)
slvt-share-$(1):
	@$(PYTHON) scripts/signoff/slvt_share.py $(1) $(call own_netlists,$(1)) --limit $(OWN_SLVT_PCT)

# HOLD BUFFERS
.PHONY: hold-buffers-$(1)
hold-buffers-$(1):
	@$$(call own_layout_run,$(1),hold_buffers.tcl,hold_buffers,\
	  OWN_CHECK_DB=$(call own_file,$(1),odb) OWN_CHECK_LIMIT=$(OWN_HOLD_BUFFER_PCT))

# CLOCK TREE
# Skew and insertion delay are reported for the clocks of the functional
# and the shift mode. The specification bounds neither.
.PHONY: clock-tree-$(1)
clock-tree-$(1):
	@failed=0; for mode in func shift; do \
	  $$(call own_layout_run,$(1),clock_tree.tcl,clock_tree_$$$$mode,OWN_CHECK_MODE=$$$$mode \
	    OWN_CHECK_DB=$(call own_file,$(1),odb) OWN_CHECK_SPEF=$(call own_file,$(1),spef) \
	    OWN_CHECK_SDC=$(PROJECT_ROOT)/constraints/$(1)_$$$$mode.sdc) || failed=1; \
	done; test $$$$failed -eq 0

# SHIFT-MODE DROP
# The shift workload's power and static drop, which sign-off does not give.
.PHONY: shift-ir-$(1)
shift-ir-$(1):
	@rm -f $(OWN_CHECK_DIR)/$(1)/shift_ir.tsv
	@$$(call own_layout_run,$(1),shift_ir.tcl,shift_ir,OWN_CHECK_DB=$(call own_file,$(1),odb) \
	  OWN_CHECK_SPEF=$(call own_file,$(1),spef) OWN_CHECK_SDC=$(PROJECT_ROOT)/constraints/$(1)_shift.sdc \
	  OWN_CHECK_OUT=$(OWN_CHECK_DIR)/$(1)/shift_ir.tsv OWN_CHECK_SUPPLY=$(OWN_IR_SUPPLY) \
	  OWN_CHECK_SOURCES="$(OWN_IR_SOURCES_$(1))" \
	  OWN_CHECK_BLOCK_LIBS="$(foreach block,$(BLOCKS_$(1)),$(call own_results,$(block))/$(block)_typ.lib)" \
	  OWN_CHECK_BLOCKS="$(foreach block,$(BLOCKS_$(1)),$(block)=$(OWN_CHECK_DIR)/$(block)/shift_ir.tsv)")
endef

$(foreach level,$(OWN_LEVELS),$(eval $(call own_check_rules,$(level))))

# FLAT TIMING
# The top with each slice's netlist and parasitics, in every mode, at the slow
# and fast corners, one corner a session as sign-off times them: with both
# loaded, the port budgets count from a register that is nearest the mean at
# both corners at once, which at the slow corner stood 49 ps from the mean.
# The parasitics are sign-off's own extraction of each level at SS and FF,
# so the check runs after the levels' sign-off runs. On the flow's
# extraction it counted the budgets at the slow corner from a register
# clocked 592 ps after clk, where the top's sign-off counts from one about
# 690 ps after it (top run 42).
OWN_FLAT_SPEF = $(BUILD)/signoff/$(call own_signoff,$(1))/parasitics/$(2).spef
# The slice's SRAMs are timed from their own views. Without them they were
# empty boxes, and every path through them went untimed (before slice run 16
# and top run 42 were checked again).
OWN_FLAT_BLOCK_VIEWS = OWN_CHECK_BLOCK_MACROS="$(MACROS_rxp_slice)" \
  OWN_CHECK_BLOCK_LIBS="$(foreach macro,$(MACROS_rxp_slice),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)"
.PHONY: flat-timing
flat-timing:
	@failed=0; for mode in func capture shift; do for corner in slow fast; do \
	  case $$corner in slow) rc=SS;; fast) rc=FF;; esac; \
	  $(call own_layout_run,rxp_top,flat_timing.tcl,flat_timing_$${mode}_$$corner,OWN_CHECK_MODE=$$mode OWN_CHECK_BLOCK=rxp_slice \
	    OWN_CHECK_TOP_NETLIST=$(call own_file,rxp_top,v) \
	    OWN_CHECK_TOP_SPEF=$(call OWN_FLAT_SPEF,rxp_top,$$rc) \
	    OWN_CHECK_BLOCK_NETLIST=$(call own_file,rxp_slice,v) \
	    OWN_CHECK_BLOCK_SPEF=$(call OWN_FLAT_SPEF,rxp_slice,$$rc) $(OWN_FLAT_BLOCK_VIEWS) \
	    OWN_CHECK_SDC=$(PROJECT_ROOT)/constraints/rxp_top_$$mode.sdc,CORNERS=$$corner) || failed=1; \
	done; done; test $$failed -eq 0

# IR DROP AT 1.25 TIMES THE POWER
# The functional figures come from sign-off's own runs and the shift ones from
# shift-ir. The slice's shift run goes first, because the top takes the
# slice's power from it.
.PHONY: ir-budget
ir-budget:
	-@$(OWN_MAKE) shift-ir-rxp_slice
	-@$(OWN_MAKE) shift-ir-rxp_top
	@$(PYTHON) scripts/signoff/ir_budget.py --factor $(OWN_IR_POWER_FACTOR) --total $(OWN_IR_TOTAL_PCT) \
	  $(foreach level,$(OWN_LEVELS),--level $(level) $(OWN_IR_SHARE_$(level)) $(BUILD)/signoff/$(call own_signoff,$(level))/report.json \
	    $(OWN_CHECK_DIR)/$(level)/shift_ir.tsv)

# SLICE UTILIZATION
# Cells, taps and macros of the final slice over its core, fill left out,
# within a point of the specification's 52%.
OWN_UTILIZATION_LEAST_PCT := 51
OWN_UTILIZATION_MOST_PCT := 53
OWN_UTILIZATION_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS_rxp_slice),$(PLATFORM_DIR)/lef/$(macro).lef)
.PHONY: utilization-rxp_slice
utilization-rxp_slice:
	@$(PYTHON) scripts/signoff/utilization.py rxp_slice $(call own_file,rxp_slice,def) \
	  --least $(OWN_UTILIZATION_LEAST_PCT) --most $(OWN_UTILIZATION_MOST_PCT) \
	  $(addprefix --lef ,$(OWN_UTILIZATION_LEFS))

# MEMORY BIST ON THE FINAL NETLISTS
# The top's netlist runs with the slice's, the macro models and the cell
# models, and starts BIST through the TAP. Each fault case sticks one bit of
# one macro (+sram_stuck) and must see that macro's fail bit alone.
OWN_BIST_DIR = $(OWN_CHECK_DIR)/bist
OWN_BIST_CASES := fault_free cache_state descriptor ring_index completion
# Stuck bits (instance and data bit) in slices 1 to 3 and in the top
OWN_BIST_STUCK_cache_state := u_slice1.u_state_ram.u_macro 63
OWN_BIST_STUCK_descriptor := u_slice2.g_desc[3].u_desc_ram.u_macro 37
OWN_BIST_STUCK_ring_index := dut.g_slice[3].u_ring_index.u_ring_ram.u_macro 130
OWN_BIST_STUCK_completion := dut.u_completion.u_buffer_ram.u_macro 255
OWN_BIST_TIMEOUT := 600
OWN_BIST_MODELS = $(OWN_CELL_MODELS) $(addprefix $(PROJECT_ROOT)/tests/models/,ICGx1_ASAP7_75t_R.sv \
  asap7_clock_gates.sv asap7_physical.sv) $(wildcard $(PROJECT_ROOT)/sim/*.sv)

.PHONY: bist-final
bist-final: $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_BIST_DIR)
	@$(PYTHON) tests/bist/cell_models.py $(call own_netlists,rxp_top) --models $(OWN_BIST_MODELS)
	@printf '%s\n' $(OWN_BIST_MODELS) $(call own_netlists,rxp_top) $(PROJECT_ROOT)/tests/bist/bist_tb.sv \
	  > $(OWN_BIST_DIR)/files.f
	@failed=0; for item in $(foreach name,$(OWN_BIST_CASES),'$(name):$(OWN_BIST_STUCK_$(name))'); do \
	  name=$${item%%:*}; fault=$${item#*:}; path=$${fault% *}; bit=$${fault##* }; \
	  log=$(OWN_BIST_DIR)/$$name.log; start=$$(date +%s); \
	  timeout $(OWN_BIST_TIMEOUT) $(call own_bist_sim,$(OWN_BIST_DIR)/files.f,+case=$$name \
	    $${path:+"+sram_stuck=$$path" "+sram_stuck_bit=$$bit"},$$log); \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  line=$$(grep -m 1 -E "^$$name: (PASS|FAIL)" $$log); \
	  stuck=$$(grep -c '^stuck bit:' $$log); \
	  if [ $$status -eq 124 ]; then line="$$name: FAIL, time-out after $(OWN_BIST_TIMEOUT) s"; \
	  elif grep -qE '$(OWN_SIM_FAILURE)' $$log; then line="$$name: FAIL, $$(grep -m 1 -E '$(OWN_SIM_FAILURE)' $$log)"; \
	  elif [ -z "$$line" ]; then line="$$name: FAIL, the bench stopped (exit $$status)"; \
	  elif [ $$stuck -ne $$([ -n "$$path" ] && echo 1 || echo 0) ]; then line="$$name: FAIL, $$stuck macros took the stuck bit"; \
	  elif [ $$status -ne 0 ]; then line="$$name: FAIL, exit $$status after its line"; fi; \
	  echo "$$line ($$seconds s)"; \
	  case "$$line" in "$$name: PASS"*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	if [ $$failed -eq 0 ]; then echo "BIST PASS"; else echo "BIST FAIL: $$failed of $(words $(OWN_BIST_CASES)) cases"; exit 1; fi

# ALL OWN CHECKS
# Every check runs, whatever failed before it.
OWN_CHECKS := $(foreach check,scan-rules scan-shift reset-x slvt-share hold-buffers clock-tree,\
  $(foreach level,$(OWN_LEVELS),$(check)-$(level))) utilization-rxp_slice flat-timing ir-budget bist-final

.PHONY: own-checks
own-checks:
	@passed=0; failed=0; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(OWN_MAKE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	    echo "$$check failed"; fi; \
	done; echo "own-checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# BAD INPUTS
# Each check must fail on its case in tests/cases/own_checks, with the line
# that names the fault. A case whose edit changes nothing fails too.
OWN_CASE_DIR := $(OWN_CHECK_DIR)/cases
OWN_CASES := tests/cases/own_checks
OWN_COMMA := ,

# $(1) case, $(2) command that must fail, $(3) pattern of the expected line
own_expect_failure = mkdir -p $(OWN_CASE_DIR) && if ($(2)) > $(OWN_CASE_DIR)/$(1).log 2>&1; then \
  echo "$(1): the check passed"; exit 1; fi; grep -E '$(strip $(3))' $(OWN_CASE_DIR)/$(1).log \
  || { tail -n 5 $(OWN_CASE_DIR)/$(1).log; echo "$(1): the check failed for another reason"; exit 1; }

# $(1) sed script, $(2) input, $(3) output
own_edit = mkdir -p $(dir $(3)) && sed -f $(OWN_CASES)/$(1) $(2) > $(3) && ! cmp -s $(2) $(3)

.PHONY: case-scan-rules case-scan-shift case-reset-x case-slvt-share case-hold-buffers case-clock-tree \
  case-utilization case-flat-timing case-ir-budget case-bist-final
case-scan-rules:
	@$(call own_edit,clock_control_scanned.sed,$(call own_file,rxp_top,v),$(OWN_CASE_DIR)/rxp_top/$(OWN_CHECK_STAGE).v)
	@$(call own_expect_failure,scan-rules,$(OWN_MAKE) scan-rules-rxp_top \
	  OWN_CHECK_RESULTS_rxp_top=$(OWN_CASE_DIR)/rxp_top,^FAULT: .*u_clock_control.*must not be scanned)

case-scan-shift:
	@$(call own_edit,scan_enable_tied.sed,$(call own_file,rxp_slice,v),$(OWN_CASE_DIR)/rxp_slice/$(OWN_CHECK_STAGE).v)
	@$(call own_expect_failure,scan-shift,$(OWN_MAKE) scan-shift-rxp_slice OWN_CHECK_DIR=$(OWN_CASE_DIR) \
	  OWN_CHECK_RESULTS_rxp_slice=$(OWN_CASE_DIR)/rxp_slice,^SCAN FAIL: 1 of 16 chains)

case-reset-x:
	@$(call own_edit,drop_count_unreset.sed,rtl/rxp_split.sv,$(OWN_CASE_DIR)/reset/rtl/rxp_split.sv)
	@printf '%s\n' $(patsubst rtl/rxp_split.sv,$(OWN_CASE_DIR)/reset/rtl/rxp_split.sv,$(RTL_rxp_slice)) $(wildcard sim/*.sv) \
	  tests/models/ICGx1_ASAP7_75t_R.sv scripts/signoff/reset_tb.sv > $(OWN_CASE_DIR)/reset/files.f
	@$(call own_expect_failure,reset-x,$(call own_reset_sim,$(OWN_CASE_DIR)/reset/files.f,,$(OWN_CASE_DIR)/reset/run.log); \
	  status=$$?; cat $(OWN_CASE_DIR)/reset/run.log; exit $$status,^RESET FAIL: 1 of)

case-slvt-share:
	@$(call own_edit,all_slvt.sed,$(call own_file,rxp_slice,v),$(OWN_CASE_DIR)/rxp_slice/$(OWN_CHECK_STAGE).v)
	@$(call own_expect_failure,slvt-share,$(OWN_MAKE) slvt-share-rxp_slice \
	  OWN_CHECK_RESULTS_rxp_slice=$(OWN_CASE_DIR)/rxp_slice,^SLVT FAIL: rxp_slice over the limit)

case-hold-buffers:
	@$(call own_expect_failure,hold-buffers,$(call own_layout_run,rxp_slice,hold_buffers.tcl,case_hold_buffers,\
	  OWN_CHECK_DB=$(call own_file,rxp_slice,odb) OWN_CHECK_LIMIT=$(OWN_HOLD_BUFFER_PCT) \
	  OWN_CHECK_EDIT=$(PROJECT_ROOT)/$(OWN_CASES)/hold_buffers_added.tcl),^HOLD BUFFERS FAIL: [0-9.]+% of cell area)

case-clock-tree:
	@$(call own_expect_failure,clock-tree,$(call own_layout_run,rxp_slice,clock_tree.tcl,case_clock_tree,OWN_CHECK_MODE=func \
	  OWN_CHECK_DB=$(call own_file,rxp_slice,odb) OWN_CHECK_SPEF=$(call own_file,rxp_slice,spef) \
	  OWN_CHECK_SDC=$(PROJECT_ROOT)/constraints/rxp_slice_func.sdc \
	  OWN_CHECK_EDIT=$(PROJECT_ROOT)/$(OWN_CASES)/clock_cut.tcl),^FAULT: clk reaches no register)

case-flat-timing:
	@$(call own_expect_failure,flat-timing,$(call own_layout_run,rxp_top,flat_timing.tcl,case_flat_timing,\
	  OWN_CHECK_MODE=func OWN_CHECK_BLOCK=rxp_slice \
	  OWN_CHECK_TOP_NETLIST=$(call own_file,rxp_top,v) OWN_CHECK_TOP_SPEF=$(call OWN_FLAT_SPEF,rxp_top,SS) \
	  OWN_CHECK_BLOCK_NETLIST=$(call own_file,rxp_slice,v) OWN_CHECK_BLOCK_SPEF=$(call OWN_FLAT_SPEF,rxp_slice,SS) \
	  OWN_CHECK_SDC=$(PROJECT_ROOT)/constraints/rxp_top_func.sdc $(OWN_FLAT_BLOCK_VIEWS) \
	  OWN_CHECK_EDIT=$(PROJECT_ROOT)/$(OWN_CASES)/flat_derated.tcl,CORNERS=slow),^FLAT TIMING FAIL: .*setup slack -)
	@$(call own_expect_failure,flat-timing,$(call own_layout_run,rxp_top,flat_timing.tcl,case_flat_timing_boxes,\
	  OWN_CHECK_MODE=func OWN_CHECK_BLOCK=rxp_slice \
	  OWN_CHECK_TOP_NETLIST=$(call own_file,rxp_top,v) OWN_CHECK_TOP_SPEF=$(call OWN_FLAT_SPEF,rxp_top,SS) \
	  OWN_CHECK_BLOCK_NETLIST=$(call own_file,rxp_slice,v) OWN_CHECK_BLOCK_SPEF=$(call OWN_FLAT_SPEF,rxp_slice,SS) \
	  OWN_CHECK_SDC=$(PROJECT_ROOT)/constraints/rxp_top_func.sdc \
	  OWN_CHECK_BLOCK_MACROS="$(MACROS_rxp_slice)" OWN_CHECK_BLOCK_LIBS=,CORNERS=slow),^FLAT TIMING FAIL: .*no timing model)

case-ir-budget:
	@$(call own_expect_failure,ir-budget,$(PYTHON) scripts/signoff/ir_budget.py --factor $(OWN_IR_POWER_FACTOR) \
	  --total $(OWN_IR_TOTAL_PCT) \
	  --level rxp_slice $(OWN_IR_SHARE_rxp_slice) $(OWN_CASES)/ir_slice_report.json $(OWN_CASES)/ir_slice_shift.tsv \
	  --level rxp_top $(OWN_IR_SHARE_rxp_top) $(OWN_CASES)/ir_top_over_report.json $(OWN_CASES)/ir_top_over_shift.tsv,\
	  ^FAULT: functional$(OWN_COMMA) VDD: .* over 3%)

case-utilization:
	@$(call own_edit,unknown_master.sed,$(call own_file,rxp_slice,def),$(OWN_CASE_DIR)/rxp_slice/$(OWN_CHECK_STAGE).def)
	@$(call own_expect_failure,utilization,$(OWN_MAKE) utilization-rxp_slice \
	  OWN_CHECK_RESULTS_rxp_slice=$(OWN_CASE_DIR)/rxp_slice,^UTILIZATION FAIL: no LEF size for)
	@$(call own_edit,fill_as_logic.sed,$(call own_file,rxp_slice,def),$(OWN_CASE_DIR)/dense/$(OWN_CHECK_STAGE).def)
	@$(call own_expect_failure,utilization_dense,$(OWN_MAKE) utilization-rxp_slice \
	  OWN_CHECK_RESULTS_rxp_slice=$(OWN_CASE_DIR)/dense,^UTILIZATION FAIL: rxp_slice over the window)
	@$(call own_edit,flops_removed.sed,$(call own_file,rxp_slice,def),$(OWN_CASE_DIR)/sparse/$(OWN_CHECK_STAGE).def)
	@$(call own_expect_failure,utilization_sparse,$(OWN_MAKE) utilization-rxp_slice \
	  OWN_CHECK_RESULTS_rxp_slice=$(OWN_CASE_DIR)/sparse,^UTILIZATION FAIL: rxp_slice under the window)

case-bist-final:
	@$(call own_edit,bist_fail_tied.sed,$(call own_file,rxp_slice,v),$(OWN_CASE_DIR)/bist/rxp_slice/$(OWN_CHECK_STAGE).v)
	@$(call own_expect_failure,bist-final,$(OWN_MAKE) bist-final OWN_BIST_DIR=$(OWN_CASE_DIR)/bist \
	  OWN_CHECK_RESULTS_rxp_slice=$(OWN_CASE_DIR)/bist/rxp_slice OWN_BIST_CASES=descriptor,\
	  ^descriptor: FAIL$(OWN_COMMA) .*fail bits 0000000.*expected fail bits 0004000)

OWN_CASE_TARGETS := case-scan-rules case-scan-shift case-reset-x case-slvt-share case-hold-buffers case-clock-tree \
  case-utilization case-flat-timing case-ir-budget case-bist-final

.PHONY: own-checks-cases
own-checks-cases:
	@passed=0; failed=0; for case in $(OWN_CASE_TARGETS); do \
	  echo "== $$case"; \
	  if $(OWN_MAKE) $$case; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "own-checks-cases: $$passed passed, $$failed failed"; test $$failed -eq 0
