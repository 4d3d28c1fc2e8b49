# Repair route of the routed ECO stage: the rerouted nets of the check's markers
#
# Held nets are special nets for the router (see hold_nets in flow/eco_route.tcl),
# and in runs eco1 and eco1b most markers of the check lay between a rerouted wire
# and a held one, the router's passes having ended with none: it does not weigh
# corner and end-of-line spacing against special wires. Routing the held net of a
# marker again as a regular net did not help (run eco1b: 161 nets routed from
# guides of their own wires gave 137 markers, most at the same places, and 95
# held nets changed). So only the marker's rerouted nets are routed again, from
# guides of their own wires one gcell wider on every side, and a blockage on the
# marker's layer over its box, widened by one track pitch, keeps them off the
# place of the marker; the blockages are taken out before the database is
# written. Held nets whose wires do not come near those guides are held without
# shapes, so that a round takes minutes and the check and this repair can
# alternate until the check finds nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_routed.odb 6_eco_in.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco_route.tcl]
set start [clock seconds]

proc read_names {path} {
  set names {}
  if {[file exists $path]} {
    set stream [open $path]
    foreach name [split [string trim [read $stream]] "\n"] {
      if {$name ne ""} {
        lappend names $name
      }
    }
    close $stream
  }
  return $names
}

set routed {}
foreach name [read_names $::env(RESULTS_DIR)/6_eco_routed.nets] {
  dict set routed $name 1
}
set marker_names [read_names $::env(RESULTS_DIR)/6_eco_markers.nets]
if {[llength $marker_names] == 0} {
  error "no markers to repair in $::env(RESULTS_DIR)/6_eco_markers.nets"
}
set markers [read_names $::env(RESULTS_DIR)/6_eco_markers.list]
if {[llength $markers] == 0} {
  error "no markers to repair in $::env(RESULTS_DIR)/6_eco_markers.list"
}
# A short between a rerouted net and a held one is not repaired under a blockage:
# in run eco1d the blockage over such a short left the rerouted net no way to its
# pin but through the blockage and the held wire, in three repair rounds alike. The
# held net of a short is routed again with it instead, from guides of its own wire,
# and counts as a repaired neighbour.
set shorted {}
foreach marker $markers {
  lassign $marker - - - - - type names
  if {$type eq "Short"} {
    foreach name $names {
      dict set shorted $name 1
    }
  }
}

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]

# nets routed again, with their wires before: those of a marker that this stage
# routed or repaired
set ours {}
foreach net [concat [dict keys $routed] [net_names [repaired_nets]]] {
  dict set ours $net 1
}
set keep {}
set before {}
set neighbours {}
foreach name $marker_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "marker net $name not found"
  }
  if {![dict exists $ours [$net getName]] && ![dict exists $shorted $name]} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    error "marker net $name is a supply or has no wire"
  }
  dict set keep $net 1
  dict set before $net [wire_shapes [$net getWire]]
  if {![dict exists $routed [$net getName]]} {
    lappend neighbours $net
  }
  wire_guides $net
}
if {[dict size $keep] == 0} {
  error "no marker names a net that this stage routed"
}

# blockages over the markers other than shorts, one track pitch wider on every
# side, on routing layers above M1 (on M1 they could cover a pin)
set blockages {}
foreach marker $markers {
  lassign $marker x0 y0 x1 y1 layer_name type
  if {$type eq "Short"} {
    continue
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "marker layer $layer_name not found"
  }
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} {
    continue
  }
  set pitch [$layer getPitch]
  lappend blockages [odb::dbObstruction_create $block $layer \
    [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]
}

# the area that the router sees: 2 um bins under the new guides and one bin round them
set bin [expr {2 * $dbu}]
set area {}
dict for {net -} $keep {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set bx [expr {[$box xMin] / $bin - 1}]} {$bx <= [$box xMax] / $bin + 1} {incr bx} {
      for {set by [expr {[$box yMin] / $bin - 1}]} {$by <= [$box yMax] / $bin + 1} {incr by} {
        dict set area $bx,$by 1
      }
    }
  }
}
dict for {net -} $keep {
  odb::dbWire_destroy [$net getWire]
}

set shapes_held [hold_nets $keep $area $bin]
set visible 0
dict for {net saved} $held {
  if {[llength [lindex $saved 1]] > 0} {
    incr visible
  }
}
puts "ECO repair: [dict size $keep] nets of the markers routed again ([llength $neighbours] of them held nets repaired before or shorted), [llength $blockages] blockages, [dict size $held] held, $visible of them with their $shapes_held shapes within [dict size $area] bins of 2 um"

# A blockage can leave the router a violation that it cannot clear (a pin whose
# only way out crosses it): the route stops after 8 passes, and what it leaves is
# listed here and judged by the next check, against the wires without blockages.
set report $::env(REPORTS_DIR)/6_eco_repair_drc.rpt
set violations [route_regular $report 8]
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set moved [release_nets]
dict for {net -} $keep {
  if {[$net getWire] eq "NULL"} {
    error "net [$net getName] is open after the repair route"
  }
}
if {[llength $moved] > 0} {
  error "the repair route changed [llength $moved] held nets: [lrange [net_names $moved] 0 9]"
}
if {$violations > 0} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach {- type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
    puts "ECO repair left: $type ($sources)"
  }
}

# held neighbours whose wires the repair changed count as rerouted
set changed {}
foreach net $neighbours {
  if {[wire_shapes [$net getWire]] ne [dict get $before $net]} {
    lappend changed [$net getName]
  }
}
set stream [open $::env(RESULTS_DIR)/6_eco_repaired.nets a]
foreach name $changed {
  puts $stream $name
}
close $stream

# the next check looks first at the areas of this round's nets
set stream [open $::env(RESULTS_DIR)/6_eco_round.nets w]
puts $stream [join [net_names [dict keys $keep]] "\n"]
close $stream
puts "ECO repair: $violations violations left to the check, held nets unchanged, [llength $changed] held neighbours changed: [join [lsort $changed] {, }], [expr {[clock seconds] - $start}] s"

orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
