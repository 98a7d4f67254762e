set mode $::env(OWN_CHECK_MODE)
set block $::env(OWN_CHECK_BLOCK)
set inputs [list $::env(OWN_CHECK_TOP_NETLIST) $::env(OWN_CHECK_TOP_SPEF) \
  $::env(OWN_CHECK_BLOCK_NETLIST) $::env(OWN_CHECK_BLOCK_SPEF) $::env(OWN_CHECK_SDC)]
foreach input $inputs {
  if {![file exists $input]} {
    puts "FLAT TIMING FAIL: no $input"
    exit 1
  }
}

# LIBRARIES
# The block is timed from its own netlist, so its timing views are not read,
# and its macros' views are read beside the top's.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {![string match ${block}_* [file tail $library]]} {
      read_liberty -corner $corner $library
    }
  }
  foreach library $::env(OWN_CHECK_BLOCK_LIBS) {
    if {![file exists $library]} {
      puts "FLAT TIMING FAIL: no $library"
      exit 1
    }
    read_liberty -corner $corner $library
  }
}

# DESIGN AND PARASITICS
read_verilog $::env(OWN_CHECK_BLOCK_NETLIST)
read_verilog $::env(OWN_CHECK_TOP_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(OWN_CHECK_TOP_SPEF)

# Every leaf instance must have a timing model, or the paths through it go
# untimed with only a warning.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend boxes [get_full_name $cell]
  }
}
if {[llength $boxes]} {
  puts "FLAT TIMING FAIL: [llength $boxes] instances have no timing model, such as [lindex $boxes 0]"
  exit 1
}
set instances [lmap cell [get_cells -filter "ref_name == $block"] {get_full_name $cell}]
if {[llength $instances] == 0} {
  puts "FLAT TIMING FAIL: no instance of $block in $::env(DESIGN_NAME)"
  exit 1
}
foreach instance $instances {
  read_spef -path $instance $::env(OWN_CHECK_BLOCK_SPEF)
}

# The constraints are read with the tree built, after the parasitics, so
# that port budgets count from the registers' mean clock arrival. Read
# before, they counted from the clock port.
set ::clock_tree_built 1
# The top's constraints then count the port budgets from the top's own
# registers, as the top's sign-off does, and not from the slices' as well.
set rxp_flat_blocks $instances
read_sdc $::env(OWN_CHECK_SDC)
set reference [lsearch -inline -not -glob [lrange $outside 2 end] -*]
puts "flat timing: $mode: port budgets count from [expr {$reference eq {} ? {the clock} : [get_full_name $reference]}]"
set_propagated_clock [all_clocks]

# The block's macros have a typical view only and take twice the derate, as
# in the block's own constraints.
set block_macros [get_lib_cells [lmap library $::env(OWN_CHECK_BLOCK_MACROS) {string cat */ $library}]]
set_timing_derate -early -cell_delay 0.90 $block_macros
set_timing_derate -late -cell_delay 1.10 $block_macros
if {[info exists ::env(OWN_CHECK_EDIT)] && $::env(OWN_CHECK_EDIT) ne ""} {
  source $::env(OWN_CHECK_EDIT)
}

# Every driver that has a load must carry extracted parasitics, or the slack
# means little. Outputs that drive nothing, such as a spare carry, have none.
# Nets across a slice's edge are annotated in two parts and may count as
# partly annotated, so those are only reported.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)Found ([0-9]+) partially} $annotation -> listed names partial]} {
  puts "FLAT TIMING FAIL: cannot read the parasitic annotation report"
  exit 1
}
set unannotated {}
foreach name [split [string trim $names] "\n"] {
  set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $name]]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated [string trim $name]
  }
}

# SLACK
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "flat timing: %s at %s: worst setup slack %.1f ps, worst hold slack %.1f ps, %d instances of %s" \
  $mode [join $::env(CORNERS) " and "] $setup $hold [llength $instances] $block]
puts "flat timing: $partial drivers with parasitics for some of their loads"

set faults {}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] loaded drivers without parasitics, such as [lindex $unannotated 0]"
}
if {$setup > 1e30 || $hold > 1e30} {
  lappend faults "no path is timed"
}
if {$setup < 0} {
  lappend faults [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
  lappend faults [format "hold slack %.1f ps" $hold]
}
if {[llength $faults]} {
  puts "FLAT TIMING FAIL: mode $mode: [join $faults {, }]"
  exit 1
}
puts "FLAT TIMING PASS: mode $mode"
exit 0
