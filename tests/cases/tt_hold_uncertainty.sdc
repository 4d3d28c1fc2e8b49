# The mode's SDC with 300 ps of hold uncertainty on every clock, which no register pair meets
source $::env(BASE_SDC)
set_clock_uncertainty -hold 300 [all_clocks]
