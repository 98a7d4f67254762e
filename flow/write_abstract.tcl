source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb
# The stock step reads the stage's rewritten SDC, which names the slow
# library and fails at the fast corner, so the committed SDC is read. The
# constraints then leave the clock's driver out of the model.
set rxp_abstract 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {![string match 3_* $stage]} {
  set_propagated_clock [all_clocks]
}

# The model would otherwise carry the clock's source latency in every arc.
set_clock_latency -source 0 [all_clocks]

# Each corner is written in a session of its own: with several loaded, every
# view gets the slow corner's clock to output.
set corner [lindex $::env(CORNERS) 0]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef {*}$::env(ABSTRACT_LEF_OPTIONS) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
