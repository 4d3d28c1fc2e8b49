# Wire of every signal net, for comparing two databases (make eco1-nets)
read_db $::env(ODB)
source [file join [file dirname [info script]] .. .. flow eco_route.tcl]
set block [ord::get_db_block]
set out [open $::env(OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { puts $out "[$net getName] NOWIRE"; continue }
  set shapes {}
  foreach s [wire_shapes $wire] {
    if {[llength $s] == 3} { lappend shapes [list [[lindex $s 0] getName] [lindex $s 1] [lindex $s 2]] } else { lappend shapes [list [[lindex $s 0] getName] {*}[lrange $s 1 end]] }
  }
  puts $out "[$net getName] [string length $shapes] [lsort $shapes]"
}
close $out
