# Shared steps of the team's own layout checks (openroad)

proc check_fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc check_env {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  check_fail "environment variable $name is not set"
}

proc check_file {path} {
  if {![file readable $path]} {
    check_fail "cannot read $path"
  }
  return $path
}

proc check_figure {name value} {
  puts "$name: $value"
}

# One session per corner and mode
# A check with several corners in one session can mix their clock latencies,
# so the script is run again by openroad for each pair and the calls are joined here.
# Returns in the child session, with CHECK_CORNER and CHECK_MODE set.
proc check_each_session {script corners modes} {
  if {[info exists ::env(CHECK_CORNER)]} {
    return
  }
  set failed {}
  foreach corner $corners {
    foreach mode $modes {
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_MODE) $mode
      set log [file join [check_work_dir] "[file rootname [file tail $script]]_${corner}_$mode.log"]
      set status [catch {
        exec openroad -no_init -no_splash -threads [check_env CHECK_THREADS 3] -log $log -exit $script 2>@1
      } output]
      foreach line [split $output "\n"] {
        if {[regexp {^([A-Za-z][A-Za-z0-9_]*: |Error|\[ERROR)} $line]} {
          puts $line
        }
      }
      if {$status} {
        lappend failed "$corner/$mode"
        puts "see $log"
      }
    }
  }
  unset ::env(CHECK_CORNER) ::env(CHECK_MODE)
  if {[llength $failed]} {
    puts "FAIL: [file tail $script] failed in $failed"
    exit 1
  }
  exit 0
}

proc check_work_dir {} {
  set dir [check_env CHECK_WORK_DIR [file join [pwd] build checks]]
  file mkdir $dir
  return $dir
}

proc check_read_db {} {
  read_db [check_file [check_env ODB]]
  if {[ord::get_db_block] eq "NULL"} {
    check_fail "$::env(ODB) holds no block"
  }
}

proc check_read_liberty {corner} {
  set libraries [check_env LIBS_$corner]
  foreach library $libraries {
    read_liberty [check_file $library]
  }
}

# Parasitics
# A SPEF that the flow wrote is read when given; else the routed database is extracted
# here with the platform's rules. ASAP7 has one rule set, so every corner shares it.
# PARASITICS=estimated gives an unrouted database placement estimates instead, with the
# platform's wire model and the clock on M5 as in the flow from the tree on; such
# figures only try the scripts out and judge no layout.
proc check_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    return [check_file $::env(SPEF)]
  }
  set source [check_env PARASITICS extracted]
  if {$source eq "estimated"} {
    source [check_file [file join [check_env FLOW_HOME] platforms asap7 setRC.tcl]]
    set_wire_rc -clock -layer M5
    set spef [file join [check_work_dir] "[file rootname [file tail $::env(ODB)]].estimated.spef"]
    if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ODB)]} {
      estimate_parasitics -placement -spef_file $spef.part
      if {![file exists $spef.part]} {
        check_fail "placement estimates of $::env(ODB) gave no parasitics"
      }
      file rename -force $spef.part $spef
    }
    return $spef
  }
  if {$source ne "extracted"} {
    check_fail "PARASITICS must be extracted or estimated, not $source"
  }
  set spef [file join [check_work_dir] "[file rootname [file tail $::env(ODB)]].spef"]
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ODB)]} {
    set rules [check_env RCX_RULES [file join [check_env FLOW_HOME] platforms asap7 rcx_patterns.rules]]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [check_file $rules]
    write_spef $spef.part
    if {![file exists $spef.part]} {
      check_fail "extraction of $::env(ODB) gave no parasitics; it is probably not routed"
    }
    file rename -force $spef.part $spef
  }
  return $spef
}

# Clock gates
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1. Of its
# CLK to GCLK arcs, the rise is carried by one without a condition, and two falling
# arcs have the conditions ENA+(!ENA*SE) and !ENA*!SE. Once a constant makes one of
# those true, OpenSTA disables the arc without a condition as their default, so the
# registers behind the gate get no clock. A case analysis that holds a gate's ENA or
# SE at 1 is therefore moved, as the SDC is read, onto the register pins that it
# holds: in shift, scan_en comes off the port and every scan flop's SE is held
# instead. The SDC's port budgets, which count from the registers' clock arrival,
# then see the gated registers as well.
# CLOCK_GATES=held reads the SDC as plain OpenSTA does, to compare with it.
proc check_gate_pins {} {
  if {![info exists ::check_gate_pins]} {
    set ::check_gate_pins {}
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
      foreach name {ENA SE} {
        lappend ::check_gate_pins [get_pins [get_full_name $gate]/$name]
      }
    }
  }
  return $::check_gate_pins
}

