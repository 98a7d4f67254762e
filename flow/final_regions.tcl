# REGIONS
# The plan's regions hold their registers through global placement only.
# Cells that later repairs added to a region's nets join its group but
# stand outside it, which a placement check reads as a fault (162 hold
# buffers in top run 31), so the final database keeps no region.
set block [ord::get_db_block]
set count 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr count
}
utl::info FLW 975 "$count placement regions dropped from the final database"
