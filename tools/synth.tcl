# LIBRARIES
# The first library sets the units, so the standard cells come before the macros.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# SOURCES
# Hardened blocks stay instances, timed by their abstract's Liberty.
set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $env(DESIGN_NAME) -ignore_assertions {*}$blackboxes {*}$env(SYNTH_VERILOG)

# DESIGN RULES
# Registers keep their names and their stored polarity, so that the
# equivalence checker and sign-off's register pairing follow them, and
# constant or equal registers stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(NUM_CORES)

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Clock gates are instantiated through rxp_clock_gate; an always-enabled one
# would otherwise be swept.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# BUILD
synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

# RESULTS
write_netlist $env(SYNTH_NETLIST)
report_results > $env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $env(SYNTH_REPORTS)/synth_stat.txt
report_estimate -path_count 4 > $env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/synth_checks.txt
report_results
