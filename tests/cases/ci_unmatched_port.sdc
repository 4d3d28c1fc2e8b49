# Functional clocks with a budget on a port the block does not have
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay -clock core_clk -max 500 [get_ports xbar4_valid]
