# Hold at the typical corner, in both modes

source [file join [file dirname [info script]] check_session.tcl]

check_each_session [info script] {TT} {func shift}
set mode $::env(CHECK_MODE)
check_load_timing TT $mode

set worst [sta::worst_slack_cmd min]
if {$worst > 1e20} {
  check_fail "no hold check is timed in $mode"
}
set violating [sta::endpoint_violation_count min]
set worst_ps [sta::time_sta_ui $worst]

# Endpoints with a hold check
set endpoints [sta::endpoints]
set timed 0
foreach endpoint $endpoints {
  set slack [get_property $endpoint slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    incr timed
  }
}

check_figure tt_hold_${mode}_whs_ps [format %.1f $worst_ps]
check_figure tt_hold_${mode}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
check_figure tt_hold_${mode}_violating_endpoints $violating
check_figure tt_hold_${mode}_timed_endpoints "$timed of [llength $endpoints]"

if {$worst < 0.0 || $violating > 0} {
  report_checks -path_delay min -group_path_count 5 -format end
  check_fail "hold at TT in $mode: worst [format %.1f $worst_ps] ps, $violating endpoints violate"
}
