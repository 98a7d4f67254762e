# FUNCTIONAL ECO ON THE ROUTED TOP
# The patch (ECO_PATCH_TCL, written by scripts/eco_cones.py) names the
# registers that go and come, the gates of the new cones, the compare points
# that take them, and the clock root of each new register. Its nets are
# either the database's own, by name, or new ones of the patch.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(REPAIR_OPTIONS_TCL)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
source $::env(ECO_PATCH_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set prefix $eco_prefix

# PATCH LIST
# Each cell that this session adds, removes or resizes, and each sink that
# it hangs on a net of the release, is written to this list as the change
# is made, one JSON object a line. The frozen check's exceptions are taken
# from it (scripts/eco_frozen.py), which refuses any change between the
# DEFs that the list does not name.
set patch_list [open $::env(RESULTS_DIR)/6_eco_patch_cells.jsonl w]
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc note {group args} {
  set fields [list "\"group\": \"$group\""]
  foreach {key value} $args {
    lappend fields "\"$key\": [json_string $value]"
  }
  puts $::patch_list "{[join $fields {, }]}"
}

set release_nets {}
foreach net [$block getNets] {
  dict set release_nets [$net getName] 1
}
proc note_sink {net inst reason} {
  if {[dict exists $::release_nets [$net getName]] || [dict exists $::before [$inst getName]]} {
    note clock net [$net getName] cell [$inst getName] reason $reason
  }
}

# Masters of every cell, before and after a repair
proc cell_masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc note_repair {masters reason} {
  set now [cell_masters]
  dict for {name master} $now {
    if {![dict exists $masters $name]} {
      note added cell $name master $master reason $reason
    } elseif {[dict get $masters $name] ne $master} {
      note resized cell $name master $master reason $reason
    }
  }
  dict for {name master} $masters {
    if {![dict exists $now $name]} {
      note removed cell $name master $master reason $reason
    }
  }
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# A patch of more than ECO_FULL_ROUTE new gates is routed anew as a whole:
# incremental routes of a trial patch of 8,400 gates took over 25 minutes
# and left violations in the channels, where a whole route of the top takes
# under a minute. Smaller patches are routed incrementally.
set full_route [expr {[llength $eco_cells] > $::env(ECO_FULL_ROUTE)}]
source $::env(FASTROUTE_TCL)
if {!$full_route} {
  global_route -start_incremental
}

# NAMES AND NETS
# The database keeps brackets inside a name escaped.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  return $net
}

set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set new_nets {}
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $name]
}

set added {}
proc add_inst {master_name name reason} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 983 "no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $::block $master [escaped $name]]
  lappend ::added [$inst getName]
  note added cell [$inst getName] master $master_name reason $reason
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${::prefix}[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

set ties 0
proc source_net {ref} {
  lassign $ref kind name pin
  switch $kind {
    net {
      set net [find_net $name]
      if {$net eq "NULL"} {
        utl::error FLW 984 "the database has no net $name"
      }
      return $net
    }
    new {
      return [new_net $name]
    }
    register {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 984 "the database has no register $name"
      }
      return [output_net $inst $pin]
    }
    const {
      set tie [add_inst [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}] "${::prefix}tie$::ties" \
        "tie of a constant input of a new cone"]
      set net [new_net "${::prefix}tie$::ties"]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      incr ::ties
      return $net
    }
  }
  utl::error FLW 984 "unknown source $ref"
}

