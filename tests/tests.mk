# SLICE BENCH

SLICE_BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SLICE_BENCH_ROOT)/tools/sim.mk

SLICE_BENCH_DIR ?= $(SLICE_BENCH_ROOT)/build/tb_slice
SLICE_BENCH_THREADS ?= 4
SLICE_BENCH_SEED ?= 1
SLICE_BENCH_TESTS := workload latency peak minsize buffers hazards config backpressure reset bist shift vectors

SLICE_BENCH_RTL := rtl/rxp_pkg.sv \
  $(filter-out rtl/rxp_pkg.sv,$(patsubst $(SLICE_BENCH_ROOT)/%,%,$(sort $(wildcard $(SLICE_BENCH_ROOT)/rtl/*.sv))))
SLICE_BENCH_MODELS := $(patsubst $(SLICE_BENCH_ROOT)/%,%,$(sort $(wildcard $(SLICE_BENCH_ROOT)/sim/*.sv))) \
  tests/models/ICGx1_ASAP7_75t_R.sv
SLICE_BENCH_FILES := $(SLICE_BENCH_RTL) $(SLICE_BENCH_MODELS) tb/rxp_slice_tb_pkg.sv tb/rxp_slice_tb.sv
SLICE_BENCH_DATA := tests/cases/slice_vectors/ops.hex tests/cases/slice_vectors/writes.hex
SLICE_BENCH_BINARY := $(SLICE_BENCH_DIR)/verilator/Vrxp_slice_tb

# A run passes when its last line, Verilator's closing report aside, is
# BENCH PASS and nothing reports a failure.
slice_bench_verdict = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  && ! grep -qE 'BENCH FAIL|^%Error|^%Fatal|Assertion failed|$(SIM_FAILURE_PATTERN)' $(1)

# $(1) is the command of one run, with TEST set by the loop, and $(2) the
# folder of its logs. Runs start from the project's root with the clock period
# last, as sign-off runs them.
define slice_bench_loop
	@cd $(SLICE_BENCH_ROOT) && passed=0 && failed=0 && \
	for TEST in $(SLICE_BENCH_TESTS); do \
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

$(SLICE_BENCH_BINARY): $(addprefix $(SLICE_BENCH_ROOT)/,$(SLICE_BENCH_FILES))
	mkdir -p $(SLICE_BENCH_DIR)/verilator
	cd $(SLICE_BENCH_ROOT) && verilator --binary --timing -Wno-fatal -Wno-WIDTH --timescale 1ns/1ps \
	  -j $(SLICE_BENCH_THREADS) --top rxp_slice_tb -Mdir $(SLICE_BENCH_DIR)/verilator $(SLICE_BENCH_FILES) \
	  > $(SLICE_BENCH_DIR)/verilator/build.log 2>&1 \
	  || (grep -E '^%Error' $(SLICE_BENCH_DIR)/verilator/build.log | head -20; exit 1)

$(SLICE_BENCH_DIR)/sim/files.f: $(addprefix $(SLICE_BENCH_ROOT)/,$(SLICE_BENCH_FILES))
	mkdir -p $(@D)
	printf '%s\n' $(SLICE_BENCH_FILES) > $@

.PHONY: bench-slice bench-slice-sim
bench-slice: $(SLICE_BENCH_BINARY)
	$(call slice_bench_loop,$(SLICE_BENCH_BINARY) +test=$$TEST +seed=$(SLICE_BENCH_SEED) +period_ns=1,$(SLICE_BENCH_DIR)/verilator)

bench-slice-sim: $(SLICE_BENCH_DIR)/sim/files.f
	$(call slice_bench_loop,$(call sim_bench,$(SLICE_BENCH_DIR)/sim/files.f,rxp_slice_tb,$(SLICE_BENCH_SEED),+test=$$TEST +seed=$(SLICE_BENCH_SEED) +period_ns=1),$(SLICE_BENCH_DIR)/sim)
