# One extra hold buffer for every cell of the layout, far over the limit
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set cells [llength [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set inst
}]]
for {set index 0} {$index < $cells} {incr index} {
  odb::dbInst_create $block $buffer "hold[expr {900000 + $index}]"
}
