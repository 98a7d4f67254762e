254s/assign lo_load = a_take & ~phase;/assign lo_load = a_take \& ~1'b0;/
