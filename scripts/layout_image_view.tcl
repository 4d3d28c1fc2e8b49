# Cells by unit, macros, clock trunks

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true

# highlight groups of the GUI: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 7 blue
set colour {passthru 0 shared 7 port0 2 port1 3 port2 2 port3 3 hold 4}

# units by name
set unit [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_port([0-3])\.} $name -> port]} {
    dict set unit $inst port$port
  } elseif {[string match u_passthru.* $name]} {
    dict set unit $inst passthru
  } elseif {[regexp {^u_(ahb_regs|cpl_arb)\.} $name]} {
    dict set unit $inst shared
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    dict set unit $inst hold
  } else {
    lappend unnamed $inst
  }
}

# units by connection
# Synthesis leaves most gates without a hierarchical name, so each one takes the unit
# that most of its neighbours on signal nets belong to, pass by pass. Nets of over 40
# pins (resets, enables) would pull every gate to the largest unit and are skipped.
# Clock cells never join a unit, so they are left out of the picture.
for {set pass 0} {$pass < 12 && [llength $unnamed]} {incr pass} {
  set found {}
  set left {}
  foreach inst $unnamed {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 40} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {$other ne $inst && [dict exists $unit $other] && [dict get $unit $other] ne "hold"} {
          dict incr votes [dict get $unit $other]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set best ""
    set most 0
    dict for {name count} $votes {
      if {$count > $most} {
        set best $name
        set most $count
      }
    }
    lappend found $inst $best
  }
  if {[llength $found] == 0} break
  foreach {inst name} $found {
    dict set unit $inst $name
  }
  set unnamed $left
}

# The GUI draws no cell under a pixel tall at this scale unless it is highlighted, so
# every cell in the picture goes into a highlight group.
dict for {inst name} $unit {
  gui::highlight_inst [$inst getName] [dict get $colour $name]
}

# clock trunks
# Only the first levels of the three main trees, from the pins to the branches that
# reach the slices and the columns; the leaves and gated trees would hide the cells.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match *u_* [$net getName]]} continue
  set level 0
  regexp {^clknet_([0-9]+)_} [$net getName] -> level
  if {$level > 3} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    gui::highlight_net [$net getName] 1
  }
}

# port labels, each in the channel between its two macros
foreach inst [$block getInsts] {
  if {[regexp {^u_port([0-3])\..*u_sram_(even|odd)} [$inst getName] -> port half]} {
    set box($port,$half) [$inst getBBox]
  }
}
for {set p 0} {$p < 4} {incr p} {
  set x [expr {([$box($p,even) xMax] + [$box($p,odd) xMin]) / 2.0 / $micron}]
  set y [expr {([$box($p,even) yMin] + [$box($p,even) yMax]) / 2.0 / $micron}]
  gui::add_label $x $y "port $p" center white 14
}

# At 0.35 um a pixel the die is about 800 pixels wide.
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
  [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
gui::fit
save_image -area $area -resolution 0.35 $::env(IMAGE)
