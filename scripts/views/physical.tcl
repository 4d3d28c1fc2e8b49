# Block abstract and netlists from the routed database

source [file join [file dirname [info script]] .. check_session.tcl]

set views [check_env VIEWS_DIR]
set work [check_env VIEWS_WORK]
file mkdir $work
check_read_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Abstract
# Each layer that holds shapes becomes one obstruction over the whole outline, so the
# switch routes across the block only on M8 and M9. The tool also covers the
# threshold-voltage implant layers, which are not routing layers, so those are removed.
set raw [file join $work coniston_lfu.raw.lef]
write_abstract_lef -bloat_occupied_layers $raw

set stream [open $raw]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set in_obstruction 0
set dropping 0
set dropped {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set dropping 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      check_fail "the abstract names a layer $name that the technology does not have"
    }
    set dropping [expr {[$layer getType] ne "ROUTING"}]
    if {$dropping} {
      lappend dropped $name
      continue
    }
  } elseif {$dropping} {
    continue
  }
  lappend kept $line
}
set stream [open $views/coniston_lfu.lef.part w]
puts -nonewline $stream [join $kept "\n"]
close $stream
file rename -force $views/coniston_lfu.lef.part $views/coniston_lfu.lef
puts "lef_dropped_obstruction_layers: [join $dropped { }]"

# Netlists
# Taps, fill and decap have no signal pin and no Liberty view, so the plain netlist
# leaves them out. The netlist with supplies keeps every instance.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/coniston_lfu.v
write_verilog -include_pwr_gnd $views/coniston_lfu_pwr.v
puts "netlist_physical_only_masters: [llength $physical]"
