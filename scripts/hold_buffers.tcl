# Hold buffers as a share of standard-cell area, per corner

source [file join [file dirname [info script]] check_session.tcl]

set limit_pct 8.0
set corners [check_env CORNERS "SS TT FF"]
check_each_session [info script] $corners {all}
set corner $::env(CHECK_CORNER)

check_read_db
check_read_liberty $corner

# Hold buffers
# repair_timing -hold names every buffer it inserts hold<N>, and the flow's later
# repairs keep the name when they resize one, so the name finds them.
# Fill, decap and taps have no Liberty view and are not standard-cell area here.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    continue
  }
  set name [$master getName]
  if {![info exists area($name)]} {
    set lib_cell [get_lib_cells -quiet */$name]
    if {[llength $lib_cell] == 0} {
      lappend missing $name
      set area($name) 0.0
    } else {
      set area($name) [get_property [lindex $lib_cell 0] area]
    }
  }
  set cell_area [expr {$cell_area + $area($name)}]
  incr cell_count
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area($name)}]
    incr hold_count
  }
}

if {[llength $missing]} {
  check_fail "no $corner Liberty cell for [lsort -unique $missing]"
}
if {$cell_count == 0 || $cell_area <= 0.0} {
  check_fail "no standard cells in $::env(ODB)"
}

set share [expr {100.0 * $hold_area / $cell_area}]
check_figure hold_buffers_${corner}_count $hold_count
check_figure hold_buffers_${corner}_area_um2 [format %.2f $hold_area]
check_figure hold_buffers_${corner}_cell_area_um2 [format %.2f $cell_area]
check_figure hold_buffers_${corner}_pct [format %.2f $share]

if {$share >= $limit_pct} {
  check_fail "hold buffers at $corner take [format %.2f $share]% of cell area, limit under $limit_pct%"
}
