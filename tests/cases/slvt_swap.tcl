# Copies ODB to SWAPPED_ODB with every cell that has an SLVT twin swapped to it
read_db $::env(ODB)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_(L|R)$} $name {_SL} twin] && [set master [$db findMaster $twin]] ne "NULL"} {
    $inst swapMaster $master
  }
}
write_db $::env(SWAPPED_ODB)
