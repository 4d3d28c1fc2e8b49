# Coniston-LFU ECO 1: the SCALE bit of TIMEOUT on the routed release 1.0 block
include = ["signoff/coniston_lfu.limits.toml", "signoff/coniston_lfu.power.toml",
           "signoff/coniston_lfu.common.toml"]
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

# AHB inputs the slave does not need
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]",
  "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
  "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
  "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
  "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[17]",
  "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
  "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "the register map spans 4 KB and ahb_hsel selects the slave, HBURST and HPROT are ignored, SEQ and NONSEQ are taken alike, and no register has a bit above 16"

# The ECO is judged against the release 1.0 database that make builds.
[frozen]
start = "build/coniston_lfu/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds cells and routes their nets on the release 1.0 layout; the switch keeps the block's outline, pins and every placed cell"

# Bounds from the change list (eco/eco1_changes.txt): 847 new cells, and 995 nets
# named in it (847 new, 148 of the release that gain or lose a pin). The stage may
# also reroute held neighbours, those with M1 or M2 wires over a new cell and those
# that the check's repair routes; 400 are allowed for them, and the run record
# names each one.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 847

[[goal]]
figure = "nets_rerouted"
max = 1395

# Planted faults of the new logic, which the command's mutants are unlikely to hit
[[fault]]
patch = "eco/faults/scale_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/scale_no_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/scale_not_read.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/scale_stuck.patch"
fails = "bench"
