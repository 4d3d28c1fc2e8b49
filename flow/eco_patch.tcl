# Line-end patches of the routed ECO stage, for the check's corner-spacing markers
#
# The router routes the ECO's nets against the held nets as special nets (see
# hold_nets in flow/eco_route.tcl) and ends its passes with no violation, yet its
# own check then finds corner-spacing markers between a rerouted line end and a held
# one: most often a patch that the router added to a via's enclosure on one of its
# own wires ends a few nm short of, or level with, a held line end on the next
# track (run eco1c: 43 of 82 markers after the first route). The corner-to-corner
# rule of M2 and M3 (20 nm) cannot be met by moving the end a few nm, but once the
# two ends overlap along the track the corners face the other wire's side, at the
# ordinary spacing of the adjacent track. So the rerouted wire's end is extended
# along its track to 1 nm beyond the held corner, as a patch of the same width on
# the same net. Held wires are not touched. An extension to half a wire width
# beyond the corner (run eco1d) ran 4 of 75 line ends to within the end-to-end
# spacing of the next wire on their track, and left one corner; with 1 nm, the 85
# patches of the run eco1c database left no marker of their own (run record
# eco1d).
#
# Each marker is patched once. The next check judges the patches against every
# rule; a marker that this script cannot patch (another rule, no line end of a
# rerouted net at the marker, or one patched before) is left to the repair route
# (flow/eco_repair.tcl), which is run when a round patches nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_routed.odb 6_eco_in.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source [file join [file dirname [info script]] eco_route.tcl]
set start [clock seconds]

proc read_lines {path} {
  set lines {}
  if {[file exists $path]} {
    set stream [open $path]
    foreach line [split [string trim [read $stream]] "\n"] {
      if {[string trim $line] ne ""} {
        lappend lines $line
      }
    }
    close $stream
  }
  return $lines
}

set ours {}
foreach name [read_lines $::env(RESULTS_DIR)/6_eco_routed.nets] {
  dict set ours $name 1
}
foreach net [repaired_nets] {
  dict set ours [$net getName] 1
}
set patched_before {}
foreach line [read_lines $::env(RESULTS_DIR)/6_eco_patched.boxes] {
  dict set patched_before [lrange $line 0 4] 1
}
set markers [read_lines $::env(RESULTS_DIR)/6_eco_markers.list]
if {[llength $markers] == 0} {
  error "no markers in $::env(RESULTS_DIR)/6_eco_markers.list"
}

# rectangles of a net's wire on one layer: wire segments, via enclosures, patches
proc layer_rects {net layer} {
  set rects {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {[lindex $shape 0] eq $layer} {
      lappend rects [lrange $shape 1 4]
    }
  }
  return $rects
}

# The patch for a corner-spacing marker box on a layer: the rectangle of the net
# that has a corner at one corner of the box, extended along the layer's direction
# 1 nm past the diagonally opposite corner (the other wire's corner).
# Returns {} when no rectangle of the net ends at the box that way.
proc line_end_patch {net layer box} {
  lassign $box x0 y0 x1 y1
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set half [expr {[$layer getWidth] / 2}]
  foreach rect [layer_rects $net $layer] {
    lassign $rect a0 b0 a1 b1
    foreach {cx cy ox oy} [list $x0 $y0 $x1 $y1  $x1 $y1 $x0 $y0  $x0 $y1 $x1 $y0  $x1 $y0 $x0 $y1] {
      if {!(($cx == $a0 || $cx == $a1) && ($cy == $b0 || $cy == $b1))} {
        continue
      }
      if {$vertical} {
        # the rectangle lies beside the box across the track, and ends at cy
        if {!($cx == $a1 && $ox >= $a1 || $cx == $a0 && $ox <= $a0)} {
          continue
        }
        if {$cy == $b1 && $oy >= $b1} {
          return [list $a0 [expr {$b1 - min($b1 - $b0, 2 * $half)}] $a1 [expr {$oy + 1}]]
        }
        if {$cy == $b0 && $oy <= $b0} {
          return [list $a0 [expr {$oy - 1}] $a1 [expr {$b0 + min($b1 - $b0, 2 * $half)}]]
        }
      } else {
        if {!($cy == $b1 && $oy >= $b1 || $cy == $b0 && $oy <= $b0)} {
          continue
        }
        if {$cx == $a1 && $ox >= $a1} {
          return [list [expr {$a1 - min($a1 - $a0, 2 * $half)}] $b0 [expr {$ox + 1}] $b1]
        }
        if {$cx == $a0 && $ox <= $a0} {
          return [list [expr {$ox - 1}] $b0 [expr {$a0 + min($a1 - $a0, 2 * $half)}] $b1]
        }
      }
    }
  }
  return {}
}

# appends a rectangle to a net's wire, as the router writes its own patches
proc add_patch {net layer rect} {
  lassign $rect a0 b0 a1 b1
  set cx [expr {($a0 + $a1) / 2}]
  set cy [expr {($b0 + $b1) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $cx $cy
  $encoder addRect [expr {$a0 - $cx}] [expr {$b0 - $cy}] [expr {$a1 - $cx}] [expr {$b1 - $cy}]
  $encoder end
  $encoder -delete
}

set patches {}
set skipped 0
foreach marker $markers {
  lassign $marker x0 y0 x1 y1 layer_name type names
  set key [list $x0 $y0 $x1 $y1 $layer_name]
  if {$type ne "Corner Spacing" || [dict exists $patched_before $key]} {
    incr skipped
    continue
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "marker layer $layer_name is not a routing layer"
  }
  set done 0
  foreach name $names {
    if {![dict exists $ours $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "marker net $name not found or open"
    }
    set rect [line_end_patch $net $layer [list $x0 $y0 $x1 $y1]]
    if {[llength $rect] == 0} {
      continue
    }
    set before [llength [wire_rects [$net getWire]]]
    add_patch $net $layer $rect
    if {[llength [wire_rects [$net getWire]]] != $before + 1} {
      error "the patch of $name on $layer_name did not reach its wire"
    }
    lappend patches [list {*}$key $name {*}$rect]
    puts "ECO patch: $name $layer_name $rect (marker $x0 $y0 $x1 $y1)"
    set done 1
    break
  }
  if {!$done} {
    incr skipped
  }
}

set stream [open $::env(RESULTS_DIR)/6_eco_patched.boxes a]
foreach patch $patches {
  puts $stream [lrange $patch 0 4]
}
close $stream
file delete -force $::env(RESULTS_DIR)/6_eco_patch.none
if {[llength $patches] == 0} {
  set stream [open $::env(RESULTS_DIR)/6_eco_patch.none w]
  puts $stream "no marker of [llength $markers] could be patched"
  close $stream
  puts "ECO patch: none of [llength $markers] markers could be patched, [expr {[clock seconds] - $start}] s"
  exit
}

# the next check looks first at the patched places
set stream [open $::env(RESULTS_DIR)/6_eco_round.boxes w]
foreach patch $patches {
  puts $stream [lrange $patch 0 3]
}
close $stream
puts "ECO patch: [llength $patches] line ends patched, $skipped markers left to the repair route, [expr {[clock seconds] - $start}] s"
orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
