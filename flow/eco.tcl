# Routed-block ECO from the change list in ECO_CHANGES

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "ECO instance $name not found"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "ECO master $name not found"
  }
  return $master
}

proc new_buffer {net prefix} {
  foreach term [$net getITerms] {
    if {[string match "${prefix}*" [[$term getInst] getName]]} {
      return [$term getInst]
    }
  }
  error "ECO buffer $prefix not found on [$net getName]"
}

proc signal_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# change list
set swaps {}
set sizes {}
set buffers {}
set cells {}
set moves {}
set prefix ""
set source [open $::env(ECO_CHANGES)]
set line_number 0
while {[gets $source line] >= 0} {
  incr line_number
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $fields] == 0} {
    continue
  }
  switch -- [lindex $fields 0]/[llength $fields] {
    swap/3 { lappend swaps [lrange $fields 1 end] }
    size/3 { lappend sizes [lrange $fields 1 end] }
    buffer/4 { lappend buffers [lrange $fields 1 end] }
    prefix/2 { set prefix [lindex $fields 1] }
    move/3 { lappend moves [list {*}[lrange $fields 1 end] $line_number] }
    default {
      if {[lindex $fields 0] eq "cell" && [lindex $fields 3] eq "at" && [llength $fields] >= 7} {
        lappend cells [list {*}[lrange $fields 1 end] $line_number]
      } else {
        error "$::env(ECO_CHANGES):$line_number: cannot read '$line'"
      }
    }
  }
}
close $source

# swaps
# A swap keeps the cell's layout and pins, so its wires stay. It is made before the
# incremental global route starts, because inside it the router drops the wires of
# every net on the swapped cell, among them a scan enable and a clock leaf.
foreach change $swaps {
  lassign $change name master_name
  set inst [find_inst $name]
  set old [$inst getMaster]
  set new [find_master $master_name]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "[$old getName] and $master_name differ in size: list $name under size"
  }
  $inst swapMaster $new
  puts "ECO swap: $name from [$old getName] to $master_name"
}

