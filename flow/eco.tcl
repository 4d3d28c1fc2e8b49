# Routed-block ECO: threshold-voltage swaps that need no new routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# swaps
# The first whole sign-off run on the routed block (route-2) missed hold in func at SS
# by 2.6 ps at the first flop of scan chain 14, whose ft_clk leaf arrives 62 ps after
# the mean that the scan_in budget counts from. The RVT flop has the same layout and
# pins as the LVT one and a shorter hold time on SI: on route-2's extracted wires the
# slack became +4.2 ps at SS and +7.7 ps at FF, and its setup slack stayed above 180 ps.
foreach entry [regexp -all -inline {\S+} $::env(ECO_VT_SWAPS)] {
  set split_at [string last : $entry]
  set name [string range $entry 0 [expr {$split_at - 1}]]
  set master_name [string range $entry [expr {$split_at + 1}] end]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "ECO instance $name not found"
  }
  set old [$inst getMaster]
  set new [$db findMaster $master_name]
  if {$new eq "NULL"} {
    error "ECO master $master_name not found"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "[$old getName] and $master_name differ in size, so the swap would need routing"
  }
  $inst swapMaster $new
  puts "ECO: $name from [$old getName] to $master_name"
}

check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
