source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LENGTH)
set port_offset $::env(SCAN_PORT_OFFSET)

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  utl::error FLW 920 "no scan flops to stitch"
}
if {$flop_count > $chain_count * $chain_limit} {
  utl::error FLW 921 "$flop_count scan flops do not fit $chain_count chains of $chain_limit"
}

# PIN GROUPS
# The chains whose scan_in pins share a stretch of the plan form a group,
# anchored at the middle of that stretch, with the edge's inward direction.
set die [$block getDieArea]
set groups {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port "scan_in\[[expr {$port_offset + $chain}]\]"
  set found 0
  foreach edge $floorplan_pin_edges {
    lassign $edge side patterns start end
    set listed [lmap pattern $patterns {
      expr {[regexp {\[\d+\]$} $pattern] ? $pattern eq $port : [string match $pattern $port]}
    }]
    if {1 ni $listed} {
      continue
    }
    set middle [expr {round(($start + $end) / 2.0 * $units)}]
    switch $side {
      west { set anchor [list [$die xMin] $middle 1 0] }
      east { set anchor [list [$die xMax] $middle -1 0] }
      south { set anchor [list $middle [$die yMin] 0 1] }
      north { set anchor [list $middle [$die yMax] 0 -1] }
    }
    dict lappend groups $anchor $chain
    set found 1
    break
  }
  if {!$found} {
    utl::error FLW 924 "$port is on no edge of the floorplan plan"
  }
}

# SHARE OF EACH GROUP
# Each group takes flops in proportion to its chains. Flops that lie much
# closer to one group than to any other choose first.
set anchors [dict keys $groups]
set room {}
set members {}
foreach anchor $anchors {
  set share [expr {($flop_count * [llength [dict get $groups $anchor]] + $chain_count - 1) / $chain_count}]
  dict set room $anchor $share
  dict set members $anchor {}
}
set choices {}
foreach flop $flops {
  lassign $flop x y
  set distances {}
  foreach anchor $anchors {
    lassign $anchor ax ay
    lappend distances [list [expr {abs($x - $ax) + abs($y - $ay)}] $anchor]
  }
  set distances [lsort -integer -index 0 $distances]
  set regret 0
  if {[llength $distances] > 1} {
    set regret [expr {[lindex $distances 1 0] - [lindex $distances 0 0]}]
  }
  lappend choices [list $regret $flop [lmap entry $distances {lindex $entry 1}]]
}
foreach choice [lsort -integer -decreasing -index 0 $choices] {
  lassign $choice regret flop order
  foreach anchor $order {
    if {[dict get $room $anchor] > 0} {
      dict lappend members $anchor $flop
      dict incr room $anchor -1
      break
    }
  }
}

# ORDER WITHIN A GROUP
# The group's flops are cut into one wedge a chain by their bearing from the
# anchor. A chain runs out along one half of its wedge and back along the
# other, so that both of its ends lie near its pins. Each half is walked in
# bands of distance, alternately left and right, to keep the links short.
# Within a band the flops behind one clock gate follow each other: the
# two-entry host-write stages put the flops of two gates side by side, and a
# chain that went back and forth between them took 2,206 hold buffers at
# the top (top run 29).
set band [expr {2.0 * $units}]
proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return ""
}

proc order_half {flops anchor band outward} {
  lassign $anchor ax ay nx ny
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set dx [expr {$x - $ax}]
    set dy [expr {$y - $ay}]
    set level [expr {int(hypot($dx, $dy) / $band)}]
    set bearing [expr {atan2(-$ny * $dx + $nx * $dy, $nx * $dx + $ny * $dy)}]
    if {$level % 2} {
      set bearing [expr {-$bearing}]
    }
    lappend keyed [list $level $bearing $flop [clock_net $inst]]
  }
  # lsort is stable, so the bearing order holds within each gate's flops and
  # the gates' order within each band.
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -index 3 $keyed]
  if {$outward} {
    set keyed [lsort -integer -index 0 $keyed]
  } else {
    set keyed [lsort -integer -decreasing -index 0 $keyed]
  }
  return [lmap entry $keyed {lindex $entry 2}]
}

set chains [lrepeat $chain_count {}]
foreach anchor $anchors {
  lassign $anchor ax ay nx ny
  set group_chains [dict get $groups $anchor]
  set wedges [llength $group_chains]

  # The flops nearest the anchor are kept for the ends of the chains, two a
  # chain, so that every chain starts and ends beside its pins however far
  # its wedge reaches.
  set keyed {}
  foreach flop [dict get $members $anchor] {
    lassign $flop x y
    set dx [expr {$x - $ax}]
    set dy [expr {$y - $ay}]
    lappend keyed [list [expr {hypot($dx, $dy)}] [expr {atan2(-$ny * $dx + $nx * $dy, $nx * $dx + $ny * $dy)}] $flop]
  }
  if {[llength $keyed] < 2 * $wedges} {
    utl::error FLW 925 "[llength $keyed] flops are too few for the ends of $wedges chains"
  }
  set keyed [lsort -real -index 0 $keyed]
  set ends [lsort -real -index 1 [lrange $keyed 0 [expr {2 * $wedges - 1}]]]
  set sorted [lmap entry [lsort -real -index 1 [lrange $keyed [expr {2 * $wedges}] end]] {lindex $entry 2}]

  set count [llength $sorted]
  for {set wedge 0} {$wedge < $wedges} {incr wedge} {
    set first [expr {$wedge * $count / $wedges}]
    set last [expr {($wedge + 1) * $count / $wedges - 1}]
    set members_of_wedge [lrange $sorted $first $last]
    set half [expr {[llength $members_of_wedge] / 2}]
    set out [order_half [lrange $members_of_wedge 0 [expr {$half - 1}]] $anchor $band 1]
    set back [order_half [lrange $members_of_wedge $half end] $anchor $band 0]
    set start [lindex $ends [expr {2 * $wedge}] 2]
    set end [lindex $ends [expr {2 * $wedge + 1}] 2]
    lset chains [lindex $group_chains $wedge] [concat [list $start] $out $back [list $end]]
  }
}

# Drivers that only fed a port that the stitch takes over, such as the tie
# cell and buffer of a scan output held low in the RTL, are removed.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 922 "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# STITCH
set lengths {}
set wire 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$port_offset + $chain}]
  set previous [port_net $block "scan_in\[$port\]"]
  set last_x {}
  foreach flop [lindex $chains $chain] {
    lassign $flop x y inst
    if {$last_x ne ""} {
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $block $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_out eq "NULL"} {
    utl::error FLW 922 "no port scan_out\[$port\]"
  }
  set held [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$held ne "NULL"} {
    remove_dead_drivers $held
  }
  lappend lengths [llength [lindex $chains $chain]]
}
utl::info FLW 923 "scan stitch: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], [llength $anchors] pin groups, [format %.0f [expr {$wire / $units}]] um between flops"
