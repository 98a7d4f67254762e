# The mode files set rxp_mode before they source this file. Read alone, it is
# the flow's file: test_mode and scan_en stay free so that repair sees every
# mode at once.
if {![info exists rxp_mode]} {
  set rxp_mode flow
}

# CLOCK (ps, like every time here; loads are in fF)
# The top's clock control gives the slice one clk pulse in five in shift mode.
if {$rxp_mode eq "shift"} {
  set clk_period 5000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODES
switch $rxp_mode {
  func {
    # Functional mode holds both scan controls low.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode never shifts.
    set_case_analysis 0 [get_ports scan_en]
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
  }
}

# LOADS AND DRIVERS
set west_inputs [get_ports -filter "direction == input" pl_*]
set east_inputs [get_ports hw_ready]
set north_inputs [get_ports -filter "direction == input" {fl_* qr_* bist_* rst_n test_mode scan_en scan_in*}]
set west_outputs [get_ports pl_ready]
set east_outputs [get_ports -filter "direction == output" hw_*]
set north_outputs [get_ports -filter "direction == output" {fl_* qr_* bist_* st_* scan_out*}]

# Every slice input, clk too, is driven by a top register, a repair buffer or
# a buffer of the top's clock tree of at least this strength. The slice's
# abstract is written without these drivers: the timing model would count a
# driver into every arc of its pin (about 25 ps on clk), while the top times
# its own drivers into the model's pins.
if {![info exists rxp_abstract]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $west_inputs $east_inputs $north_inputs]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# West and east pins load a top register within about 30 um, north pins run
# along the channel to the register stage in the east column, about 80 um.
set_load 6 [concat $west_outputs $east_outputs]
set_load 15 $north_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Payload in and host writes out, to the top's port registers beside the west and east edges
set_input_delay {*}$outside -max 300 [concat $west_inputs $east_inputs]
set_input_delay {*}$outside -min 20 [concat $west_inputs $east_inputs]
set_output_delay {*}$outside -max 300 $east_outputs
set_output_delay {*}$outside -min 0 [concat $west_outputs $east_outputs]
# pl_ready passes through the top to its own port, which has 400 ps outside,
# with no register between. The slice leaves 50 ps more for the top's output
# buffer, its wire and the skew between the slice's and the top's registers
# (top run 27 missed by 37.9 ps with 300 here).
set_output_delay {*}$outside -max 450 $west_outputs

# Fill, reports, BIST, status, reset and scan, from and to the channel above the slice
set_input_delay {*}$outside -max 450 $north_inputs
set_input_delay {*}$outside -min 20 $north_inputs
set_output_delay {*}$outside -max 450 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# EXCEPTIONS
# The top's clock control holds every group's clock off for 8 clk cycles after
# scan_en changes (assertions a_scan_en_hold_off_rise and a_scan_en_hold_off_fall
# in rxp_clock_control), so scan_en has 8 cycles to reach the scan flops. Its
# hold check stays at the launching edge.
set_multicycle_path 8 -setup -from [get_ports scan_en]
set_multicycle_path 7 -hold -from [get_ports scan_en]
