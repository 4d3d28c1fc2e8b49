# Coniston-LFU sign-off settings shared by release 1.0 and its ECOs
patience = 4

# core_clk and hclk come from one PLL, hclk divided by 4 with aligned edges
related_clocks = [["core_clk", "hclk"]]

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

# fixed fields of the UR completion header
[[allow]]
what = "constant_output"
names = [
  "xbar_cpl_data[0]", "xbar_cpl_data[1]", "xbar_cpl_data[2]", "xbar_cpl_data[3]",
  "xbar_cpl_data[4]", "xbar_cpl_data[5]", "xbar_cpl_data[6]", "xbar_cpl_data[7]",
  "xbar_cpl_data[8]", "xbar_cpl_data[9]", "xbar_cpl_data[10]", "xbar_cpl_data[11]",
  "xbar_cpl_data[14]", "xbar_cpl_data[15]", "xbar_cpl_data[16]", "xbar_cpl_data[17]",
  "xbar_cpl_data[18]", "xbar_cpl_data[26]", "xbar_cpl_data[28]", "xbar_cpl_data[29]",
  "xbar_cpl_data[30]", "xbar_cpl_data[31]", "xbar_cpl_data[44]", "xbar_cpl_data[46]",
  "xbar_cpl_data[47]", "xbar_cpl_data[71]", "xbar_cpl_data[96]", "xbar_cpl_data[97]",
  "xbar_cpl_data[98]", "xbar_cpl_data[99]", "xbar_cpl_data[100]",
  "xbar_cpl_data[101]", "xbar_cpl_data[102]", "xbar_cpl_data[103]",
  "xbar_cpl_data[104]", "xbar_cpl_data[105]", "xbar_cpl_data[106]",
  "xbar_cpl_data[107]", "xbar_cpl_data[108]", "xbar_cpl_data[109]",
  "xbar_cpl_data[110]", "xbar_cpl_data[111]", "xbar_cpl_data[112]",
  "xbar_cpl_data[113]", "xbar_cpl_data[114]", "xbar_cpl_data[115]",
  "xbar_cpl_data[116]", "xbar_cpl_data[117]", "xbar_cpl_data[118]",
  "xbar_cpl_data[119]", "xbar_cpl_data[120]", "xbar_cpl_data[121]",
  "xbar_cpl_data[122]", "xbar_cpl_data[123]", "xbar_cpl_data[124]",
  "xbar_cpl_data[125]", "xbar_cpl_data[126]", "xbar_cpl_data[127]"
]
reason = "a UR completion has a fixed format, length and status, its reserved fields are zero, and its fourth header word is zero"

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
