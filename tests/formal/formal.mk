# MUTANT PROOFS

FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FORMAL_DIR ?= $(FORMAL_ROOT)/build/formal
FORMAL_JOBS ?= 4
FORMAL_TIMEOUT ?= 1800
SBY ?= sby

FORMAL_EDITS := tests/cases/mutant_proofs

# CASES
# Each case names its proof, the RTL files that it copies, the edits made to
# the second copy, the verdict that it must reach and a line for the summary.
FORMAL_CASES := mutant_13 mutant_13_bad mutant_92 mutant_92_bad mutant_100 mutant_100_bad \
  mutant_104 mutant_104_bad split_stream split_stream_bad

formal_proof_rotator := rxp_pkg.sv rxp_clock_gate.sv rxp_rotator.sv
formal_proof_control := rxp_slice_control.sv
formal_proof_mbist := rxp_mbist.sv
formal_proof_split_stream := rxp_pkg.sv rxp_split.sv

mutant_13_proof := control
mutant_13_edits := mutant_13
mutant_13_expect := PASS
mutant_13_text := rxp_slice_control, if bist_run is low at every sweep end

mutant_13_bad_proof := control
mutant_13_bad_edits := mutant_13 bad_13_sweep_end_ignores_run
mutant_13_bad_expect := FAIL
mutant_13_bad_text := rxp_slice_control, mutant 13 and sweep ends blind to bist_run

mutant_92_proof := rotator
mutant_92_edits := mutant_92
mutant_92_expect := PASS
mutant_92_text := rxp_rotator, host writes within hw_first to hw_last

mutant_92_bad_proof := rotator
mutant_92_bad_edits := mutant_92 bad_92_mixed_from_beat
mutant_92_bad_expect := FAIL
mutant_92_bad_text := rxp_rotator, mutant 92 and the lower half from one beat

mutant_100_proof := rotator
mutant_100_edits := mutant_100
mutant_100_expect := PASS
mutant_100_text := rxp_rotator, host writes within hw_first to hw_last

mutant_100_bad_proof := rotator
mutant_100_bad_edits := mutant_100 bad_100_lower_sop_lost
mutant_100_bad_expect := FAIL
mutant_100_bad_text := rxp_rotator, mutant 100 and the lower half's sop lost

mutant_104_proof := mbist
mutant_104_edits := mutant_104
mutant_104_expect := PASS
mutant_104_text := rxp_mbist, every output from a reset

mutant_104_bad_proof := mbist
mutant_104_bad_edits := mutant_104 bad_104_element_6_writes_ones
mutant_104_bad_expect := FAIL
mutant_104_bad_text := rxp_mbist, mutant 104 and element 6 writing ones

split_stream_proof := split_stream
split_stream_edits :=
split_stream_expect := PASS
split_stream_text := rxp_split, the beat stream that the rotator proofs assume

split_stream_bad_proof := split_stream
split_stream_bad_edits := bad_split_fresh_lost
split_stream_bad_expect := FAIL
split_stream_bad_text := rxp_split, a buffer end not marking the next beat fresh

# ONE CASE
# The verdict is sby's own status. A time-out, an error or a status other than
# PASS or FAIL is UNDECIDED, so that only a finished proof can print PASS.
define formal_case_rule
.PHONY: formal-case-$(1)
formal-case-$(1):
	@rm -rf $(FORMAL_DIR)/$(1)
	@mkdir -p $(FORMAL_DIR)/$(1)/golden $(FORMAL_DIR)/$(1)/edited
	@cd $(FORMAL_ROOT) && cp $(addprefix rtl/,$(formal_proof_$($(1)_proof))) $(FORMAL_DIR)/$(1)/golden/
	@cd $(FORMAL_ROOT) && cp $(addprefix rtl/,$(formal_proof_$($(1)_proof))) $(FORMAL_DIR)/$(1)/edited/
	@cd $(FORMAL_ROOT) && cp tests/formal/$($(1)_proof).sby tests/formal/*.sv tests/formal/*.v \
	  tests/models/ICGx1_ASAP7_75t_R.sv $(FORMAL_DIR)/$(1)/
	@cd $(FORMAL_ROOT) && for edit in $($(1)_edits); do \
	  for file in $(formal_proof_$($(1)_proof)); do \
	    sed -f $(FORMAL_EDITS)/$$$$edit.sed $(FORMAL_DIR)/$(1)/edited/$$$$file > $(FORMAL_DIR)/$(1)/edited/$$$$file.new; \
	    if cmp -s $(FORMAL_DIR)/$(1)/edited/$$$$file $(FORMAL_DIR)/$(1)/edited/$$$$file.new; then \
	      rm $(FORMAL_DIR)/$(1)/edited/$$$$file.new; \
	    else \
	      mv $(FORMAL_DIR)/$(1)/edited/$$$$file.new $(FORMAL_DIR)/$(1)/edited/$$$$file; echo $$$$edit >> $(FORMAL_DIR)/$(1)/applied; \
	    fi; \
	  done; \
	done
	@cd $(FORMAL_DIR)/$(1) && test "$$$$(cat applied 2>/dev/null | xargs)" = "$(strip $($(1)_edits))" \
	  || (echo "$(1): an edit changed nothing, the RTL has moved" >&2; exit 1)
	@cd $(FORMAL_DIR)/$(1) && start=$$$$(date +%s) && \
	  timeout --kill-after=30 $(FORMAL_TIMEOUT) $(SBY) -f $($(1)_proof).sby > sby.log 2>&1; \
	  seconds=$$$$(( $$$$(date +%s) - start )); \
	  status=$$$$(awk '{print $$$$1; exit}' $($(1)_proof)/status 2>/dev/null); \
	  case "$$$$status" in PASS|FAIL) ;; *) status=UNDECIDED ;; esac; \
	  printf '%-10s %-16s %-60s %5d s  %s\n' $$$$status $(1) "$($(1)_text)" $$$$seconds $($(1)_expect) > verdict; \
	  cat verdict
endef
$(foreach case,$(FORMAL_CASES),$(eval $(call formal_case_rule,$(case))))

# ALL CASES
# Every proof must pass and every bad input must fail.
.PHONY: mutant-proofs
mutant-proofs:
	@$(MAKE) --no-print-directory -j $(FORMAL_JOBS) $(addprefix formal-case-,$(FORMAL_CASES)) > /dev/null
	@printf '%-10s %-16s %-60s %7s  %s\n' Verdict Case Proof Time Expected
	@cd $(FORMAL_DIR) && cat $(addsuffix /verdict,$(FORMAL_CASES))
	@cd $(FORMAL_DIR) && wrong=$$(awk '$$1 != $$NF' $(addsuffix /verdict,$(FORMAL_CASES)) | wc -l) && \
	  echo "mutant-proofs: $$(( $(words $(FORMAL_CASES)) - wrong )) as expected, $$wrong not" && test $$wrong -eq 0
