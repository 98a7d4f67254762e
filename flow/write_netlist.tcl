# Final netlist with every cell, fill, taps and decaps included, and the
# supply connections, for the hand-off beside the flow's logical netlist.
read_db $::env(RESULTS_DIR)/6_final.odb
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/6_final_physical.v