if {[llength $sizes] + [llength $buffers] + [llength $cells] + [llength $moves] == 0} {
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# placement edits
set start [clock seconds]
# Filler cells are taken out for placement and the ones that no new cell needs
# are put back as they were, with their names, so that the start database's
# cells all stay.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set changed_insts {}
set touched {}

# buffers
# insert_buffer appends a number to the names that it is given, so the new cell is
# found by its prefix on the net that it now drives or loads.
foreach change $buffers {
  lassign $change target master_name buffer_name
  find_master $master_name
  if {[string first / $target] >= 0} {
    set load_pin [get_pins [string map {[ \\[ ] \\]} $target]]
    if {[llength $load_pin] != 1} {
      error "ECO load pin $target matches [llength $load_pin] pins"
    }
    set db_pin [sta::sta_to_db_pin $load_pin]
    lassign [$db_pin getAvgXY] found x y
    insert_buffer -buffer_cell $master_name -load_pins $load_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer [new_buffer [$db_pin getNet] $buffer_name]
  } else {
    set net [$block findNet [string map {[ \\[ ] \\]} $target]]
    if {$net eq "NULL"} {
      error "ECO net $target not found"
    }
    lassign [[$net getFirstOutput] getAvgXY] found x y
    insert_buffer -buffer_cell $master_name -net [get_nets [string map {[ \\[ ] \\]} $target]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer [new_buffer $net $buffer_name]
  }
  lappend changed_insts $buffer
  lappend touched {*}[signal_nets $buffer]
  puts "ECO buffer: [$buffer getName] ($master_name) ahead of $target"
}

# sizes
foreach change $sizes {
  lassign $change name master_name
  set inst [find_inst $name]
  set old_name [[$inst getMaster] getName]
  find_master $master_name
  replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $master_name
  lappend changed_insts $inst
  lappend touched {*}[signal_nets $inst]
  puts "ECO size: $name from $old_name to $master_name"
}

# new cells and pin moves
# A net named in the list that the block lacks is made, if its name carries the
# list's prefix; any other unknown name is an error, so that a typing slip cannot
# leave a pin on a net of its own.
proc eco_net {name line_number} {
  global block prefix
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {$prefix eq "" || ![string match "${prefix}*" $name]} {
    error "$::env(ECO_CHANGES):$line_number: net $name not found"
  }
  return [odb::dbNet_create $block $name]
}

proc eco_connect {inst pin net line_number} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "$::env(ECO_CHANGES):$line_number: [$inst getName] has no pin $pin"
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  return $old
}

set new_nets 0
foreach change $cells {
  set line_number [lindex $change end]
  lassign $change name master_name at x y
  # names as the netlist reader writes them, with escaped brackets
  set db_name [string map {[ \\[ ] \\]} $name]
  if {[$block findInst $db_name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "$::env(ECO_CHANGES):$line_number: instance $name exists"
  }
  set inst [odb::dbInst_create $block [find_master $master_name] $db_name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach connection [lrange $change 5 end-1] {
    if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $connection -> pin net_name]} {
      error "$::env(ECO_CHANGES):$line_number: cannot read '$connection'"
    }
    set count [llength [$block getNets]]
    set net [eco_net $net_name $line_number]
    if {[llength [$block getNets]] > $count} {
      incr new_nets
    }
    eco_connect $inst $pin $net $line_number
    lappend touched $net
  }
  lappend changed_insts $inst
}
if {[llength $cells] > 0} {
  puts "ECO cells: [llength $cells] added, $new_nets new nets"
}

foreach change $moves {
  lassign $change target net_name line_number
  if {![regexp {^(.+)/([A-Za-z0-9_]+)$} $target -> name pin]} {
    error "$::env(ECO_CHANGES):$line_number: cannot read '$target'"
  }
  set inst [find_inst $name]
  set net [eco_net $net_name $line_number]
  set old [eco_connect $inst $pin $net $line_number]
  if {$old ne "NULL"} {
    lappend touched $old
  }
  lappend touched $net
  puts "ECO move: $target from [expr {$old eq {NULL} ? {no net} : [$old getName]}] to $net_name"
}
global_connect

# Only the new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set bin [expr {4 * $dbu}]
set taken {}
foreach inst $changed_insts {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend taken $bx,$by [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [find_master $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set free 1
  for {set bx [expr {$x / $bin}]} {$bx <= $x1 / $bin && $free} {incr bx} {
    for {set by [expr {$y / $bin}]} {$by <= $y1 / $bin && $free} {incr by} {
      if {![dict exists $taken $bx,$by]} {
        continue
      }
      foreach box [dict get $taken $bx,$by] {
        lassign $box a0 b0 a1 b1
        if {$x < $a1 && $x1 > $a0 && $y < $b1 && $y1 > $b0} {
          set free 0
          break
        }
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
global_connect
puts "ECO fillers: $restored of [llength $fillers] put back"

# nets to reroute
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

source [file join [file dirname [info script]] eco_route.tcl]

# first route: the open nets alone
set reroute {}
set keep {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend reroute $net
    dict set keep $net 1
  }
}
# Wires of held nets on M1 and M2 over a new or resized cell would leave its pins
# no access, so those nets are routed with the new ones, from guides made of their
# own wires. A cleared net that the router changes counts as a repaired neighbour.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
set footprints {}
set bin [expr {4 * $dbu}]
foreach inst $changed_insts {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend footprints $bx,$by [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set cleared {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $keep $net]
      || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    if {[llength $shape] == 3} {
      lassign $shape via x0 y0
      set x1 $x0
      set y1 $y0
      set layer [[lindex $shape 0] getBottomLayer]
    } else {
      lassign $shape layer x0 y0 x1 y1
    }
    if {[$layer getName] ni {M1 M2}} {
      continue
    }
    set hit 0
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin && !$hit} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin && !$hit} {incr by} {
        if {![dict exists $footprints $bx,$by]} {
          continue
        }
        foreach box [dict get $footprints $bx,$by] {
          lassign $box a0 b0 a1 b1
          if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      dict set cleared $net [wire_shapes [$net getWire]]
      dict set keep $net 1
      wire_guides $net
      break
    }
  }
}

set shapes_held [hold_nets $keep]
puts "ECO reroute: [llength $reroute] nets and [dict size $cleared] cleared over new cells, [dict size $held] held with $shapes_held shapes"
# The router's passes are capped at 20: with the held nets' patches shown to it,
# the first route of the list of commit 089c9ad came to 4 violations in its fifth
# pass and kept them through 60 more (run eco1d), all at one place between two
# nets of the start database that sit on the pins of one cell, one of them a
# cleared net routed again as before. What a route leaves goes to the check
# (flow/eco_check.tcl), which judges every rerouted wire against every other
# under the full rules; a marker there between nets that the stage did not change
# is one of the start database's and is counted only.
set violations [route_regular $::env(REPORTS_DIR)/6_eco_drc.rpt 20]
set moved [release_nets]
foreach net $reroute {
  if {[$net getWire] eq "NULL"} {
    error "ECO net [$net getName] is still open"
  }
}
if {$violations > 0} {
  set stream [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
  set text [read $stream]
  close $stream
  foreach {- type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
    puts "ECO route left: $type ($sources)"
  }
}
if {[llength $moved] > 0} {
  error "detailed_route changed [llength $moved] held nets: [lrange [net_names $moved] 0 9]"
}
set changed {}
dict for {net shapes} $cleared {
  if {[$net getWire] eq "NULL"} {
    error "cleared net [$net getName] is open"
  }
  if {[wire_shapes [$net getWire]] ne $shapes} {
    lappend changed [$net getName]
  }
}
set stream [open $::env(RESULTS_DIR)/6_eco_repaired.nets w]
foreach name [lsort $changed] {
  puts $stream $name
}
close $stream
puts "ECO route: [llength $reroute] nets, $violations violations left to the check, held nets unchanged, [llength $changed] of [dict size $cleared] cleared nets changed: [join [lsort $changed] {, }], [expr {[clock seconds] - $start}] s"

# The router keeps the design that it read at its first run, so the check route
# runs in a session of its own (flow/eco_check.tcl), from this database and the
# list of routed nets.
set stream [open $::env(RESULTS_DIR)/6_eco_routed.nets w]
puts $stream [join [net_names $reroute] "\n"]
close $stream
orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
