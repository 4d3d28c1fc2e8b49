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

# checked areas: the 10 um tiles under each rerouted wire and a 1 um margin,
# joined along each row of tiles. One box around everything took 27 GB in the
# router's check and was stopped by the kernel.
proc check_boxes {nets} {
  global dbu
  set margin [expr {round(1.0 * $dbu)}]
  set tile [expr {10 * $dbu}]
  set tiles {}
  foreach net $nets {
    foreach shape [wire_shapes [$net getWire]] {
      if {[llength $shape] == 3} {
        lassign $shape via x0 y0
        set x1 $x0
        set y1 $y0
      } else {
        lassign $shape layer x0 y0 x1 y1
      }
      for {set tx [expr {($x0 - $margin) / $tile}]} {$tx <= ($x1 + $margin) / $tile} {incr tx} {
        for {set ty [expr {($y0 - $margin) / $tile}]} {$ty <= ($y1 + $margin) / $tile} {incr ty} {
          dict set tiles $ty,$tx 1
        }
      }
    }
  }
  set rows {}
  foreach key [dict keys $tiles] {
    lassign [split $key ,] ty tx
    dict lappend rows $ty $tx
  }
  set boxes {}
  foreach ty [lsort -integer [dict keys $rows]] {
    set run {}
    foreach tx [lsort -integer -unique [dict get $rows $ty]] {
      if {[llength $run] > 0 && $tx != [lindex $run end] + 1} {
        lappend boxes [list [expr {[lindex $run 0] * $tile}] [expr {$ty * $tile}] \
          [expr {([lindex $run end] + 1) * $tile}] [expr {($ty + 1) * $tile}]]
        set run {}
      }
      lappend run $tx
    }
    lappend boxes [list [expr {[lindex $run 0] * $tile}] [expr {$ty * $tile}] \
      [expr {([lindex $run end] + 1) * $tile}] [expr {($ty + 1) * $tile}]]
  }
  return $boxes
}

# the router's own rule check in each area, with every net regular
# A marker counts when one of its nets was routed or repaired here, or when it
# names a cell (a new cell's shapes against a wire). The others
# lie between held nets, whose wires are those of the start database (the
# router's check reads some 400 of them in the release's AHB and port area,
# which sign-off passes), and are only counted.
set ours {}
foreach net [concat $reroute [repaired_nets]] {
  dict set ours [$net getName] 1
}
proc check_areas {boxes} {
  global dbu ours markers marker_nets marker_boxes marker_list earlier earlier_nets area index
  set markers {}
  set marker_nets {}
  set marker_boxes {}
  set marker_list {}
  set earlier 0
  set earlier_nets {}
  set area 0.0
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
    foreach {- type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
      set names {}
      set new 0
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
          if {[dict exists $ours $name]} {
            set new 1
          }
        } elseif {[regexp {^inst:} $source]} {
          set new 1
        } elseif {![regexp {^(obs|pin):} $source]} {
          error "cannot read marker source '$source' in $report"
        }
      }
      if {!$new} {
        incr earlier
        lappend earlier_nets {*}$names
        continue
      }
      lappend markers "$type ($sources)"
      lappend marker_nets {*}$names
      if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $box -> a0 b0 a1 b1 layer]} {
        error "cannot read the box '$box' in $report"
      }
      lappend marker_boxes [list [expr {round($a0 * $dbu)}] [expr {round($b0 * $dbu)}] \
        [expr {round($a1 * $dbu)}] [expr {round($b1 * $dbu)}] $layer]
      lappend marker_list [list {*}[lindex $marker_boxes end] $type $names]
    }
    if {[regexp -all {violation type} $text] != [llength [regexp -all -inline {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = } $text]]} {
      error "cannot read every marker of $report"
    }
    incr index
  }
}

# A repair round's nets, or a patch round's places (1 um round each patch), are
# checked first; once they are clean, every rerouted and repaired net's areas are
# checked again, so that the stage ends only on a check of all of them.
set index 0
set round_file $::env(RESULTS_DIR)/6_eco_round.nets
set round_boxes $::env(RESULTS_DIR)/6_eco_round.boxes
set scope all
if {[file exists $round_boxes]} {
  set boxes {}
  set margin [expr {round(1.0 * $dbu)}]
  set stream [open $round_boxes]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  close $stream
  check_areas $boxes
  puts "ECO check of the last patch round: [llength $markers] markers in [llength $boxes] places"
  set scope round
} elseif {[file exists $round_file]} {
  set round_nets {}
  set stream [open $round_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "net $name of the last repair round is missing or open"
    }
    lappend round_nets $net
  }
  close $stream
  set boxes [check_boxes $round_nets]
  check_areas $boxes
  puts "ECO check of the last repair round: [llength $markers] markers in [llength $boxes] areas of [format %.0f $area] um2 around [llength $round_nets] nets"
  set scope round
}
if {$scope eq "all" || [llength $markers] == 0} {
  set boxes [check_boxes [concat $reroute [repaired_nets]]]
  check_areas $boxes
  set scope all
}
file delete -force $round_file $round_boxes
puts "ECO check: [llength $markers] markers on rerouted or repaired nets ($earlier between held nets only) in [llength $boxes] areas of [format %.0f $area] um2 around [llength $reroute] rerouted and [llength [repaired_nets]] repaired nets, [expr {[clock seconds] - $start}] s"
foreach marker $markers {
  puts "ECO marker: $marker"
}

# A marker goes to a line-end patch (flow/eco_patch.tcl) or, when none can be
# patched, its nets to a repair route (flow/eco_repair.tcl), and this check runs
# again; the stage ends only when it finds none.
set marker_file $::env(RESULTS_DIR)/6_eco_markers.nets
set box_file $::env(RESULTS_DIR)/6_eco_markers.boxes
set list_file $::env(RESULTS_DIR)/6_eco_markers.list
file delete -force $marker_file $box_file $list_file
if {[llength $markers] > 0} {
  set stream [open $list_file w]
  puts $stream [join $marker_list "\n"]
  close $stream
  set stream [open $marker_file w]
  puts $stream [join [lsort -unique $marker_nets] "\n"]
  close $stream
  set stream [open $box_file w]
  puts $stream [join $marker_boxes "\n"]
  close $stream
  set stream [open $::env(RESULTS_DIR)/6_eco_earlier.nets w]
  puts $stream [join [lsort -unique $earlier_nets] "\n"]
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
