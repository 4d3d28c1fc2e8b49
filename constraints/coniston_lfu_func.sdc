# Coniston-LFU functional mode (times in ps, loads in fF)

current_design coniston_lfu

# core_clk
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
# The switch divides core_clk by 4 at the top, so hclk edges line up with core_clk
# and paths between the two are timed single cycle on the 1 ns edge pair.
create_clock -name hclk -period 4000 -waveform {0 2000} [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# ft_clk
create_clock -name ft_clk -period 1000 -waveform {0 500} [get_ports ft_clk]
set_clock_uncertainty -setup 30 [get_clocks ft_clk]
set_clock_uncertainty -hold 8 [get_clocks ft_clk]

# clock-pin slew
# The sign-off limit for the kit is 60 ps at TT; the tree is built to meet it at
# every corner, SS included.
set_max_transition -clock_path 60 [get_clocks {core_clk hclk ft_clk}]

# test
# Scan shift is held off in the functional mode; the shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]
set bus [at_mean_arrival ft_clk]

# north: crossbar TLPs in, ready and credits out, UR completions
set xbar_in [get_ports xbar* -filter "direction == input"]
set xbar_out [get_ports xbar* -filter "direction == output"]
set_input_delay {*}$core -max 500 $xbar_in
set_input_delay {*}$core -min 0 $xbar_in
set_output_delay {*}$core -max 450 $xbar_out
set_output_delay {*}$core -min 0 $xbar_out

# north: AHB-Lite
set ahb_in [get_ports ahb_* -filter "direction == input"]
set ahb_out [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max 1600 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1600 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# north: resets
set_input_delay {*}$core -max 200 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 1600 [get_ports hrst_n]
set_input_delay {*}$fabric -min 0 [get_ports hrst_n]
set_input_delay {*}$bus -max 400 [get_ports ft_rst_n]
set_input_delay {*}$bus -min 0 [get_ports ft_rst_n]

# north: scan chains, each in its clock domain (0 to 12 core_clk, 13 and 14 ft_clk, 15 hclk)
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$core -max 500 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max 450 $core_chain_ends
set_output_delay {*}$core -min 0 $core_chain_ends
set_input_delay {*}$bus -max 500 [get_ports {scan_in[13] scan_in[14]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[13] scan_in[14]}]
set_output_delay {*}$bus -max 450 [get_ports {scan_out[13] scan_out[14]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[13] scan_out[14]}]
set_input_delay {*}$fabric -max 1600 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 1600 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# south: port TLPs out and ready in
set egr_in [get_ports egr* -filter "direction == input"]
set egr_out [get_ports egr* -filter "direction == output"]
set_input_delay {*}$core -max 500 $egr_in
set_input_delay {*}$core -min 0 $egr_in
set_output_delay {*}$core -max 450 $egr_out
set_output_delay {*}$core -min 0 $egr_out

# south: credit and sequence updates
set_input_delay {*}$core -max 400 [get_ports upd*]
set_input_delay {*}$core -min 0 [get_ports upd*]

# south: link status
# link{p}_up is asynchronous and has no input delay. The wire to the first synchroniser
# stage is bounded so that a change is caught by the next core_clk edge at the latest.
set_max_delay 250 -ignore_clock_latency -from [get_ports link*_up]
# The synchroniser resolves a late change, so hold is not checked on these inputs.
set_false_path -hold -from [get_ports link*_up]

# west and east: pass-through bus
set_input_delay {*}$bus -max 550 [get_ports ftw_*]
set_input_delay {*}$bus -min 0 [get_ports ftw_*]
set_output_delay {*}$bus -max 550 [get_ports fte_*]
set_output_delay {*}$bus -min 0 [get_ports fte_*]
