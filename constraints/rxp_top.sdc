# The mode files set rxp_mode before they source this file. Read alone, it is
# the flow's file: test_mode and scan_en stay free, so that repair sees every
# mode at once.
if {![info exists rxp_mode]} {
  set rxp_mode flow
}

# CORE CLOCK (ps, like every time here; loads are in fF)
create_clock -name clk -period 1000 [get_ports clk]

# SHIFT CLOCKS
# In shift mode the clock control lets one clk pulse in five through each
# group's gate, group g at g ns, so each group is a generated clock on its
# gate's output. Their edges are clk edges 2g+1, 2g+2 and 2g+11. The flow's
# file leaves them out: a clock defined on a gate's output stops clk there,
# and clk times the same shift paths at the tighter period.
set group_gates {
  shift_slice0 u_clock_control.u_gate_slice0.u_gate
  shift_slice1 u_clock_control.u_gate_slice1.u_gate
  shift_slice2 u_clock_control.u_gate_slice2.u_gate
  shift_slice3 u_clock_control.u_gate_slice3.u_gate
  shift_top u_clock_control.u_gate_top.u_gate
}
if {$rxp_mode eq "shift"} {
  set group 0
  foreach {name gate} $group_gates {
    set first [expr {2 * $group + 1}]
    create_generated_clock -name $name -source [get_ports clk] -master_clock clk -add \
      -edges [list $first [expr {$first + 1}] [expr {$first + 10}]] [get_pins $gate/GCLK]
    incr group
  }
  foreach {name gate} $group_gates {
    # In shift mode the groups see only their own shift clock; clk runs on
    # only in the clock control. clk is stopped at the loads of the gate's
    # output, not at the output itself, because a stop there also cut the
    # shift clock's own latency from clk to the gate, which then counted 0.
    set gate_loads [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction == input"]
    set_sense -type clock -stop_propagation -clocks [get_clocks clk] $gate_loads
  }
}

# TEST CLOCK
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODES
# The scan flops' enables hang on the sampled copy of scan_en, whose register
# case analysis does not pass. Their loads (the slices' pins and the buffer
# that the scan swap puts ahead of the top's scan flops) take the port's
# value in the modes that hold it. The buffer comes with the scan swap, so
# the synthesized netlist has none.
set scan_enable_loads [get_pins -quiet {u_slice*/scan_en scan_en_flops_buffer/A}]
switch $rxp_mode {
  func {
    # Functional mode holds both scan controls low.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode never shifts.
    set_case_analysis 0 [get_ports scan_en]
    # The sampled scan enable follows the port.
    set_case_analysis 0 $scan_enable_loads
  }
  capture {
    # Capture mode keeps test_mode high and leaves scan_en free.
    set_case_analysis 1 [get_ports test_mode]
  }
  shift {
    # Shift mode keeps test_mode high.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode keeps scan_en high.
    set_case_analysis 1 [get_ports scan_en]
    # The sampled scan enable follows the port.
    set_case_analysis 1 $scan_enable_loads
  }
}

# LOADS AND DRIVERS
set clk_inputs [get_ports -filter "direction == input" {pl_* hw_ready dr_ready cp_* scan_en test_mode scan_in*}]
set clk_outputs [get_ports -filter "direction == output" {pl_ready hw_* dr_* cp_ready st_drop_count* shift_phase scan_out*}]
set tck_inputs [get_ports {tms tdi}]

# The block's neighbours on the chip drive its inputs through a buffer of this
# strength or stronger and read its outputs through about 50 um of wire and a
# register: 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $clk_inputs $tck_inputs [get_ports {clk tck rst_n trst_n}]]
set_load 10 [concat $clk_outputs [get_ports tdo]]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# The own check flat-timing links the slices' netlists into the top's, which
# puts the slices' registers, clocked 40 ps after the top's, among clk's.
# Sign-off times the top with each slice as its timing view and counts the
# budgets from the top's own registers, so where the check names the slice
# instances in rxp_flat_blocks, the budgets count from the top's register
# nearest the mean of the top's own rising-edge registers, clock gates and
# macros left out, as sign-off's helper does.
proc rxp_top_reference {clock blocks fallback} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $blocks [lindex [split $name /] 0]] >= 0 || [get_property $cell is_macro]
        || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
      continue
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] $pin]
  }
  if {![llength $arrivals]} {
    return $fallback
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
  set best [lindex [lsort -real -index 0 [lmap item $arrivals {
    list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]
  }]] 0 1]
  return [list -clock $clock -reference_pin $best]
}
if {[info exists rxp_flat_blocks]} {
  set outside [rxp_top_reference clk $rxp_flat_blocks $outside]
}
# The flow's extraction clocks the tree about 3% faster than sign-off's at the
# slow corner, so the register that the budgets count from comes about 16 ps
# sooner there, and an input's path read up to 28 ps better in the flow than
# at sign-off (top run 37: scan_in[5] into u_slice0, +5.1 ps in the flow and
# -22.8 ps at sign-off). Once the tree stands, the flow's file asks that
# much more of every input's setup budget; the modes that sign-off times add
# nothing.
set flow_input_margin 0
if {$rxp_mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set flow_input_margin 28
}

