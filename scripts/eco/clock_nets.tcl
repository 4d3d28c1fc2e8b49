# Slew and arrival on named clock nets at one corner, func mode, before and after
# an ECO: run once on each database with the same NETS
source [file join [file dirname [info script]] .. check_session.tcl]

set corner [check_env CHECK_CORNER SS]
check_load_timing $corner func
sta::worst_slack_cmd max

set nets [check_env NETS]
foreach name $nets {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    puts "clock_net $name: absent"
    continue
  }
  set driver_slew -1
  set sinks 0
  set worst_slew 0
  set early 1e30
  set late -1e30
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[get_property $pin direction] eq "output"} {
      set driver_slew $slew
      continue
    }
    incr sinks
    set worst_slew [expr {max($worst_slew, $slew)}]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set early [expr {min($early, $arrival)}]
      set late [expr {max($late, $arrival)}]
    }
  }
  puts [format "clock_net %s: %d loads, driver slew %.1f ps, worst load slew %.1f ps, load arrival %.1f to %.1f ps" \
    $name $sinks $driver_slew $worst_slew $early $late]
}
