# The mode's SDC with the case's clock gate enabled by set_logic_one, which the scripts do not move
source $::env(BASE_SDC)
set_logic_one [get_pins u_icg/ENA]
