# Nominal timing model of one mode and corner, with the flat port slacks it is calibrated to

source [file join [file dirname [info script]] .. check_session.tcl]

set mode [check_env VIEWS_MODE]
set corner [check_env VIEWS_CORNER]
set constraints [check_file [check_env VIEWS_SDC]]
set output [check_env VIEWS_NOMINAL_OUT]
set flat_slacks [check_env VIEWS_FLAT_SLACK]
set work [check_env VIEWS_WORK]
file mkdir $work

# Constraints without driving cells
# write_timing_model counts the driving cell of a clock port into every arc (about
# 25 ps). The top times its own driver into the block's pins, so the model is written
# from the integrator SDC without set_driving_cell.
set stream [open $constraints]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept {}
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    lappend kept $line
  }
}
set model_sdc [file join $work coniston_lfu_${mode}_$corner.model.sdc]
set stream [open $model_sdc w]
puts $stream [join $kept "\n"]
close $stream

# Design, parasitics and constraints
# Parasitics are read from the flow's final SPEF, which the final report extracted with
# the platform's rules. ASAP7 has one rule set, so SS and FF share it.
set ::env([string toupper $mode]_SDC) $model_sdc
check_load_timing [string toupper $corner] $mode

# Flat port slacks for the calibration
# Taken before the writer runs, in the same session, so from the same design,
# parasitics, constraints and derates. Clock and constant ports are marked, and so
# is an input with nothing behind it, which OpenSTA times from its input delay alone.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set stream [open $flat_slacks.part w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    continue
  }
  set pin [sta::get_port_pin $port]
  set class data
  if {$name in $clock_ports} {
    set class clock
  } elseif {[sta::pin_case_logic_value $pin] in {0 1}} {
    set class constant
  } elseif {$direction eq "input"} {
    set connected 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      if {[$iterator next] ne $pin} {
        incr connected
      }
    }
    $iterator finish
    if {$connected == 0} {
      set class unused
    }
  }
  set slacks {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend slacks [get_property $port $property]
  }
  puts $stream "$name $direction $class $slacks"
  incr count
}
close $stream
file rename -force $flat_slacks.part $flat_slacks
puts "liberty_${mode}_${corner}_flat_ports: $count"

# Model
set library coniston_lfu_${mode}_$corner
set raw [file join $work $library.raw.lib]
write_timing_model -library_name $library -cell_name coniston_lfu $raw

# Header and supplies
# The writer leaves the supplies as plain input pins and the cell area without its
# semicolon. The area is set to the outline, which is what the block takes in the switch.
set note "Arcs through the hold-queue SRAM (fakeram_256x128) use its typical view at every corner, so their figures are estimates."
set stream [open $raw]
set text [read $stream]
close $stream
if {![regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$note\";" text]} {
  check_fail "no comment attribute in the model header of $raw"
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  check_fail "no nominal voltage in $raw"
}
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]
if {![regsub {\n(\s*)area\s*:\s*[0-9.]+\s*;?\s*\n} $text "\n\\1area : $area;\n" text]} {
  check_fail "no cell area in $raw"
}
regsub {(nom_voltage\s*:\s*[0-9.]+\s*;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}"
  if {![regsub $pattern $text "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]} {
    check_fail "no $supply pin in $raw"
  }
}

# The calibration step prepends the header of each model of the pair.
set stream [open $output.part w]
puts -nonewline $stream $text
close $stream
file rename -force $output.part $output
puts "liberty_${mode}_${corner}_nominal: [file tail $output]"