proc check_register_inputs {} {
  if {![info exists ::check_register_inputs]} {
    set ::check_register_inputs {}
    foreach register [all_registers -cells] {
      set pins [$register pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[get_property $pin direction] eq "input"} {
          lappend ::check_register_inputs $pin
        }
      }
      $pins finish
    }
  }
  return $::check_register_inputs
}

# Pins of the list at logic 0 or 1, with their values
proc check_constant_pins {pins} {
  set constant {}
  foreach pin $pins {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      dict set constant $pin $value
    }
  }
  return $constant
}

proc check_case_analysis {value objects} {
  set gates_before [check_constant_pins [check_gate_pins]]
  sta::set_case_analysis $value $objects
  set gates 0
  dict for {pin level} [check_constant_pins [check_gate_pins]] {
    if {$level == 1 && ![dict exists $gates_before $pin]} {
      incr gates
    }
  }
  if {$gates == 0} {
    return
  }
  set after [check_constant_pins [check_register_inputs]]
  sta::unset_case_analysis $objects
  set before [check_constant_pins [check_register_inputs]]
  set held {0 {} 1 {}}
  dict for {pin level} $after {
    if {![dict exists $before $pin]} {
      dict lappend held $level $pin
    }
  }
  dict for {level pins} $held {
    if {[llength $pins]} {
      sta::set_case_analysis $level $pins
    }
  }
  lappend ::check_moved_cases [list [get_full_name $objects] $gates \
    [expr {[llength [dict get $held 0]] + [llength [dict get $held 1]]}]]
}

proc check_read_sdc {sdc} {
  set ::check_moved_cases {}
  if {[check_env CLOCK_GATES open] eq "held"} {
    read_sdc $sdc
    return
  }
  rename ::set_case_analysis ::check_sdc_case_analysis
  proc ::set_case_analysis {value objects} {
    check_case_analysis $value $objects
  }
  set status [catch {read_sdc $sdc} message]
  rename ::set_case_analysis ""
  rename ::check_sdc_case_analysis ::set_case_analysis
  if {$status} {
    check_fail "cannot read $sdc: $message"
  }
  foreach moved $::check_moved_cases {
    lassign $moved objects gates held
    check_figure case_analysis_moved "$objects, which held $gates clock gate pins at 1, onto the $held register pins that it held"
  }
}

# Every clock gate whose CLK has a rising clock edge must pass one at GCLK
# The search runs first, because reading an arrival before the graph exists crashes.
proc check_clock_gates {label} {
  sta::worst_slack_cmd max
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  set stopped {}
  foreach gate $gates {
    set name [get_full_name $gate]
    set input [get_property [get_pins $name/CLK] arrival_max_rise]
    set output [get_property [get_pins $name/GCLK] arrival_max_rise]
    if {[string is double -strict $input] && abs($input) < 1e20
        && !([string is double -strict $output] && abs($output) < 1e20)} {
      lappend stopped $name
    }
  }
  set mode [check_env CLOCK_GATES open]
  check_figure ${label}_clock_gates_stopped "[llength $stopped] of [llength $gates]"
  if {[llength $stopped] == 0} {
    return
  }
  foreach name [lrange [lsort $stopped] 0 9] {
    puts "stopped: $name passes no rising clock edge to GCLK"
  }
  if {$mode ne "held"} {
    check_fail "[llength $stopped] clock gates pass no rising clock edge in $label, so their registers are not timed"
  }
}

# Database, one corner's Liberty, parasitics and one mode's SDC, clocks propagated
# The SPEF is read again after the SDC, because OpenSTA times a load set after
# read_spef wrongly until then.
proc check_load_timing {corner mode} {
  check_read_db
  check_read_liberty $corner
  set spef [check_parasitics]
  read_spef $spef
  set ::clock_tree_built 1
  check_read_sdc [check_file [check_env [string toupper $mode]_SDC]]
  set_propagated_clock [all_clocks]
  read_spef $spef
  check_clock_gates ${corner}_$mode
}
