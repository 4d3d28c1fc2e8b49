# Late and early Liberty models of one mode and corner, calibrated port by port to flat derated timing

source [file join [file dirname [info script]] .. check_session.tcl]

set mode [check_env VIEWS_MODE]
set corner [check_env VIEWS_CORNER]
set view ${mode}_$corner

# Slack of a port as a number, or INF when the port is not timed
proc slack_value {text where} {
  if {[string is double -strict $text]} {
    if {abs($text) < 1e20} {
      return $text
    }
    return INF
  }
  if {$text in {INF -INF}} {
    return INF
  }
  check_fail "cannot read the slack $text in $where"
}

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

# ------------------------------------------------------------------------------
# Timing of one model pair in a wrapper, run as a session of its own for each pass
# ------------------------------------------------------------------------------

if {[info exists ::env(VIEWS_CALIBRATE_PASS)]} {
  lassign $::env(VIEWS_CALIBRATE_PASS) late early slacks
  if {[complaints "liberty $late" {read_liberty -max $late}]} {
    check_fail "the late model $late cannot be read cleanly"
  }
  if {[complaints "liberty $early" {read_liberty -min $early}]} {
    check_fail "the early model $early cannot be read cleanly"
  }
  set cell [sta::find_liberty_cell coniston_lfu]
  if {$cell eq "NULL" || $cell eq ""} {
    check_fail "$late has no cell coniston_lfu"
  }

  # Wrapper with one port per model pin
  set names {}
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [get_name [$members next]]
        if {![regexp {\[(\d+)\]$} $member -> bit]} {
          check_fail "bus member $member of $name in $late has no index"
        }
        lappend bits $bit
      }
      $members finish
      set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend names $name
    lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $iterator finish
  set wrapper [file rootname $slacks].v
  set stream [open $wrapper w]
  puts $stream "module coniston_lfu_wrapper ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  coniston_lfu block (\n[join $connections ",\n"]\n  );"
  puts $stream "endmodule"
  close $stream
  if {[complaints "wrapper $wrapper" {read_verilog $wrapper; link_design coniston_lfu_wrapper}]} {
    check_fail "the wrapper around $late cannot be linked"
  }

  # Constraints as the top applies them
  # The SDC without driving cells, current_design, and the derates on library cells
  # and case analysis on pins inside the block. The block's own arcs already carry
  # its OCV, so the instance is excluded from the SDC's derates.
  set constraints [check_file [check_env VIEWS_SDC]]
  set stream [open $constraints]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set kept {}
  foreach line [split $text "\n"] {
    if {[string match "set_driving_cell *" $line] || [string match "current_design *" $line]
        || [string match "*get_lib_cells*" $line] || [string match "set_case_analysis * \\\[get_pins *" $line]} {
      continue
    }
    lappend kept $line
  }
  set model_sdc [file rootname $slacks].sdc
  set stream [open $model_sdc w]
  puts $stream [join $kept "\n"]
  close $stream
  if {[complaints "sdc $constraints" {read_sdc $model_sdc}]} {
    check_fail "the constraints $constraints cannot be read on the model"
  }
  foreach type {-cell_delay -cell_check} {
    set_timing_derate $type -early 1.0 [get_cells block]
    set_timing_derate $type -late 1.0 [get_cells block]
  }

  # Port slacks
  # An input bounded only by set_max_delay from an unclocked pin (link{p}_up) becomes
  # a setup check against a clock in the model, so it is marked and left alone.
  set stream [open $slacks.part w]
  foreach port [get_ports *] {
    set class data
    if {[get_property $port direction] eq "input"} {
      foreach path [find_timing_paths -from $port -path_delay max] {
        if {[$path is_path_delay]} {
          set class path_delay
        }
      }
    }
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    puts $stream "[get_full_name $port] [get_property $port direction] $class $values"
  }
  close $stream
  file rename -force $slacks.part $slacks
  exit 0
}

