source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(OWN_CHECK_DB)
set mode $::env(OWN_CHECK_MODE)
if {![file exists $database]} {
  puts "CLOCK TREE FAIL: no database $database"
  exit 1
}
read_db $database
read_sdc $::env(OWN_CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[file exists $::env(OWN_CHECK_SPEF)]} {
  read_spef $::env(OWN_CHECK_SPEF)
} else {
  puts "clock tree: no parasitics in $::env(OWN_CHECK_SPEF), so wires are estimated from the placement"
  estimate_parasitics -placement
}
if {[info exists ::env(OWN_CHECK_EDIT)] && $::env(OWN_CHECK_EDIT) ne ""} {
  source $::env(OWN_CHECK_EDIT)
}

# The tree step names its buffers clkbuf_*.
set tree [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clkbuf_*]]
if {$tree == 0} {
  puts "CLOCK TREE FAIL: $database has no clock tree"
  exit 1
}

# LATENCY AND SKEW
# Insertion delay is the clock's arrival at its registers' clock pins,
# counted from the clock port, and skew is the spread of those arrivals.
set faults {}
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  lappend faults "the constraints of mode $mode define no clock"
}
foreach clock $clocks {
  set name [get_name $clock]
  set sinks [llength [all_registers -clock_pins -clock $clock]]
  if {$sinks == 0} {
    lappend faults "$name reaches no register"
    continue
  }
  foreach corner $::env(CORNERS) {
    with_output_to_variable report {
      report_clock_latency -clock $clock -corner $corner -digits 1
    }
    if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $report -> early late]
        || ![regexp {(-?[0-9.]+)\s+skew} $report -> skew]} {
      lappend faults "cannot read the latency of $name at $corner:\n$report"
      continue
    }
    puts [format "clock tree: %s %s %s: insertion %.1f to %.1f ps, skew %.1f ps, %d registers" \
      $name $mode $corner $early $late $skew $sinks]
  }
}

foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  puts "CLOCK TREE FAIL: [llength $faults] faults in mode $mode"
  exit 1
}
puts "CLOCK TREE PASS: [llength $clocks] clocks in mode $mode"
exit 0
