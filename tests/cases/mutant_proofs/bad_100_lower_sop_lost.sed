284s/lo_sop <= a_sop;/lo_sop <= 1'b0;/
