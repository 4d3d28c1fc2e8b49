# Constraints the flow reads: the functional mode with scan_en free

source $::env(CONSTRAINTS_DIR)/coniston_lfu_func.sdc

# scan_en
# The flow leaves scan_en switching, so that the scan-in paths get hold repair and the
# enable gets a buffer tree that settles within one core_clk cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 300 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
