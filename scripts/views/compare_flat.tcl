# Port slacks of the Liberty model pair against flat timing of the routed block, one mode and corner

source [file join [file dirname [info script]] .. check_session.tcl]

set mode [check_env VIEWS_MODE]
set corner [check_env VIEWS_CORNER]
set view ${mode}_$corner
set side [check_env VIEWS_COMPARE_SIDE]
if {$side ni {flat model}} {
  check_fail "VIEWS_COMPARE_SIDE must be flat or model, not $side"
}
set work [check_env VIEWS_COMPARE_WORK]
file mkdir $work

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

# Constraints as the models were written
# liberty.tcl writes the models without set_driving_cell, so their checks are scalar
# and their output tables depend on the load only. Both sides drop the driving cells
# and see ideal edges at every input and clock pin. The model side also drops
# current_design, the derates on library cells and the case analysis on pins, which
# are all inside the block.
set constraints [check_file [check_env VIEWS_SDC]]
set stream [open $constraints]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept {}
foreach line [split $text "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    continue
  }
  if {$side eq "model" && ([string match "current_design *" $line] || [string match "*get_lib_cells*" $line]
                           || [string match "set_case_analysis * \\\[get_pins *" $line])} {
    continue
  }
  lappend kept $line
}
set compare_sdc [file join $work coniston_lfu_${view}_$side.sdc]
set stream [open $compare_sdc w]
puts $stream [join $kept "\n"]
close $stream

# Flat: cell Liberty, netlist, parasitics
if {$side eq "flat"} {
  foreach library [check_env LIBS_[string toupper $corner]] {
    read_liberty [check_file $library]
  }
  set netlist [check_file [check_env VIEWS_NETLIST]]
  set spef [check_file [check_env VIEWS_SPEF]]
  if {[complaints "netlist $netlist" {read_verilog $netlist; link_design coniston_lfu}]} {
    check_fail "the netlist $netlist cannot be read cleanly"
  }
  if {[complaints "spef $spef" {read_spef $spef}]} {
    check_fail "the parasitics $spef cannot be read cleanly"
  }
  if {[complaints "sdc $constraints" {read_sdc $compare_sdc}]} {
    check_fail "the constraints $constraints cannot be read cleanly"
  }
  # As in the layout checks, the SPEF is read again after the loads of the SDC.
  read_spef $spef
  check_clock_gates views_compare_${view}_flat
}

# Model: the late and early pair, the cell in a wrapper with one port per model pin
if {$side eq "model"} {
  set model [check_file [check_env VIEWS_LIB_MAX]]
  set early_model [check_file [check_env VIEWS_LIB_MIN]]
  if {[complaints "liberty $model" {read_liberty -max $model}]} {
    check_fail "the model $model cannot be read cleanly"
  }
  if {[complaints "liberty $early_model" {read_liberty -min $early_model}]} {
    check_fail "the model $early_model cannot be read cleanly"
  }
  set cell [sta::find_liberty_cell coniston_lfu]
  if {$cell eq "NULL" || $cell eq ""} {
    check_fail "$model has no cell coniston_lfu"
  }

  # Pins that an arc of each model starts or ends on, bus bits by name
  array set arc_pins {}
  foreach file [list $model $early_model] role {late early} {
    set found ""
    set libraries [sta::liberty_library_iterator]
    while {[$libraries has_next]} {
      set library [$libraries next]
      if {[file normalize [get_property $library filename]] eq [file normalize $file]} {
        set found [$library find_liberty_cell coniston_lfu]
      }
    }
    $libraries finish
    if {$found eq "" || $found eq "NULL"} {
      check_fail "no cell coniston_lfu read from $file"
    }
    set arc_pins($role) {}
    foreach arc_set [$found timing_arc_sets] {
      foreach port [list [$arc_set from] [$arc_set to]] {
        if {$port eq "NULL" || $port eq ""} {
          continue
        }
        dict set arc_pins($role) [get_name $port] 1
        if {[$port is_bus]} {
          set members [$port member_iterator]
          while {[$members has_next]} {
            dict set arc_pins($role) [get_name [$members next]] 1
          }
          $members finish
        }
      }
    }
  }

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
          check_fail "bus member $member of $name in $model has no index"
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
  set wrapper [file join $work coniston_lfu_${view}_wrapper.v]
  set stream [open $wrapper w]
  puts $stream "module coniston_lfu_wrapper ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  coniston_lfu block (\n[join $connections ",\n"]\n  );"
  puts $stream "endmodule"
  close $stream
  if {[complaints "wrapper $wrapper" {read_verilog $wrapper; link_design coniston_lfu_wrapper}]} {
    check_fail "the wrapper around $model cannot be linked"
  }
  if {[complaints "sdc $constraints" {read_sdc $compare_sdc}]} {
    check_fail "the constraints $constraints cannot be read on the model"
  }

  # The models carry the block's own OCV, so the top keeps its derates off the instance.
  foreach type {-cell_delay -cell_check} {
    set_timing_derate $type -early 1.0 [get_cells block]
    set_timing_derate $type -late 1.0 [get_cells block]
  }
}

