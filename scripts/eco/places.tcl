# Place and width of every instance, and each pin of the block, for scripts/eco/eco1_list.py
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set m [$inst getMaster]
  puts $out "I [$inst getName] [$m getName] [expr {$x/1000.0}] [expr {$y/1000.0}] [expr {[$m getWidth]/1000.0}] [$inst getPlacementStatus]"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "P [$bterm getName] [$bterm getIoType] [expr {[$box xMin]/1000.0}] [expr {[$box yMin]/1000.0}] [[$bterm getNet] getName]"
  }
}
close $out
