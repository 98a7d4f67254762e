# MEASURES
# The chains of buffers in front of clock pins are in flow/clock_chain.tcl.
proc clock_register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Nets of a clock tree below a root net, through its buffers, with the mean
# arrival at each net's loads and its driver's place.
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {$driver ne "" && [llength $loads]} {
      lassign [pin_centre $driver] x y
      set sum 0.0
      foreach load $loads {
        set sum [expr {$sum + [get_property $load arrival_max_rise]}]
      }
      lappend nets [list $net [expr {$sum / [llength $loads]}] $x $y]
    }
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if {[regexp {^BUF} [get_property $cell ref_name]] && ![string match *clock_delay* [get_full_name $cell]]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $nets
}

proc tree_root {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return $net
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^BUF} [get_property $cell ref_name]]} {
      return $net
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# The net of a pin's own tree whose arrival, with 0.1 ps/um for the way
# there, best meets the aim. Nets are weighed with 0.02 ps/um more against
# distance, so that taps stay near.
proc best_net {pin want} {
  lassign [pin_centre $pin] x y
  set best ""
  foreach candidate [tree_nets [tree_root $pin]] {
    lassign $candidate net tap tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set cost [expr {abs($tap + 0.1 * $distance - $want) + 0.02 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  return [lindex $best 1]
}

proc try_move {moved measured target} {
  set before [expr {abs([pin_arrival $measured] - $target)}]
  set old [get_nets -of_objects $moved]
  set want [expr {[get_property $moved arrival_max_rise] - ([pin_arrival $measured] - $target)}]
  set new [best_net $moved $want]
  if {$new eq "" || [get_full_name $new] eq [get_full_name $old]} {
    return 0
  }
  disconnect_pin [get_full_name $old] $moved
  connect_pin [get_full_name $new] $moved
  estimate_parasitics -placement
  if {abs([pin_arrival $measured] - $target) >= $before} {
    disconnect_pin [get_full_name $new] $moved
    connect_pin [get_full_name $old] $moved
    estimate_parasitics -placement
    return 0
  }
  return 1
}


set clock $::env(CLOCK_BALANCE_CLOCK)
estimate_parasitics -placement

# CLOCK SLEW
# A leaf that drives registers spread along a channel gave 69 ps of slew
# at the typical corner (top run 20) against 60. Each driver of the tree
# whose loads see more than CLOCK_SLEW_LIMIT (ps, slow corner) takes the
# next larger buffer of the tree's list, or the next larger clock gate.
set sizes $::env(CTS_BUF_LIST)
set gate_sizes {ICGx5_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_R}
foreach pass {1 2} {
  set changed 0
  foreach cell [concat [get_cells -quiet clkbuf_*] [get_cells -quiet -filter "ref_name =~ ICG*" *]] {
    set master [get_property $cell ref_name]
    set index [lsearch -exact $sizes $master]
    set list $sizes
    if {$index < 0} {
      set index [lsearch -exact $gate_sizes $master]
      set list $gate_sizes
    }
    if {$index <= 0} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max_rise])}]
    }
    if {$worst > $::env(CLOCK_SLEW_LIMIT)} {
      replace_cell $cell [lindex $list [expr {$index - 1}]]
      incr changed
    }
  }
  estimate_parasitics -placement
  utl::info FLW 953 "clock slew pass $pass: $changed tree buffers made larger"
}

# SLICE CLOCK PINS
# A slice's registers are clocked its insertion delay after its clock pin
# (BLOCK_CLOCK_INSERTION, ps at the slow corner, from the slice's own
# tree). The tree builder takes the pin for a register, so in top run 20 the
# slices' registers came 30 to 70 ps before the top's, and 10,492 hold
# buffers stood between slice outputs and top registers. Each pin is put at
# the top registers' mean less that delay, plus BLOCK_CLOCK_LATE. A late pin
# moves to an earlier net of its own gate's tree, and if that is not enough
# its gate moves to an earlier net of the clock port's tree; a move that does
# not bring the pin nearer its target is taken back. A chain of buffers then
# delays an early pin.
set window $::env(BLOCK_CLOCK_WINDOW)
set mean [clock_register_mean $clock]
set target [expr {$mean - $::env(BLOCK_CLOCK_INSERTION) + $::env(BLOCK_CLOCK_LATE)}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rxp_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set start [pin_arrival $name/clk]
  if {$start - $target > $window / 2.0} {
    try_move $pin $pin $target
    if {[pin_arrival $name/clk] - $target > $window / 2.0} {
      set gate [get_cells -of_objects [get_pins -of_objects [tree_root $pin] -filter "direction == output"]]
      try_move [get_pins -of_objects $gate -filter "is_clock"] $pin $target
    }
  }
  set moved [pin_arrival $name/clk]
  lassign [delay_pin $name/clk $target $name $::env(BLOCK_CLOCK_BUFFER)] count arrival
  utl::info FLW 952 [format "%s: clock pin at %.1f ps, %.1f after moves, %d buffers put it at %.1f for a target of %.1f (top registers' mean %.1f)" \
    $name $start $moved $count $arrival $target $mean]
}
