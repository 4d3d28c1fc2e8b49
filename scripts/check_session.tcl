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
proc check_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    return [check_file $::env(SPEF)]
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

# Database, one corner's Liberty, parasitics and one mode's SDC, clocks propagated
# The SPEF is read again after the SDC, because OpenSTA times a load set after
# read_spef wrongly until then.
proc check_load_timing {corner mode} {
  check_read_db
  check_read_liberty $corner
  set spef [check_parasitics]
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [check_file [check_env [string toupper $mode]_SDC]]
  set_propagated_clock [all_clocks]
  read_spef $spef
}