# Buffers and delay cells between a scan output and the next scan input
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# The scan input or scan_out port that a flop's output reaches
proc next_link {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

proc relink {link net} {
  touch [$link getNet]
  $link disconnect
  $link connect $net
  touch $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# REMOVED REGISTERS
# A scan flop that goes hands its scan input's net on to the next link. A
# clock gate that goes takes the tree buffers under it along.
set removed_count 0
set removed_outputs {}
set emptied {}
foreach name $eco_removed {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 985 "the database has no register $name"
  }
  if {[is_scan_flop $inst]} {
    set scan_in [[$inst findITerm SI] getNet]
    foreach link [next_link [[$inst findITerm QN] getNet]] {
      relink $link $scan_in
    }
  }
  set gated NULL
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set removed_outputs $name [[$iterm getMTerm] getName] [$iterm getNet]
    } elseif {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend emptied [[$iterm getNet] getName]
    }
  }
  note removed cell [$inst getName] master [[$inst getMaster] getName] reason "register that the patched RTL drops"
  odb::dbInst_destroy $inst
  incr removed_count
  if {$gated ne "NULL"} {
    set nets [list $gated]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set sinks 0
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[is_buffer $load] && [[$iterm getMTerm] getName] eq "A"} {
          lappend nets [[$load findITerm Y] getNet]
          note removed cell [$load getName] master [[$load getMaster] getName] reason "tree buffer under a removed clock gate"
          odb::dbInst_destroy $load
        } elseif {[$iterm isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# A tree buffer whose registers all went stays placed on a leaf without
# sinks, which takes it out of the clock tree. The stage sweeps no clock
# buffer, so it is listed as idle.
foreach name [lsort -unique $emptied] {
  set net [find_net $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver NULL
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$driver ne "NULL" && $sinks == 0} {
    note idle net $name cell [$driver getName] reason "tree buffer left without sinks by the registers that the patch removed"
  }
}

# NEW REGISTERS
# Flops become scan flops as in the scan swap, unless SCAN_EXCLUDE names
# them. Clock gates and other registers keep their cell.
proc scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_new {}
foreach register $eco_registers {
  set name [dict get $register name]
  set master [dict get $register master]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive vt] && ![scan_excluded $name]} {
    set master SDF${edge}x${drive}_ASAP7_75t_$vt
    lappend scan_new $name
  } elseif {[regexp {^DFF} $master] && ![scan_excluded $name]} {
    utl::error FLW 986 "new register $name ($master) has no scan twin and is not excluded"
  }
  set inst [add_inst $master $name "register of the patched RTL"]
  # A register of another kind under the same name keeps the output nets
  # of the one that it replaces, which the unchanged cones read.
  set replaced [dict get $register replaces]
  foreach pin [dict get $register outputs] {
    if {$replaced ne "" && [dict exists $removed_outputs $replaced $pin]} {
      [$inst findITerm $pin] connect [dict get $removed_outputs $replaced $pin]
    }
    output_net $inst $pin
  }
}

# NEW GATES
foreach cell $eco_cells {
  set inst [add_inst [dict get $cell master] [dict get $cell name] "gate of a new cone"]
  dict for {pin ref} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 987 "[dict get $cell master] has no pin $pin"
    }
    attach $iterm [source_net $ref]
  }
}

# CHANGED POINTS
# A port keeps the buffer that drives it alone: its input takes the new
# cone instead.
set point_count 0
foreach point $eco_points {
  lassign [dict get $point point] kind name pin
  set net [source_net [dict get $point source]]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [escaped $name]]
    }
    set port_net [$bterm getNet]
    set target $bterm
    if {$port_net ne "NULL" && [llength [$port_net getITerms]] == 1} {
      set driver [lindex [$port_net getITerms] 0]
      if {[$driver isOutputSignal] && [is_buffer [$driver getInst]]} {
        set target [[$driver getInst] findITerm A]
      }
    }
    if {$target eq $bterm} {
      touch $port_net
      $bterm disconnect
      $bterm connect $net
      touch $net
    } else {
      attach $target $net
    }
  } else {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 988 "the database has no cell $name"
    }
    attach [$inst findITerm $pin] $net
  }
  incr point_count
}

# SWEEP
# Gates that drive nothing go, and then those that only fed them. Registers,
# clock gates and tree buffers, taps, macros, slices, ties, cells on a port
# and cells kept by dont_touch stay. The sweep runs once the points have
# their cones, so that the old cones leave room for the new cells, and again
# after the scan links.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]
      || [regexp {^(TAPCELL|FILLER|DECAP|TIE|DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

proc sweep {} {
  set count 0
  set candidates [lmap inst [$::block getInsts] {$inst getName}]
  while {[llength $candidates]} {
    set next {}
    foreach name [lsort -unique $candidates] {
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || ![sweepable $inst]} {
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          touch $net
          if {[$iterm isInputSignal]} {
            lappend inputs $net
          }
        }
      }
      note removed cell $name master [[$inst getMaster] getName] reason "gate that drives nothing once the patch is in"
      odb::dbInst_destroy $inst
      dict unset ::before $name
      incr count
      foreach net $inputs {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend next [[$iterm getInst] getName]
          }
        }
      }
    }
    set candidates $next
  }
  return $count
}

