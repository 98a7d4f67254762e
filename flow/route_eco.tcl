# REPAIR ON THE ROUTED DATABASE
# The repairs before detailed routing time estimated wires, and the top's
# routed clock nets came out later than the estimates. After detailed
# routing the layout is extracted, the last setup and hold misses are
# repaired in place, and the router reroutes only what changed.
#
#
# ROUTE_ECO_ROUNDS rounds are made (1 where unset). The rounds after the
# first mend slew and load only, on the first round's cells as routed: the
# legaliser can move a delay cell away from its neighbour, and at the top two
# such cells left a wire of 16 fF between them and 361 ps of slew at sign-off
# (top run 38). A second round of hold repair put another 1,351 delay cells
# on endpoints that already met its margin (top run 39).
define_process_corner -ext_model_index 0 X
proc route_eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_2_route_eco.spef
  }
}
route_eco_extract
# The constraints are read once, after the first extraction: their port
# budgets count from the registers' mean clock arrival, and a port's input
# delay with a reference register cannot be set again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only new and resized cells may move. Fill goes in after this stage, but a
# database that has it already gives it up here.
remove_fillers
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
set block [ord::get_db_block]
set rounds [expr {[info exists ::env(ROUTE_ECO_ROUNDS)] ? $::env(ROUTE_ECO_ROUNDS) : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
if {$round > 1} {
  route_eco_extract
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

global_route -start_incremental
# Slew and load are repaired with a margin, since sign-off's extraction reads
# long wires about 5% slower than the flow's: a scan port's wire of 300 um
# read 324 ps here and 340 ps at sign-off, against 320 (top run 31).
repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_ECO_SLEW_MARGIN)
# Hold repair pads every end within its margin, not only those that miss
# it: at the top, 182 ends that missed hold took 4,672 delay cells (top run
# 40). Where ROUTE_ECO_HOLD_MISSED_ONLY is 1, only the ends that miss the
# margin get delay.
set hold_args {}
if {[info exists ::env(ROUTE_ECO_HOLD_MISSED_ONLY)] && $::env(ROUTE_ECO_HOLD_MISSED_ONLY)} {
  source $::env(REPAIR_OPTIONS_TCL)
  set hold_args $hold_options
}
if {$round == 1} {
  repair_timing -setup -hold -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) \
    -repair_tns 100 {*}$hold_args
}
# The delay cells of hold repair are weak, and at the top those that drive a
# long wire broke the slew limit at sign-off (top run 37: 10 pins, up to 395
# ps). Where ROUTE_ECO_SLEW_AFTER_HOLD is 1, slew and load are repaired once
# more after them.
if {$round == 1 && [info exists ::env(ROUTE_ECO_SLEW_AFTER_HOLD)] && $::env(ROUTE_ECO_SLEW_AFTER_HOLD)} {
  repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_ECO_SLEW_MARGIN)
}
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
utl::info FLW 972 "routed repair, round $round: wires of $changed nets taken up"
global_route -end_incremental
detailed_route {*}$::all_args
utl::info FLW 971 "routed repair, round $round: [expr {[llength [$block getInsts]] - [dict size $before]}] cells more than before it"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
