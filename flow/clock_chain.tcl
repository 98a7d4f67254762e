# CLOCK CHAINS
# Shared by the SRAM clock taps and the balancing of hardened blocks' clock
# pins. Arrivals are the latest rise at the pin, at the slow corner.
proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# A chain of buffers in front of a clock pin, one stage at a time while the
# pin is early by more than half a stage's delay. That starts at the 24 ps of
# one buffer and its wire at the slow corner and is then measured.
proc delay_pin {pin target prefix buffer} {
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  lassign [pin_centre [get_pins $pin]] x y
  set chain {}
  set arrival [pin_arrival $pin]
  set stage 24.0
  while {$target - $arrival > $stage / 2.0 && [llength $chain] < 12} {
    set index 0
    while {[[ord::get_db_block] findInst [string map {. _ / _} ${prefix}_clock_delay_$index]] ne "NULL"} {
      incr index
    }
    set cell [string map {. _ / _} ${prefix}_clock_delay_$index]
    make_instance $cell $buffer
    place_inst -name $cell -location [list $x [expr {$y + 2.0}]] -status PLACED
    set inner ${cell}_net
    make_net $inner
    disconnect_pin $net [get_pins $pin]
    connect_pin $net [get_pins $cell/A]
    connect_pin $inner [get_pins $cell/Y]
    connect_pin $inner [get_pins $pin]
    set net $inner
    lappend chain $cell
    estimate_parasitics -placement
    set before $arrival
    set arrival [pin_arrival $pin]
    set stage [expr {$arrival - $before}]
  }
  if {[llength $chain]} {
    set_dont_touch [get_cells $chain]
  }
  return [list [llength $chain] $arrival]
}

