# After the clock tree: SRAM clocks, hclk root delay, timing repair at SS and FF

proc clock_sink_pins {clock} {
  return [all_registers -clock $clock -clock_pins]
}

# mean arrival of a set of clock pins; max is the slow corner's late edge, min the
# fast corner's early edge
proc mean_arrival {pins side} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no clock arrival at [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# true when only buffers stand between the net and a port, so no clock gate
proc ungated_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc clock_report {title} {
  set report [open $::env(REPORTS_DIR)/4_cts_clocks.rpt a]
  puts $report "$title"
  puts $report [format "%-10s %7s %9s %9s %9s %9s" clock sinks slow_mean slow_skew fast_mean fast_skew]
  foreach clock {core_clk hclk ft_clk} {
    set pins [clock_sink_pins $clock]
    foreach side {max min} {
      set arrivals {}
      foreach pin $pins {
        lappend arrivals [get_property $pin arrival_${side}_rise]
      }
      set arrivals [lsort -real $arrivals]
      set spread($side) [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
      set mean($side) [mean_arrival $pins $side]
    }
    puts $report [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $pins] \
      $mean(max) $spread(max) $mean(min) $spread(min)]
  }
  puts $report ""
  close $report
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete $::env(REPORTS_DIR)/4_cts_clocks.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report "tree as built, SRAM clock pins off"

# Tree buffers beside the macros
# The builder lays each tree out as an H-tree over its sinks' bounding box. A branch
# point that falls on an SRAM pair is pushed to the nearer edge of the pair, which is
# often the far side from its loads: in route-2, 19 leaf-buffer inputs were over the
# 60 ps limit at SS, driven from 50 to 70 um away across a pair. A tree buffer whose
# loads see more than 56 ps on the placement estimate, or whose longest wire is over
# 70 um, is moved, top down, to the spot outside the macros that gives the shortest
# longest wire on either side of it, as long as the parent's own net gets no longer
# than 70 um or than it was. Nets over 90 um, and the loads on them, are left to the
# cut below: a move that brought such a net under the cut left 87 ps at its far
# loads, and a load moved away from one left 62 ps after the cut. Moving every
# buffer with a long wire took core_clk's skew at SS from 72 to 94 ps.
source $::env(FLOW_DIR)/cts_relocate.tcl
set ::clock_tree_slew_target 56.0
set ::clock_tree_span_target 70.0
set ::clock_tree_cut_length 90.0
set moved [clock_tree_relocate {core_clk hclk ft_clk}]
detailed_placement
estimate_parasitics -placement
set moved_again [clock_tree_relocate {core_clk hclk ft_clk}]
puts "clock tree buffers moved: $moved, then $moved_again"
detailed_placement
estimate_parasitics -placement
clock_report "tree buffers moved off the SRAM edges"

# Clock ports and long clock wires
# The builder puts each tree's root buffers at the middle of its sinks, about 85 um
# from the north pins, so the port's own driver carried that wire: 89.5 ps at
# clkbuf_0_core_clk/A at SS on global-route parasitics (route-1). A strong buffer goes
# beside the core_clk and ft_clk pins; hclk's root delay buffers stand there already.
# Leaves up to 95 um long (the pass-through control flops at the foot of the columns)
# reached 133 ps. The builder's own repair judged them on the M5 wire estimate, which
# counts no vias or detours, so wires over 90 um are cut here. A 60 um cut mended the
# same pins but put buffers on 20 branches and took core_clk's skew at SS from 72 to
# 93 ps.
foreach clock {core_clk ft_clk} {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set port_x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {double([[$block getCoreArea] yMax]) / $dbu - 2.0}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_nets $clock] \
    -location [list $port_x $port_y] -buffer_name ${clock}_port_buf \
    -net_name ${clock}_port_net
}
repair_clock_nets -max_wire_length 90
estimate_parasitics -placement
clock_report "port buffers, clock wires cut at 90 um"

# SRAM clock pins back on the register tree
# Each pin joins the nearest leaf net of a clock buffer whose registers arrive within
# a few picoseconds of the domain's mean. The builder drives leaves behind a clock
# gate with plain buffers too, so each leaf is traced back to the port, and those
# behind a gate are skipped to keep the SRAMs ungated.
set core_sinks [clock_sink_pins core_clk]
set core_mean [mean_arrival $core_sinks max]
set leaf_arrivals [dict create]
foreach pin $core_sinks {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict lappend leaf_arrivals [$net getName] [get_property $pin arrival_max_rise]
}

set leaves {}
dict for {name arrivals} $leaf_arrivals {
  set net [$block findNet $name]
  if {[$net getFirstOutput] eq "NULL" || ![ungated_net $net]} continue
  set driver_inst [[$net getFirstOutput] getInst]
  set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lassign [$driver_inst getLocation] x y
  lappend leaves [list $net $leaf_mean [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The wire from the leaf buffer adds delay, so leaves up to 20 ps early are preferred.
# A leaf within 15 um is taken first: in a trial of the tree moves, one SRAM went on a
# leaf 32 um away and saw 64 ps at its clock pin on the estimate.
foreach entry $::sram_clock_pins {
  lassign $entry pin old_net
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [expr {double($pin_x) / $dbu}]
  set pin_y [expr {double($pin_y) / $dbu}]
  set best ""
  foreach tolerance {{-20 5 15} {-30 10 15} {-20 5 1e9} {-50 20 1e9}} {
    lassign $tolerance early late reach
    set best_distance 1e9
    foreach leaf $leaves {
      lassign $leaf net leaf_mean x y
      set offset [expr {$leaf_mean - $core_mean}]
      if {$offset < $early || $offset > $late} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance <= $reach && $distance < $best_distance} {
        set best_distance $distance
        set best $leaf
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "no core_clk leaf near the mean arrival for [[$pin getInst] getName]"
  }
  lassign $best net leaf_mean
  $pin connect $net
  puts [format "SRAM %s clock on %s (leaf %+.1f ps from mean, %.1f um away)" \
    [[$pin getInst] getName] [$net getName] [expr {$leaf_mean - $core_mean}] $best_distance]
}
estimate_parasitics -placement

# hclk root delay
# The hclk tree (about 300 flops) is far shorter than core_clk's, and paths between the
# two are timed on the same edge. Buffers go at its root, one at a time, until its mean
# arrival is within half a stage of core_clk's at the slow corner.
set hclk_port [$block findBTerm hclk]
set port_x [expr {double([[$hclk_port getBBox] xMin]) / $dbu}]
set core_box [$block getCoreArea]
set root_y [expr {double([$core_box yMax]) / $dbu - 3.0}]
set hclk_sinks [clock_sink_pins hclk]
set stage_ps 0.0
set added 0
for {set step 0} {$step < 24} {incr step} {
  set core_mean [mean_arrival [clock_sink_pins core_clk] max]
  set hclk_mean [mean_arrival $hclk_sinks max]
  set gap [expr {$core_mean - $hclk_mean}]
  if {$gap <= $stage_ps / 2.0 || $gap <= 5.0} break
  set root_net [$hclk_port getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$root_net getName]] \
    -location [list $port_x $root_y] -buffer_name hclk_root_delay_$step \
    -net_name hclk_root_delay_net_$step
  incr added
  estimate_parasitics -placement
  set stage_ps [expr {$gap - ($core_mean - [mean_arrival $hclk_sinks max])}]
}
puts [format "hclk root delay: %d buffers, slow-corner gap to core_clk %.1f ps" $added $gap]
if {$gap < -($stage_ps / 2.0) - 5.0} {
  puts "hclk mean arrival is [format %.1f [expr {-$gap}]] ps after core_clk's"
}

# the wire from the last root delay buffer to the hclk tree, cut as above
repair_clock_nets -max_wire_length 90
estimate_parasitics -placement

# ft_clk columns
set die_middle [expr {double([[$block getDieArea] xMax]) / $dbu / 2.0}]
set west {}
set east {}
foreach pin [clock_sink_pins ft_clk] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {double($x) / $dbu < $die_middle} {
    lappend west $pin
  } else {
    lappend east $pin
  }
}
puts [format "ft_clk columns: west %d sinks at %.1f ps, east %d sinks at %.1f ps (slow)" \
  [llength $west] [mean_arrival $west max] [llength $east] [mean_arrival $east max]]

clock_report "SRAM clock pins on the register tree, hclk root delay"

# Constraints after the tree
# Port budgets count from the mean clock arrival, which exists only now. The flow has
# unset SDC_FILE by this stage, so the path comes under a name of our own.
set ::clock_tree_built 1
source $::env(CONISTON_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair at SS and FF
# The platform's dont-use list bars the HB delay cells along with every other *xp*
# cell, so hold at the SRAM inputs (50 ps at every corner) and on the scan paths took
# chains of BUFx2, over 14,000 of them. The delay cells are freed for this repair only.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]
repair_timing_helper
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

clock_report "after timing repair"

# timing after repair
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set report [open $::env(REPORTS_DIR)/4_cts_timing.rpt w]
puts $report "corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set values {}
  foreach side {max min} {
    lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
  }
  puts $report [format "%s %.1f %.1f %.1f %.1f" $corner {*}$values]
}
puts $report "hold buffers: $hold_buffers"
close $report

sta::redirect_file_append_begin $::env(REPORTS_DIR)/4_cts_timing.rpt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 1
sta::redirect_file_end
