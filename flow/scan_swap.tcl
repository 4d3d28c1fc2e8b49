# Scan flops: each DFFHQN becomes the SDFH of the same drive and threshold voltage.
# scan_replace fails on ASAP7, so the swap is made here in the database, after the
# floorplan's timing repair, which would otherwise see only the unbuffered scan_en.
# The scan input stays open until the chains are stitched after global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQNx* [$master getName]]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
    utl::error FLW 910 "[$inst getName] is a [$master getName], which has no scan twin."
  }
}

foreach flop $flops {
  set name [$flop getName]
  set scan_master [$db findMaster [string map {DFFHQN SDFH} [[$flop getMaster] getName]]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

utl::info FLW 911 "[llength $flops] flops swapped for scan flops."
