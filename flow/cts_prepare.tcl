# CLOCK WIRES
# The tree runs on M4 to M6, so its estimate takes M5's values in place of
# the platform's, which are those of the thin lower layers.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAMs' clock pins leave the clock before the tree is built, because the
# tree builder would put them on a tree of their own and clock them late.
# flow/cts_repair.tcl hangs them on the register tree again. Hardened blocks
# stay on the clock as sinks of the tree.
set ::macro_clock_pins {}
set ::macro_clock_nets {}
set count 0
foreach cell [get_cells *] {
  if {![get_property $cell is_memory]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    dict lappend ::macro_clock_pins $cell $pin
    dict set ::macro_clock_nets $cell $net
    incr count
    disconnect_pin [get_full_name $net] $pin
  }
}
utl::info FLW 940 "$count SRAM clock pins taken off the clock"
