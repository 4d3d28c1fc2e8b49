# Scan chains by clock domain, stitched in placement order after global placement.
# Chains 0 to 12 are on core_clk, 13 and 14 on ft_clk and 15 on hclk, so no chain
# crosses trees of different insertion and none needs a lockup latch.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/netlist.tcl

# Flops in the order of a chain that runs down one half of its strip and back up the
# other, in rows of 2 um taken alternately west to east and east to west, so that both
# ends of every chain are near the north edge where its scan pins are.
proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
    set rows [dict create]
    foreach flop $side {
      dict lappend rows [expr {int([lindex $flop 2] / 2.0)}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set westward [expr {$direction eq "up"}]
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {$westward} { set row [lreverse $row] }
      lappend order {*}$row
      set westward [expr {!$westward}]
    }
  }
  return $order
}

# A port buffer for a scan pin, placed in the top row below the pin
proc scan_port_buffer {name input output bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$block getCoreArea] yMax] - $row}]
  $buffer setPlacementStatus PLACED
}

# The named net, created if the port had none
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# scan flops by domain, with their placed centres in um
set domains {core_clk {} ft_clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 930 "Scan flop [$inst getName] is clocked from '$root', which has no chains."
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  dict lappend domains $root [list $inst $x $y]
}

# chains per domain
set chains {}
set next 0
foreach {domain count} {core_clk 13 ft_clk 2 hclk 1} {
  set flops [lsort -real -index 1 [dict get $domains $domain]]
  set total [llength $flops]
  if {$total < $count} {
    utl::error FLW 931 "$domain has $total scan flops for $count chains."
  }
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend chains $next $domain [chain_order [lrange $flops $first $last]]
    incr next
  }
}

# The flop whose data input a flop's output reaches, directly or through one gate such
# as the synchronous reset of the next stage
proc next_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  foreach level {0 1} {
    set below {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} { return $inst }
        if {![regexp {^(SDFH|ICG)} $master] && [$load isInputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend below [$output getNet] }
          }
        }
      }
    }
    set nets $below
  }
  return ""
}

# Each synchroniser's first stage is followed in its chain by its own second stage, so
# that its output reaches no other flop, and no chain ends on a first stage.
set ordered {}
foreach {chain domain members} $chains {
  set insts {}
  foreach member $members { lappend insts [lindex $member 0] }
  dict set ordered $chain $insts
}
dict for {chain insts} $ordered {
  foreach inst $insts {
    if {![string match *first_stage* [$inst getName]]} continue
    set second [next_stage $inst]
    if {$second eq ""} continue
    dict for {other others} $ordered {
      dict set ordered $other [lsearch -all -inline -not -exact $others $second]
    }
    set insts [dict get $ordered $chain]
    set at [lsearch -exact $insts $inst]
    dict set ordered $chain [linsert $insts [expr {$at + 1}] $second]
  }
}

# stitching
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain domain flops first last"
foreach {chain domain members} $chains {
  set insts [dict get $ordered $chain]
  if {[string match *first_stage* [[lindex $insts end] getName]]} {
    set insts [lreplace $insts end-1 end [lindex $insts end] [lindex $insts end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # scan_in to the first flop through a port buffer
  set input [odb::dbNet_create $block "scan_chain_${chain}_in"]
  scan_port_buffer "scan_in_buffer_$chain" [port_net $scan_in] $input $scan_in
  set previous $input

  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low: drop that driver and its port buffer, then drive the
  # port from the last flop through a new port buffer.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set driver [[lindex [$tied getITerms] 0] getInst]
      set upstream "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set upstream [$iterm getNet] }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
      set tied $upstream
    }
  }
  scan_port_buffer "scan_out_buffer_$chain" $previous [port_net $scan_out] $scan_out

  puts $report "$chain $domain [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]"
}
close $report
utl::info FLW 932 "Stitched [expr {[llength $chains] / 3}] scan chains."

# pass-through fences
# The fences have put both ft_clk stages in their columns, and are dropped now: the
# legaliser keeps every cell that is not in a fence out of it, and the port, repair
# and clock buffers of the two columns must be able to stay there.
foreach group [$block getGroups] {
  if {[string match passthru_* [$group getName]]} { odb::dbGroup_destroy $group }
}
foreach region [$block getRegions] {
  if {[string match passthru_* [$region getName]]} { odb::dbRegion_destroy $region }
}

# port buffers, the stitch's and the placer's, join the supply nets
global_connect
