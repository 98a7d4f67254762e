# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the level's SDC is read again. The flow's copy of it was written
# with ideal clocks.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each SRAM gets a buffer beside its clock pins, fed from the net of the
# register tree whose arrival puts the SRAM the planned advance ahead of the
# registers' mean at the slow corner. Reads gain that time and the SRAMs'
# input hold needs fewer buffers.
proc clock_arrival {pin {optional 0}} {
  with_output_to_variable text {
    report_arrival -scene slow -digits 3 $pin
  }
  if {![regexp {\(clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
    if {$optional} {
      return ""
    }
    utl::error FLW 941 "no rising clk arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

set target [expr {[mean_clock_arrival clk slow] - $::env(SRAM_CLOCK_ADVANCE)}]

# Nets of the tree below each SRAM's own clock net that carry it upright,
# with their drivers. Clock gates end the search, because their outputs may
# stop while the SRAM runs.
set taps_of {}
foreach root [lsort -unique [dict values $::macro_clock_nets]] {
  set taps {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF|INV)} $master]} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set next [get_nets -quiet -of_objects $output]
      if {$next eq ""} {
        continue
      }
      set flipped [expr {$inverted ^ [string match INV* $master]}]
      set arrival [clock_arrival $output 1]
      if {!$flipped && $arrival ne ""} {
        lassign [pin_centre $output] x y
        lappend taps [list $next $arrival $x $y]
      }
      lappend queue [list $next $flipped]
    }
  }
  if {![llength $taps]} {
    utl::error FLW 942 "the tree of [get_full_name $root] has no buffered net to tap"
  }
  dict set taps_of $root $taps
}

# Buffers beside the SRAMs. Each size is first fed from the root to measure
# its delay to the SRAM's pins, because the taps' arrivals come in steps of a
# tree level and the buffer's size fills in between.
#
# A buffer that switches an SRAM's clock pins draws the most current of its
# row, and a row that ends at a macro's halo is fed from one side only. So
# the buffer stands on the nearest vertical supply strap of its row that lies
# up to one strap pitch further out from the SRAM, where the strap's via
# stack feeds it directly (slice run 15: 2.92 mV of drop at a buffer 1.9 um
# along the rail from its strap).
proc supply_strap_x {x y outward} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [[ord::get_db_block] findNet VDD]
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL" || [$layer getRoutingLevel] < 3} {
        continue
      }
      if {[$box yMin] > $y * $units || [$box yMax] < $y * $units} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set step [expr {($centre - $x) * $outward}]
      if {$step < 0 || $step > $::env(SRAM_CLOCK_STRAP_REACH)} {
        continue
      }
      if {$best eq "" || $step < [lindex $best 0]} {
        set best [list $step $centre]
      }
    }
  }
  if {$best eq ""} {
    return $x
  }
  return [lindex $best 1]
}

