# RELEASE 1.1 SOURCES
# The ECO's RTL and testbench are the release's with the patches of this
# folder applied, in a copy under build/, so that rtl/ and tb/ stay those of
# release 1.0.1. A patch that does not apply cleanly stops the target.
ECO_NAME := eco1
ECO_SOURCES := $(BUILD)/$(ECO_NAME)
ECO_PATCHES := eco/rtl.patch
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
