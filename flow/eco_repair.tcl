# Repair route of the routed ECO stage: the nets of the check's markers

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_routed.odb 6_eco_in.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco_route.tcl]
set start [clock seconds]

set routed {}
set stream [open $::env(RESULTS_DIR)/6_eco_routed.nets]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set routed $name 1
}
close $stream

# The guides stored with a held net no longer cover all of its pins, which the
# router refuses (DRT-0218), so each held net of a marker gets guides made from
# its own wire and pins.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
set keep {}
set neighbours {}
set before {}
set stream [open $::env(RESULTS_DIR)/6_eco_markers.nets]
foreach name [split [string trim [read $stream]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set keep $net 1
  dict set before $net [wire_shapes [$net getWire]]
  if {![dict exists $routed $name]} {
    lappend neighbours $net
  }
  wire_guides $net
}
close $stream

set shapes_held [hold_nets $keep]
puts "ECO repair: [dict size $keep] nets of the markers, [llength $neighbours] of them held until now, [dict size $held] held with $shapes_held shapes"
set violations [route_regular $::env(REPORTS_DIR)/6_eco_repair_drc.rpt]
set moved [release_nets]
if {$violations > 0} {
  error "the repair route left $violations violations, see $::env(REPORTS_DIR)/6_eco_repair_drc.rpt"
}
if {[llength $moved] > 0} {
  error "the repair route changed [llength $moved] held nets: [lrange [net_names $moved] 0 9]"
}

# neighbours whose wires the repair changed count as rerouted
set changed {}
foreach net $neighbours {
  if {[$net getWire] eq "NULL"} {
    error "ECO net [$net getName] is open after the repair route"
  }
  if {[wire_shapes [$net getWire]] ne [dict get $before $net]} {
    lappend changed [$net getName]
  }
}
set stream [open $::env(RESULTS_DIR)/6_eco_repaired.nets a]
foreach name $changed {
  puts $stream $name
}
close $stream
puts "ECO repair: 0 violations, [llength $changed] held neighbours changed: [join [lsort $changed] {, }], [expr {[clock seconds] - $start}] s"

orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