set sizes $::env(SRAM_CLOCK_BUFFERS)
set buffers {}
set index 0
set units [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {cell pins} $::macro_clock_pins {
  set sram_box [[sta::sta_to_db_inst $cell] getBBox]
  lassign [pin_centre [lindex $pins 0]] x y
  if {$x - [$sram_box xMin] / double($units) < [$sram_box xMax] / double($units) - $x} {
    set x [supply_strap_x [expr {[$sram_box xMin] / double($units) - 3.0}] $y -1]
  } else {
    set x [supply_strap_x [expr {[$sram_box xMax] / double($units) + 3.0}] $y 1]
  }
  set name sram_clock_buffer_$index
  set net_name sram_clock_$index
  make_instance $name [lindex $sizes 0]
  place_inst -name $name -location [list $x $y] -status PLACED
  make_net $net_name
  connect_pin $net_name [get_pins $name/Y]
  foreach pin $pins {
    connect_pin $net_name $pin
  }
  connect_pin [get_full_name [dict get $::macro_clock_nets $cell]] [get_pins $name/A]
  lappend buffers [list $cell $name $pins $x $y]
  incr index
}
set delays {}
foreach size $sizes {
  foreach buffer $buffers {
    replace_cell [get_cells [lindex $buffer 1]] $size
  }
  estimate_parasitics -placement
  foreach buffer $buffers {
    lassign $buffer cell name pins
    dict set delays $name $size [expr {[clock_arrival [lindex $pins 0]] - [clock_arrival [get_pins $name/A]]}]
  }
}
foreach buffer $buffers {
  disconnect_pin [get_full_name [dict get $::macro_clock_nets [lindex $buffer 0]]] [get_pins [lindex $buffer 1]/A]
}

# Tap and size, one SRAM at a time. The estimate (the tap's arrival, 0.1
# ps/um for the way to the buffer, and the buffer's delay) ranks the choices,
# with 0.02 ps/um more against far taps, and the best dozen are tried and
# measured, because the estimate misses the load that the buffer adds to the
# tap. SRAMs share a tap only where no tap of their own comes within 10 ps.
# A second pass makes up for what later choices moved.
set feeds {}
foreach pass {1 2} {
  foreach buffer $buffers {
    lassign $buffer cell name pins x y
    set best {}
    if {[dict exists $feeds $name]} {
      estimate_parasitics -placement
      set miss [expr {abs([clock_arrival [lindex $pins 0]] - $target)}]
      if {$miss < 5.0} {
        continue
      }
      set best [list $miss [dict get $feeds $name] [get_property [get_cells $name] ref_name]]
    }
    set taken [dict values [dict remove $feeds $name]]
    # Taps further than SRAM_CLOCK_TAP_REACH um are left out while a nearer
    # one exists: a tap 345 um away gave 323 ps of slew at the buffer after
    # routing, over the limit (top run 31).
    set taps {}
    set far {}
    foreach tap [dict get $taps_of [dict get $::macro_clock_nets $cell]] {
      lassign $tap net arrival tap_x tap_y
      if {abs($tap_x - $x) + abs($tap_y - $y) <= $::env(SRAM_CLOCK_TAP_REACH)} {
        lappend taps $tap
      } else {
        lappend far $tap
      }
    }
    if {![llength $taps]} {
      set taps $far
    }
    foreach shared {0 1} {
      set choices {}
      foreach size $sizes {
        foreach tap $taps {
          lassign $tap net arrival tap_x tap_y
          set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
          if {($net in $taken) != $shared} {
            continue
          }
          set estimate [expr {$arrival + 0.1 * $distance + [dict get $delays $name $size]}]
          lappend choices [list [expr {abs($estimate - $target) + 0.02 * $distance}] $net $size]
        }
      }
      foreach choice [lrange [lsort -real -index 0 $choices] 0 11] {
        lassign $choice cost net size
        if {[dict exists $feeds $name]} {
          disconnect_pin [get_full_name [dict get $feeds $name]] [get_pins $name/A]
        }
        dict set feeds $name $net
        replace_cell [get_cells $name] $size
        connect_pin [get_full_name $net] [get_pins $name/A]
        estimate_parasitics -placement
        set miss [expr {abs([clock_arrival [lindex $pins 0]] - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $net $size]
        }
        if {$miss < 5.0} {
          break
        }
      }
      if {$best ne "" && [lindex $best 0] < 10.0} {
        break
      }
    }
    lassign $best miss net size
    disconnect_pin [get_full_name [dict get $feeds $name]] [get_pins $name/A]
    dict set feeds $name $net
    replace_cell [get_cells $name] $size
    connect_pin [get_full_name $net] [get_pins $name/A]
  }
}

# Where every tap within reach is early, a chain of buffers in front of the
# SRAM's buffer takes up the difference: with the reach alone, four of the
# top's five SRAMs were clocked 17 to 83 ps earlier than planned (top run 33).
source $::env(PROJECT_ROOT)/flow/clock_chain.tcl
estimate_parasitics -placement
foreach buffer $buffers {
  lassign $buffer cell name pins
  set early [expr {$target - [clock_arrival [lindex $pins 0]]}]
  if {$early > $::env(SRAM_CLOCK_WINDOW) / 2.0} {
    delay_pin $name/A [expr {[pin_arrival $name/A] + $early}] $name $::env(SRAM_CLOCK_DELAY_BUFFER)
  }
}

estimate_parasitics -placement
foreach buffer $buffers {
  lassign $buffer cell name pins
  set arrival [clock_arrival [lindex $pins 0]]
  utl::info FLW 943 [format "%s: clock at %.1f ps, %.1f ps ahead of the registers' mean, by %s from %s" [get_full_name $cell] \
    $arrival [expr {$target + $::env(SRAM_CLOCK_ADVANCE) - $arrival}] [get_property [get_cells $name] ref_name] \
    [get_full_name [dict get $feeds $name]]]
  if {abs($arrival - $target) > 15.0} {
    utl::warn FLW 946 [format "%s misses its planned clock by %.1f ps" [get_full_name $cell] [expr {$arrival - $target}]]
  }
}
set_dont_touch [lmap buffer $buffers {get_cells [lindex $buffer 1]}]

# HARDENED BLOCKS AND CLOCK SLEW
if {[info exists ::env(BLOCK_CLOCK_INSERTION)]} {
  source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
}

# REPAIR
# Setup first, then hold in every mode at once: the flow's SDC leaves
# test_mode and scan_en free, so shift paths are held too. Where
# HOLD_DELAY_CELLS names the kit's delay cells, which the platform bars,
# hold repair may use them: one gives the delay of two or three of the
# smallest buffers in less area.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
