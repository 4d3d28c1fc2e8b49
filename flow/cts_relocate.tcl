# Clock tree buffers moved off the SRAM edges, for cts_post.tcl
proc clock_tree_macro_areas {block halo} {
  set dbu [$block getDbUnitsPerMicron]
  set areas {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend areas [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
      [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
  }
  return $areas
}

# a point inside a macro area gives the nearest points just outside each of its edges
proc clock_tree_outside {point areas} {
  lassign $point x y
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return [list [list [expr {$x0 - 0.6}] $y] [list [expr {$x1 + 0.6}] $y] \
        [list $x [expr {$y0 - 0.6}]] [list $x [expr {$y1 + 0.6}]]]
    }
  }
  return [list $point]
}

proc clock_tree_point {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_tree_span {point parent loads} {
  lassign $point x y
  lassign $parent px py
  set span [expr {abs($x - $px) + abs($y - $py)}]
  foreach load $loads {
    lassign $load lx ly
    set span [expr {max($span, abs($x - $lx) + abs($y - $ly))}]
  }
  return $span
}

proc clock_tree_relocate {clock_ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set areas [clock_tree_macro_areas $block 1.08]
  set core [$block getCoreArea]
  set core_x0 [expr {double([$core xMin]) / $dbu + 1.0}]
  set core_y0 [expr {double([$core yMin]) / $dbu + 1.0}]
  set core_x1 [expr {double([$core xMax]) / $dbu - 1.0}]
  set core_y1 [expr {double([$core yMax]) / $dbu - 1.0}]
  set queue {}
  foreach port $clock_ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set moved 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|ICG|INV)} $master]} continue
      if {[info exists seen([$output getNet])]} continue
      set seen([$output getNet]) 1
      lappend queue [$output getNet]
      if {![string match BUF* $master] || ![regexp {^(clkbuf|delaybuf)_} $name]} continue

      # parent and loads
      if {$driver ne "NULL"} {
        set parent [clock_tree_point $driver]
      } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set parent [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      }
      set loads {}
      set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set point [clock_tree_point $load]
        lappend loads $point
        lassign $point x y
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
      }
      if {[llength $loads] == 0} continue

      # candidates between the parent and the middle of the loads
      set middle [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      set candidates {}
      foreach t {0.0 0.25 0.5 0.75 1.0} {
        set x [expr {[lindex $parent 0] + $t * ([lindex $middle 0] - [lindex $parent 0])}]
        set y [expr {[lindex $parent 1] + $t * ([lindex $middle 1] - [lindex $parent 1])}]
        set x [expr {min(max($x, $core_x0), $core_x1)}]
        set y [expr {min(max($y, $core_y0), $core_y1)}]
        lappend candidates {*}[clock_tree_outside [list $x $y] $areas]
      }
      # the parent's other loads, so that a move does not stretch the parent's net
      set siblings {}
      foreach sibling [$net getITerms] {
        if {[$sibling isOutputSignal] || [$sibling getInst] eq $inst} continue
        lappend siblings [clock_tree_point $sibling]
      }
      set here [clock_tree_point $output]
      set parent_span [clock_tree_span $parent $here $siblings]
      if {$parent_span > $::clock_tree_cut_length} continue
      set parent_reach [expr {max($parent_span, $::clock_tree_span_target)}]

      set best $here
      set best_span [clock_tree_span $here $parent $loads]
      set old_span $best_span
      foreach candidate $candidates {
        set span [clock_tree_span $candidate $parent $loads]
        if {[clock_tree_span $parent $candidate $siblings] > $parent_reach} continue
        if {$span < $best_span - 0.01} {
          set best $candidate
          set best_span $span
        }
      }
      # only branches whose loads see a slow edge, or whose wire is long
      set load_slew 0.0
      set sta_net [get_nets -quiet [[$output getNet] getName]]
      foreach pin [get_pins -quiet -of_objects $sta_net] {
        foreach side {rise fall} {
          set load_slew [expr {max($load_slew, [get_property $pin slew_max_$side])}]
        }
      }
      if {$old_span > $::clock_tree_cut_length} continue
      if {$load_slew < $::clock_tree_slew_target && $old_span < $::clock_tree_span_target} continue
      if {$best_span > $old_span - 8.0} continue

      lassign $best x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {round($x * $dbu - $width / 2.0)}] [expr {round($y * $dbu - $height / 2.0)}]
      incr moved
      puts [format "clock buffer %s moved %.1f um, longest wire %.1f -> %.1f um, load slew %.1f ps" $name \
        [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}] $old_span $best_span $load_slew]
    }
  }
  return $moved
}
