# Hold slack of the chain hop from first to last, in shift at TT
source [file join [file dirname [info script]] .. .. scripts check_session.tcl]
check_load_timing TT shift
check_figure scan_gate_chain_hop_hold_ps [get_property [get_pins last/SI] slack_min]
