# Moves the clock-to-output delays of egr0_valid 30 ps later in a copy of one late (max) Liberty model
# tclsh tests/cases/views_compare_arc_shift.tcl <max model .lib> <edited copy>

lassign $argv source target
set stream [open $source]
set text [read $stream]
close $stream

if {![regexp -indices {\n\s*pin\("egr0_valid"\) \{} $text pin]} {
  puts "FAIL: no pin egr0_valid in $source"
  exit 1
}
set start [lindex $pin 1]
set end [string first "\n    pin(" $text $start]
if {$end < 0} {
  set end [string length $text]
}
set body [string range $text $start $end]

set table_pattern {\([^)]*\) \{[^\}]*values\("([^"]+)"\)}
set shifted 0
foreach table {cell_rise cell_fall} {
  if {![regexp -indices $table$table_pattern $body -> values]} {
    puts "FAIL: no $table table on egr0_valid in $source"
    exit 1
  }
  set moved {}
  foreach value [split [string range $body {*}$values] ","] {
    lappend moved [format %.5f [expr {[string trim $value] + 30.0}]]
  }
  set body [string replace $body {*}$values [join $moved ","]]
  incr shifted
}

set stream [open $target w]
puts -nonewline $stream [string replace $text $start $end $body]
close $stream
puts "egr0_valid: $shifted delay tables moved by 30 ps in $target"
