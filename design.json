{
  "top": "coniston_lfu",
  "files": [
    "rtl/lfu_sync.sv",
    "rtl/lfu_clock_gate.sv",
    "rtl/lfu_sram_256x128.sv",
    "rtl/lfu_ingress.sv",
    "rtl/lfu_hold_queue.sv",
    "rtl/lfu_index.sv",
    "rtl/lfu_credit.sv",
    "rtl/lfu_snapshot.sv",
    "rtl/lfu_port_ctrl.sv",
    "rtl/lfu_egress.sv",
    "rtl/lfu_ur_gen.sv",
    "rtl/lfu_counters.sv",
    "rtl/lfu_port.sv",
    "rtl/lfu_cpl_arb.sv",
    "rtl/lfu_ahb_regs.sv",
    "rtl/lfu_passthru.sv",
    "rtl/coniston_lfu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "ft_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "hrst_n", "active": "low", "sync": true},
    {"port": "ft_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "coniston_lfu_tb",
    "files": ["tb/lfu_tb_pkg.sv", "model/lfu_ref_model.sv", "tb/lfu_xbar_driver.sv",
              "tb/lfu_egress_port.sv", "tb/lfu_ahb_master.sv", "tb/coniston_lfu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=freeze_long", "+test=freeze_edge", "+test=link_phase",
                 "+test=link_pulse", "+test=abort", "+test=credits", "+test=resets",
                 "+test=reset_min +seed=1", "+test=ahb", "+test=random +seed=1",
                 "+test=random +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "model/lfu_ref_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/coniston_lfu_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