# ------------------------------------------------------------------------------
# Calibration
# ------------------------------------------------------------------------------

set nominal [check_file [check_env VIEWS_NOMINAL]]
set flat_file [check_file [check_env VIEWS_FLAT_SLACK]]
check_file [check_env VIEWS_SDC]
set late_out [check_env VIEWS_LIB_MAX]
set early_out [check_env VIEWS_LIB_MIN]
set work [check_env VIEWS_CALIBRATE_WORK]
file mkdir $work
set tolerance [check_env VIEWS_CALIBRATE_TOLERANCE]
if {![string is double -strict $tolerance]} {
  check_fail "VIEWS_CALIBRATE_TOLERANCE is not a number: $tolerance"
}
set passes 3

# Tables of the nominal model
# Each values() line that the calibration moves is noted with its pin, the check it
# serves and the transition. Setup and recovery constraints serve the setup check,
# hold and removal constraints the hold check, and both models carry the same
# constraints. Clock-to-output and combinational delays serve both checks, late in
# the max model and early in the min model. Transitions and clock insertion stay as
# written.
set stream [open $nominal]
set lines [split [read $stream] "\n"]
close $stream
set tables {}
set arcs {}
set pin ""
set type ""
set table ""
set number -1
foreach line $lines {
  incr number
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set type ""
    continue
  }
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set type ""
    set table ""
    continue
  }
  if {[regexp {^\s*timing_type\s*:\s*([a-z_]+)\s*;} $line -> type]} {
    switch -glob $type {
      setup_* - recovery_* {set use constraint_max}
      hold_* - removal_* {set use constraint_min}
      rising_edge - falling_edge - combinational* {set use delay}
      *_clock_tree_path {set use none}
      default {check_fail "line [expr {$number + 1}] of $nominal: timing type $type is not calibrated"}
    }
    continue
  }
  if {[regexp {^\s*([a-z_]+)\s*\([^)]*\)\s*\{\s*$} $line -> table]} {
    continue
  }
  if {![regexp {^\s*values\(} $line]} {
    continue
  }
  if {$type eq "" || $pin eq ""} {
    check_fail "line [expr {$number + 1}] of $nominal: table $table outside a timing group"
  }
  set moved ""
  switch -glob "$use $table" {
    "constraint_max rise_constraint" {set moved "max rise"}
    "constraint_max fall_constraint" {set moved "max fall"}
    "constraint_min rise_constraint" {set moved "min rise"}
    "constraint_min fall_constraint" {set moved "min fall"}
    "delay cell_rise" {set moved "delay rise"}
    "delay cell_fall" {set moved "delay fall"}
    "delay *_transition" - "none *" {}
    default {check_fail "line [expr {$number + 1}] of $nominal: table $table in a $type arc is not calibrated"}
  }
  if {$moved eq ""} {
    continue
  }
  if {![regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head numbers tail]} {
    check_fail "cannot parse the table on line [expr {$number + 1}] of $nominal: [string trim $line]"
  }
  foreach value [split $numbers ","] {
    if {![string is double -strict [string trim $value]]} {
      check_fail "cannot parse the value $value on line [expr {$number + 1}] of $nominal"
    }
  }
  lappend tables [list $number $pin {*}$moved]
  dict set arcs $pin 1
}
if {[llength $tables] == 0} {
  check_fail "$nominal has no timing tables"
}
set comment ""
foreach line $lines {
  if {[regexp {^\s*comment\s*:\s*"([^"]*)";} $line -> comment]} {
    break
  }
}

# Flat slacks
proc read_slacks {file} {
  set stream [open $file]
  set ports {}
  set number 0
  foreach line [split [string trimright [read $stream] "\n"] "\n"] {
    incr number
    if {![regexp {^(\S+) (input|output|inout) (data|clock|constant|unused|path_delay) (\S+) (\S+) (\S+) (\S+)$} \
            $line -> name direction class max_rise max_fall min_rise min_fall]} {
      check_fail "cannot parse line $number of $file: $line"
    }
    set values {}
    foreach text [list $max_rise $max_fall $min_rise $min_fall] {
      lappend values [slack_value $text "line $number of $file"]
    }
    dict set ports $name [list $direction $class {*}$values]
  }
  close $stream
  if {[dict size $ports] == 0} {
    check_fail "$file lists no port"
  }
  return $ports
}
set flat [read_slacks $flat_file]

