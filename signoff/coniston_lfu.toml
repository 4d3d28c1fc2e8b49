# Coniston-LFU sign-off configuration
include = ["signoff/coniston_lfu.limits.toml", "signoff/coniston_lfu.power.toml",
           "signoff/coniston_lfu.common.toml"]
design = "design.json"

[files]
synth = "build/coniston_lfu/synth.v"
odb = "build/coniston_lfu/final.odb"
gds = "build/coniston_lfu/final.gds"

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

# Planted faults of the timeout's SCALE bit, which the command's mutants are unlikely to hit

[[fault]]
patch = "tests/faults/scale_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/scale_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/scale_not_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/scale_stuck.patch"
fails = "bench"

# Planted faults that undo the mends of the abort hand-over, the timeout count and
# the UR completion fields, each of which the bench must catch

[[fault]]
patch = "tests/faults/late_walked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/count_restarts.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/handover_keeps_count.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ur_byte_count.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ur_lower_address.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ur_cpllk.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ur_atomic_reserved.patch"
fails = "bench"

# Planted faults that undo the hold of late TLPs over a new link drop in ABORT

[[fault]]
patch = "tests/faults/late_mark_cleared_on_drop.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/handover_waits_on_link.patch"
fails = "bench"
