# Disconnects the driver of xbar0_ready in the RTL top or a netlist, so that the output floats
s/(xbar0_ready)/(xbar0_ready_cut)/
s/assign xbar0_ready =/assign xbar0_ready_cut =/
