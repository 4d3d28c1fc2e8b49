# scan_gate_chain.sv in scan shift (times in ps, loads in fF), in the shape of the block's shift SDC

current_design coniston_lfu

# scan_clk
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_max_transition -clock_path 60 [get_clocks scan_clk]

# test
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set test [at_mean_arrival scan_clk]

# scan chain
# The inputs have 30 ps of hold budget, since the case has no hold buffers.
set_input_delay {*}$test -max 3000 [get_ports scan_in]
set_input_delay {*}$test -min 30 [get_ports scan_in]
set_output_delay {*}$test -max 3000 [get_ports scan_out]
set_output_delay {*}$test -min 0 [get_ports scan_out]

# functional ports
set_input_delay {*}$test -max 3000 [get_ports {enable data_in*}]
set_input_delay {*}$test -min 30 [get_ports {enable data_in*}]
set_output_delay {*}$test -max 3000 [get_ports data_out]
set_output_delay {*}$test -min 0 [get_ports data_out]
