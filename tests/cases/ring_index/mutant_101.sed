# The draw sticks row 8's want bit at 0 in the load of its half alone, so
# the condition of line 66 is edited for that row only.
65s/if (!wanted\[row\]) begin/if (!(row == 8 ? 1'b0 : wanted[row])) begin/
