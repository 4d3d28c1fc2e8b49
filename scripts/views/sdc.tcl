# Standalone constraints for one mode at one corner, port budgets as numbers

source [file join [file dirname [info script]] .. check_session.tcl]

set mode [check_env VIEWS_MODE]
set corner [check_env VIEWS_CORNER]
set output [check_env VIEWS_SDC_OUT]
set work [check_env VIEWS_WORK]
file mkdir $work
check_load_timing [string toupper $corner] $mode

# Constraints as the tool holds them
set written [file join $work [file rootname [file tail $output]].written.sdc]
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
set text [string map [list "\\\n" ""] [read $stream]]
close $stream

# Reference pins
# The project SDC times each port budget from the clock arrival at one register,
# which does not exist outside the block. OpenSTA takes that arrival on the same
# side as the constraint (late for -max, early for -min), so the number that
# replaces it is the budget plus that arrival for an input and minus it for an
# output.
set resolved {}
foreach line [split $text "\n"] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
         $line -> command value options pin_name ports]} {
    if {[regexp -- {-clock_fall|-rise|-fall} $options]} {
      check_fail "cannot resolve an edge-specific reference: $line"
    }
    if {[regexp -- {-max} $options] == [regexp -- {-min} $options]} {
      check_fail "the reference arrival needs exactly one of -min and -max: $line"
    }
    set side [expr {[regexp -- {-max} $options] ? "max" : "min"}]
    if {![regexp {\[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
      check_fail "no clock in $line"
    }
    set pin [get_pins $pin_name]
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      check_fail "no $side arrival of $clock at $pin_name"
    }
    set latency [expr {$arrival - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
    set reference($clock,$side) [list $pin_name $latency]
    if {$command eq "set_input_delay"} {
      set value [format %.2f [expr {$value + $latency}]]
    } else {
      set value [format %.2f [expr {$value - $latency}]]
    }
    set line "$command $value $options $ports"
  }
  lappend resolved $line
}
if {[regexp -- {-reference_pin} [join $resolved "\n"]]} {
  check_fail "a reference pin is left in the constraints"
}

# One command per budget
# write_sdc gives each port and each held pin its own line; those that share a
# command are joined.
set body {}
set held_pins 0
foreach line $resolved {
  if {[regexp {^(set_input_delay|set_output_delay|set_load|set_driving_cell) (.*) \[get_ports \{([^\}]+)\}\]$} \
         $line -> command options port]} {
    set key "$command $options"
    if {![info exists members($key)]} {
      lappend body [list group $key get_ports]
    }
    lappend members($key) $port
  } elseif {[regexp {^set_case_analysis (\S+) \[get_pins \{([^\}]+)\}\]$} $line -> value pin]} {
    set key "set_case_analysis $value"
    if {![info exists members($key)]} {
      lappend body [list group $key get_pins]
    }
    lappend members($key) $pin
    incr held_pins
  } elseif {[regexp {^#} $line] || [string trim $line] eq ""} {
    continue
  } else {
    lappend body [list line $line]
  }
}

set stream [open $output.part w]
puts $stream "# coniston_lfu, $mode mode, [string toupper $corner] corner (times in ps, loads in fF)"
puts $stream "# Written by scripts/views/sdc.tcl from [file tail [check_env [string toupper $mode]_SDC]] on the routed block."
puts $stream "# Port budgets count from the clock edge at the block's clock port. Each one that the"
puts $stream "# project SDC counts from a register's clock arrival has that arrival added (inputs) or"
puts $stream "# subtracted (outputs):"
foreach key [lsort [array names reference]] {
  lassign [split $key ,] clock side
  lassign $reference($key) pin_name latency
  puts $stream "#   $clock $side: [format %.2f $latency] ps at $pin_name"
}
if {[llength $::check_moved_cases]} {
  set held_ports [lsort -unique [lmap moved $::check_moved_cases {lindex $moved 0}]]
  puts $stream "# OpenSTA passes no rising clock edge through a clock gate whose ENA or SE is held"
  puts $stream "# at 1. The project SDC holds [join $held_ports {, }] at 1, so that value is held here on the"
  puts $stream "# $held_pins register pins that it reaches instead, and the gates pass the clock. A top"
  puts $stream "# that times the netlist flat must not hold it at 1 on its way into the block either."
}
puts $stream ""
foreach item $body {
  lassign $item kind content getter
  if {$kind eq "line"} {
    puts $stream $content
    continue
  }
  set objects $members($content)
  if {[llength $objects] == 1} {
    puts $stream "$content \[$getter {[lindex $objects 0]}\]"
    continue
  }
  puts $stream "$content \[$getter {\\"
  for {set index 0} {$index < [llength $objects]} {incr index 8} {
    puts $stream "  [join [lrange $objects $index [expr {$index + 7}]] { }] \\"
  }
  puts $stream "}\]"
}
close $stream
file rename -force $output.part $output

# Port slacks for the read-back
set stream [open [file join $work [file rootname [file tail $output]].slack] w]
set block [ord::get_db_block]
foreach object [get_ports *] {
  set name [get_full_name $object]
  if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
    continue
  }
  puts $stream "$name [get_property $object slack_max] [get_property $object slack_min]"
}
close $stream
puts "sdc_${mode}_$corner: [file tail $output], [llength $resolved] commands before joining"
