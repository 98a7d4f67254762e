# SETUP REPAIR
# Run on the placement's wire estimate, ahead of legalization. The buffers
# that the design repair puts on long nets cost more than the slack of the
# top's port paths, and the clock-tree step repairs only after the tree.
estimate_parasitics -placement
repair_timing_helper -setup
