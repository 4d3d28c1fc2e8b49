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
# router refuses (DRT-0218), so each net of a marker gets guides made from its
# own wire and pins.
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

# Held nets with a wire within 1 um of a marker join the route as regular nets
# and keep their wires, so that the router reads them with every rule there (a
# held net is a special net, against which it skips corner and end-of-line
# spacing and non-default rules). Nets of the check's markers between held nets
# stay special: the router cannot clear those, and spent each iteration on them.
# Taking in every net inside the markers' guides made 18,035 regular nets. The router keeps a wire that it reads from
# the database and did not clear the markers between such wires in trial runs,
# so the markers' nets themselves are routed afresh from their guides.
set bin [expr {4 * $dbu}]
set reach [expr {1 * $dbu}]
set earlier_nets {}
set stream [open $::env(RESULTS_DIR)/6_eco_earlier.nets]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set earlier_nets $name 1
}
close $stream
set areas {}
set stream [open $::env(RESULTS_DIR)/6_eco_markers.boxes]
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line x0 y0 x1 y1
  set box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend areas $bx,$by $box
    }
  }
}
close $stream
set context {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $keep $net]
      || [$net getWire] eq "NULL" || [dict exists $earlier_nets [$net getName]]} {
    continue
  }
  set hit 0
  foreach shape [wire_shapes [$net getWire]] {
    if {[llength $shape] == 3} {
      continue
    }
    lassign $shape layer x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin && !$hit} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin && !$hit} {incr by} {
        if {![dict exists $areas $bx,$by]} {
          continue
        }
        foreach box [dict get $areas $bx,$by] {
          lassign $box a0 b0 a1 b1
          if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      break
    }
  }
  if {$hit} {
    dict set context $net 1
    dict set before $net [wire_shapes [$net getWire]]
    wire_guides $net
  }
}
foreach net [dict keys $keep] {
  odb::dbWire_destroy [$net getWire]
}
foreach net [dict keys $context] {
  dict set keep $net 1
  if {![dict exists $routed [$net getName]]} {
    lappend neighbours $net
  }
}

set shapes_held [hold_nets $keep]
puts "ECO repair: [expr {[dict size $keep] - [dict size $context]}] nets of the markers and [dict size $context] with wires near them as regular nets, [llength $neighbours] of them held until now, [dict size $held] held with $shapes_held shapes"
# The router cannot clear a violation between two wires that it read, and would
# spend every iteration on them, so the repair stops after 12.
set report $::env(REPORTS_DIR)/6_eco_repair_drc.rpt
set violations [route_regular $report 12]
set moved [release_nets]

# A violation between wires that the router read from the database alone was
# there before (the check counts some 240 such between held nets); one that
# names a rerouted net fails the stage.
set rerouted {}
foreach net [dict keys $keep] {
  if {![dict exists $context $net]} {
    dict set rerouted [$net getName] 1
  }
}
set stream [open $report]
set text [read $stream]
close $stream
set left 0
set earlier 0
foreach {- type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
  set new 0
  foreach source [split [string trim $sources] " "] {
    if {[regexp {^net:(.+)$} $source -> name] && [dict exists $rerouted $name]} {
      set new 1
    } elseif {[regexp {^inst:} $source]} {
      set new 1
    }
  }
  if {$new} {
    incr left
  } else {
    incr earlier
  }
}
if {$left + $earlier != $violations} {
  error "read [expr {$left + $earlier}] of the $violations violations in $report"
}
if {$left > 0} {
  error "the repair route left $left violations on rerouted nets, see $report"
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
puts "ECO repair: 0 violations on rerouted nets ($earlier between wires read from the database), [llength $changed] held neighbours changed: [join [lsort $changed] {, }], [expr {[clock seconds] - $start}] s"

orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
