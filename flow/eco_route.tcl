# Procedures of the routed ECO stage, for flow/eco.tcl and flow/eco_check.tcl

# shapes of a routed wire, as dbSBox_create takes them: {via x y} or
# {layer xMin yMin xMax yMax}, the router's patches last
proc wire_shapes {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $paths -delete
  $path -delete
  $path_shape -delete
  return [concat $shapes [wire_rects $wire]]
}

# The router's patches of a wire (RECT in DEF: min-area and end-of-line patches),
# which dbWirePathItr does not return and the Tcl interface of dbWireDecoder cannot
# read, decoded from the wire's opcodes: path 0 (its data the layer's id), x 4, y 5,
# operand 11, rect 14 (its data and the next three operands: the corners' offsets
# from the last point). Held nets showed the router their wires without these
# patches, and 22 of the 82 markers after the first route of run eco1c lay on a held
# net's patch. A patch after a branch (junction 2, short 1, virtual wire 13) would
# have no layer of its own: the stage stops on one rather than guess.
proc wire_rects {wire} {
  global layer_by_id
  if {![info exists layer_by_id]} {
    foreach layer [[ord::get_db_tech] getLayers] {
      set layer_by_id([$layer getId]) $layer
    }
  }
  set rects {}
  set layer ""
  set x 0
  set y 0
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    switch -- [expr {[$wire getOpcode $i] & 0x1f}] {
      0 { set layer $layer_by_id([$wire getData $i]) }
      1 - 2 - 13 { set layer "" }
      4 { set x [$wire getData $i] }
      5 { set y [$wire getData $i] }
      14 {
        if {$layer eq ""} {
          error "patch of [[$wire getNet] getName] after a branch: its layer is unknown"
        }
        set deltas [list [$wire getData $i]]
        foreach k {1 2 3} {
          if {$i + $k >= $count || ([$wire getOpcode [expr {$i + $k}]] & 0x1f) != 11} {
            error "patch of [[$wire getNet] getName] at opcode $i lacks operand $k"
          }
          lappend deltas [$wire getData [expr {$i + $k}]]
        }
        lassign $deltas d1 d2 d3 d4
        lappend rects [list $layer [expr {$x + min($d1, $d3)}] [expr {$y + min($d2, $d4)}] \
          [expr {$x + max($d1, $d3)}] [expr {$y + max($d2, $d4)}]]
        incr i 3
      }
    }
  }
  return $rects
}

# held nets
# The router works on every regular net, routed or not. With all of them in, pin
# access alone took 12 minutes and the first pass ran at the pace of a whole-block
# route. Each net that keeps its wire is therefore made special for a route, with
# its shapes copied into special wires, so that the router treats them as fixed and
# routes only the regular nets. Its own wire is detached meanwhile and attached
# again afterwards, and its guides are put back for the next round.
# With an area (a dict of bins of bin_size), a held net shows the router only its
# shapes that touch a bin of it, and a net with none is held without shapes: the
# router neither sees nor loads the rest. A trial route of one net so held took
# 71 s with pin access (run record eco1b, Trials), where a route with every held
# shape spent 7 to 10 minutes on pin access and each of its first passes.
proc hold_nets {keep {area {}} {bin_size 0}} {
  global block held held_guides
  set held {}
  set held_guides {}
  set shapes_held 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $keep $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [wire_shapes $wire]
    set shown $shapes
    if {$bin_size > 0} {
      set shown [shapes_in_area $shapes $area $bin_size]
      if {[llength $shown] == 0} {
        set shapes {}
      }
    }
    foreach guide [$net getGuides] {
      lappend held_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    if {[llength $shown] > 0} {
      set special [odb::dbSWire_create $net ROUTED]
      foreach shape $shown {
        odb::dbSBox_create $special {*}$shape NONE
      }
      incr shapes_held [llength $shown]
    }
    dict set held $net [list $wire $shapes]
    $wire detach
    $net setSpecial
  }
  return $shapes_held
}

