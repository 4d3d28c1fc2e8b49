# Routed-block ECO: hold delay buffers and clock driver sizes from the sign-off run

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# endpoints
# The first whole sign-off run on the routed block (route-2) missed hold in func at SS
# by 2.6 ps at the first flop of scan chain 14. Its ft_clk leaf arrives 62 ps after
# the mean that the scan_in budget counts from, and only a port buffer stands between.
set endpoints [split $::env(ECO_HOLD_PINS) " "]

# Every placed cell is locked, so that legalising moves only the new buffers.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

set index 0
set touched {}
foreach name $endpoints {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "ECO endpoint $name matches [llength $pin] pins"
  }
  set db_pin [sta::sta_to_db_pin $pin]
  set old_net [$db_pin getNet]
  lassign [$db_pin getAvgXY] found x y
  insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  set new_net [$db_pin getNet]
  lappend touched $old_net $new_net
  puts "ECO: [get_full_name $pin] on [$new_net getName] behind [[[$new_net getFirstOutput] getInst] getName]"
  incr index
}

# clock drivers
# The same run's clock-slew check found 19 clock-tree pins over 60 ps at SS (65.3 ps
# worst) and one at TT (60.6 ps), all at the far end of three branch nets whose
# buffer stands 50 to 70 um from its loads. A stronger driver on each, swapped in
# place, took the SS slews to 57.5 and 60.1 ps on the extracted wires.
foreach entry [split $::env(ECO_CLOCK_DRIVERS) " "] {
  lassign [split $entry :] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO clock driver $name not found"
  }
  $inst setPlacementStatus PLACED
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [lsearch -exact {VDD VSS} [$net getName]] < 0} {
      lappend touched $net
    }
  }
  replace_cell [get_cells $name] $master
  puts "ECO: $name is now $master"
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net whose pins changed are routed again.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
