# Port lists of the views against the RTL

# {name direction ...} with one entry per bit, from the port declarations that yosys
# writes for the RTL top as a black box
proc rtl_ports {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set ports {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:signed\s+)?(?:\[(-?\d+):(-?\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;} \
            $line -> direction msb lsb name]} {
      continue
    }
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  if {[dict size $ports] == 0} {
    check_fail "no port declarations in $path"
  }
  return $ports
}

# Prints each difference and returns their number
proc compare_ports {view expected found} {
  set differences 0
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      puts "MISS: $view has no port $name"
      incr differences
    } elseif {[string tolower [dict get $found $name]] ne $direction} {
      puts "MISS: $view has $name as [dict get $found $name], the RTL as $direction"
      incr differences
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      puts "MISS: $view has a port $name that the RTL does not have"
      incr differences
    }
  }
  puts "${view}_ports: [dict size $found] (RTL [dict size $expected]), [expr {$differences ? "$differences differ" : "same as the RTL"}]"
  return $differences
}