# Payload in, on the west edge
set payload_inputs [get_ports -filter "direction == input" pl_*]
set_input_delay {*}$outside -max [expr {400 + $flow_input_margin}] $payload_inputs
set_input_delay {*}$outside -min 0 $payload_inputs
set_output_delay {*}$outside -max 400 [get_ports pl_ready]
set_output_delay {*}$outside -min 0 [get_ports pl_ready]

# Host writes out, on the east edge
set_output_delay {*}$outside -max 450 [get_ports -filter "direction == output" hw_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" hw_*]
set_input_delay {*}$outside -max [expr {450 + $flow_input_margin}] [get_ports hw_ready]
set_input_delay {*}$outside -min 0 [get_ports hw_ready]

# Descriptor requests out and completions in, in the middle of the east edge
set_output_delay {*}$outside -max 500 [get_ports -filter "direction == output" {dr_* cp_ready}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {dr_* cp_ready}]
set_input_delay {*}$outside -max [expr {500 + $flow_input_margin}] [get_ports -filter "direction == input" {cp_* dr_ready}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {cp_* dr_ready}]

# Status and test controls, static in operation, with the widest of the budgets
set_output_delay {*}$outside -max 500 [get_ports {st_drop_count* shift_phase}]
set_output_delay {*}$outside -min 0 [get_ports {st_drop_count* shift_phase}]
set_input_delay {*}$outside -max [expr {500 + $flow_input_margin}] [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# Scan data, against the core clock in every mode; the tester places shift
# data on the group's own edge, which comes at least 1 ns later.
set_input_delay {*}$outside -max [expr {500 + $flow_input_margin}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# In shift mode clk runs on only in the clock control, so that mode counts
# every input's budget from one of the clock control's registers, which the
# tree clocks about 17 ps ahead of the registers' mean at the fast corner
# (top run 31: ten inputs missed hold in shift by up to 5.8 ps after the
# flow had held them against the mean). The flow's file holds the inputs
# from such a register too, once the tree stands, so that its hold repair
# covers shift mode. Setup keeps the mean.
if {$rxp_mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set shift_reference [lindex [lsort [lmap pin [all_registers -edge_triggered -clock_pins] {
    if {![string match u_clock_control.* [get_full_name $pin]]} continue
    get_full_name $pin
  }]] 0]
  if {$shift_reference ne ""} {
    set_input_delay -clock clk -min 0 -reference_pin [get_pins $shift_reference] $clk_inputs
  }
}

# Test access port, sampled on the rising edge of tck; tdo changes on the
# falling edge.
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 4000 $tck_inputs
set_input_delay {*}$tck_outside -min 0 $tck_inputs
set_output_delay {*}$tck_outside -max 4000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# Asynchronous resets, each referred to the clock of the logic that it clears
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]

# EXCEPTIONS
# rst_n is asserted asynchronously and released through rxp_reset_sync, so it
# reaches only the synchronizer's clear pins. Its bound keeps the release
# within one clk cycle of the board's edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP asynchronously, in the tck domain, with the same bound.
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# tck and the core clock are asynchronous. They meet only at the first stages
# of rxp_sync: the BIST start bit into the core and the BIST status bits back
# into the TAP. Each crossing is bounded by one period of the capturing clock.
set start_sync [get_cells u_bist_control.u_start_sync.first_stage*]
set_max_delay 1000 -ignore_clock_latency -to $start_sync
set_false_path -hold -to $start_sync
set status_sync [get_cells u_tap.g_status_sync*.u_status_sync.first_stage*]
set_max_delay 20000 -ignore_clock_latency -to $status_sync
set_false_path -hold -to $status_sync

# Every scan flop takes scan_en as the clock control sampled it, and the
# clock control holds every group's clock off for the 8 clk edges after the
# one that sampled a change (assertions a_scan_en_hold_off_rise and
# a_scan_en_hold_off_fall in rxp_clock_control). The sampled copy so has 8
# cycles to reach the scan flops, the macros' enables and the slices. Its
# hold check stays at the launching edge. The cycles are counted in clk's
# periods (-start), because in shift mode the macros' enables end on a
# group's shift clock of five periods.
set scan_en_sample [get_cells u_clock_control.scan_en_sample*]
set_multicycle_path 8 -setup -start -from $scan_en_sample
set_multicycle_path 7 -hold -start -from $scan_en_sample

# Within the clock control the sampled copy feeds the hold-off itself, which
# must act at the next edge, so those paths keep one cycle.
set clock_control [get_cells u_clock_control.*]
set_multicycle_path 1 -setup -from $scan_en_sample -to $clock_control
set_multicycle_path 0 -hold -from $scan_en_sample -to $clock_control

if {$rxp_mode eq "flow"} {
  # test_mode is constant in every mode that sign-off times (case analysis in
  # the mode files), and stays free here only so that repair sees the logic of
  # both values. Its own paths cross the die to every slice, so they get four
  # cycles: still timed, but not worth repair.
  set_multicycle_path 4 -setup -from [get_ports test_mode]
  set_multicycle_path 3 -hold -from [get_ports test_mode]
}