set swept [sweep]

# PLACEMENT
# Each new cell starts at the mean of the drivers of its inputs and the
# loads of its outputs, skipping clocks and nets of more than 24 pins. New
# neighbours count from the second of a few rounds, once they have a place.
# Legalizing then moves new cells only.
set core [$block getCoreArea]
set placed {}
foreach inst [lmap name $added {find_inst $name}] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    dict set placed $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}] 0]
  }
}
proc pin_place {iterm round} {
  set inst [$iterm getInst]
  if {[dict exists $::placed $inst]} {
    lassign [dict get $::placed $inst] x y ready
    return [expr {$round > 1 && $ready ? [list $x $y] : ""}]
  }
  return [center $inst]
}
foreach round {1 2 3 4 5 6 7 8} {
  dict for {inst where} $placed {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
          || [llength [$net getITerms]] + [llength [$net getBTerms]] > 24} {
        continue
      }
      set output [$iterm isOutputSignal]
      set places {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [$other isOutputSignal] != $output} {
          lappend places [pin_place $other $round]
        }
      }
      foreach bterm [$net getBTerms] {
        if {($output && [$bterm getIoType] ne "INPUT") || (!$output && [$bterm getIoType] eq "INPUT")} {
          set box [$bterm getBBox]
          lappend places [list [$box xMin] [$box yMin]]
        }
      }
      foreach place $places {
        if {$place ne ""} {
          lassign $place other_x other_y
          set sum_x [expr {$sum_x + $other_x}]
          set sum_y [expr {$sum_y + $other_y}]
          incr weight
        }
      }
    }
    if {$weight} {
      dict set placed $inst [list [expr {int($sum_x / $weight)}] [expr {int($sum_y / $weight)}] 1]
    }
  }
}
dict for {inst where} $placed {
  lassign $where x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The means crowd the new cells around the cones that they replace, which
# left a trial patch of 10,000 cells with 497% of the routing capacity there.
# The new cells are spread by the global placer to ECO_PLACE_DENSITY, with
# every released cell locked. Spread to 0.75 alone, they still crowded the
# channel between two slices, and the router took 27 minutes and left 73
# violations: the placer also looks at routes, and each new cell counts one
# site of room on either side.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -incremental -routability_driven -density $::env(ECO_PLACE_DENSITY) -pad_left 2 -pad_right 2
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CLOCKS
# Each register that joins a clock takes a leaf net of the same root (a
# clock gate or the clock port) near it. Leaves hold at most ECO_LEAF_SINKS
# sinks. New leaf buffers are of the kind of the leaves beside them, or of
# ECO_LEAF_BUFFER under a new clock gate.
proc clock_root {net} {
  if {[dict exists $::roots [$net getName]]} {
    return [dict get $::roots [$net getName]]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [list gate [$inst getName]]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set input [[$inst findITerm A] getNet]
      set root [expr {$input eq "NULL" ? "" : [clock_root $input]}]
    }
  }
  dict set ::roots [$net getName] $root
  return $root
}

