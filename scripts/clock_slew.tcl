# Slew on every clock tree pin against the SDC's clock-path limit, per corner and mode

source [file join [file dirname [info script]] check_session.tcl]

set corners [check_env CORNERS "SS TT FF"]
check_each_session [info script] $corners {func shift}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
check_load_timing $corner $mode

# Clock-path limits as read
# write_sdc gives every set_max_transition -clock_path in one form, one clock a line,
# whatever the SDC's own wording was.
set written [file join [check_work_dir] "clock_slew_${corner}_$mode.sdc"]
write_sdc $written
set stream [open $written]
set limits {}
foreach line [split [read $stream] "\n"] {
  if {![string match "set_max_transition*-clock_path*" $line]} {
    continue
  }
  if {![regexp {^set_max_transition -clock_path (?:-(rise|fall) )?([0-9.eE+-]+) \[get_clocks \{([^\}]+)\}\]$} $line -> side value names]} {
    close $stream
    check_fail "cannot parse '$line' in $written"
  }
  foreach side [expr {$side eq "" ? {rise fall} : $side}] {
    foreach name $names {
      dict set limits $name $side $value
    }
  }
}
close $stream

set prefix clock_slew_${corner}_$mode
if {[dict size $limits] == 0} {
  check_figure ${prefix}_limit "none, the $mode SDC sets no clock-path transition limit"
  exit 0
}

# Clock tree pins
# Every instance pin that OpenSTA places in a clock network: tree buffers and
# inverters, clock gates and muxes on both sides, and the sinks' clock pins.
sta::worst_slack_cmd max
set checked 0
set over 0
set worst_ps -1e30
set tightest 1e30
foreach pin [get_pins */*] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set limited 0
  foreach side {rise fall} {
    set limit 1e30
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $limits $name $side]} {
        set limit [expr {min($limit, [dict get $limits $name $side])}]
      }
    }
    if {$limit >= 1e30} {
      continue
    }
    set slew [get_property $pin slew_max_$side]
    if {![string is double -strict $slew]} {
      check_fail "no slew at [get_full_name $pin]"
    }
    set limited 1
    set tightest [expr {min($tightest, $limit)}]
    if {$slew > $worst_ps} {
      set worst_ps $slew
      set worst_pin "[get_full_name $pin] $side"
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 20} {
        puts "MISS: [get_full_name $pin] $side slew [format %.1f $slew] ps, limit $limit ps"
      }
    }
  }
  incr checked $limited
}

if {$checked == 0} {
  check_fail "no clock tree pin is under a clock-path limit in $mode"
}

check_figure ${prefix}_limit_ps $tightest
check_figure ${prefix}_pins_checked $checked
check_figure ${prefix}_worst_ps [format %.1f $worst_ps]
check_figure ${prefix}_over_limit $over

if {$over > 0} {
  check_fail "$over clock pin transitions over the limit at $corner in $mode, worst [format %.1f $worst_ps] ps at $worst_pin"
}
