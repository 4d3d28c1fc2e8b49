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
    default { error "$::env(ECO_CHANGES):$line_number: cannot read '$line'" }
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

if {[llength $sizes] + [llength $buffers] == 0} {
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# placement edits
set start [clock seconds]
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

# nets to reroute
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# shapes of a routed wire, as dbSBox_create takes them: {via x y} or
# {layer xMin yMin xMax yMax}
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
  return $shapes
}

# held nets
# The router works on every regular net, routed or not. With all of them in, pin
# access alone took 12 minutes and the first pass ran at the pace of a whole-block
# route. Each net that keeps its wire is therefore made special for the run, with
# its shapes copied into special wires, so that the router treats them as fixed and
# routes only the open nets. Its own wire is detached meanwhile and attached again
# afterwards, and its guides are put back for the next round. Special wires carry
# no non-default rule, so a new wire may pass a held clock net at the default
# spacing rather than the tree's double spacing.
set reroute {}
set held {}
set held_guides {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend reroute $net
    }
    continue
  }
  foreach guide [$net getGuides] {
    lappend held_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  set shapes [wire_shapes $wire]
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $special {*}$shape NONE
  }
  incr held_shapes [llength $shapes]
  dict set held $net [list $wire $shapes]
  $wire detach
  $net setSpecial
}
set names {}
foreach net $reroute {
  lappend names [$net getName]
}
puts "ECO reroute: [llength $reroute] nets ([join $names {, }]), [dict size $held] held with $held_shapes shapes"

# With the stored access points in place, the router crashed while writing its own
# back (signal 11 in dbITerm::setAccessPoint), so they are dropped first. The router
# writes new ones for the pins that it reaches, and a later route computes the rest.
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

# detailed route
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# held wires back
set moved {}
dict for {net saved} $held {
  lassign $saved wire shapes
  $net destroySWires
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    lappend moved [$net getName]
    continue
  }
  $wire attach $net
  if {[wire_shapes $wire] ne $shapes} {
    lappend moved [$net getName]
  }
}
foreach saved $held_guides {
  lassign $saved net layer via_layer box congested jumper connected
  set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $connected
}

# route checks
if {![file exists $drc_report]} {
  error "detailed_route wrote no violation report"
}
set report [open $drc_report]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations > 0} {
  error "detailed_route left $violations violations, see $drc_report"
}
foreach net $reroute {
  if {[$net getWire] eq "NULL"} {
    error "ECO net [$net getName] is still open"
  }
}
if {[llength $moved] > 0} {
  error "detailed_route changed [llength $moved] held nets: [lrange $moved 0 9]"
}
puts "ECO route: [llength $reroute] nets, 0 violations, held nets unchanged, [expr {[clock seconds] - $start}] s"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