set roots {}
set is_added {}
foreach name $added {
  dict set is_added $name 1
}
# Sinks of each root, as lists of places and leaf nets
set sink_x {}
set sink_y {}
set sink_net {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [dict exists $is_added [$inst getName]]} {
    continue
  }
  set root [clock_root [$clock getNet]]
  if {$root ne ""} {
    lassign [center $inst] x y
    dict lappend sink_x $root $x
    dict lappend sink_y $root $y
    dict lappend sink_net $root [$clock getNet]
  }
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# NEW CLOCK GATES
# The registers behind a new clock gate are cut into groups of at most
# ECO_LEAF_SINKS in bands of 10 um, each group on a leaf buffer at its
# middle, and the gate stands in the middle of its buffers, as the tree
# builder lays out a gated branch. Its own clock pin then joins the tree
# like any new register.
set new_gates {}
foreach register $eco_registers {
  if {[dict get $register kind] eq "gate"} {
    dict set new_gates [dict get $register name] {}
  }
}
set leaf_buffers 0
set later {}
foreach clock $eco_clocks {
  lassign [dict get $clock root] kind root_name
  if {$kind eq "gate" && [dict exists $new_gates $root_name]} {
    lassign [center [find_inst [dict get $clock register]]] x y
    dict lappend new_gates $root_name [list [expr {$y / (10 * $units)}] $x $y [dict get $clock register]]
  } else {
    lappend later $clock
  }
}
dict for {gate_name sinks} $new_gates {
  if {![llength $sinks]} {
    continue
  }
  set gate [find_inst $gate_name]
  set sinks [lsort -integer -index 0 [lsort -integer -index 1 $sinks]]
  set groups [expr {([llength $sinks] + $::env(ECO_LEAF_SINKS) - 1) / $::env(ECO_LEAF_SINKS)}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  set gate_x 0
  set gate_y 0
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member band x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set buffer [add_inst $::env(ECO_LEAF_BUFFER) "${prefix}clkbuf_$leaf_buffers" "leaf buffer under a new clock gate"]
    set leaf [odb::dbNet_create $block "${prefix}clknet_$leaf_buffers"]
    $leaf setSigType CLOCK
    set parent [output_net $gate GCLK]
    $parent setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    note_sink $parent $buffer "leaf buffer under a new clock gate"
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
    foreach member $members {
      set register [find_inst [lindex $member 3]]
      attach [$register findITerm CLK] $leaf
      note_sink $leaf $register "register under a new clock gate"
    }
    incr gate_x $x
    incr gate_y $y
  }
  $gate setLocation [expr {$gate_x / $groups}] [expr {$gate_y / $groups}]
}

# A register takes the leaf of one of the eight sinks of its root nearest
# to it, within 10 um of the nearest, where that leaf has room. The others
# are cut into groups as above, each on a new leaf buffer at its middle,
# hung on the parent of one of the four leaves nearest to it, the one whose
# parent has the fewest sinks, so that new leaves spread over the tree's
# last level.
proc nearest_leaves {root x y count} {
  set nearest {}
  if {[dict exists $::sink_net $root]} {
    foreach sx [dict get $::sink_x $root] sy [dict get $::sink_y $root] net [dict get $::sink_net $root] {
      lappend nearest [list [expr {abs($sx - $x) + abs($sy - $y)}] $net]
    }
  }
  return [lrange [lsort -integer -index 0 $nearest] 0 [expr {$count - 1}]]
}

proc root_key {kind root_name} {
  if {$kind eq "gate" && [find_inst $root_name] ne "NULL"} {
    return [list gate [[find_inst $root_name] getName]]
  }
  return [list $kind [escaped $root_name]]
}

set pending {}
foreach clock $later {
  set inst [find_inst [dict get $clock register]]
  lassign [dict get $clock root] kind root_name
  set root [root_key $kind $root_name]
  lassign [center $inst] x y
  set leaf ""
  set nearest [nearest_leaves $root $x $y 8]
  foreach entry $nearest {
    lassign $entry distance net
    if {$distance > [lindex $nearest 0 0] + 10 * $units} {
      break
    }
    if {[sink_count $net] < $::env(ECO_LEAF_SINKS)} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    dict lappend pending [list $kind $root_name] [list [expr {$y / (10 * $units)}] $x $y [dict get $clock register]]
    continue
  }
  $leaf setSigType CLOCK
  attach [$inst findITerm CLK] $leaf
  note_sink $leaf $inst "new register on a leaf of its root nearby with room for it"
}