# Ports that are not compared
# A clock port's slack is that of every path of its clock. A port held by
# set_case_analysis is not timed. An input with nothing behind it has no path,
# although OpenSTA gives it a slack from its input delay alone.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc port_class {port} {
  set name [get_full_name $port]
  if {$name in $::clock_ports} {
    return clock
  }
  set pin [sta::get_port_pin $port]
  if {[sta::pin_case_logic_value $pin] in {0 1}} {
    return constant
  }
  if {[get_property $port direction] eq "input"} {
    set connected 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      if {[$iterator next] ne $pin} {
        incr connected
      }
    }
    $iterator finish
    if {$connected == 0} {
      return unused
    }
    # The model turns a bound from an unclocked pin (set_max_delay from link{p}_up)
    # into a setup check against a clock, with that clock's insertion in it.
    if {$::side eq "model"} {
      foreach path [find_timing_paths -from $port -path_delay max] {
        if {[$path is_path_delay]} {
          return path_delay
        }
      }
    }
  }
  return data
}

proc slack_text {port type} {
  set slack [get_property $port slack_$type]
  if {$slack ne "INF" && ![string is double -strict $slack]} {
    check_fail "cannot read the $type slack of [get_full_name $port]: $slack"
  }
  return $slack
}

# Port slacks with the derates of the SDC
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  dict set ports $name [list [get_property $port direction] [port_class $port] \
    [slack_text $port max] [slack_text $port min]]
}
set slacks [file join $work coniston_lfu_${view}_$side.slack]
set stream [open $slacks.part w]
dict for {name values} $ports {
  puts $stream "$name $values"
}
close $stream
file rename -force $slacks.part $slacks
puts "views_compare_${view}_${side}_ports: [dict size $ports] in [file tail $slacks]"
if {$side eq "flat"} {
  exit 0
}

# Comparison
# Difference is the model's slack less the block's, so a positive figure means that
# the model is optimistic. A port with a setup slack in flat timing must be the pin of
# an arc in the late model, and one with a hold slack in the early model, whatever
# slack the model gives it: without an arc the top leaves its paths untimed.
set tolerance [check_env VIEWS_COMPARE_TOLERANCE]
if {![string is double -strict $tolerance]} {
  check_fail "VIEWS_COMPARE_TOLERANCE is not a number: $tolerance"
}
set flat_file [check_file [file join $work coniston_lfu_${view}_flat.slack]]
set stream [open $flat_file]
set flat {}
set number 0
foreach line [split [string trimright [read $stream] "\n"] "\n"] {
  incr number
  set value {(-?[0-9.]+(?:e[-+]?[0-9]+)?|INF)}
  if {![regexp "^(\\S+) (input|output|inout) (data|clock|constant|unused) $value $value\$" \
          $line -> name direction class setup hold]} {
    check_fail "cannot parse line $number of $flat_file: $line"
  }
  dict set flat $name [list $direction $class $setup $hold]
}
close $stream
if {[dict size $flat] == 0} {
  check_fail "$flat_file lists no port"
}

set misses 0
proc miss {message} {
  if {$::misses < 20} {
    puts "MISS: views_compare_$::view: $message"
  }
  incr ::misses
}

