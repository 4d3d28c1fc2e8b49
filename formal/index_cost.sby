# The index writing a TLP's credit cost on every flit changes no output of the
# port. The ingress proof shows that a data flit is written only after its start
# flit and with the cost registered from it. The index proof shows that, given
# this, the mutant's outputs equal the index's. Each control task drops the
# reason and must fail.
[tasks]
ingress
ingress_control
index
index_control

[options]
mode prove
ingress:
multiclock on
--
ingress_control:
multiclock on
expect fail
--
index_control:
expect fail
--

[engines]
abc pdr

[script]
plugin -i slang
ingress: read_slang --top ingress_cost icg_cell.sv lfu_clock_gate.sv lfu_ingress.sv cost_monitor.sv ingress_cost.sv
ingress_control: read_slang --top ingress_cost icg_cell.sv lfu_clock_gate.sv lfu_ingress_parsed_cost.sv cost_monitor.sv ingress_cost.sv
index: read_slang --top index_cost_miter lfu_index.sv lfu_index_cost_every_flit.sv cost_monitor.sv index_cost_miter.sv
index_control: read_slang --top index_cost_miter -D NO_INGRESS_RULE lfu_index.sv lfu_index_cost_every_flit.sv cost_monitor.sv index_cost_miter.sv
ingress: prep -top ingress_cost
ingress_control: prep -top ingress_cost
index: prep -top index_cost_miter
index_control: prep -top index_cost_miter
memory_map
opt_clean
setundef -zero -init

[files]
icg_cell.sv
cost_monitor.sv
ingress_cost.sv
index_cost_miter.sv
lfu_clock_gate.sv
lfu_ingress.sv
lfu_ingress_parsed_cost.sv
lfu_index.sv
lfu_index_cost_every_flit.sv
