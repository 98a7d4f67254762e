# LAST REPAIR OF A PATCHED TOP
# The port repair times one corner a session, so its setup repairs at the
# slow corner cannot see hold at the fast one, where a trial patch ended 2.8
# ps short, and a hold repair at the fast corner alone cost another 67 ps of
# setup at the slow one. This session times both corners on the flow's own
# constraints, which the final stage's check reads, and repairs what misses.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(REPAIR_OPTIONS_TCL)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
set block [ord::get_db_block]

# PATCH LIST
# Each cell that the repair below adds, removes or resizes is written to
# this session's own list, as in the patch session. A session that repairs
# nothing leaves the list empty.
set patch_list [open $::env(RESULTS_DIR)/6_eco_finish_cells.jsonl w]
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc note {group args} {
  set fields [list "\"group\": \"$group\""]
  foreach {key value} $args {
    lappend fields "\"$key\": [json_string $value]"
  }
  puts $::patch_list "{[join $fields {, }]}"
}

proc cell_masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_finish.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_eco_finish.spef
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::info FLW 962 [format "eco finish: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$setup >= 0 && $hold >= 0} {
  close $patch_list
  write_db $::env(ECO_OUTPUT)
  exit
}

# REPAIR
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set masters [cell_masters]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# Hold first, with a margin of 8 ps on the ends that miss it, then setup,
# which can take back a little hold: with both at once a trial patch ended
# 1.7 ps short of setup. Sign-off's extraction read ten ends of release 1.1
# up to 6.2 ps worse in hold at the fast corner than this session's (-3.8 ps
# against +2.5), and the margin of the flow's routed repair covers that. The
# setup margin of 6 ps covers the routes of the repair: with 2 ps, setup
# read +1.8 ps on the placement and -2.4 ps once routed.
repair_timing -hold -hold_margin 8 {*}$hold_options
repair_timing -setup -setup_margin 6
repair_timing -hold -hold_margin 0 {*}$hold_options
repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_ECO_SLEW_MARGIN)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set now [cell_masters]
dict for {name master} $now {
  if {![dict exists $masters $name]} {
    note added cell $name master $master reason "last repair of both corners"
  } elseif {[dict get $masters $name] ne $master} {
    note resized cell $name master $master reason "last repair of both corners"
  }
}
dict for {name master} $masters {
  if {![dict exists $now $name]} {
    note removed cell $name master $master reason "last repair of both corners"
  }
}
close $patch_list

# ROUTING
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
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_finish_drc.rpt -verbose 1
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_finish.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_eco_finish.spef
}
utl::info FLW 963 [format "eco finish: %d cells added, wires of %d nets taken up; worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $added $changed [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $::env(ECO_OUTPUT)