dict for {root_id sinks} $pending {
  lassign $root_id kind root_name
  set root [root_key $kind $root_name]
  set sinks [lsort -integer -index 0 [lsort -integer -index 1 $sinks]]
  set groups [expr {([llength $sinks] + $::env(ECO_LEAF_SINKS) - 1) / $::env(ECO_LEAF_SINKS)}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set parent ""
    set seen {}
    foreach entry [nearest_leaves $root $x $y 64] {
      set net [lindex $entry 1]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set driver [driver_of $net]
      if {$driver ne "" && [is_buffer $driver]} {
        set candidate [[$driver findITerm A] getNet]
        if {$parent eq "" || [sink_count $candidate] < [sink_count $parent]} {
          set parent $candidate
          set master [[$driver getMaster] getName]
        }
      }
      if {[dict size $seen] >= 4} {
        break
      }
    }
    if {$parent eq ""} {
      set master $::env(ECO_LEAF_BUFFER)
      if {$kind eq "gate"} {
        set parent [output_net [find_inst $root_name] GCLK]
      } elseif {$kind eq "port"} {
        set parent [[$block findBTerm $root_name] getNet]
      } else {
        utl::error FLW 989 "no clock tree for the root $root_id"
      }
    }
    set buffer [add_inst $master "${prefix}clkbuf_$leaf_buffers" "leaf buffer of new registers without a leaf nearby"]
    set leaf [odb::dbNet_create $block "${prefix}clknet_$leaf_buffers"]
    $leaf setSigType CLOCK
    $parent setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    note_sink $parent $buffer "new leaf buffer on the parent of a leaf nearby"
    touch $parent
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
    foreach member $members {
      set register [find_inst [lindex $member 3]]
      attach [$register findITerm CLK] $leaf
      note_sink $leaf $register "new register on a new leaf"
    }
  }
}

# SCAN
# A new scan flop takes the scan enable of the nearest scan flop, and goes
# into the chain of the nearest scan flop whose chain has room, right after
# it. Removed flops have already left their chains.
set chain_of {}
set chain_length {}
set flop_x {}
set flop_y {}
set flop_names {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[[expr {$::env(SCAN_PORT_OFFSET) + $chain}]\]"]
  set links [next_link [$port getNet]]
  set length 0
  while {[llength $links] == 1 && [string match *dbITerm* [lindex $links 0]]} {
    set flop [[lindex $links 0] getInst]
    if {[dict exists $chain_of [$flop getName]]} {
      utl::error FLW 990 "chain $chain reaches [$flop getName] twice"
    }
    dict set chain_of [$flop getName] $chain
    lassign [center $flop] x y
    lappend flop_x $x
    lappend flop_y $y
    lappend flop_names [$flop getName]
    incr length
    set links [next_link [[$flop findITerm QN] getNet]]
  }
  set room($chain) [expr {$length < $::env(SCAN_CHAIN_LENGTH)}]
  dict set chain_length $chain $length
}

set stitched 0
foreach name $scan_new {
  set inst [find_inst $name]
  lassign [center $inst] x y
  set best ""
  foreach fx $flop_x fy $flop_y flop_name $flop_names {
    if {!$room([dict get $chain_of $flop_name])} {
      continue
    }
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop_name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 990 "no chain has room for $name"
  }
  set best [$block findInst $best]
  attach [$inst findITerm SE] [[$best findITerm SE] getNet]
  set links [next_link [[$best findITerm QN] getNet]]
  attach [$inst findITerm SI] [[$best findITerm QN] getNet]
  set output [output_net $inst QN]
  foreach link $links {
    relink $link $output
  }
  set chain [dict get $chain_of [$best getName]]
  dict set chain_of [$inst getName] $chain
  dict incr chain_length $chain
  set room($chain) [expr {[dict get $chain_length $chain] < $::env(SCAN_CHAIN_LENGTH)}]
  lappend flop_x $x
  lappend flop_y $y
  lappend flop_names [$inst getName]
  incr stitched
}

incr swept [sweep]

