module coniston_lfu #(
  parameter int INDEX_SLOTS = 16
) (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         hclk,
  input  logic         ft_clk,
  input  logic         core_rst_n,
  input  logic         hrst_n,
  input  logic         ft_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // port 0: crossbar TLPs in
  input  logic         xbar0_valid,
  input  logic [127:0] xbar0_data,
  input  logic         xbar0_sop,
  input  logic         xbar0_eop,
  input  logic [1:0]   xbar0_class,
  input  logic [1:0]   xbar0_last_dw,
  input  logic         xbar0_poison,
  output logic         xbar0_ready,
  output logic [7:0]   xbar0_nph_avail,
  output logic [11:0]  xbar0_npd_avail,

  // port 0: TLPs out
  output logic         egr0_valid,
  output logic [127:0] egr0_data,
  output logic         egr0_sop,
  output logic         egr0_eop,
  output logic [1:0]   egr0_class,
  output logic [1:0]   egr0_last_dw,
  output logic         egr0_poison,
  input  logic         egr0_ready,

  // port 0: credit and sequence updates, link status
  input  logic         upd0_valid,
  input  logic [3:0]   upd0_kind,
  input  logic [11:0]  upd0_value,
  input  logic         link0_up,

  // port 1: crossbar TLPs in
  input  logic         xbar1_valid,
  input  logic [127:0] xbar1_data,
  input  logic         xbar1_sop,
  input  logic         xbar1_eop,
  input  logic [1:0]   xbar1_class,
  input  logic [1:0]   xbar1_last_dw,
  input  logic         xbar1_poison,
  output logic         xbar1_ready,
  output logic [7:0]   xbar1_nph_avail,
  output logic [11:0]  xbar1_npd_avail,

  // port 1: TLPs out
  output logic         egr1_valid,
  output logic [127:0] egr1_data,
  output logic         egr1_sop,
  output logic         egr1_eop,
  output logic [1:0]   egr1_class,
  output logic [1:0]   egr1_last_dw,
  output logic         egr1_poison,
  input  logic         egr1_ready,

  // port 1: credit and sequence updates, link status
  input  logic         upd1_valid,
  input  logic [3:0]   upd1_kind,
  input  logic [11:0]  upd1_value,
  input  logic         link1_up,

  // port 2: crossbar TLPs in
  input  logic         xbar2_valid,
  input  logic [127:0] xbar2_data,
  input  logic         xbar2_sop,
  input  logic         xbar2_eop,
  input  logic [1:0]   xbar2_class,
  input  logic [1:0]   xbar2_last_dw,
  input  logic         xbar2_poison,
  output logic         xbar2_ready,
  output logic [7:0]   xbar2_nph_avail,
  output logic [11:0]  xbar2_npd_avail,

  // port 2: TLPs out
  output logic         egr2_valid,
  output logic [127:0] egr2_data,
  output logic         egr2_sop,
  output logic         egr2_eop,
  output logic [1:0]   egr2_class,
  output logic [1:0]   egr2_last_dw,
  output logic         egr2_poison,
  input  logic         egr2_ready,

  // port 2: credit and sequence updates, link status
  input  logic         upd2_valid,
  input  logic [3:0]   upd2_kind,
  input  logic [11:0]  upd2_value,
  input  logic         link2_up,

  // port 3: crossbar TLPs in
  input  logic         xbar3_valid,
  input  logic [127:0] xbar3_data,
  input  logic         xbar3_sop,
  input  logic         xbar3_eop,
  input  logic [1:0]   xbar3_class,
  input  logic [1:0]   xbar3_last_dw,
  input  logic         xbar3_poison,
  output logic         xbar3_ready,
  output logic [7:0]   xbar3_nph_avail,
  output logic [11:0]  xbar3_npd_avail,

  // port 3: TLPs out
  output logic         egr3_valid,
  output logic [127:0] egr3_data,
  output logic         egr3_sop,
  output logic         egr3_eop,
  output logic [1:0]   egr3_class,
  output logic [1:0]   egr3_last_dw,
  output logic         egr3_poison,
  input  logic         egr3_ready,

  // port 3: credit and sequence updates, link status
  input  logic         upd3_valid,
  input  logic [3:0]   upd3_kind,
  input  logic [11:0]  upd3_value,
  input  logic         link3_up,

  // completions to the crossbar
  output logic         xbar_cpl_valid,
  output logic [127:0] xbar_cpl_data,
  output logic [1:0]   xbar_cpl_port,
  input  logic         xbar_cpl_ready,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // neighbour's crossbar bus, west to east
  input  logic [511:0] ftw_data,
  input  logic [7:0]   ftw_ctrl,
  output logic [511:0] fte_data,
  output logic [7:0]   fte_ctrl
);

  logic [3:0]         cfg_freeze_enable;
  logic [3:0][15:0]   cfg_timeout;
  logic [3:0]         cfg_scale;
  logic [3:0][15:0]   cfg_completer_id;
  logic [3:0][5:0]    counter_clear;
  logic [4:0]         rb_word;
  logic [3:0][31:0]   rb_data;
  logic [3:0]         link_up_sync;
  logic [3:0]         port_cpl_valid;
  logic [3:0][127:0]  port_cpl_data;
  logic [3:0]         port_cpl_ready;

  // The flow stitches the scan chains into the netlist.
  assign scan_out = '0;

  // port 0
  lfu_port #(
    .INDEX_SLOTS (INDEX_SLOTS)
  ) u_port0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .xbar_valid        (xbar0_valid),
    .xbar_data         (xbar0_data),
    .xbar_sop          (xbar0_sop),
    .xbar_eop          (xbar0_eop),
    .xbar_class        (xbar0_class),
    .xbar_last_dw      (xbar0_last_dw),
    .xbar_poison       (xbar0_poison),
    .xbar_ready        (xbar0_ready),
    .xbar_nph_avail    (xbar0_nph_avail),
    .xbar_npd_avail    (xbar0_npd_avail),
    .egr_valid         (egr0_valid),
    .egr_data          (egr0_data),
    .egr_sop           (egr0_sop),
    .egr_eop           (egr0_eop),
    .egr_class         (egr0_class),
    .egr_last_dw       (egr0_last_dw),
    .egr_poison        (egr0_poison),
    .egr_ready         (egr0_ready),
    .upd_valid         (upd0_valid),
    .upd_kind          (upd0_kind),
    .upd_value         (upd0_value),
    .link_up           (link0_up),
    .link_up_sync      (link_up_sync[0]),
    .cfg_freeze_enable (cfg_freeze_enable[0]),
    .cfg_timeout       (cfg_timeout[0]),
    .cfg_scale         (cfg_scale[0]),
    .cfg_completer_id  (cfg_completer_id[0]),
    .cpl_valid         (port_cpl_valid[0]),
    .cpl_data          (port_cpl_data[0]),
    .cpl_ready         (port_cpl_ready[0]),
    .rb_word           (rb_word),
    .rb_data           (rb_data[0]),
    .counter_clear     (counter_clear[0])
  );

  // port 1
  lfu_port #(
    .INDEX_SLOTS (INDEX_SLOTS)
  ) u_port1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .xbar_valid        (xbar1_valid),
    .xbar_data         (xbar1_data),
    .xbar_sop          (xbar1_sop),
    .xbar_eop          (xbar1_eop),
    .xbar_class        (xbar1_class),
    .xbar_last_dw      (xbar1_last_dw),
    .xbar_poison       (xbar1_poison),
    .xbar_ready        (xbar1_ready),
    .xbar_nph_avail    (xbar1_nph_avail),
    .xbar_npd_avail    (xbar1_npd_avail),
    .egr_valid         (egr1_valid),
    .egr_data          (egr1_data),
    .egr_sop           (egr1_sop),
    .egr_eop           (egr1_eop),
    .egr_class         (egr1_class),
    .egr_last_dw       (egr1_last_dw),
    .egr_poison        (egr1_poison),
    .egr_ready         (egr1_ready),
    .upd_valid         (upd1_valid),
    .upd_kind          (upd1_kind),
    .upd_value         (upd1_value),
    .link_up           (link1_up),
    .link_up_sync      (link_up_sync[1]),
    .cfg_freeze_enable (cfg_freeze_enable[1]),
    .cfg_timeout       (cfg_timeout[1]),
    .cfg_scale         (cfg_scale[1]),
    .cfg_completer_id  (cfg_completer_id[1]),
    .cpl_valid         (port_cpl_valid[1]),
    .cpl_data          (port_cpl_data[1]),
    .cpl_ready         (port_cpl_ready[1]),
    .rb_word           (rb_word),
    .rb_data           (rb_data[1]),
    .counter_clear     (counter_clear[1])
  );

  // port 2
  lfu_port #(
    .INDEX_SLOTS (INDEX_SLOTS)
  ) u_port2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .xbar_valid        (xbar2_valid),
    .xbar_data         (xbar2_data),
    .xbar_sop          (xbar2_sop),
    .xbar_eop          (xbar2_eop),
    .xbar_class        (xbar2_class),
    .xbar_last_dw      (xbar2_last_dw),
    .xbar_poison       (xbar2_poison),
    .xbar_ready        (xbar2_ready),
    .xbar_nph_avail    (xbar2_nph_avail),
    .xbar_npd_avail    (xbar2_npd_avail),
    .egr_valid         (egr2_valid),
    .egr_data          (egr2_data),
    .egr_sop           (egr2_sop),
    .egr_eop           (egr2_eop),
    .egr_class         (egr2_class),
    .egr_last_dw       (egr2_last_dw),
    .egr_poison        (egr2_poison),
    .egr_ready         (egr2_ready),
    .upd_valid         (upd2_valid),
    .upd_kind          (upd2_kind),
    .upd_value         (upd2_value),
    .link_up           (link2_up),
    .link_up_sync      (link_up_sync[2]),
    .cfg_freeze_enable (cfg_freeze_enable[2]),
    .cfg_timeout       (cfg_timeout[2]),
    .cfg_scale         (cfg_scale[2]),
    .cfg_completer_id  (cfg_completer_id[2]),
    .cpl_valid         (port_cpl_valid[2]),
    .cpl_data          (port_cpl_data[2]),
    .cpl_ready         (port_cpl_ready[2]),
    .rb_word           (rb_word),
    .rb_data           (rb_data[2]),
    .counter_clear     (counter_clear[2])
  );

  // port 3
  lfu_port #(
    .INDEX_SLOTS (INDEX_SLOTS)
  ) u_port3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .xbar_valid        (xbar3_valid),
    .xbar_data         (xbar3_data),
    .xbar_sop          (xbar3_sop),
    .xbar_eop          (xbar3_eop),
    .xbar_class        (xbar3_class),
    .xbar_last_dw      (xbar3_last_dw),
    .xbar_poison       (xbar3_poison),
    .xbar_ready        (xbar3_ready),
    .xbar_nph_avail    (xbar3_nph_avail),
    .xbar_npd_avail    (xbar3_npd_avail),
    .egr_valid         (egr3_valid),
    .egr_data          (egr3_data),
    .egr_sop           (egr3_sop),
    .egr_eop           (egr3_eop),
    .egr_class         (egr3_class),
    .egr_last_dw       (egr3_last_dw),
    .egr_poison        (egr3_poison),
    .egr_ready         (egr3_ready),
    .upd_valid         (upd3_valid),
    .upd_kind          (upd3_kind),
    .upd_value         (upd3_value),
    .link_up           (link3_up),
    .link_up_sync      (link_up_sync[3]),
    .cfg_freeze_enable (cfg_freeze_enable[3]),
    .cfg_timeout       (cfg_timeout[3]),
    .cfg_scale         (cfg_scale[3]),
    .cfg_completer_id  (cfg_completer_id[3]),
    .cpl_valid         (port_cpl_valid[3]),
    .cpl_data          (port_cpl_data[3]),
    .cpl_ready         (port_cpl_ready[3]),
    .rb_word           (rb_word),
    .rb_data           (rb_data[3]),
    .counter_clear     (counter_clear[3])
  );

  // completions to the crossbar
  lfu_cpl_arb u_cpl_arb (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .port_cpl_valid (port_cpl_valid),
    .port_cpl_data  (port_cpl_data),
    .port_cpl_ready (port_cpl_ready),
    .xbar_cpl_valid (xbar_cpl_valid),
    .xbar_cpl_data  (xbar_cpl_data),
    .xbar_cpl_port  (xbar_cpl_port),
    .xbar_cpl_ready (xbar_cpl_ready)
  );

  // register slave
  lfu_ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .hrst_n            (hrst_n),
    .core_rst_n        (core_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[11:0]),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .cfg_freeze_enable (cfg_freeze_enable),
    .cfg_timeout       (cfg_timeout),
    .cfg_scale         (cfg_scale),
    .cfg_completer_id  (cfg_completer_id),
    .counter_clear     (counter_clear),
    .rb_word           (rb_word),
    .rb_data           (rb_data),
    .link_up_sync      (link_up_sync)
  );

  // neighbour's bus
  lfu_passthru u_passthru (
    .ft_clk   (ft_clk),
    .ft_rst_n (ft_rst_n),
    .scan_en  (scan_en),
    .ftw_data (ftw_data),
    .ftw_ctrl (ftw_ctrl),
    .fte_data (fte_data),
    .fte_ctrl (fte_ctrl)
  );

endmodule
