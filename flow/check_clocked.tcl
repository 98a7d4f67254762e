source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(CHECK_STAGE)
# A case of a bad layout names its own database.
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_db $::env(RESULTS_DIR)/$stage.odb
}
set block [ord::get_db_block]
set faults {}
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The final stage has its extraction, the routed one is extracted here, and
# the earlier ones are estimated from the global routes or the placement.
switch -glob $stage {
  4_* {
    estimate_parasitics -placement
  }
  5_1_* {
    estimate_parasitics -global_routing
  }
  5_* {
    # The kit has one set of extraction rules, which serves both corners.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/${stage}_check.spef
    foreach scene {slow fast} {
      read_spef -corner $scene $::env(RESULTS_DIR)/${stage}_check.spef
    }
  }
  6_* {
    foreach scene {slow fast} {
      read_spef -corner $scene $::env(RESULTS_DIR)/$stage.spef
    }
  }
}

# CONSTRAINTS
# The committed file is read with the tree built, after the parasitics, so
# that port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
with_output_to_variable sdc_log {
  read_sdc $::env(CONSTRAINTS_SDC)
}
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|no (port|pin|cell|net|clock)s? match} $line]} {
    lappend faults "constraint matches nothing: $line"
  }
}
set_propagated_clock [all_clocks]

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

# AREA AND CELLS
# Taps, fill and decaps are left out of the cell area. Hold buffers are the
# cells that the hold repair named so.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
set fast_count 0
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr fast_count
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "cells %d, cell area %.1f um2, SLVT %.1f%% of cells" $cell_count $cell_area [expr {100.0 * $fast_count / $cell_count}]]
puts [format "hold buffers %d, %.1f um2, %.1f%% of cell area" $hold_count $hold_area $hold_share]
if {$hold_share > $::env(HOLD_AREA_LIMIT)} {
  lappend faults [format "hold buffers take %.1f%% of the cell area, over %s%%" $hold_share $::env(HOLD_AREA_LIMIT)]
}

# GLOBAL ROUTING
# The last congestion table of the global route's log gives the overflow.
# It counts edges over the capacity that the layer adjustments leave, and
# the global route is judged by it only until detailed routing has run. The
# top's global route ends with 197 such edges, each with free tracks, and
# the detailed routes over them are clean.
if {![string match 4_* $stage]} {
  set overflow ""
  set log_file $::env(LOG_DIR)/5_1_grt.log
  if {[file exists $log_file]} {
    set stream [open $log_file]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
        set overflow $total
      }
    }
    close $stream
  }
  if {$overflow eq ""} {
    lappend faults "no congestion table in $log_file"
  } else {
    puts "global route overflow $overflow"
    if {$overflow > 0 && [string match 5_1_* $stage]} {
      lappend faults "global route overflows on $overflow tiles"
    }
  }
}

# DETAILED ROUTES
# Once detailed routing has run, every signal net with two or more pins
# must have wires.
if {[regexp {^(5_route|5_2|5_3|6_)} $stage]} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts "unrouted nets [llength $unrouted]"
  foreach name [lrange $unrouted 0 9] {
    lappend faults "net $name has no detailed route"
  }
}

# FINAL FILES
# Sign-off reads the final DEF and GDS.
if {[string match 6_* $stage]} {
  foreach name {6_final.def 6_final.gds} {
    if {![file exists $::env(RESULTS_DIR)/$name] || [file size $::env(RESULTS_DIR)/$name] == 0} {
      lappend faults "no $name"
    }
  }
}

# ROUTER'S CHECKS
# The final stage also reads the reports of the port repair's routes.
if {[regexp {^(5_route|5_2|5_3|6_)} $stage]} {
  set drc_files [list $::env(REPORTS_DIR)/5_route_drc.rpt]
  if {[string match 6_* $stage]} {
    lappend drc_files {*}[lsort [glob -nocomplain $::env(REPORTS_DIR)/6_eco_*_drc.rpt]]
  }
  foreach drc_file $drc_files {
    if {![file exists $drc_file]} {
      lappend faults "no report $drc_file"
      continue
    }
    set stream [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    puts "router violations $markers in [file tail $drc_file]"
    if {$markers > 0} {
      lappend faults "$markers violations in $drc_file"
    }
  }
}

# TIMING
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_clock_skew -hold
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_hold_$scene.rpt
}
foreach side {max min} check {setup hold} {
  with_output_to_variable text {
    report_worst_slack -$side -digits 2
  }
  if {![regexp {worst slack \S+ (-?[\d.]+)} $text -> slack]} {
    lappend faults "no $check slack in: $text"
  } elseif {$slack < 0} {
    lappend faults "$check slack $slack ps"
  }
}
report_design_area

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "FAULT: $fault"
  }
  utl::error FLW 931 "[llength $faults] faults in $stage"
}
puts "check of $stage: clean"
