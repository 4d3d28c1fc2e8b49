# Netlist queries shared by the floorplan and scan hooks

# The clock port a flop's clock pin is fed from, through buffers, inverters and clock
# gates; empty if it is fed from anything else
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# Whether an output pin reaches a port matching the pattern through at most two
# buffers or inverters
proc drives_port {iterm pattern} {
  set nets [list [$iterm getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[string match $pattern [$bterm getName]]} { return 1 }
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}
