# After detailed placement: setup repair, supplies of the new cells, and placed
# timing at SS

# setup repair
# The flow's place stage only buffers for slew and load, and sizes nothing for setup
# until after the tree, so the placed paths are repaired here and legalised again.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# repair and port buffers join the supply nets
global_connect

# setup per capture clock at the slow corner
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report "clock register_inputs wns_ps tns_ps failing"
foreach clock {core_clk ft_clk hclk} {
  set worst 1e9
  set total 0.0
  set failing 0
  set counted 0
  foreach pin [all_registers -clock $clock -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} continue
    incr counted
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report [format "%s %d %.1f %.1f %d" $clock $counted $worst $total $failing]
}
puts $report ""
close $report

sta::redirect_file_append_begin $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -to [get_ports *] -fields {fanout cap slew} -digits 1
sta::redirect_file_end
