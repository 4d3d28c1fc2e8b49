# scan_gate_chain.sv in function (times in ps, loads in fF)

current_design coniston_lfu

# core_clk
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_max_transition -clock_path 60 [get_clocks core_clk]

# test
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 300 [get_ports {enable data_in* scan_in}]
set_input_delay {*}$core -min 50 [get_ports {enable data_in* scan_in}]
set_output_delay {*}$core -max 300 [get_ports {data_out scan_out}]
set_output_delay {*}$core -min 0 [get_ports {data_out scan_out}]
