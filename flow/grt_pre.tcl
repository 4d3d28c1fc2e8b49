# Before global routing: layer adjustments
# In route-1, 65% of the 18,072 violations after the first detailed-route pass were on
# M2 (eolKeepOut, shorts and rechecks at pin access), with M2 at 28% and M4 to M7 at
# 1 to 25% of their capacity in global routing. Fewer global wires on M2 and M3 leave
# those tracks to pin access. Set here rather than in FASTROUTE_TCL, which the placer
# reads too.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
