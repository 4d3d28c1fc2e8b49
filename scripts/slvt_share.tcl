# Share of instances in SLVT

source [file join [file dirname [info script]] check_session.tcl]

set limit_pct 35.0

check_read_db

# Logic instances
# Taps, fill and decap carry no function, so they are left out of the count.
# ASAP7 names every SLVT cell with the suffix _SL.
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr total
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

if {$total == 0} {
  check_fail "no instances in $::env(ODB)"
}

set share [expr {100.0 * $slvt / $total}]
check_figure slvt_share_slvt_instances $slvt
check_figure slvt_share_instances $total
check_figure slvt_share_pct [format %.2f $share]

if {$share > $limit_pct} {
  check_fail "SLVT is [format %.2f $share]% of instances, limit $limit_pct%"
}
