# The draw sticks the take in the logic of from_low alone, so that
# thermometer keeps its reset value while last_row and from_group load.
165s/from_low <= {GROUP_ROWS{1'b1}} << pick_row\[GROUP_BITS-1:0\];/if (1'b0) from_low <= {GROUP_ROWS{1'b1}} << pick_row[GROUP_BITS-1:0];/
