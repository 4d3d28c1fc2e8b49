# Copies ODB to PADDED_ODB with unplaced BUFx2 instances named hold<N> worth 10% of the cell area
read_db $::env(ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
set count [expr {int(ceil(0.1 * $cell_area / ([$master getWidth] * [$master getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
write_db $::env(PADDED_ODB)