dict for {name values} $flat {
  if {![dict exists $ports $name]} {
    miss "$name is a port of the block but not of the model"
  }
}
foreach group {all input output inout} {
  foreach check {setup hold} {
    set largest($group,$check) {0.0 -}
  }
}
set compared 0
array set count {input 0 output 0 inout 0}
set unconstrained {}
set without_arc {}
array set skipped {clock {} constant {} path_delay {}}
dict for {name values} $ports {
  if {![dict exists $flat $name]} {
    miss "$name is a port of the model but not of the block"
    continue
  }
  lassign $values direction class setup hold
  lassign [dict get $flat $name] flat_direction flat_class flat_setup flat_hold
  if {$direction ne $flat_direction} {
    miss "$name is an $direction of the model and an $flat_direction of the block"
    continue
  }
  if {$flat_class in {clock constant} || $class in {clock constant}} {
    if {$flat_class ne $class} {
      miss "$name is a $flat_class port of the block and a $class port of the model"
    } else {
      lappend skipped($class) $name
    }
    continue
  }
  if {$flat_class eq "unused"} {
    lassign {INF INF} flat_setup flat_hold
  }
  set constrained 0
  set timed 0
  foreach check {setup hold} model_slack [list $setup $hold] flat_slack [list $flat_setup $flat_hold] \
      role {late early} {
    if {$model_slack ne "INF" || $flat_slack ne "INF"} {
      set timed 1
    }
    if {$flat_slack ne "INF" && ![dict exists $arc_pins($role) $name]} {
      miss [format "%s %s is timed in the block (%.2f ps) and has no arc in the %s model" $name $check $flat_slack $role]
      lappend without_arc $name
      continue
    }
    if {($model_slack eq "INF") != ($flat_slack eq "INF")} {
      miss "$name $check is [expr {$flat_slack eq "INF" ? "unconstrained" : "constrained"}] in the block and [expr {$model_slack eq "INF" ? "unconstrained" : "constrained"}] in the model"
      continue
    }
    if {$model_slack eq "INF" || $class eq "path_delay"} {
      continue
    }
    set constrained 1
    set difference [expr {$model_slack - $flat_slack}]
    foreach group [list all $direction] {
      if {abs($difference) > abs([lindex $largest($group,$check) 0])} {
        set largest($group,$check) [list $difference $name]
      }
    }
    if {abs($difference) > $tolerance} {
      miss [format "%s %s slack %.2f ps in the model, %.2f ps in the block" $name $check $model_slack $flat_slack]
    }
  }
  if {$class eq "path_delay"} {
    lappend skipped(path_delay) $name
  } elseif {$constrained} {
    incr compared
    incr count($direction)
  } elseif {!$timed} {
    lappend unconstrained $name
  }
}

# Figures
proc largest_text {group check} {
  lassign $::largest($group,$check) difference name
  return [format "%s %+.2f ps at %s" $check $difference $name]
}
puts "views_compare_${view}_skipped: clock pins [lsort $skipped(clock)], held constant [lsort $skipped(constant)],\
  bounded only from an unclocked pin [lsort $skipped(path_delay)]"
puts "views_compare_${view}_unconstrained: [llength $unconstrained] ports in both (first [join [lrange [lsort -dictionary $unconstrained] 0 3] {, }])"
set without_arc [lsort -unique -dictionary $without_arc]
puts "views_compare_${view}_timed_without_arc: [llength $without_arc] ports[expr {[llength $without_arc] ? " (first [join [lrange $without_arc 0 3] {, }])" : ""}]"
foreach group {input output} {
  puts "views_compare_${view}_${group}s: $count($group) compared, [largest_text $group setup], [largest_text $group hold]"
}
set verdict [expr {$misses || $compared == 0 ? "FAIL, $misses misses" : "PASS"}]
puts "views_compare_$view: $compared ports compared, [largest_text all setup], [largest_text all hold],\
  tolerance [format %.2f $tolerance] ps: $verdict"
if {$misses || $compared == 0} {
  check_fail "the $view models do not match flat timing of the block"
}
