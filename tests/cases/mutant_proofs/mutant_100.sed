265s/(lo_load || !rst_n)/(lo_load || !1'b1)/
