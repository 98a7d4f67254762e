set block [ord::get_db_block]
set db [ord::get_db]

proc scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 910 "no scan_en port"
}
set scan_en_port_net [$scan_en_port getNet]
if {$scan_en_port_net eq "NULL"} {
  set scan_en_port_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_port_net
}

# SCAN ENABLE TREE
# The scan flops take scan_en through a buffer of their own. The tree that
# repair builds on their thousands of pins then stays off the logic that
# reads scan_en within the cycle, such as the clock control's hold-off. Where
# the level samples scan_en first, the buffer takes the sampled copy from the
# net of the pin that SCAN_ENABLE_SOURCE names.
set scan_en_source $scan_en_port_net
if {[info exists ::env(SCAN_ENABLE_SOURCE)] && $::env(SCAN_ENABLE_SOURCE) ne ""} {
  lassign [split $::env(SCAN_ENABLE_SOURCE) /] source_inst source_pin
  set source_iterm NULL
  set inst [$block findInst $source_inst]
  if {$inst ne "NULL"} {
    set source_iterm [$inst findITerm $source_pin]
  }
  if {$source_iterm eq "NULL" || [$source_iterm getNet] eq "NULL"} {
    utl::error FLW 912 "no net on $::env(SCAN_ENABLE_SOURCE)"
  }
  set scan_en_source [$source_iterm getNet]
}
set scan_en [odb::dbNet_create $block scan_en_flops]
set scan_en_buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_ENABLE_BUFFER)] scan_en_flops_buffer]
[$scan_en_buffer findITerm A] connect $scan_en_source
[$scan_en_buffer findITerm Y] connect $scan_en
$scan_en_buffer setDoNotTouch 1

# Logic that reads the scan_en port itself, such as the slice's macro gating
# (test_mode & scan_en), takes it through an input buffer of its own, because
# every port must meet a buffer before logic. The flow's port buffering left
# the slice's gate on the port net beside the buffer above (slice run 19).
if {$scan_en_source eq $scan_en_port_net} {
  set logic_iterms {}
  foreach iterm [$scan_en_port_net getITerms] {
    if {[[$iterm getInst] getName] ne [$scan_en_buffer getName]} {
      lappend logic_iterms $iterm
    }
  }
  if {[llength $logic_iterms]} {
    set scan_en_logic [odb::dbNet_create $block scan_en_logic]
    foreach iterm $logic_iterms {
      $iterm disconnect
      $iterm connect $scan_en_logic
    }
    set input_buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_ENABLE_BUFFER)] scan_en_input_buffer]
    [$input_buffer findITerm A] connect $scan_en_port_net
    [$input_buffer findITerm Y] connect $scan_en_logic
    $input_buffer setDoNotTouch 1
    utl::info FLW 914 "scan_en: [llength $logic_iterms] logic pins take the port through scan_en_input_buffer"
  }
}

set swapped 0
set excluded 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[regexp {^DFF} $master_name] && ![scan_excluded [$inst getName]]} {
      lappend plain "[$inst getName] ($master_name)"
    }
    continue
  }
  if {[scan_excluded [$inst getName]]} {
    incr excluded
    continue
  }

  # CONNECTIONS
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]

  # SWAP
  # SDFH and SDFL have the QN function of DFFHQN and DFFLQN on the D path. SI
  # stays open until the chains are stitched after the first placement.
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan twin of $master_name"
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# Flops of any other kind, such as those with an asynchronous reset, have no
# scan twin: they must be listed in SCAN_EXCLUDE.
if {[llength $plain]} {
  utl::error FLW 912 "[llength $plain] flops have no scan twin and are not excluded: [lrange $plain 0 9]"
}
utl::info FLW 913 "scan swap: $swapped flops swapped, $excluded excluded"
