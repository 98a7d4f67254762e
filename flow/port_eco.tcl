# PORT REPAIR IN SIGN-OFF'S MODES
# The flow's constraints time every mode at once and count each port's
# budget from the registers' mean clock arrival. Sign-off's modes count them
# from other registers: in shift mode from a clock-control register clocked
# after the mean at the fast corner, so that the scan outputs of the top's
# last chain flops kept up to 1.9 ps less hold than the flow had given them
# (top run 42). Timed alone in this timer on sign-off's extraction, the top
# also read pl_ready[0] 7.4 ps short of its setup budget in func mode at
# the slow corner. Each session here times one mode at one corner on the
# routed database, repairs the ends that lie within its margin, and routes
# what the repair changed. A last session times the flow's own constraints
# (mode flow), which ask 28 ps more of every input and count every budget
# from the registers' mean, because the final stage's check reads those.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(REPAIR_OPTIONS_TCL)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

# EXTRACTION AND MODE
# ECO_PARASITICS names the extraction that the session times: "own", the
# router's extraction of its database, or "def", OpenROAD's extraction of
# the database written as DEF, with the kit's cut resistances, as sign-off's
# timing reads the layout (flow/extract_def.tcl). The router's reading is
# lighter on the top's clock nets: on top run 50 it read the input ends
# that missed hold at FF 11.7 ps better on average than sign-off, and up to
# 22.8 ps. Each corner of the session reads the same parasitics, since the
# kit has one set of extraction rules.
set spef $::env(RESULTS_DIR)/6_eco_$::env(ECO_NAME).spef
proc eco_parasitics {spef} {
  if {$::env(ECO_PARASITICS) in {def flat}} {
    set def [file rootname $spef].def
    write_def $def
    set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    file delete -force $spef
    if {[catch {exec openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit \
                  $::env(PROJECT_ROOT)/flow/extract_def.tcl > [file rootname $spef]_extract.log 2>@1} error]
        || ![file exists $spef]} {
      utl::error FLW 992 "extraction of $def failed: $error (see [file rootname $spef]_extract.log)"
    }
  } elseif {$::env(ECO_PARASITICS) eq "own"} {
    if {![info exists ::eco_rcx_corner]} {
      define_process_corner -ext_model_index 0 X
      set ::eco_rcx_corner 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  } else {
    utl::error FLW 993 "ECO_PARASITICS is $::env(ECO_PARASITICS), not own, def or flat"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_parasitics $spef
set ::clock_tree_built 1
# "flat" times as the own check flat-timing does: on the same extraction as
# "def", with the port budgets counted from the top's register nearest the
# mean of the top's own registers (constraints/rxp_top.sdc). In shift mode
# that is a clock-control register, clocked about 68 ps after the top's
# host-write registers at FF in top run 50, so that the check read 767
# output ends short of hold there (worst -34.9 ps) where sign-off's reading
# met.
if {$::env(ECO_PARASITICS) eq "flat"} {
  set rxp_flat_blocks {}
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set kind $::env(ECO_CHECK)
set margin $::env(ECO_MARGIN)
# Output ports may be held to a hold budget ECO_PORT_HOLD ps stricter than
# the mode's, and only the ends that then miss are repaired.
if {$::env(ECO_PORT_HOLD) != 0} {
  set_output_delay {*}$outside -min [expr {-$::env(ECO_PORT_HOLD)}] $clk_outputs
}
set path_delay [expr {$kind eq "setup" ? "max" : "min"}]
proc eco_report {label} {
  upvar path_delay path_delay margin margin
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 1000 -slack_max $margin]
  utl::info FLW 980 "port repair $::env(ECO_NAME), $label: worst $::env(ECO_CHECK) slack [format %.1f [sta::worst_slack -$path_delay]] ps, [llength $ends] ends within $margin ps"
  foreach path [lrange $ends 0 19] {
    puts [format "  %7.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return [llength $ends]
}
if {[eco_report before] == 0} {
  write_db $::env(ECO_OUTPUT)
  exit
}

# REPAIR
# Only new, moved and resized cells may move.
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {$kind eq "setup"} {
  # The gates between a slice's pin and a port stand on a straight line
  # between the two. The OR-AND gate of pl_ready[0] stood 41 um off that
  # line, beside the other registers that it reads, which have slack.
  foreach path [find_timing_paths -to $clk_outputs -path_delay max -group_path_count 20 -slack_max $margin] {
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    set start [lsearch -all -regexp [lmap pin $pins {get_full_name $pin}] {^u_slice[0-9]+/}]
    if {![llength $start]} {
      continue
    }
    set cells {}
    foreach pin [lrange $pins [expr {[lindex $start end] + 1}] end] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    set from [[$block findITerm [get_full_name [lindex $pins [lindex $start end]]]] getBBox]
    set to [[$block findBTerm [get_full_name [lindex $pins end]]] getBBox]
    set x0 [$from xMin]; set y0 [$from yMin]
    set x1 [$to xMin]; set y1 [$to yMin]
    # Only a gate more than ECO_DETOUR um off the line moves, to its foot
    # on the line. Gates near the line stay, since moving them lengthens
    # their other inputs for nothing.
    set length2 [expr {max(1.0, double($x1 - $x0) ** 2 + double($y1 - $y0) ** 2)}]
    set detour [expr {$::env(ECO_DETOUR) * [$block getDbUnitsPerMicron]}]
    foreach inst $cells {
      lassign [$inst getLocation] x y
      set share [expr {max(0.0, min(1.0, (($x - $x0) * ($x1 - $x0) + ($y - $y0) * ($y1 - $y0)) / $length2))}]
      set foot_x [expr {$x0 + ($x1 - $x0) * $share}]
      set foot_y [expr {$y0 + ($y1 - $y0) * $share}]
      set distance [expr {hypot($x - $foot_x, $y - $foot_y)}]
      if {$distance <= $detour} {
        continue
      }
      $inst setLocation [expr {int($foot_x)}] [expr {int($foot_y)}]
      $inst setPlacementStatus PLACED
      utl::info FLW 982 [format "port repair: %s moved %.1f um onto the line to %s" [$inst getName] \
        [expr {$distance / [$block getDbUnitsPerMicron]}] [get_full_name [lindex $pins end]]]
    }
  }
  port_setup_options
  repair_timing -setup -setup_margin $margin
} else {
  # With the slow corner loaded beside the fast one, hold repair keeps
  # ECO_SETUP_MARGIN ps of setup slack there, for the flow's constraints,
  # which ask 28 ps more of every input, and for the flow's own extraction,
  # which reads those paths up to 26 ps shorter of setup than this one. With
  # no margin it sized a buffer on cp_valid's path to u_prefetch.completed
  # down from BUFx10 to BUFx2 for hold at the fast corner, which left 37 ps
  # of setup here and -18.0 ps in the flow's final check.
  if {[llength $::env(CORNERS)] > 1} {
    set hold_options $guarded_hold_options
  }
  repair_timing -hold -hold_margin $margin -setup_margin $::env(ECO_SETUP_MARGIN) {*}$hold_options
}
set locked {}
repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_ECO_SLEW_MARGIN)

# PORT BUFFERS
# Every input port must meet a buffer before logic. A hold repair that
# rebuffers a port's net can leave one load on the port itself: in top run
# 49 the reset synchronizer's first flop took rst_n straight from the port,
# beside a hold buffer that drove the rest. Such loads move behind a buffer
# of their own, placed at the first of them; clock ports are left alone.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]
      || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(BUF|HB)} [$master getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set name port_buffer_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 983 "port repair: [llength $loads] logic pins of [$bterm getName] moved behind $name"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
utl::info FLW 981 "port repair $::env(ECO_NAME): [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, wires of $changed nets taken up"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_$::env(ECO_NAME)_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_parasitics $spef
eco_report after
write_db $::env(ECO_OUTPUT)
