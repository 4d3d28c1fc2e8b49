# ECO 1: the 4,096-cycle count of the port controller equals the 64-cycle count
# below its limit and saturates rather than wraps. The control task removes the
# saturation and must fail. The saturation tasks start from any state.
[tasks]
timer
saturation
saturation_control

[options]
mode prove
saturation_control:
expect fail
--

[engines]
abc pdr

[script]
plugin -i slang
timer: read_slang --top lfu_port_ctrl lfu_port_ctrl.sv eco1_timer_check.sv
saturation: read_slang --top lfu_port_ctrl -D ANY_START lfu_port_ctrl.sv eco1_timer_check.sv
saturation_control: read_slang --top lfu_port_ctrl -D ANY_START lfu_port_ctrl_wraps.sv eco1_timer_check.sv
prep -top lfu_port_ctrl
timer: setundef -zero -init

[files]
lfu_port_ctrl.sv
lfu_port_ctrl_wraps.sv
eco1_timer_check.sv
