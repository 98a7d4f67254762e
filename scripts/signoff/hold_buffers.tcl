set database $::env(OWN_CHECK_DB)
set limit $::env(OWN_CHECK_LIMIT)
if {![file exists $database]} {
  puts "HOLD BUFFERS FAIL: no database $database"
  exit 1
}
read_db $database
if {[info exists ::env(OWN_CHECK_EDIT)] && $::env(OWN_CHECK_EDIT) ne ""} {
  source $::env(OWN_CHECK_EDIT)
}

# AREAS
# Hold repair names each buffer that it inserts hold<N>. Taps, fillers and
# decaps are not cells here, nor are macros.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set tree_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_count
  }
}

# A database from before the clock tree has had no hold repair, so it proves
# nothing.
if {$tree_count == 0} {
  puts "HOLD BUFFERS FAIL: $database has no clock tree, so hold has not been repaired yet"
  exit 1
}
if {$cell_area == 0} {
  puts "HOLD BUFFERS FAIL: $database has no standard cells"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.1f um2 of %.1f um2 cell area" $hold_count $hold_area $cell_area]
if {$share < $limit} {
  puts [format "HOLD BUFFERS PASS: %.2f%% of cell area (under %g%%), in every mode" $share $limit]
  exit 0
}
puts [format "HOLD BUFFERS FAIL: %.2f%% of cell area (under %g%% required)" $share $limit]
exit 1