# One model of the pair, from the nominal text and the offsets
proc write_model {side file} {
  global lines tables offsets mode corner comment
  set edited $lines
  foreach entry $tables {
    lassign $entry number pin use rf
    switch $use {
      max - min {set key "$pin $use $rf"; set sign 1}
      delay {set key "$pin $side $rf"; set sign [expr {$side eq "max" ? 1 : -1}]}
    }
    if {![dict exists $offsets $key]} {
      continue
    }
    set offset [expr {$sign * [dict get $offsets $key]}]
    regexp {^(\s*values\(")([^"]+)("\);\s*)$} [lindex $edited $number] -> head numbers tail
    set moved {}
    foreach value [split $numbers ","] {
      lappend moved [format %.5f [expr {[string trim $value] + $offset}]]
    }
    lset edited $number "$head[join $moved ,]$tail"
  }
  set text [join $edited "\n"]
  if {![regsub {library\s*\(\s*coniston_lfu_[a-z]+_[a-z]+\s*\)} $text "library (coniston_lfu_${mode}_${corner}_$side)" text]} {
    check_fail "no library name in the nominal model"
  }
  set other [expr {$side eq "max" ? "min" : "max"}]
  set role [dict get {max "Late (max) model, for setup" min "Early (min) model, for hold"} $side]
  set stream [open $file.part w]
  puts $stream "/* coniston_lfu, $mode mode, [string toupper $corner] corner. $role, read with read_liberty -$side"
  puts $stream "   together with coniston_lfu_${mode}_${corner}_$other.lib read with read_liberty -$other."
  puts $stream "   The arcs carry the block's own OCV derates. Input constraints and clock-to-output delays"
  puts $stream "   were moved port by port onto flat timing of the routed block with extracted parasitics and"
  puts $stream "   the SDC's derates, at the SDC's output loads and with ideal edges at the inputs. The offsets"
  puts $stream "   move whole tables, so the slew and load dependence is that of the nominal model. The top"
  puts $stream "   must not derate this cell again (set_timing_derate -cell_delay and -cell_check 1.0 on the"
  puts $stream "   instance)."
  puts $stream "   $comment */"
  puts -nonewline $stream $text
  close $stream
}

proc miss {message} {
  if {$::misses < 20} {
    puts "MISS: views_calibrate_$::view: $message"
  }
  incr ::misses
}

# Passes
# Each pass times the pair in a session of its own and moves every compared arc by
# the remaining difference. Offsets add exactly to a table, so the second pass
# normally lands on the flat slacks. The third is there for the resets, whose slack
# can also run through the combinational arcs of outputs that move with them.
set offsets {}
set checks {max rise max_rise max fall max_fall min rise min_rise min fall min_fall}
for {set pass 1} {$pass <= $passes} {incr pass} {
  set late [file join $work coniston_lfu_${view}_max.pass$pass.lib]
  set early [file join $work coniston_lfu_${view}_min.pass$pass.lib]
  write_model max $late
  write_model min $early
  file rename -force $late.part $late
  file rename -force $early.part $early
  set slacks [file join $work coniston_lfu_${view}.pass$pass.slack]
  set log [file join $work coniston_lfu_${view}.pass$pass.log]
  set ::env(VIEWS_CALIBRATE_PASS) [list $late $early $slacks]
  if {[catch {exec sta -no_init -no_splash -exit -threads [check_env VIEWS_CALIBRATE_THREADS 4] [info script] >& $log}]} {
    set stream [open $log]
    set output [read $stream]
    close $stream
    foreach line [split $output "\n"] {
      if {[regexp {^(MISS|FAIL|Error)} $line]} {
        puts $line
      }
    }
    check_fail "pass $pass: the model pair did not time, see $log"
  }
  unset ::env(VIEWS_CALIBRATE_PASS)
  set model [read_slacks $slacks]

  # Difference is the model's slack less the block's, per port, check and transition
  set misses 0
  set outside {}
  set compared 0
  set skipped {}
  array set largest {max {0.0 -} min {0.0 -}}
  dict for {name values} $model {
    if {![dict exists $flat $name]} {
      miss "$name is a port of the model but not of the block"
    }
  }
  set residual {}
  dict for {name values} $flat {
    set flat_values [lassign $values direction class]
    if {![dict exists $model $name]} {
      miss "$name is a port of the block but not of the model"
      continue
    }
    set model_values [lassign [dict get $model $name] model_direction model_class]
    if {$direction ne $model_direction} {
      miss "$name is an $direction of the block and an $model_direction of the model"
      continue
    }
    if {$class in {clock constant}} {
      continue
    }
    if {$model_class eq "path_delay"} {
      lappend skipped $name
      continue
    }
    if {$class eq "unused"} {
      set flat_values {INF INF INF INF}
    }
    set timed 0
    foreach {check rf label} $checks flat_slack $flat_values model_slack $model_values {
      if {$flat_slack eq "INF" && $model_slack eq "INF"} {
        continue
      }
      if {$flat_slack eq "INF" || $model_slack eq "INF"} {
        miss "$name $label is timed on one side only (block $flat_slack, model $model_slack)"
        continue
      }
      set timed 1
      set difference [expr {$model_slack - $flat_slack}]
      dict set residual "$name $check $rf" $difference
      if {abs($difference) > abs([lindex $largest($check) 0])} {
        set largest($check) [list $difference "$name $rf"]
      }
      if {abs($difference) > $tolerance} {
        lappend outside [format "%s %s slack %.2f ps in the model, %.2f ps in the block%s" $name $label \
          $model_slack $flat_slack [expr {[dict exists $arcs $name] ? "" : ", and the pin has no arc to move"}]]
      }
    }
    incr compared $timed
  }
  if {$misses} {
    check_fail "the $view model and the block do not have the same timed ports ($misses misses)"
  }
  if {$compared == 0} {
    check_fail "no port of the $view model is timed"
  }
  puts [format "views_calibrate_${view}_pass$pass: %d ports, setup %+.2f ps at %s, hold %+.2f ps at %s, %d outside %.2f ps" \
    $compared {*}$largest(max) {*}$largest(min) [llength $outside] $tolerance]
  if {[llength $outside] == 0} {
    break
  }
  if {$pass == $passes} {
    foreach line [lrange $outside 0 19] {
      puts "MISS: views_calibrate_$view: $line"
    }
    check_fail "the $view models are outside [format %.2f $tolerance] ps of flat timing after $passes passes"
  }
  dict for {key difference} $residual {
    dict set offsets $key [expr {([dict exists $offsets $key] ? [dict get $offsets $key] : 0.0) + $difference}]
  }
}

# Offsets and the pair
array set widest {max {0.0 -} min {0.0 -}}
dict for {key offset} $offsets {
  lassign $key name check rf
  if {abs($offset) > abs([lindex $widest($check) 0])} {
    set widest($check) [list $offset "$name $rf"]
  }
}
puts [format "views_calibrate_${view}_offsets: setup up to %+.2f ps at %s, hold up to %+.2f ps at %s" \
  {*}$widest(max) {*}$widest(min)]
puts "views_calibrate_${view}_skipped: bounded only from an unclocked pin [lsort $skipped]"
foreach source [list $late $early] target [list $late_out $early_out] {
  file copy -force $source $target.part
  file mtime $target.part [clock seconds]
  file rename -force $target.part $target
}
puts "views_calibrate_$view: [file tail $late_out] [file tail $early_out]"
