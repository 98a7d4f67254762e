# REFERENCE MODEL
.PHONY: model-tests
check: model-tests
model-tests:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
	$(PYTHON) scripts/gen_slice_vectors.py --check

# SIGN-OFF OF THE FUNCTION
# Each level's lock, design description and bench, with mutants and coverage, as every landing runs them.
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage
.PHONY: function-slice function-top
check: function-slice function-top
function-slice:
	signoff run signoff/rxp_slice.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function_rxp_slice
# The top's configuration reads the slice's Liberty views, which the abstract
# writes, so the top's run waits for them rather than race their writing.
function-top: $(call results,rxp_slice)/rxp_slice.lef
	signoff run signoff/rxp_top.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function_rxp_top
# Release 1.1's patched sources, with the frozen exceptions of a run that
# reads no layout. It is not part of check.
.PHONY: function-top-eco1
function-top-eco1: eco-sources
	signoff run signoff/rxp_top_eco1.toml -D frozen_exceptions=signoff/rxp_top_eco1.function.toml \
	  --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function_rxp_top_eco1
