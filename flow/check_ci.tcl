# CI check of one mode's constraints, the macros and the supplies on the placed block

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# libraries and database
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Constraints must name only objects that exist. OpenSTA only warns about a pattern
# that matches nothing, so its report is searched for those warnings.
set sdc $::env(SDC)
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
if {$status} {
  fail "$sdc: $message"
}
foreach line [split $report "\n"] {
  if {[regexp {not found|matches nothing} $line]} {
    fail "$sdc: $line"
  }
}
puts "read $sdc"

# Unconstrained endpoints. The shift mode is left to sign-off, because OpenSTA passes no
# clock through a clock gate whose test enable is held at 1.
if {$::env(SETUP_CHECK)} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  if {[string trim $report] ne ""} {
    fail "check_setup:\n$report"
  } else {
    puts "check_setup clean"
  }
}

# macros: placed and fixed, inside the core, on the manufacturing grid, no overlap
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "[llength $macros] macros checked"

# supplies: every supply pin of every instance on VDD or VSS, and both nets with pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "supply net $name is missing"
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "supply net $name has no block pins"
  }
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {[incr open] <= 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
    }
  }
}
if {$open > 10} { fail "[expr {$open - 10}] more supply pins are not connected" }
puts "supply pins checked"

if {$failures} {
  puts "CI check failed: $failures faults"
  exit 1
}
puts "CI check passed"
