# RELEASE 1.1 SOURCES
# The ECO's RTL and testbench are the release's with the patches of this
# folder applied, in a copy under build/, so that rtl/ and tb/ stay those of
# release 1.0.1. A patch that does not apply cleanly stops the target.
ECO_NAME := eco1
ECO_SOURCES := $(BUILD)/$(ECO_NAME)
ECO_PATCHES := eco/rtl.patch eco/tb.patch
$(eval $(call stamp_rule,eco_sources,$(addprefix $(PROJECT_ROOT)/,$(ECO_PATCHES)) \
  $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/tb/*.sv)))
$(ECO_SOURCES)/patched: $(call stamp,eco_sources)
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $@
	mkdir -p $(ECO_SOURCES)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES) -p1 --forward --batch --no-backup-if-mismatch --reject-file=- < $(PROJECT_ROOT)/$$patch || exit 1; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/patched

# OWN CHECKS OF THE ECO'D TOP
# Every own check again, on the ECO's final stage and its sign-off run, in a
# folder of its own. The slice's checks repeat on the released slice, since
# the top's drop budget and flat timing read them.
RTL_rxp_top_eco1 = $(call design_files,rxp_top_eco1)
.PHONY: own-checks-eco1
own-checks-eco1: $(ECO_SOURCES)/patched
	$(OWN_MAKE) own-checks OWN_CHECK_DIR=$(BUILD)/own_checks_$(ECO_NAME) \
	  OWN_CHECK_RESULTS_rxp_top=$(ECO_RESULTS) OWN_CHECK_SIGNOFF_rxp_top=rxp_top_$(ECO_NAME) \
	  RTL_rxp_top="$(RTL_rxp_top_eco1)"

# FROZEN EXCEPTIONS
# The ECO's sign-off reads the cells that the patch removed, moved or hung on
# the clock tree from a file that scripts/eco_frozen.py writes from both
# DEFs. It refuses a removed or moved macro, a clock buffer removed without
# its whole branch, and a DEF that it cannot read, which these cases show.
ECO_FROZEN_CASES := tests/cases/eco_frozen
.PHONY: eco-frozen-cases
check: eco-frozen-cases
eco-frozen-cases:
	@mkdir -p $(BUILD)/cases/eco_frozen
	@failed=0; for case in removed_macro removed_clock_buffer cut; do \
	  if $(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_CASES)/start.def $(ECO_FROZEN_CASES)/$$case.def \
	    --out $(BUILD)/cases/eco_frozen/$$case.toml | grep '^FROZEN FAIL'; then :; else \
	    echo "eco-frozen-cases: $$case was not refused"; failed=1; fi; \
	done; \
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_CASES)/start.def $(ECO_FROZEN_CASES)/good.def \
	  --out $(BUILD)/cases/eco_frozen/good.toml | grep -x 'frozen exceptions: 0 removed, 1 moved, 0 added to the clock tree, 0 left idle' \
	  || { echo "eco-frozen-cases: the good case gave another list"; failed=1; }; \
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_CASES)/start.def $(ECO_FROZEN_CASES)/removed_branch.def \
	  --out $(BUILD)/cases/eco_frozen/removed_branch.toml | grep -x 'frozen exceptions: 2 removed, 0 moved, 0 added to the clock tree, 0 left idle' \
	  || { echo "eco-frozen-cases: a removed branch was not taken"; failed=1; }; \
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_CASES)/start.def $(ECO_FROZEN_CASES)/idle_buffer.def \
	  --out $(BUILD)/cases/eco_frozen/idle_buffer.toml | grep -x 'frozen exceptions: 1 removed, 0 moved, 0 added to the clock tree, 1 left idle' \
	  || { echo "eco-frozen-cases: a buffer left without sinks was not listed"; failed=1; }; \
	test $$failed -eq 0 && echo "eco-frozen-cases: 6 passed, 0 failed"
