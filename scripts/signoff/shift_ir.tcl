set database $::env(OWN_CHECK_DB)
set out $::env(OWN_CHECK_OUT)
set supply $::env(OWN_CHECK_SUPPLY)
if {![file exists $database]} {
  puts "SHIFT DROP FAIL: no database $database"
  exit 1
}

# The blocks' own runs give their shift power, so they come first.
set block_power {}
foreach entry $::env(OWN_CHECK_BLOCKS) {
  lassign [split $entry =] block result
  if {![file exists $result]} {
    puts "SHIFT DROP FAIL: no shift power of $block ($result)"
    exit 1
  }
  set stream [open $result]
  set text [read $stream]
  close $stream
  if {![regexp -line {^power_mw\s+([0-9.eE+-]+)$} $text -> power]} {
    puts "SHIFT DROP FAIL: cannot read the shift power of $block from $result"
    exit 1
  }
  dict set block_power $block $power
}

# DESIGN AT THE TYPICAL CORNER
# Sign-off takes power and drop at the typical corner, so this does too.
define_corners typ
foreach library [concat $::env(TYP_LIB_FILES) $::env(OWN_CHECK_BLOCK_LIBS)] {
  read_liberty -corner typ $library
}
read_db $database
read_sdc $::env(OWN_CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's RC script gives M8 and M9 no resistance, which stops the
# drop analysis of the top's mesh (PSM-0021). These are the values of the
# kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[file exists $::env(OWN_CHECK_SPEF)]} {
  read_spef $::env(OWN_CHECK_SPEF)
} else {
  puts "shift drop: no parasitics in $::env(OWN_CHECK_SPEF), so wires are estimated from the placement"
  estimate_parasitics -placement
}

# ACTIVITY
# Random patterns change each flop with a chance of one half at every edge of
# its own clock. The inputs hold still.
set_power_activity -input -activity 0
foreach clock [all_clocks] {
  set outputs [all_registers -output_pins -clock $clock]
  if {[llength $outputs]} {
    set_power_activity -pins $outputs -activity 0.5 -clock [get_name $clock]
  }
}

# MACROS AND BLOCKS
# The SRAMs are idle in shift: only their clocks toggle. A hardened block
# draws what its own shift run found.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $block_power $master]} {
    set_pdnsim_inst_power -inst $name -power [expr {[dict get $block_power $master] / 1000.0}] -corner typ
    continue
  }
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  set_power_activity -pins $inputs -activity 0
}

# POWER
with_output_to_variable report {
  report_power -corner typ -format json
}
if {![regexp {"Total": \{[^\}]*"total": ([0-9.eE+-]+)} $report -> total]} {
  puts "SHIFT DROP FAIL: cannot read the power report"
  exit 1
}
set power_mw [expr {1000.0 * $total}]
foreach master [dict keys $block_power] {
  set copies [llength [get_cells -quiet -filter "ref_name == $master"]]
  set power_mw [expr {$power_mw + $copies * [dict get $block_power $master]}]
}
puts [format "shift drop: %.2f mW in shift at the typical corner" $power_mw]

# DROP
# A block is fed at its supply pins on the grid's top layer, and the top at
# its bump array.
switch [lindex $::env(OWN_CHECK_SOURCES) 0] {
  straps {
    set source_args {-source_type STRAPS}
  }
  bumps {
    lassign $::env(OWN_CHECK_SOURCES) -> pitch size interval
    set_pdnsim_source_settings -bump_dx $pitch -bump_dy $pitch -bump_size $size -bump_interval $interval
    set source_args {-source_type BUMPS}
  }
  default {
    puts "SHIFT DROP FAIL: unknown sources $::env(OWN_CHECK_SOURCES)"
    exit 1
  }
}
set results [list [format "power_mw %.4f" $power_mw]]
foreach {net volts} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner typ
  set voltages [file rootname $out]_$net.csv
  file delete $voltages
  if {[catch {analyze_power_grid -net $net -corner typ -voltage_file $voltages {*}$source_args} message]} {
    puts "SHIFT DROP FAIL: the analysis of $net stopped: $message"
    exit 1
  }
  if {![file exists $voltages]} {
    puts "SHIFT DROP FAIL: no voltages of $net"
    exit 1
  }
  set stream [open $voltages]
  set header [split [gets $stream] ,]
  set column [lsearch -exact [lmap name $header {string trim $name}] Voltage]
  set worst 0.0
  set count 0
  while {[gets $stream line] >= 0} {
    set voltage [lindex [split $line ,] $column]
    if {![string is double -strict [string trim $voltage]]} {
      puts "SHIFT DROP FAIL: cannot read the voltage in '$line' of $voltages"
      exit 1
    }
    set worst [expr {max($worst, abs($voltage - $volts))}]
    incr count
  }
  close $stream
  if {$column < 0 || $count == 0} {
    puts "SHIFT DROP FAIL: $voltages gives no voltages"
    exit 1
  }
  set share [expr {100.0 * $worst / $supply}]
  puts [format "shift drop: %s %.3f%% (%.2f mV) over %d pins" $net $share [expr {1000 * $worst}] $count]
  lappend results [format "drop_pct %s %.5f" $net $share]
}

set stream [open $out w]
puts $stream [join $results "\n"]
close $stream
puts "SHIFT DROP PASS: figures in $out"
exit 0
