set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LENGTH)
set port_offset $::env(SCAN_PORT_OFFSET)

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  utl::error FLW 920 "no scan flops to stitch"
}
if {$flop_count > $chain_count * $chain_limit} {
  utl::error FLW 921 "$flop_count scan flops do not fit $chain_count chains of $chain_limit"
}

# ORDER BY STRIP
# The die is cut into one strip a chain, west to east, each with an equal
# share of the flops. A chain runs south down the west half of its strip and
# back north up the east half, so that both of its ends lie near the scan
# pins on the north edge.
set flops [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]
  lappend chains [concat $down $up]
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
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$port_offset + $chain}]
  set previous [port_net $block "scan_in\[$port\]"]
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 2]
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
utl::info FLW 923 "scan stitch: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
