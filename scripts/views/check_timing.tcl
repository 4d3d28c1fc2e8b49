# Read-back of one mode and corner: netlist, SPEF and SDC in OpenSTA, then the Liberty model

source [file join [file dirname [info script]] .. check_session.tcl]
source [file join [file dirname [info script]] ports.tcl]

set mode [check_env VIEWS_MODE]
set corner [check_env VIEWS_CORNER]
set view ${mode}_$corner
set expected [rtl_ports [check_file [check_env VIEWS_RTL_PORTS]]]
set failed 0

# Prints the warnings and errors that OpenSTA gave while running script, and returns their number
proc complaints {label script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  set found 0
  foreach line [split $output "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      if {$found < 20} {
        puts "MISS: $label: $line"
      }
      incr found
    }
  }
  if {$status} {
    puts "MISS: $label: $message"
    incr found
  }
  return $found
}

# Netlist, parasitics and the integrator SDC
foreach library [check_env LIBS_[string toupper $corner]] {
  read_liberty [check_file $library]
}
set netlist [check_file [check_env VIEWS_NETLIST]]
set spef [check_file [check_env VIEWS_SPEF]]
set constraints [check_file [check_env VIEWS_SDC]]
if {[complaints "netlist $netlist" {read_verilog $netlist; link_design coniston_lfu}]} {
  check_fail "the netlist $netlist cannot be read cleanly"
}
set failed [expr {[complaints "spef $spef" {read_spef $spef}] > 0}]
set problems [complaints "sdc $constraints" {read_sdc $constraints}]
puts "sdc_${view}_messages: $problems"
if {$problems} {
  set failed 1
}
# As in the layout checks, the SPEF is read again after the loads of the SDC.
read_spef $spef
check_clock_gates sdc_$view

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
if {[compare_ports netlist_$view $expected $ports]} {
  set failed 1
}

# Port slacks against the project SDC
# Both SDCs must give every port the same setup and hold slack on this layout.
set stream [open [check_file [check_env VIEWS_SLACK]]]
set reference [read $stream]
close $stream
set compared 0
set worst 0.0
set different 0
foreach line [split [string trim $reference] "\n"] {
  lassign $line name setup hold
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    puts "MISS: sdc_$view: no port $name in the netlist"
    incr different
    continue
  }
  foreach side {max min} expected_slack [list $setup $hold] {
    set slack [get_property $port slack_$side]
    if {[string is double -strict $expected_slack] && [string is double -strict $slack]
        && abs($expected_slack) < 1e20 && abs($slack) < 1e20} {
      set gap [expr {abs($slack - $expected_slack)}]
      if {$gap > $worst} {
        set worst $gap
      }
      if {$gap > 0.05} {
        if {$different < 20} {
          puts "MISS: sdc_$view: $name $side slack $slack ps, [format %.3f $expected_slack] ps with the project SDC"
        }
        incr different
      }
    } elseif {$slack ne $expected_slack} {
      puts "MISS: sdc_$view: $name $side slack $slack, $expected_slack with the project SDC"
      incr different
    }
    incr compared
  }
}
puts "sdc_${view}_port_slacks: $compared compared, largest gap [format %.3f $worst] ps, $different differ"
if {$different || $compared == 0} {
  set failed 1
}

# Liberty models, the late and the early one of the pair
foreach side {max min} {
  set model [check_file [check_env VIEWS_LIB_[string toupper $side]]]
  set name ${view}_$side
  if {[complaints "liberty $model" {read_liberty -$side $model}]} {
    set failed 1
  }
  set library [sta::find_liberty coniston_lfu_$name]
  if {$library eq "NULL" || $library eq ""} {
    check_fail "$model has no library coniston_lfu_$name"
  }
  set cell [$library find_liberty_cell coniston_lfu]
  if {$cell eq "NULL" || $cell eq ""} {
    check_fail "$model has no cell coniston_lfu"
  }
  set pins {}
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set members [list $port]
    if {[$port is_bus]} {
      set members {}
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend members [$bits next]
      }
      $bits finish
    }
    foreach member $members {
      if {[$member is_pwr_gnd]} {
        lappend supplies [get_name $member]
      } else {
        dict set pins [get_name $member] [sta::liberty_port_direction $member]
      }
    }
  }
  $iterator finish
  if {[llength $supplies]} {
    puts "liberty_${name}_supply_pins: [lsort $supplies]"
  }
  if {[compare_ports liberty_$name $expected $pins]} {
    set failed 1
  }

  # Arcs per clock pin and the clock pins' insertion, from the text of the model
  set stream [open $model]
  set text [read $stream]
  close $stream
  set arcs {}
  set insertion {}
  set pin ""
  set related ""
  set type ""
  set values {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set values {}
      continue
    }
    regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type
    if {[regexp {values\("([^"]+)"\)} $line -> value]} {
      lappend values [string trim $value]
    }
    if {[regexp {^\s*\}\s*$} $line] && $type ne ""} {
      if {[string match *clock_tree_path $type]} {
        if {[llength $values] == 2} {
          dict set insertion $pin $type $values
          set type ""
        }
      } elseif {$related ne ""} {
        dict incr arcs "$related $type"
        set type ""
      }
    }
  }
  foreach clock_pin {core_clk hclk ft_clk} {
    foreach type {setup_rising hold_rising rising_edge} {
      set count [expr {[dict exists $arcs "$clock_pin $type"] ? [dict get $arcs "$clock_pin $type"] : 0}]
      puts "liberty_${name}_${clock_pin}_$type: $count"
      if {$count == 0} {
        puts "MISS: liberty_$name has no $type arc on $clock_pin"
        set failed 1
      }
    }
    if {![dict exists $insertion $clock_pin]} {
      puts "MISS: liberty_$name gives $clock_pin no insertion delay"
      set failed 1
      continue
    }
    set min_rise [lindex [dict get $insertion $clock_pin min_clock_tree_path] 0]
    set max_rise [lindex [dict get $insertion $clock_pin max_clock_tree_path] 0]
    puts "liberty_${name}_${clock_pin}_insertion_ps: [format %.1f $min_rise] min, [format %.1f $max_rise] max (rise)"
  }
  dict for {key count} $arcs {
    lassign $key related type
    if {$related ni {core_clk hclk ft_clk}} {
      puts "liberty_${name}_${related}_$type: $count"
    }
  }
}

if {$failed} {
  check_fail "the $view views do not read back cleanly"
}
