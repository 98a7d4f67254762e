# RING-INDEX CASES
# The bench of one ring index with its look map runs every case on the
# release 1.1 sources, where each must pass, and on the released RTL, where
# the cases of CR-9.1 and CR-9.4 must fail. The cases of the look map's own
# rules also run on copies of the release 1.1 sources with one survivor of
# sign-off's mutant check each, and each copy must fail its case. A case
# that gives no verdict fails the target on any version. The cases belong
# to release 1.1's ECO and are not part of check.

include $(PROJECT_ROOT)/tools/sim.mk

PYTHON ?= python3
RING_INDEX_DIR ?= $(BUILD)/ring_index
RING_INDEX_CASES := cr9_1 cr9_4 config_starve holder_release pick_order first_write
RING_INDEX_RELEASED_FAILS := cr9_1 cr9_4
RING_INDEX_MUTANT_CASES := pick_order first_write
RING_INDEX_MUTANTS := 4:pick_order 98:pick_order 101:first_write
RING_INDEX_MUTANT_EDITS := $(PROJECT_ROOT)/tests/cases/ring_index
RING_INDEX_TOP := ring_index_tb
RING_INDEX_BENCH := $(PROJECT_ROOT)/tests/ring_index/ring_index_tb.sv
RING_INDEX_UNITS := rxp_pkg.sv rxp_clock_gate.sv rxp_sram_256x256.sv rxp_mbist.sv rxp_fifo.sv rxp_look_map.sv \
  rxp_ring_index.sv
RING_INDEX_MODELS := $(addprefix $(PROJECT_ROOT)/,sim/fakeram7_256x256.sv tests/models/ICGx1_ASAP7_75t_R.sv)
RING_INDEX_TABLE := $(PROJECT_ROOT)/tests/ring_index/case_table.py

# SOURCES OF EACH VERSION
# $(1) names the version, $(2) is its RTL folder and $(3) what makes it.
define ring_index_version
$(RING_INDEX_DIR)/$(1)/files.f: $(3) $(RING_INDEX_MODELS) $(RING_INDEX_BENCH) $(PROJECT_ROOT)/tests/ring_index/ring_index.mk
	mkdir -p $$(@D)
	printf '%s\n' $(addprefix $(2)/,$(RING_INDEX_UNITS)) $(RING_INDEX_MODELS) $(RING_INDEX_BENCH) > $$@

# The run's exit status is appended to its log, because a crash after the
# verdict can leave a log that looks whole.
$(RING_INDEX_DIR)/$(1)/%.log: $(RING_INDEX_DIR)/$(1)/files.f
	cd $(PROJECT_ROOT) && timeout 120 $$(call sim_bench,$$<,$(RING_INDEX_TOP),1,+case=$$*) > $$@.part 2>&1; \
	  echo "- ring index run exit $$$$?" >> $$@.part
	mv $$@.part $$@
endef

$(eval $(call ring_index_version,release11,$(ECO_SOURCES)/rtl,$(ECO_SOURCES)/patched))
$(eval $(call ring_index_version,released,$(PROJECT_ROOT)/rtl,$(addprefix $(PROJECT_ROOT)/rtl/,$(RING_INDEX_UNITS))))

# MUTANT COPIES
# $(1) is the mutant's number. The edited look map is written last, so a
# copy whose edit failed or changed nothing is never taken as built.
define ring_index_mutant
$(RING_INDEX_DIR)/mutant_$(1)/rtl/rxp_look_map.sv: $(ECO_SOURCES)/patched $(RING_INDEX_MUTANT_EDITS)/mutant_$(1).sed
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(addprefix $(ECO_SOURCES)/rtl/,$(filter-out rxp_look_map.sv,$(RING_INDEX_UNITS))) $$(@D)/
	sed -f $(RING_INDEX_MUTANT_EDITS)/mutant_$(1).sed $(ECO_SOURCES)/rtl/rxp_look_map.sv > $$@.part
	if cmp -s $$@.part $(ECO_SOURCES)/rtl/rxp_look_map.sv; then echo "mutant_$(1).sed changes nothing"; exit 1; fi
	mv $$@.part $$@

$(call ring_index_version,mutant_$(1),$(RING_INDEX_DIR)/mutant_$(1)/rtl,$(RING_INDEX_DIR)/mutant_$(1)/rtl/rxp_look_map.sv)
endef

RING_INDEX_MUTANT_NUMBERS := $(foreach mutant,$(RING_INDEX_MUTANTS),$(firstword $(subst :, ,$(mutant))))
$(foreach number,$(RING_INDEX_MUTANT_NUMBERS),$(eval $(call ring_index_mutant,$(number))))

RING_INDEX_LOGS := $(foreach version,release11 released,$(foreach case,$(RING_INDEX_CASES),$(RING_INDEX_DIR)/$(version)/$(case).log)) \
  $(foreach number,$(RING_INDEX_MUTANT_NUMBERS),$(foreach case,$(RING_INDEX_MUTANT_CASES),$(RING_INDEX_DIR)/mutant_$(number)/$(case).log))

.PHONY: ring-index-cases
ring-index-cases: $(RING_INDEX_LOGS)
	$(PYTHON) $(RING_INDEX_TABLE) --dir $(RING_INDEX_DIR) --cases "$(RING_INDEX_CASES)" \
	  --released-fails "$(RING_INDEX_RELEASED_FAILS)" --mutant-cases "$(RING_INDEX_MUTANT_CASES)" \
	  --mutants "$(RING_INDEX_MUTANTS)" --failure-pattern '$(SIM_FAILURE_PATTERN)'

