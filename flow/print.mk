# Read after the stock flow's Makefile, so that the project's rules can ask it
# for the values that it derives, such as the library lists of each corner.
.PHONY: print-value
print-value:
	@echo $(foreach name,$(VALUE_NAMES),$($(name)))
