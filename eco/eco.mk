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
# The ECO's frozen check exempts only the changes that the ECO stage lists
# beside its results (6_eco_patch_cells.jsonl, 6_eco_finish_cells.jsonl)
# and the legalizer's short shifts next to them. scripts/eco_frozen.py
# writes the exceptions and refuses any other difference between the DEFs.
# Each case in tests/cases/eco_frozen must print the line in its expect
# file, and a case that passes must also give its frozen.toml.
ECO_FROZEN_CASES := tests/cases/eco_frozen
ECO_FROZEN_SCRIPT ?= scripts/eco_frozen.py
.PHONY: eco-frozen-cases
check: eco-frozen-cases
eco-frozen-cases:
	@mkdir -p $(BUILD)/cases/eco_frozen
	@passed=0; failed=0; \
	for folder in $(sort $(patsubst %/,%,$(dir $(wildcard $(ECO_FROZEN_CASES)/*/expect)))); do \
	  name=$$(basename $$folder); out=$(BUILD)/cases/eco_frozen/$$name; expected=$$(cat $$folder/expect); \
	  rm -f $$out.toml; \
	  $(PYTHON) $(ECO_FROZEN_SCRIPT) $(ECO_FROZEN_CASES)/start.def $$folder/6_final.def --out $$out.toml > $$out.log 2>&1; \
	  status=$$?; \
	  case "$$expected" in \
	    "FROZEN FAIL"*) \
	      if [ $$status -ne 0 ] && grep '^FROZEN FAIL' $$out.log | grep -qF -- "$$expected"; then result=refused; \
	      else result="not refused as expected"; fi ;; \
	    *) \
	      if [ $$status -eq 0 ] && grep -qxF -- "$$expected" $$out.log && cmp -s $$folder/frozen.toml $$out.toml; then \
	        result=passed; else result="not passed as expected"; fi ;; \
	  esac; \
	  case $$result in \
	    refused|passed) passed=$$((passed + 1)); echo "eco-frozen-cases: $$name $$result";; \
	    *) failed=$$((failed + 1)); echo "eco-frozen-cases: $$name $$result ($$expected), got:"; sed 's/^/  /' $$out.log;; \
	  esac; \
	done; \
	echo "eco-frozen-cases: $$passed passed, $$failed failed"; \
	test $$passed -gt 0 && test $$failed -eq 0
