# Read-back of the block abstract: pins, edges, supplies and obstructions

source [file join [file dirname [info script]] .. check_session.tcl]
source [file join [file dirname [info script]] ports.tcl]

set expected [rtl_ports [check_file [check_env VIEWS_RTL_PORTS]]]
read_lef [check_file [check_env VIEWS_TECH_LEF]]
read_lef [check_file [check_env VIEWS_LEF]]
set master [[ord::get_db] findMaster coniston_lfu]
if {$master eq "NULL"} {
  check_fail "$::env(VIEWS_LEF) has no macro coniston_lfu"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts "lef_outline_um: [expr {double($width) / $micron}] x [expr {double($height) / $micron}]"
set failed 0

# Signal pins against the RTL
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] $mterm
  } else {
    dict set signals [$mterm getName] [$mterm getIoType]
  }
}
if {[compare_ports lef $expected $signals]} {
  set failed 1
}

# Edges and layers
# The interfaces of the floorplan sit on fixed edges; the other pins may take any edge.
set sides {ftw_* west fte_* east egr* south upd* south link* south xbar* north ahb_* north}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set places {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set edge inside
      if {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $width} {
        set edge east
      } elseif {[$box yMin] == 0} {
        set edge south
      } elseif {[$box yMax] == $height} {
        set edge north
      }
      lappend places "$edge $layer"
    }
  }
  if {[llength [lsort -unique $places]] != 1} {
    puts "MISS: lef pin $name has shapes at [lsort -unique $places]"
    set failed 1
    continue
  }
  lassign [lindex $places 0] edge layer
  dict incr per_edge "$edge $layer"
  if {$edge eq "inside"} {
    puts "MISS: lef pin $name does not reach the outline"
    set failed 1
  }
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {$edge ne $side} {
        puts "MISS: lef pin $name is on the $edge edge, the floorplan puts it $side"
        set failed 1
      }
      break
    }
  }
}
dict for {place count} $per_edge {
  puts "lef_pins_[join $place _]: $count"
}

# Supplies: the M7 straps
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    puts "MISS: lef has no $name pin"
    set failed 1
    continue
  }
  set mterm [dict get $supplies $name]
  if {[$mterm getSigType] ne $type} {
    puts "MISS: lef $name is [$mterm getSigType], not $type"
    set failed 1
  }
  set layers {}
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr straps
    }
  }
  set layers [lsort -unique $layers]
  puts "lef_${name}_straps: $straps on $layers"
  if {$layers ne "M7" || $straps == 0} {
    puts "MISS: lef $name has shapes on $layers, the block's supply pins are the M7 straps only"
    set failed 1
  }
}
if {[dict size $supplies] != 2} {
  puts "MISS: lef supply pins [dict keys $supplies], expected VDD and VSS"
  set failed 1
}

# Obstructions: M1 to M7, nothing above
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
puts "lef_obstruction_layers: $blocked"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    puts "MISS: lef has no obstruction on $layer"
    set failed 1
  }
}
foreach layer $blocked {
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}} {
    puts "MISS: lef has an obstruction on $layer, which belongs to the switch"
    set failed 1
  }
}

if {$failed} {
  check_fail "the abstract $::env(VIEWS_LEF) differs from the block"
}
