source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(CHECK_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
# The committed file is read, not the flow's rewritten copy, so that every
# pattern in it is matched against the netlist.
with_output_to_variable sdc_log {
  read_sdc $::env(CONSTRAINTS_SDC)
}
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|no (port|pin|cell|net|clock)s? match} $line]} {
    lappend faults "constraint matches nothing: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Timing is updated first, so that library notes are not taken for faults.
report_wns > /dev/null
with_output_to_variable setup_log {
  check_setup -verbose
}
puts $setup_log
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "constraints: $line"
  }
}

# MACROS
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Before detailed placement cells stand off the rails, so only the grid itself
# is checked.
set grid_args {}
if {[string match 3_3_* $stage]} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    lappend faults "supply grid $net: $message"
  }
}

# TIMING AND VIEWS
# The DEF serves the floorplan check, sign-off's early run and the pictures.
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/${stage}_hold.rpt
report_design_area
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/$stage.v

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "FAULT: $fault"
  }
  utl::error FLW 930 "[llength $faults] faults in $stage"
}
puts "check of $stage: clean"
