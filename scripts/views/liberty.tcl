# Timing model of the block for one mode at one corner

source [file join [file dirname [info script]] .. check_session.tcl]

set mode [check_env VIEWS_MODE]
set corner [check_env VIEWS_CORNER]
set constraints [check_file [check_env VIEWS_SDC]]
set output [check_env VIEWS_LIB_OUT]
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
set model_sdc [file join $work [file rootname [file tail $output]].sdc]
set stream [open $model_sdc w]
puts $stream [join $kept "\n"]
close $stream

# Design, parasitics and constraints
# Parasitics are read from the flow's final SPEF, which the final report extracted with
# the platform's rules. ASAP7 has one rule set, so SS and FF share it.
set ::env([string toupper $mode]_SDC) $model_sdc
check_load_timing [string toupper $corner] $mode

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

set stream [open $output.part w]
puts $stream "/* coniston_lfu, $mode mode, [string toupper $corner] corner, from the routed block with extracted parasitics and OCV derates."
puts $stream "   $note */"
puts -nonewline $stream $text
close $stream
file rename -force $output.part $output
puts "liberty_${mode}_$corner: [file tail $output]"
