# Check of the routed ECO stage: the rerouted wires against their neighbours

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_routed.odb 6_eco_in.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco_route.tcl]
set start [clock seconds]

set reroute {}
set keep {}
set stream [open $::env(RESULTS_DIR)/6_eco_routed.nets]
foreach name [split [string trim [read $stream]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "ECO net $name is missing or open in 6_eco_routed.odb"
  }
  lappend reroute $net
  dict set keep $net 1
}
close $stream

# checked areas: each rerouted net's wires and a margin, merged where they overlap
set margin [expr {round(1.0 * $dbu)}]
set boxes {}
foreach net [concat $reroute [repaired_nets]] {
  set first 1
  foreach shape [wire_shapes [$net getWire]] {
    if {[llength $shape] == 3} {
      lassign $shape via x0 y0
      set x1 $x0
      set y1 $y0
    } else {
      lassign $shape layer x0 y0 x1 y1
    }
    if {$first} {
      lassign [list $x0 $y0 $x1 $y1] left bottom right top
      set first 0
    }
    set left [expr {min($left, $x0)}]
    set bottom [expr {min($bottom, $y0)}]
    set right [expr {max($right, $x1)}]
    set top [expr {max($top, $y1)}]
  }
  lappend boxes [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
    [expr {$right + $margin}] [expr {$top + $margin}]]
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set joined 0
    for {set index 0} {$index < [llength $result]} {incr index} {
      lassign [lindex $result $index] a0 b0 a1 b1
      if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
        lset result $index [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
          [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend result $box
    }
  }
  set boxes $result
}

# the router's own rule check in each area, with every net regular
set markers {}
set marker_nets {}
set area 0.0
set index 0
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  set report $::env(REPORTS_DIR)/6_eco_check_$index.rpt
  file delete -force $report
  drt::check_drc -box $box -output_file $report
  if {![file exists $report]} {
    error "check_drc wrote no report for area $index"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach {- type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
    lappend markers "$type ($sources)"
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend marker_nets $name
      }
    }
  }
  if {[regexp -all {violation type} $text] != [llength [regexp -all -inline {violation type: [^\n]*\n\s*srcs:} $text]]} {
    error "cannot read every marker of $report"
  }
  incr index
}
puts "ECO check: [llength $markers] markers in [llength $boxes] areas of [format %.0f $area] um2 around [llength $reroute] rerouted and [llength [repaired_nets]] repaired nets, [expr {[clock seconds] - $start}] s"
foreach marker $markers {
  puts "ECO marker: $marker"
}

# A marker sends its nets to a repair route (flow/eco_repair.tcl) and this check
# runs again; the stage ends only when it finds none.
set marker_file $::env(RESULTS_DIR)/6_eco_markers.nets
file delete -force $marker_file
if {[llength $markers] > 0} {
  set stream [open $marker_file w]
  puts $stream [join [lsort -unique $marker_nets] "\n"]
  close $stream
  exit
}
puts "ECO nets changed: [llength $reroute] routed by the list, [llength [repaired_nets]] neighbours repaired: [join [net_names [repaired_nets]] {, }]"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
