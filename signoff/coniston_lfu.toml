# Coniston-LFU sign-off configuration
include = "signoff/coniston_lfu.limits.toml"
design = "design.json"
patience = 4

# core_clk and hclk come from one PLL, hclk divided by 4 with aligned edges
related_clocks = [["core_clk", "hclk"]]

[files]
synth = "build/coniston_lfu/synth.v"
odb = "build/coniston_lfu/final.odb"
gds = "build/coniston_lfu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/coniston_lfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coniston_lfu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# link status pins
[[crossing]]
scheme = "synchroniser"
from = ["link0_up", "link1_up", "link2_up", "link3_up"]
reason = "link status arrives asynchronously from the port's physical layer"

# scan stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and chains are stitched after global placement"

# reset and scan budgets, derived in the constraints note
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["hrst_n", "scan_in[15]"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["ft_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# shift: the tester's 100 MHz budgets on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
