source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]

# GROUP MACROS BY MASTER
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] [$inst getName]
  }
}

set slots {}
foreach slot $floorplan_macro_slots {
  dict lappend slots [lindex $slot 0] [lrange $slot 1 end]
}

# PLACE
# Each master's instances take its slots in the order of their names.
foreach master [lsort [dict keys $slots]] {
  set names {}
  if {[dict exists $macros $master]} {
    set names [lsort -dictionary [dict get $macros $master]]
  }
  set places [dict get $slots $master]
  if {[llength $names] != [llength $places]} {
    utl::error FLW 901 "$master: [llength $names] instances for [llength $places] slots"
  }
  foreach name $names place $places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
}

foreach master [dict keys $macros] {
  if {![dict exists $slots $master]} {
    utl::error FLW 902 "$master has no slot in the floorplan plan"
  }
}

# PIN GUARDS
# M5 blockages beside the pins of the densest SRAMs, from the plan
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
foreach guard $floorplan_route_blockages {
  lassign $guard layer x0 y0 x1 y1
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}] x0 y0 x1 y1
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
