source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# REGIONS
# The registers that the plan names are kept in its boxes through global
# placement. Their gates follow them by their wires. This runs after the scan
# swap, which makes the flops anew.
set index 0
foreach entry $floorplan_regions {
  lassign $entry pattern x0 y0 x1 y1
  # Brackets in the plan's patterns are bus indices, not character classes.
  set glob [string map {[ \\[ ] \\]} $pattern]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $glob [string map {\\ ""} [$inst getName]]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    utl::error FLW 904 "no instance matches the region pattern $pattern"
  }
  set region [odb::dbRegion_create $block region_$index]
  $region setRegionType INCLUSIVE
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region region_$index]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 905 "region_$index: [llength $members] instances of $pattern"
  incr index
}
