# REPAIR ON THE ROUTED DATABASE
# The repairs before detailed routing time estimated wires, and the top's
# routed clock nets came out later than the estimates. After detailed
# routing the layout is extracted, the last setup and hold misses are
# repaired in place, and the router reroutes only what changed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_2_route_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only new and resized cells may move. Fill goes in after this stage, but a
# database that has it already gives it up here.
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) \
  -repair_tns 100
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net on a new, resized or moved cell go, so that the
# router routes them again.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
utl::info FLW 972 "routed repair: wires of $changed nets taken up"
global_route -end_incremental
detailed_route {*}$::all_args
utl::info FLW 971 "routed repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells more than before it"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
