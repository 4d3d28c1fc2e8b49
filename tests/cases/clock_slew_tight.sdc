# The mode's SDC with a 5 ps transition limit on every clock path
source $::env(BASE_SDC)
set_max_transition 5 -clock_path [all_clocks]
