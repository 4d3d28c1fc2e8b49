# Standard cells and macros over the core area

source [file join [file dirname [info script]] check_session.tcl]

set target_pct [check_env UTILIZATION_TARGET]
set tolerance_pct [check_env UTILIZATION_TOLERANCE]

check_read_db
set block [ord::get_db_block]

# Areas in database units
# Taps count as placed cells. Fill and decap are left out, because they only
# take up the space that remains.
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {wide([$master getWidth]) * [$master getHeight]}]
  switch -glob -- [$master getType] {
    CORE_SPACER {}
    CORE_WELLTAP { incr tap_area $area }
    CORE* { incr cell_area $area }
    BLOCK* { incr macro_area $area }
    default { check_fail "[$inst getName] is a [$master getType] cell, not counted" }
  }
}

set core [$block getCoreArea]
set core_area [expr {wide([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  check_fail "$::env(ODB) has no core area"
}

set um2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
check_figure utilization_core_area_um2 [format %.1f [expr {$core_area / $um2}]]
check_figure utilization_cell_area_um2 [format %.1f [expr {$cell_area / $um2}]]
check_figure utilization_tap_area_um2 [format %.1f [expr {$tap_area / $um2}]]
check_figure utilization_macro_area_um2 [format %.1f [expr {$macro_area / $um2}]]
check_figure utilization_pct [format %.2f $utilization]

if {abs($utilization - $target_pct) > $tolerance_pct} {
  check_fail "utilization [format %.2f $utilization]% is outside $target_pct% +/- $tolerance_pct%"
}
