# The draw sticks the condition in the element register's logic alone, so the
# branch that ends the run also counts the element on.
95s/flush <= 2'd3;/flush <= 2'd3;\n            element <= element + 1'b1;/
