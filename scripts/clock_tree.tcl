# Clock skew, insertion delay and the hclk offset, per corner and domain

source [file join [file dirname [info script]] check_session.tcl]

set skew_limit_ps 80.0
set insertion_limit_ps 350.0
set offset_limit_ps 30.0

set corners [check_env CORNERS "SS TT FF"]
check_each_session [info script] $corners {func}
set corner $::env(CHECK_CORNER)
check_load_timing $corner func
sta::worst_slack_cmd max

# Sinks and their arrivals
# all_registers takes in the SRAM clock pins, since the macro's Liberty has a
# sequential group, and leaves out the clock gates. Skew and mean use the arrival
# midway between the early and late derate, insertion uses the late one.
set failed 0
foreach domain {core_clk hclk ft_clk} {
  set clock [get_clocks -quiet $domain]
  if {[llength $clock] == 0} {
    check_fail "the func SDC has no clock $domain"
  }
  set edge [sta::time_sta_ui [[sta::find_clock $domain] time rise]]
  set sinks [all_registers -clock $domain -clock_pins]
  if {[llength $sinks] == 0} {
    check_fail "$domain reaches no register"
  }

  set macro_sinks 0
  set nominal {}
  set latest_ps -1e30
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
      check_fail "no $domain arrival at [get_full_name $pin]"
    }
    lappend nominal [expr {($early + $late) / 2.0 - $edge}]
    if {$late - $edge > $latest_ps} {
      set latest_ps [expr {$late - $edge}]
      set latest_pin [get_full_name $pin]
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      incr macro_sinks
    }
  }

  set nominal [lsort -real $nominal]
  set skew_ps [expr {[lindex $nominal end] - [lindex $nominal 0]}]
  set mean_ps [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]
  set mean($domain) $mean_ps
  set macro_count($domain) $macro_sinks

  set prefix clock_tree_${corner}_$domain
  check_figure ${prefix}_sinks [llength $sinks]
  check_figure ${prefix}_macro_sinks $macro_sinks
  check_figure ${prefix}_skew_ps [format %.1f $skew_ps]
  check_figure ${prefix}_insertion_ps [format %.1f $latest_ps]
  check_figure ${prefix}_mean_ps [format %.1f $mean_ps]

  if {$skew_ps > $skew_limit_ps} {
    puts "MISS: $domain skew at $corner is [format %.1f $skew_ps] ps, limit $skew_limit_ps ps"
    set failed 1
  }
  if {$latest_ps > $insertion_limit_ps} {
    puts "MISS: $domain insertion at $corner is [format %.1f $latest_ps] ps at $latest_pin, limit $insertion_limit_ps ps"
    set failed 1
  }
}

# Every SRAM on core_clk
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
if {$macro_count(core_clk) != $macros} {
  puts "MISS: core_clk reaches $macro_count(core_clk) of the $macros macro clock pins at $corner"
  set failed 1
}

# hclk against core_clk
set offset_ps [expr {$mean(hclk) - $mean(core_clk)}]
check_figure clock_tree_${corner}_hclk_offset_ps [format %.1f $offset_ps]
if {abs($offset_ps) > $offset_limit_ps} {
  puts "MISS: hclk mean arrival is [format %.1f $offset_ps] ps from core_clk at $corner, limit $offset_limit_ps ps"
  set failed 1
}

if {$failed} {
  check_fail "clock tree at $corner"
}
