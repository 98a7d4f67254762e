source $::env(FLOORPLAN_PLAN)

# EDGE STRETCHES
set edge_names {west left east right north top south bottom}

foreach edge $floorplan_pin_edges {
  lassign $edge side patterns start end layers
  set ports [get_ports $patterns]
  set_io_pin_constraint -pin_names $ports -region [dict get $edge_names $side]:$start-$end
}

# Every port must belong to some edge.
set placed {}
foreach edge $floorplan_pin_edges {
  foreach port [get_ports [lindex $edge 1]] {
    dict set placed [get_name $port] 1
  }
}
foreach port [get_ports *] {
  if {![dict exists $placed [get_name $port]]} {
    utl::error FLW 903 "port [get_name $port] is on no edge of the floorplan plan"
  }
}
