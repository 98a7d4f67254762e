source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(CHECK_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[string match 6_* $stage]} {
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/$stage.spef
  }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# ROWS OF THE STACK
# A sink belongs to the row of the slice beside it, the region to the west
# strip, the stack (over a slice's channel) or the east column.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rxp_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
      [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
  }
}
set slices [lsort -real -index 2 $slices]

proc sink_place {x y} {
  set row 0
  set region column
  foreach slice $::slices {
    lassign $slice name x0 y0 x1 y1
    if {$y >= $y0 - 4.0} {
      set row [lsearch -exact $::slices $slice]
    }
    if {$x < $x0} {
      set region west
    } elseif {$x <= $x1} {
      set region stack
    }
  }
  return [list $row $region]
}

# GATE OF EACH SINK
# The clock is traced back from the sink through buffers and inverters to
# the first cell that is neither, which is a clock gate, or to the port.
set gate_of {}
proc driving_gate {pin} {
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set name [get_full_name $net]
    if {[dict exists $::gate_of $name]} {
      return [dict get $::gate_of $name]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return port
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      set gate [get_full_name $cell]
      dict set ::gate_of $name $gate
      return $gate
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return port
}

# MAP
set map [open $::env(CLOCK_MAP_FILE) w]
puts $map "sink\tkind\tx\ty\trow\tregion\tgate\tarrival_ps\tslew_ps"
set groups {}
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rxp_* [[$inst getMaster] getName]]} {
    lappend sinks [get_pins [$inst getName]/clk]
  }
}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival > 1e6} {
    continue
  }
  set arrival [expr {double($arrival)}]
  set slew [expr {double([get_property $pin slew_max_rise])}]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set cell [get_cells -of_objects $pin]
  set kind register
  if {[get_property $cell is_memory]} {
    set kind sram
  } elseif {[string match ICG* [get_property $cell ref_name]]} {
    set kind gate
  } elseif {[string match rxp_* [get_property $cell ref_name]]} {
    set kind slice
  }
  lassign [sink_place $x $y] row region
  set gate [driving_gate $pin]
  puts $map [format "%s\t%s\t%.1f\t%.1f\t%d\t%s\t%s\t%.1f\t%.1f" [get_full_name $pin] $kind $x $y $row $region $gate \
    $arrival $slew]
  dict lappend groups "$kind row $row $region" $arrival
}
close $map

# SUMMARY
foreach key [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $key]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "clock map: %-26s %6d sinks  %6.1f to %6.1f ps, mean %6.1f" $key [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}

# INSERTION DELAY
# The mean arrival at the level's registers, for the level above, which
# hangs this level's clock pin that much ahead of its own registers.
if {[info exists ::env(CLOCK_INSERTION_FILE)]} {
  set all {}
  dict for {key values} $groups {
    if {[string match "register *" $key]} {
      lappend all {*}$values
    }
  }
  set sum 0.0
  foreach value $all {
    set sum [expr {$sum + $value}]
  }
  set insertion [expr {$sum / [llength $all]}]
  set out [open $::env(CLOCK_INSERTION_FILE) w]
  puts $out [format "%.1f" $insertion]
  close $out
  puts [format "clock map: insertion delay %.1f ps over %d registers" $insertion [llength $all]]
}