# the shapes that touch a bin of the area
proc shapes_in_area {shapes area bin_size} {
  set inside {}
  foreach shape $shapes {
    if {[llength $shape] == 3} {
      lassign $shape via x0 y0
      set x1 $x0
      set y1 $y0
    } else {
      lassign $shape layer x0 y0 x1 y1
    }
    set found 0
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size && !$found} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size && !$found} {incr by} {
        set found [dict exists $area $bx,$by]
      }
    }
    if {$found} {
      lappend inside $shape
    }
  }
  return $inside
}

# Puts the held wires back and returns the held nets that the router changed.
proc release_nets {} {
  global held held_guides
  set moved {}
  dict for {net saved} $held {
    lassign $saved wire shapes
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      lappend moved $net
      continue
    }
    $wire attach $net
    if {[llength $shapes] > 0 && [wire_shapes $wire] ne $shapes} {
      lappend moved $net
    }
  }
  foreach saved $held_guides {
    lassign $saved net layer via_layer box congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
  set held {}
  set held_guides {}
  return $moved
}

# With the stored access points in place, the router crashed while writing its own
# back (signal 11 in dbITerm::setAccessPoint), so they are dropped before each
# route. The router writes new ones for the pins that it reaches, and a later
# route computes the rest.
proc route_regular {report {iterations ""}} {
  global block
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  if {$iterations eq ""} {
    set iterations $::env(DETAILED_ROUTE_END_ITERATION)
  }
  file delete -force $report
  detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  if {![file exists $report]} {
    error "detailed_route wrote no violation report"
  }
  set stream [open $report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $violations
}

proc net_names {nets} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  return [lsort $names]
}

# The guides stored with a held net no longer cover all of its pins, which the
# router refuses (DRT-0218), so a held net that is routed again gets guides made
# from its own wire and pins: the gcells under each shape, and under each via on
# both its layers.
proc gcell_box {lines value limit} {
  set index [lsearch -sorted -integer -bisect $lines $value]
  set low [lindex $lines [expr {max($index, 0)}]]
  set high [lindex $lines [expr {$index + 1}]]
  return [list $low [expr {$high eq {} ? $limit : $high}]]
}

# Each box takes in one gcell more on every side, so that the router can move the
# wire off a marker instead of only along its old path.
proc guide_box {net layer via_layer x0 y0 x1 y1} {
  global grid_x grid_y die
  set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  lassign [gcell_box $grid_x [expr {max($x0 - $step, [$die xMin])}] [$die xMax]] left -
  lassign [gcell_box $grid_x [expr {min($x1 + $step, [$die xMax] - 1)}] [$die xMax]] - right
  lassign [gcell_box $grid_y [expr {max($y0 - $step, [$die yMin])}] [$die yMax]] bottom -
  lassign [gcell_box $grid_y [expr {min($y1 + $step, [$die yMax] - 1)}] [$die yMax]] - top
  odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $left $bottom $right $top] 0
}

proc wire_guides {net} {
  $net clearGuides
  foreach shape [wire_shapes [$net getWire]] {
    if {[llength $shape] == 5} {
      lassign $shape layer x0 y0 x1 y1
      guide_box $net $layer $layer $x0 $y0 $x1 $y1
      continue
    }
    lassign $shape via x y
    set bottom [$via getBottomLayer]
    set top [$via getTopLayer]
    guide_box $net $bottom $top $x $y $x $y
    guide_box $net $top $top $x $y $x $y
  }
  foreach term [$net getITerms] {
    set box [$term getBBox]
    foreach mpin [[$term getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL"} {
          set above [$layer getUpperLayer]
          while {$above ne "NULL" && [$above getType] ne "ROUTING"} {
            set above [$above getUpperLayer]
          }
          guide_box $net $layer [expr {$above eq "NULL" ? $layer : $above}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          break
        }
      }
      break
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        guide_box $net $layer $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}


# held nets that a repair route changed, from 6_eco_repaired.nets
proc repaired_nets {} {
  global block
  set nets {}
  set path $::env(RESULTS_DIR)/6_eco_repaired.nets
  if {[file exists $path]} {
    set stream [open $path]
    foreach name [lsort -unique [split [string trim [read $stream]] "\n"]] {
      if {$name ne ""} {
        lappend nets [$block findNet $name]
      }
    }
    close $stream
  }
  return $nets
}
