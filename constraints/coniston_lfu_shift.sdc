# Coniston-LFU scan shift mode (times in ps, loads in fF)

current_design coniston_lfu

# scan_clk
# In shift the top drives core_clk, hclk and ft_clk from one 100 MHz test clock,
# so every register is on scan_clk.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports {core_clk hclk ft_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clock-pin slew: the same tree as in func, so the same 60 ps limit
set_max_transition -clock_path 60 [get_clocks scan_clk]

# test
# scan_en is high for the whole of the shift mode.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set test [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$test -max 3000 [get_ports scan_in*]
set_input_delay {*}$test -min 0 [get_ports scan_in*]
set_output_delay {*}$test -max 3000 [get_ports scan_out*]
set_output_delay {*}$test -min 0 [get_ports scan_out*]

# functional ports
# The neighbouring blocks shift as well, so these only need the tester's budget.
set functional_in [get_ports -filter "direction == input && name !~ *clk && name !~ scan_* && name !~ link*_up" *]
set functional_out [get_ports -filter "direction == output && name !~ scan_out*" *]
set_input_delay {*}$test -max 3000 $functional_in
set_input_delay {*}$test -min 0 $functional_in
set_output_delay {*}$test -max 3000 $functional_out
set_output_delay {*}$test -min 0 $functional_out

# link status
# link{p}_up stays asynchronous in shift, and its synchroniser stage shifts like any
# other scan flop, so the bound of the functional mode is kept here too.
set_max_delay 250 -ignore_clock_latency -from [get_ports link*_up]
# The synchroniser resolves a late change, so hold is not checked on these inputs.
set_false_path -hold -from [get_ports link*_up]
