# The functional SDC with 400 ps of source latency on hclk, past the insertion limit and the offset to core_clk
source $::env(BASE_SDC)
set_clock_latency -source 400 [get_clocks hclk]