# Nets left without pins go, and no net that the patch touched may be read
# without a driver.
set undriven {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers + $loads == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  } elseif {$loads && !$drivers} {
    lappend undriven $name
  }
}
if {[llength $undriven]} {
  utl::error FLW 991 "[llength $undriven] nets are read and not driven, such as [lrange $undriven 0 4]"
}
utl::info FLW 992 "eco patch: $removed_count registers removed, [llength $eco_registers] registers and [llength $eco_cells] gates added, $ties ties, $leaf_buffers leaf buffers, $point_count points reconnected, $stitched flops stitched, $swept gates swept"

proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before $name]
        && [dict get $::before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net whose pins changed, and of every net on a new,
# resized or moved cell, go, so that the router routes them again.
proc take_up_wires {} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [dict get $::before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  set ::touched {}
  return $count
}

# An incremental route can stop on a pin without an access point on a net
# that the patch did not touch (DRT-1231): that net's wires go too, and the
# route runs again. A route that ends with violations goes on from its own
# wires, at most twice more.
proc violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

proc route {report} {
  if {[catch {detailed_route -output_drc $report -verbose 1} message]} {
    if {![string match *1231* $message]} {
      error $message
    }
    foreach name [regexp -all -inline {[^\s,]+} $message] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $report -verbose 1
  }
  for {set again 0} {$again < 2 && [violations $report] > 0} {incr again} {
    utl::info FLW 999 "eco patch: [violations $report] violations left, routing again"
    detailed_route -output_drc $report -verbose 1
  }
}

# FIRST REPAIR
# The new cones come with the sizes that synthesis gave them for ideal
# wires. Before they are routed, they are repaired on estimates from the
# placement: slew and load, then setup. The release's cells are held by
# dont_touch meanwhile, since the estimates would have the repair resize
# and buffer routed nets all over the top (24,122 nets rerouted in a trial).
# The constraints are read with the tree built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
legalize
estimate_parasitics -placement
utl::info FLW 997 [format "eco patch: worst setup slack %.1f ps, worst hold slack %.1f ps on the placement" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set masters [cell_masters]
repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -repair_tns 100
foreach inst $held {
  $inst setDoNotTouch 0
}
legalize
note_repair $masters "first repair of the new cones on the placement"
utl::info FLW 998 [format "eco patch: worst setup slack %.1f ps after the first repair" [sta::worst_slack -max]]
if {$full_route} {
  set changed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  set ::touched {}
  global_route -congestion_iterations 30 -verbose
} else {
  set changed [take_up_wires]
  global_route -end_incremental
}
route $::env(ECO_DRC_REPORT)
utl::info FLW 993 "eco patch: routed, wires of $changed nets taken up"

# TIMING REPAIR
# The patched layout is extracted and repaired as the routed repair of the
# flow does: slew and load, then setup and hold with the routed repair's
# margins at both corners, the new cells legalized and their nets routed
# again.
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco_patch.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_eco_patch.spef
  }
}
extract
set slack_before [list [sta::worst_slack -max] [sta::worst_slack -min]]
utl::info FLW 994 [format "eco patch: worst setup slack %.1f ps, worst hold slack %.1f ps before repair" {*}$slack_before]

foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set count_before [llength [$block getInsts]]
set masters [cell_masters]
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_ECO_SLEW_MARGIN)
repair_timing -setup -hold -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) \
  -repair_tns 100 {*}$hold_options
repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_ECO_SLEW_MARGIN)
legalize
note_repair $masters "repair of the routed patch at both corners"
set changed [take_up_wires]
global_route -end_incremental
route $::env(ECO_DRC_REPORT)
utl::info FLW 995 "eco patch: repair added [expr {[llength [$block getInsts]] - $count_before}] cells, wires of $changed nets taken up"

extract
utl::info FLW 996 [format "eco patch: worst setup slack %.1f ps, worst hold slack %.1f ps after repair" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# CONSTRAINTS
# The stage's constraints count port budgets from registers that the tree
# put at the mean clock arrival, by name. The release's may be gone, so they
# are written from the patched top, for the port repair and final stage.
foreach name {5_route.sdc 6_1_fill.sdc} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$name
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $patch_list
write_db $::env(ECO_OUTPUT)
