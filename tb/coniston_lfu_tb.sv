// Coniston-LFU top-level testbench
`timescale 1ns/1ps
module coniston_lfu_tb;
  import lfu_tb_pkg::*;

  // clocks, resets and test pins
  real         period;
  logic        core_clk;
  logic        hclk;
  logic        ft_clk;
  logic        core_rst_n;
  logic        hrst_n;
  logic        ft_rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // per port
  logic         xbar_valid     [PORTS];
  logic [127:0] xbar_data      [PORTS];
  logic         xbar_sop       [PORTS];
  logic         xbar_eop       [PORTS];
  logic [1:0]   xbar_class     [PORTS];
  logic [1:0]   xbar_last_dw   [PORTS];
  logic         xbar_poison    [PORTS];
  logic         xbar_ready     [PORTS];
  logic [7:0]   xbar_nph_avail [PORTS];
  logic [11:0]  xbar_npd_avail [PORTS];
  logic         egr_valid      [PORTS];
  logic [127:0] egr_data       [PORTS];
  logic         egr_sop        [PORTS];
  logic         egr_eop        [PORTS];
  logic [1:0]   egr_class      [PORTS];
  logic [1:0]   egr_last_dw    [PORTS];
  logic         egr_poison     [PORTS];
  logic         egr_ready      [PORTS];
  logic         upd_valid      [PORTS];
  logic [3:0]   upd_kind       [PORTS];
  logic [11:0]  upd_value      [PORTS];
  logic         link_up        [PORTS];

  // completions
  logic         xbar_cpl_valid;
  logic [127:0] xbar_cpl_data;
  logic [1:0]   xbar_cpl_port;
  logic         xbar_cpl_ready;

  // AHB-Lite
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // pass-through
  logic [511:0] ftw_data;
  logic [7:0]   ftw_ctrl;
  logic [511:0] fte_data;
  logic [7:0]   fte_ctrl;

  string test;
  int    seed;

  coniston_lfu dut (
    .core_clk        (core_clk),
    .hclk            (hclk),
    .ft_clk          (ft_clk),
    .core_rst_n      (core_rst_n),
    .hrst_n          (hrst_n),
    .ft_rst_n        (ft_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    // port 0
    .xbar0_valid     (xbar_valid[0]),
    .xbar0_data      (xbar_data[0]),
    .xbar0_sop       (xbar_sop[0]),
    .xbar0_eop       (xbar_eop[0]),
    .xbar0_class     (xbar_class[0]),
    .xbar0_last_dw   (xbar_last_dw[0]),
    .xbar0_poison    (xbar_poison[0]),
    .xbar0_ready     (xbar_ready[0]),
    .xbar0_nph_avail (xbar_nph_avail[0]),
    .xbar0_npd_avail (xbar_npd_avail[0]),
    .egr0_valid      (egr_valid[0]),
    .egr0_data       (egr_data[0]),
    .egr0_sop        (egr_sop[0]),
    .egr0_eop        (egr_eop[0]),
    .egr0_class      (egr_class[0]),
    .egr0_last_dw    (egr_last_dw[0]),
    .egr0_poison     (egr_poison[0]),
    .egr0_ready      (egr_ready[0]),
    .upd0_valid      (upd_valid[0]),
    .upd0_kind       (upd_kind[0]),
    .upd0_value      (upd_value[0]),
    .link0_up        (link_up[0]),
    // port 1
    .xbar1_valid     (xbar_valid[1]),
    .xbar1_data      (xbar_data[1]),
    .xbar1_sop       (xbar_sop[1]),
    .xbar1_eop       (xbar_eop[1]),
    .xbar1_class     (xbar_class[1]),
    .xbar1_last_dw   (xbar_last_dw[1]),
    .xbar1_poison    (xbar_poison[1]),
    .xbar1_ready     (xbar_ready[1]),
    .xbar1_nph_avail (xbar_nph_avail[1]),
    .xbar1_npd_avail (xbar_npd_avail[1]),
    .egr1_valid      (egr_valid[1]),
    .egr1_data       (egr_data[1]),
    .egr1_sop        (egr_sop[1]),
    .egr1_eop        (egr_eop[1]),
    .egr1_class      (egr_class[1]),
    .egr1_last_dw    (egr_last_dw[1]),
    .egr1_poison     (egr_poison[1]),
    .egr1_ready      (egr_ready[1]),
    .upd1_valid      (upd_valid[1]),
    .upd1_kind       (upd_kind[1]),
    .upd1_value      (upd_value[1]),
    .link1_up        (link_up[1]),
    // port 2
    .xbar2_valid     (xbar_valid[2]),
    .xbar2_data      (xbar_data[2]),
    .xbar2_sop       (xbar_sop[2]),
    .xbar2_eop       (xbar_eop[2]),
    .xbar2_class     (xbar_class[2]),
    .xbar2_last_dw   (xbar_last_dw[2]),
    .xbar2_poison    (xbar_poison[2]),
    .xbar2_ready     (xbar_ready[2]),
    .xbar2_nph_avail (xbar_nph_avail[2]),
    .xbar2_npd_avail (xbar_npd_avail[2]),
    .egr2_valid      (egr_valid[2]),
    .egr2_data       (egr_data[2]),
    .egr2_sop        (egr_sop[2]),
    .egr2_eop        (egr_eop[2]),
    .egr2_class      (egr_class[2]),
    .egr2_last_dw    (egr_last_dw[2]),
    .egr2_poison     (egr_poison[2]),
    .egr2_ready      (egr_ready[2]),
    .upd2_valid      (upd_valid[2]),
    .upd2_kind       (upd_kind[2]),
    .upd2_value      (upd_value[2]),
    .link2_up        (link_up[2]),
    // port 3
    .xbar3_valid     (xbar_valid[3]),
    .xbar3_data      (xbar_data[3]),
    .xbar3_sop       (xbar_sop[3]),
    .xbar3_eop       (xbar_eop[3]),
    .xbar3_class     (xbar_class[3]),
    .xbar3_last_dw   (xbar_last_dw[3]),
    .xbar3_poison    (xbar_poison[3]),
    .xbar3_ready     (xbar_ready[3]),
    .xbar3_nph_avail (xbar_nph_avail[3]),
    .xbar3_npd_avail (xbar_npd_avail[3]),
    .egr3_valid      (egr_valid[3]),
    .egr3_data       (egr_data[3]),
    .egr3_sop        (egr_sop[3]),
    .egr3_eop        (egr_eop[3]),
    .egr3_class      (egr_class[3]),
    .egr3_last_dw    (egr_last_dw[3]),
    .egr3_poison     (egr_poison[3]),
    .egr3_ready      (egr_ready[3]),
    .upd3_valid      (upd_valid[3]),
    .upd3_kind       (upd_kind[3]),
    .upd3_value      (upd_value[3]),
    .link3_up        (link_up[3]),
    .xbar_cpl_valid  (xbar_cpl_valid),
    .xbar_cpl_data   (xbar_cpl_data),
    .xbar_cpl_port   (xbar_cpl_port),
    .xbar_cpl_ready  (xbar_cpl_ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .ftw_data        (ftw_data),
    .ftw_ctrl        (ftw_ctrl),
    .fte_data        (fte_data),
    .fte_ctrl        (fte_ctrl)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    lfu_xbar_driver #(.PORT(p)) u_xbar (
      .clk       (core_clk),
      .valid     (xbar_valid[p]),
      .data      (xbar_data[p]),
      .sop       (xbar_sop[p]),
      .eop       (xbar_eop[p]),
      .tlp_class (xbar_class[p]),
      .last_dw   (xbar_last_dw[p]),
      .poison    (xbar_poison[p]),
      .ready     (xbar_ready[p]),
      .nph_avail (xbar_nph_avail[p]),
      .npd_avail (xbar_npd_avail[p])
    );

    lfu_egress_port #(.PORT(p)) u_port (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .link      (link_up[p]),
      .valid     (egr_valid[p]),
      .data      (egr_data[p]),
      .sop       (egr_sop[p]),
      .eop       (egr_eop[p]),
      .tlp_class (egr_class[p]),
      .ready     (egr_ready[p]),
      .upd_valid (upd_valid[p]),
      .upd_kind  (upd_kind[p]),
      .upd_value (upd_value[p])
    );
  end

  lfu_ahb_master u_ahb (
    .hclk   (hclk),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hburst (ahb_hburst),
    .hprot  (ahb_hprot),
    .hwdata (ahb_hwdata),
    .hready (ahb_hready),
    .hresp  (ahb_hresp),
    .hrdata (ahb_hrdata)
  );

  // A single slave on the bus. The interconnect keeps ahb_hready high while no
  // data phase of the slave is open, through hrst_n too, so the slave's pending
  // flag settles from the power-up state during the reset.
  bit ahb_data_phase;

  initial ahb_data_phase = 0;

  always @(posedge hclk)
    if (ahb_hready)
      ahb_data_phase <= ahb_hsel && ahb_htrans[1];

  assign ahb_hready = !ahb_data_phase || ahb_hreadyout;

  lfu_ref_model u_model (
    .core_clk       (core_clk),
    .hclk           (hclk),
    .ft_clk         (ft_clk),
    .core_rst_n     (core_rst_n),
    .hrst_n         (hrst_n),
    .ft_rst_n       (ft_rst_n),
    .link_pin       (link_up),
    .xbar_valid     (xbar_valid),
    .xbar_data      (xbar_data),
    .xbar_sop       (xbar_sop),
    .xbar_eop       (xbar_eop),
    .xbar_class     (xbar_class),
    .xbar_last_dw   (xbar_last_dw),
    .xbar_poison    (xbar_poison),
    .xbar_ready     (xbar_ready),
    .xbar_nph_avail (xbar_nph_avail),
    .xbar_npd_avail (xbar_npd_avail),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .egr_sop        (egr_sop),
    .egr_eop        (egr_eop),
    .egr_class      (egr_class),
    .egr_last_dw    (egr_last_dw),
    .egr_poison     (egr_poison),
    .egr_ready      (egr_ready),
    .upd_valid      (upd_valid),
    .upd_kind       (upd_kind),
    .upd_value      (upd_value),
    .cpl_valid      (xbar_cpl_valid),
    .cpl_data       (xbar_cpl_data),
    .cpl_port       (xbar_cpl_port),
    .cpl_ready      (xbar_cpl_ready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ftw_data       (ftw_data),
    .ftw_ctrl       (ftw_ctrl),
    .fte_data       (fte_data),
    .fte_ctrl       (fte_ctrl)
  );

  // ------------------------------------------------------------------
  // Clocks: hclk rises with every fourth core_clk edge, ft_clk is offset
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    core_clk = 0;
    hclk     = 0;
    forever begin
      for (int phase = 0; phase < 4; phase++) begin
        #(period / 2.0);
        core_clk = 1;
        if (phase == 0)
          hclk = 1;
        else if (phase == 2)
          hclk = 0;
        #(period / 2.0);
        core_clk = 0;
      end
    end
  end

  initial begin
    ft_clk = 0;
    #(period * 0.8);
    forever begin
      ft_clk = 1;
      #(period / 2.0);
      ft_clk = 0;
      #(period / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Completion sink, pass-through source, scan inputs
  // ------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (xbar_cpl_valid && xbar_cpl_ready && core_rst_n)
      cpl_grant_port.push_back(int'(xbar_cpl_port));
    xbar_cpl_ready <= random_range(STREAM_SINK, 0, 99) < cpl_ready_pct;
    scan_in <= 16'(random_word(STREAM_SINK));
  end

  always @(posedge ft_clk) begin
    logic [511:0] beat;
    for (int i = 0; i < 16; i++)
      beat[32 * i +: 32] = random_word(STREAM_FT);
    ftw_data <= beat;
    ftw_ctrl <= {7'(random_word(STREAM_FT)), 1'(random_range(STREAM_FT, 0, 99) < ft_valid_pct)};
  end

  // ------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------

  localparam logic [31:0] ADDR_ID            = 32'h000;
  localparam logic [31:0] ADDR_FREEZE_ENABLE = 32'h004;
  localparam logic [31:0] ADDR_LINK_STATUS   = 32'h008;

  function automatic logic [31:0] port_addr(int p, int offset);
    return 32'h100 + 32'h80 * p + offset;
  endfunction

  localparam int TIMEOUT_REG  = 'h00;
  localparam int COMPLETER    = 'h04;
  localparam int PORT_STATUS  = 'h08;
  localparam int COUNTER_CLR  = 'h0C;
  localparam int COUNTER_BASE = 'h10;
  localparam int SNAP_BASE    = 'h40;

  // Signals driven from this process change just after the edge, because a
  // non-blocking assignment made at the edge itself can reach the design's
  // flops in the same edge under Verilator's scheduling.
  task automatic set_core_reset(bit value);
    #(0.05 * period);
    core_rst_n = value;
  endtask

  task automatic set_h_reset(bit value);
    #(0.05 * period);
    hrst_n = value;
  endtask

  task automatic set_ft_reset(bit value);
    #(0.05 * period);
    ft_rst_n = value;
  endtask

  // returns on the hclk edge that takes an address phase
  task automatic wait_address_phase();
    do
      @(posedge hclk);
    while (!(ahb_hsel && ahb_htrans[1] && ahb_hready));
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic hcycles(int n);
    repeat (n) @(posedge hclk);
  endtask

  // the pin moves at a fraction of the period after a core_clk edge
  task automatic set_link(int p, bit value, real phase);
    @(posedge core_clk);
    #(phase * period);
    link_up[p] = value;
  endtask

  task automatic pulse_link(int p, int width, real phase);
    @(posedge core_clk);
    #(phase * period);
    link_up[p] = 0;
    #(width * period);
    link_up[p] = 1;
  endtask

  task automatic up_pulse(int p, int width, real phase);
    @(posedge core_clk);
    #(phase * period);
    link_up[p] = 1;
    #(width * period);
    link_up[p] = 0;
  endtask

  task automatic ahb_issue(bit write, logic [31:0] addr, logic [31:0] data,
                           logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10);
    ahb_request_t request;
    request.write = write;
    request.addr  = addr;
    request.data  = data;
    request.size  = size;
    request.trans = trans;
    ahb_requests.push_back(request);
  endtask

  task automatic ahb_wait(output ahb_result_t result);
    int guard;
    guard = 0;
    while (ahb_results.size() == 0) begin
      @(posedge hclk);
      guard++;
      if (guard > 64) begin
        fail("AHB transfer never completed");
        result.data = 0;
        result.error = 1;
        return;
      end
    end
    result = ahb_results.pop_front();
  endtask

  task automatic reg_write(logic [31:0] addr, logic [31:0] data, bit want_error = 0);
    ahb_result_t result;
    ahb_issue(1, addr, data);
    ahb_wait(result);
    if (result.error != want_error)
      fail($sformatf("write to 0x%03h ended with error %0d", addr, result.error));
  endtask

  task automatic reg_read(logic [31:0] addr, output logic [31:0] data, input bit want_error = 0);
    ahb_result_t result;
    ahb_issue(0, addr, 0);
    ahb_wait(result);
    if (result.error != want_error)
      fail($sformatf("read of 0x%03h ended with error %0d", addr, result.error));
    data = result.data;
  endtask

  task automatic reg_touch(logic [31:0] addr);
    logic [31:0] value;
    reg_read(addr, value);
  endtask

  task automatic expect_state(int p, int want);
    logic [31:0] value;
    reg_read(port_addr(p, PORT_STATUS), value);
    if (int'(value[2:0]) != want)
      fail($sformatf("port %0d is in state %0d, expected %0d", p, value[2:0], want));
  endtask

  task automatic expect_not_state(int p, int unwanted);
    logic [31:0] value;
    reg_read(port_addr(p, PORT_STATUS), value);
    if (int'(value[2:0]) == unwanted)
      fail($sformatf("port %0d is still in state %0d", p, unwanted));
  endtask

  task automatic read_counters(int p);
    for (int i = 0; i < 6; i++)
      reg_touch(port_addr(p, COUNTER_BASE + 4 * i));
  endtask

  task automatic read_snapshot(int p);
    for (int i = 0; i < 8; i++)
      reg_touch(port_addr(p, SNAP_BASE + 4 * i));
  endtask

  task automatic read_port(int p);
    reg_touch(port_addr(p, PORT_STATUS));
    read_counters(p);
    read_snapshot(p);
  endtask

  task automatic send(int p, tlp_t tlp);
    xbar_todo[p].push_back(tlp);
  endtask

  function automatic tlp_t posted(int p, int length_dw);
    return make_tlp(STREAM_TEST, p, 2'd0, 0, length_dw, length_dw > 64, 0, 0);
  endfunction

  function automatic tlp_t max_write(int p);
    return make_tlp(STREAM_TEST, p, 2'd0, 0, 1024, 1, 1, 0);
  endfunction

  function automatic tlp_t read_request(int p, int length_dw);
    return make_tlp(STREAM_TEST, p, 2'd1, 2, length_dw, random_range(STREAM_TEST, 0, 1), 0, 0);
  endfunction

  function automatic tlp_t completion(int p, int length_dw);
    return make_tlp(STREAM_TEST, p, 2'd2, 6, length_dw, 0, 0, 0);
  endfunction

  task automatic wait_flits(int p, int count, int limit = 5000);
    int unsigned target;
    target = port_flits[p] + count;
    for (int i = 0; i < limit && port_flits[p] < target; i++)
      @(posedge core_clk);
    if (port_flits[p] < target)
      fail($sformatf("port %0d took %0d of %0d flits", p, count - (target - port_flits[p]), count));
  endtask

  task automatic wait_sent(int p, int limit = 20000);
    for (int i = 0; i < limit && (xbar_todo[p].size() > 0 || xbar_busy[p]); i++)
      @(posedge core_clk);
    if (xbar_todo[p].size() > 0 || xbar_busy[p])
      fail($sformatf("crossbar of port %0d could not send its TLPs", p));
  endtask

  task automatic wait_resolved(int p, int limit = 20000);
    wait_sent(p, limit);
    for (int i = 0; i < limit && model_unresolved[p] > 0; i++)
      @(posedge core_clk);
    if (model_unresolved[p] > 0)
      fail($sformatf("port %0d still holds %0d TLPs", p, model_unresolved[p]));
  endtask

  task automatic wait_state(int p, int want, int limit = 2000);
    for (int i = 0; i < limit && model_state[p] != want; i++)
      @(posedge core_clk);
    if (model_state[p] != want)
      fail($sformatf("port %0d did not reach state %0d", p, want));
  endtask

  task automatic wait_urs(int p, int unsigned target, int limit = 5000);
    for (int i = 0; i < limit && model_urs[p] < target; i++)
      @(posedge core_clk);
    if (model_urs[p] < target)
      fail($sformatf("port %0d answered %0d of %0d non-posted TLPs", p, model_urs[p], target));
  endtask

  // ------------------------------------------------------------------
  // Reset and start-up
  // ------------------------------------------------------------------

  task automatic defaults();
    for (int p = 0; p < PORTS; p++) begin
      xbar_auto[p]      = 0;
      xbar_gap_pct[p]   = 0;
      xbar_np_pct[p]    = 15;
      xbar_cpl_pct[p]   = 15;
      xbar_length[p]    = 1;
      xbar_break_np[p]  = 0;
      xbar_decoy_pct[p] = 0;
      xbar_tlp_gap[p]   = 0;
      xbar_posted_dw[p] = 0;
      port_ready_pct[p]       = 100;
      port_ready_down_low[p]  = 0;
      port_ready_force_low[p] = 0;
      port_infinite[p]        = 1;
      port_return_np[p]       = 1;
      port_return_delay[p]    = 8;
      port_sync_delay[p]      = random_range(STREAM_TEST, 0, 20);
      port_upd_in_reset[p]    = 0;
      port_quick_sync[p]      = 0;
      port_noise_pct[p]       = 0;
      port_initial[p]         = '{64, 1024, 32, 256, 64, 1024};
      link_up[p]              = 0;
    end
    cpl_ready_pct    = 100;
    ft_valid_pct     = 50;
    ahb_idle_select  = 1;
  endtask

  // All three resets together, then released on their own clocks
  task automatic power_on();
    core_rst_n = 0;
    hrst_n     = 0;
    ft_rst_n   = 0;
    scan_en    = 0;
    cycles(12);
    fork
      begin @(posedge core_clk); set_core_reset(1); end
      begin @(posedge hclk); set_h_reset(1); end
      begin @(posedge ft_clk); set_ft_reset(1); end
    join
  endtask

  task automatic links_up();
    fork
      set_link(0, 1, 0.15);
      set_link(1, 1, 0.40);
      set_link(2, 1, 0.65);
      set_link(3, 1, 0.90);
    join
    for (int p = 0; p < PORTS; p++)
      wait_state(p, 0, 400);
  endtask

  task automatic bring_up();
    power_on();
    links_up();
  endtask

  // Another power-on inside a run, with every reset taken on its own clock edge
  task automatic restart();
    fork
      core_reset(12);
      h_reset(3);
      ft_reset(12);
    join
    links_up();
  endtask

  task automatic core_reset(int length);
    @(posedge core_clk);
    set_core_reset(0);
    repeat (length) @(posedge core_clk);
    set_core_reset(1);
  endtask

  task automatic h_reset(int length);
    @(posedge hclk);
    set_h_reset(0);
    repeat (length) @(posedge hclk);
    set_h_reset(1);
  endtask

  task automatic ft_reset(int length);
    @(posedge ft_clk);
    set_ft_reset(0);
    repeat (length) @(posedge ft_clk);
    set_ft_reset(1);
  endtask

  task automatic traffic(bit on);
    for (int p = 0; p < PORTS; p++)
      xbar_auto[p] = on;
  endtask

  // After a core reset: ports synced and running again
  task automatic recover();
    for (int p = 0; p < PORTS; p++) begin
      if (!link_up[p])
        set_link(p, 1, 0.3);
    end
    for (int p = 0; p < PORTS; p++)
      wait_state(p, 0, 600);
  endtask

  // Stop traffic, let everything resolve and read every counter exactly
  task automatic settle();
    traffic(0);
    cpl_ready_pct = 100;
    for (int p = 0; p < PORTS; p++) begin
      port_ready_force_low[p] = 0;
      port_ready_script[p].delete();
      xbar_break_np[p] = 0;
      if (!link_up[p])
        set_link(p, 1, 0.5);
    end
    for (int p = 0; p < PORTS; p++)
      wait_sent(p);
    // A posted TLP that reaches the port settles any drop the model has not
    // yet seen. One that arrives while an abort walk still runs is dropped as
    // well, so the next one is sent after it.
    for (int p = 0; p < PORTS; p++) begin
      int unsigned delivered;
      for (int round = 0; round < 4; round++) begin
        delivered = model_delivered[p];
        send(p, posted(p, 4));
        wait_sent(p);
        for (int i = 0; i < 3000 && model_delivered[p] == delivered; i++)
          @(posedge core_clk);
        if (model_delivered[p] != delivered)
          break;
      end
      wait_resolved(p);
    end
    cycles(40);
    reg_touch(ADDR_LINK_STATUS);
    for (int p = 0; p < PORTS; p++)
      read_port(p);
  endtask

  task automatic finish_run();
    settle();
    if (freezes_seen > 0)
      $display("FIGURE freeze_cycles %0d", worst_freeze);
    if (resumes_seen > 0)
      $display("FIGURE resume_cycles %0d", worst_resume);
    if (worst_late_resume > 0)
      $display("resume after a link pulse or a late start flit: worst %0d cycles",
               worst_late_resume);
    $display("run %s: %0d freezes, %0d resumes, %0d core cycles", test, freezes_seen,
             resumes_seen, core_cycle);
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: %0d TLPs taken, %0d discarded, %0d URs, %0d drops", p,
               port_taken[p], port_discarded[p], model_urs[p], model_drops[p]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  real bypass_gbps;
  real replay_gbps;

  // processes of a run that are still going
  int  running;

  // egress flits of all ports over a window, in Gb/s
  task automatic measure(int window, output real gbps);
    int unsigned start [PORTS];
    int unsigned total;
    for (int p = 0; p < PORTS; p++)
      start[p] = port_flits[p];
    cycles(window);
    total = 0;
    for (int p = 0; p < PORTS; p++)
      total += port_flits[p] - start[p];
    gbps = real'(total) * 128.0 / (real'(window) * period);
  endtask

  task automatic check_backlog(int flits, string where);
    for (int p = 0; p < PORTS; p++)
      if (model_queued[p] < flits)
        fail($sformatf("port %0d has only %0d flits queued %s", p, model_queued[p], where));
  endtask

  // Full-rate bypass, then a freeze of every port and a replay with arrivals
  // continuing, then a mix of outages for the power activity.
  task automatic test_workload();
    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      xbar_np_pct[p]  = 10;
      xbar_cpl_pct[p] = 20;
      xbar_length[p]  = 1;
    end
    traffic(1);
    cycles(300);
    measure(2000, bypass_gbps);

    fork
      set_link(0, 0, 0.20);
      set_link(1, 0, 0.45);
      set_link(2, 0, 0.70);
      set_link(3, 0, 0.95);
    join
    cycles(700);
    fork
      set_link(0, 1, 0.30);
      set_link(1, 1, 0.55);
      set_link(2, 1, 0.80);
      set_link(3, 1, 0.05);
    join
    cycles(20);
    check_backlog(128, "at the start of the replay window");
    measure(1000, replay_gbps);
    check_backlog(64, "at the end of the replay window");
    $display("FIGURE bypass_gbps %0.1f", bypass_gbps);
    $display("FIGURE replay_gbps %0.1f", replay_gbps);

    // outages of every kind at a representative rate
    for (int p = 0; p < PORTS; p++)
      port_ready_pct[p] = 85;
    reg_write(port_addr(2, TIMEOUT_REG), 2);
    reg_write(port_addr(2, COMPLETER), 32'h0000_1A2B);
    fork
      begin
        set_link(2, 0, 0.35);
        cycles(400);
        set_link(2, 1, 0.35);
      end
      begin
        cycles(100);
        set_link(0, 0, 0.6);
        cycles(150);
        set_link(0, 1, 0.1);
      end
      begin
        cycles(50);
        pulse_link(3, 1, 0.5);
        cycles(200);
        pulse_link(3, 2, 0.2);
      end
      begin
        cycles(250);
        set_link(1, 0, 0.8);
        cycles(60);
        set_link(1, 1, 0.8);
      end
    join
    cycles(500);
  endtask

  // A TLP of an odd number of flits whose data flits parse as a header of
  // another cost: posted write, completion with data, atomic (3 flits) or a
  // one-flit posted write.
  function automatic tlp_t odd_decoy(int p);
    tlp_t tlp;
    int   length_dw;
    length_dw = 8 * random_range(STREAM_TEST, 1, 12) - 2 + random_range(STREAM_TEST, 0, 3);
    case (random_range(STREAM_TEST, 0, 3))
      0: tlp = make_tlp(STREAM_TEST, p, 2'd0, 0, length_dw, 0, 0, 0);
      1: tlp = make_tlp(STREAM_TEST, p, 2'd2, 6, length_dw, 0, 0, 0);
      2: tlp = make_tlp(STREAM_TEST, p, 2'd1, 5, 8, 1, 0, 0);
      default: tlp = make_tlp(STREAM_TEST, p, 2'd0, 0, 1, 0, 0, 0);
    endcase
    tlp.decoy = 1;
    return tlp;
  endfunction

  // non-posted TLPs of two and three flits, data flits parsed as headers
  function automatic tlp_t np_decoy(int p);
    tlp_t tlp;
    if (random_range(STREAM_TEST, 0, 1))
      tlp = make_tlp(STREAM_TEST, p, 2'd1, 2, random_range(STREAM_TEST, 1, 1024), 1, 1, 0);
    else
      tlp = make_tlp(STREAM_TEST, p, 2'd1, 5, 8, 1, 0, 0);
    tlp.decoy = 1;
    return tlp;
  endfunction

  // one-flit TLPs of every class, the first non-posted
  function automatic tlp_t one_flit(int p, int i);
    if (i % 3 == 0)
      return read_request(p, random_range(STREAM_TEST, 1, 64));
    if (i % 3 == 1)
      return posted(p, 1);
    return make_tlp(STREAM_TEST, p, 2'd2, 7, 0, 0, 0, 0);
  endfunction

  task automatic all_links(bit value);
    fork
      set_link(0, value, 0.15);
      set_link(1, value, 0.40);
      set_link(2, value, 0.65);
      set_link(3, value, 0.90);
    join
  endtask

  task automatic all_resolved();
    for (int p = 0; p < PORTS; p++)
      wait_resolved(p);
  endtask

  // R1: a freeze cuts a maximum TLP while the port holds ready low, the
  // timeout aborts it with non-posted TLPs behind; then a second drop in the
  // middle of a replayed TLP.
  task automatic test_freeze_long();
    port_infinite[3]     = 0;
    port_initial[3]      = '{8, 96, 8, 96, 8, 96};
    port_return_delay[3] = 20;
    bring_up();
    reg_write(port_addr(0, TIMEOUT_REG), 2);
    reg_write(port_addr(0, COMPLETER), 32'h0000_BEEF);
    port_ready_down_low[0] = 1;
    send(0, max_write(0));
    send(0, read_request(0, 16));
    send(0, completion(0, 8));
    send(0, make_tlp(STREAM_TEST, 0, 2'd1, 2, 1024, 1, 0, 0));
    send(0, make_tlp(STREAM_TEST, 0, 2'd1, 3, 1, 0, 0, 0));
    send(0, make_tlp(STREAM_TEST, 0, 2'd3, 0, 2, 0, 0, 1));
    wait_flits(0, 100);
    set_link(0, 0, 0.4);
    wait_urs(0, 2, 2000);
    wait_sent(0);
    cycles(60);
    expect_state(0, 4);
    read_port(0);
    set_link(0, 1, 0.7);
    cycles(20);
    send(0, max_write(0));
    send(0, read_request(0, 4));
    wait_resolved(0);

    // second drop in the middle of a replayed TLP, arrivals continuing
    xbar_auto[1]    = 1;
    xbar_length[1]  = 2;
    xbar_gap_pct[1] = 30;
    xbar_np_pct[1]  = 10;
    cycles(300);
    set_link(1, 0, 0.3);
    cycles(300);
    set_link(1, 1, 0.6);
    wait_flits(1, 40);
    set_link(1, 0, 0.1);
    cycles(200);
    expect_state(1, 1);
    read_snapshot(1);
    set_link(1, 1, 0.9);
    cycles(200);

    // the same with the port stalling mid-replay
    xbar_auto[2]      = 1;
    xbar_length[2]    = 2;
    port_ready_pct[2] = 40;
    cycles(200);
    set_link(2, 0, 0.5);
    cycles(250);
    set_link(2, 1, 0.5);
    wait_flits(2, 20);
    pulse_link(2, 2, 0.7);
    wait_flits(2, 30);
    set_link(2, 0, 0.3);
    cycles(100);
    set_link(2, 1, 0.3);
    cycles(400);

    // Every port: TLPs of odd flit counts with idle cycles between them and
    // data flits that parse as headers, queued while frozen and replayed. The
    // second round fills every index slot, and the third queues the TLPs
    // behind a stalled port before the freeze cuts them.
    traffic(0);
    for (int p = 0; p < PORTS; p++) begin
      port_ready_pct[p] = 100;
      reg_write(port_addr(p, TIMEOUT_REG), 16'h0400);
    end
    all_resolved();
    for (int round = 0; round < 3; round++) begin
      if (round == 2) begin
        for (int p = 0; p < PORTS; p++)
          port_ready_force_low[p] = 1;
      end else begin
        all_links(0);
      end
      cycles(8);
      for (int p = 0; p < PORTS; p++) begin
        xbar_tlp_gap[p] = round == 1 ? 0 : 4;
        if (round == 1) begin
          for (int i = 0; i < 15; i++)
            send(p, one_flit(p, i));
          send(p, np_decoy(p));
          send(p, odd_decoy(p));
          send(p, odd_decoy(p));
        end else begin
          for (int i = 0; i < 12; i++)
            send(p, odd_decoy(p));
        end
      end

      // A full index holds the crossbar back until the replay. In RUN a
      // stalled port holds the crossbar back as well, so the freeze follows
      // within a few cycles.
      if (round == 1) begin
        cycles(80);
      end else begin
        if (round == 2) begin
          cycles(12);
          all_links(0);
        end
        for (int p = 0; p < PORTS; p++)
          wait_sent(p);
        cycles(10);
        for (int p = 0; p < PORTS; p++)
          port_ready_force_low[p] = 0;
      end
      all_links(1);
      all_resolved();
    end

    // consumed counts after the replays, read back at a later freeze
    all_links(0);
    cycles(20);
    for (int p = 0; p < PORTS; p++)
      read_snapshot(p);
    all_links(1);

    // Short TLPs trickle in while the replay runs at the tail of the queue.
    // The port holds the end flit of a replayed TLP while the next TLP
    // arrives, then the link drops, so that TLP is read from the queue again.
    for (int p = 0; p < PORTS; p++) begin
      xbar_length[p]    = 0;
      xbar_gap_pct[p]   = 20;
      xbar_np_pct[p]    = 10;
      xbar_cpl_pct[p]   = 20;
      xbar_decoy_pct[p] = 30;
      xbar_tlp_gap[p]   = 3;
      xbar_auto[p]      = 1;
    end
    running = PORTS;
    for (int p = 0; p < PORTS; p++)
      fork
        automatic int q = p;
        begin
          tail_drops(q, 16);
          running--;
        end
      join_none
    while (running > 0)
      cycles(1);
    traffic(0);
    for (int p = 0; p < PORTS; p++) begin
      xbar_decoy_pct[p] = 0;
      xbar_tlp_gap[p]   = 0;
    end

    running = PORTS;
    for (int p = 0; p < PORTS; p++)
      fork
        automatic int q = p;
        begin
          full_queue(q);
          running--;
        end
      join_none
    while (running > 0)
      cycles(1);
  endtask

  // Fill the hold queue of a frozen port to all 512 flits, then replay it. A
  // one-flit TLP sent before every other round moves the queue by one address,
  // so the last flit lands on the odd macro in half the rounds, with the head
  // TLP's start flit at the even address right behind it.
  task automatic full_queue(int p);
    for (int round = 0; round < 4; round++) begin
      wait_resolved(p);
      if (round % 2 == 1) begin
        send(p, posted(p, 1));
        wait_resolved(p);
      end
      set_link(p, 0, 0.2 + 0.1 * p);
      cycles(10);
      xbar_gap_pct[p] = round < 2 ? 0 : 30;
      for (int i = 0; i < 9; i++)
        send(p, posted(p, 252));
      for (int guard = 0; guard < 3000 && model_queued[p] < 512; guard++)
        @(posedge core_clk);
      cycles(20);
      $display("port %0d, round %0d: %0d flits queued", p, round, model_queued[p]);
      set_link(p, 1, 0.5);
      wait_resolved(p);
    end
    xbar_gap_pct[p] = 0;
  endtask

  task automatic tail_drops(int p, int count);
    // the first drop waits for the previous link-up to settle
    cycles(40);
    set_link(p, 0, 0.3);
    cycles(60);
    set_link(p, 1, 0.6);
    for (int i = 0; i < count; i++) begin
      for (int guard = 0; guard < 300; guard++) begin
        if (model_state[p] == 2 && model_queued[p] <= 3 && egr_valid[p] && egr_eop[p])
          break;
        @(posedge core_clk);
      end
      port_ready_force_low[p] = 1;
      cycles(2 + i % 6);
      set_link(p, 0, 0.3);
      xbar_tlp_gap[p]   = i % 4;
      xbar_gap_pct[p]   = 10 * (i % 3);
      port_ready_pct[p] = 100 - 15 * (i % 4);
      cycles(30 + 40 * (i % 5));
      port_ready_force_low[p] = 0;
      set_link(p, 1, 0.6);
    end
    port_ready_pct[p] = 100;
  endtask

  // S1 and S2: end flits taken on the edges around the snapshot load, and
  // TLPs taken between the pin's fall and the egress stop.
  task automatic test_freeze_edge();
    real phases [3] = '{0.1, 0.5, 0.9};
    bring_up();
    for (int edge_number = 3; edge_number <= 5; edge_number++) begin
      foreach (phases[k]) begin
        port_ready_force_low[2] = 1;
        cycles(4);
        send(2, posted(2, 12));
        send(2, read_request(2, 1));
        send(2, posted(2, 6));
        while (!(egr_valid[2] && egr_sop[2]))
          @(posedge core_clk);
        #(0.1 * period);
        for (int i = 0; i < 3; i++)
          port_ready_script[2].push_back(1);
        wait_flits(2, 3, 50);
        cycles(2);

        // edge X is now; the pin falls within the next cycle, so edge 1 is X + 1
        @(posedge core_clk);
        #(0.05 * period);
        for (int i = 0; i < edge_number - 2; i++)
          port_ready_script[2].push_back(0);
        port_ready_script[2].push_back(1);
        for (int i = 0; i < 4; i++)
          port_ready_script[2].push_back(0);
        #((phases[k] - 0.05) * period);
        link_up[2] = 0;
        cycles(30);
        expect_state(2, 1);
        read_snapshot(2);
        port_ready_force_low[2] = 0;
        set_link(2, 1, phases[k]);
        wait_resolved(2);
        cycles(10);
      end
    end

    // The same end flit taken on edge 3 or 4 with one or two TLPs held and
    // nothing arriving near the load, on every port, so the snapshot's TLP
    // count is exact.
    for (int p = 0; p < PORTS; p++)
      for (int held = 1; held <= 2; held++)
        for (int edge_number = 3; edge_number <= 4; edge_number++) begin
          port_ready_force_low[p] = 1;
          cycles(4);
          send(p, posted(p, 12));
          if (held == 2)
            send(p, read_request(p, 1));
          while (!(egr_valid[p] && egr_sop[p]))
            @(posedge core_clk);
          #(0.1 * period);
          for (int i = 0; i < 3; i++)
            port_ready_script[p].push_back(1);
          wait_flits(p, 3, 50);
          wait_sent(p);
          cycles(20);

          @(posedge core_clk);
          #(0.05 * period);
          for (int i = 0; i < edge_number - 2; i++)
            port_ready_script[p].push_back(0);
          port_ready_script[p].push_back(1);
          for (int i = 0; i < 4; i++)
            port_ready_script[p].push_back(0);
          #(0.45 * period);
          link_up[p] = 0;
          cycles(30);
          reg_touch(port_addr(p, PORT_STATUS));
          read_snapshot(p);
          port_ready_force_low[p] = 0;
          set_link(p, 1, 0.5);
          wait_resolved(p);
          cycles(10);
        end
    read_counters(2);

    // TLPs the port takes after the pin falls are its own
    xbar_auto[3]   = 1;
    xbar_length[3] = 0;
    xbar_np_pct[3] = 20;
    foreach (phases[k]) begin
      cycles(100);
      set_link(3, 0, phases[k]);
      cycles(40);
      read_snapshot(3);
      set_link(3, 1, phases[k]);
      cycles(60);
    end
    xbar_auto[3] = 0;
    read_counters(3);
  endtask

  // Snapshot read-back around the load edge. A run of reads of one register
  // is laid over a freeze whose load edge takes a posted end flit, and the
  // freeze is moved across eight core_clk phases against hclk, so that every
  // distance from the load edge to a read's address phase in -11 to 20 edges
  // is read once per register.
  localparam int SNAP_CONSUMED_P = 'h4C;
  localparam int SNAP_READS      = 4;
  localparam int SNAP_SPAN       = 64;
  localparam int SNAP_BIAS       = 24;

  bit          snap_watch;
  int          address_edges [$];
  logic [31:0] snap_old      [PORTS][4];
  logic [31:0] snap_new      [PORTS][4];
  int          valid_seen    [PORTS][SNAP_SPAN];
  int          first_valid   [PORTS];

  initial snap_watch = 0;

  // core_clk edge count from the time, so that hclk and core_clk processes
  // agree on it whatever order they run in at a shared edge
  function automatic int edge_now();
    return $rtoi($realtime / period - 0.25);
  endfunction

  always @(posedge hclk)
    if (snap_watch && ahb_hsel && ahb_htrans[1] && ahb_hready)
      address_edges.push_back(edge_now());

  // the acknowledged number in SNAP_SEQ is left to the model
  function automatic logic [31:0] snap_mask(int which);
    return which == 3 ? 32'h0000_0FFF : 32'h0FFF_00FF;
  endfunction

  function automatic void take_partner_counts(int p);
    for (int k = 0; k < 3; k++)
      snap_new[p][k] = {4'b0, 12'(port_consumed_view[p][2 * k + 1]), 8'b0,
                        8'(port_consumed_view[p][2 * k])};
    snap_new[p][3] = {20'b0, 12'(port_seq_view[p])};
  endfunction

  // Takes every flit of the TLP at egress but its end flit, which stays in
  // the egress register with ready low. One flit per request, because the
  // port's ready is registered and egress may idle inside a TLP.
  task automatic hold_end_flit(int p);
    for (int guard = 0; guard < 2000; guard++) begin
      @(negedge core_clk);
      if (egr_valid[p] && !egr_ready[p] && port_ready_script[p].size() == 0) begin
        if (egr_eop[p])
          return;
        port_ready_script[p].push_back(1);
      end
    end
    fail($sformatf("port %0d: end flit never reached the egress register", p));
  endtask

  // One freeze with a run of reads of register `which` (0 to 2 SNAP_CONSUMED_P,
  // NP, CPL, 3 SNAP_SEQ, 4 PORT_STATUS), the pin falling `offset` edges later
  // in the hclk period.
  task automatic snap_trial(int p, int which, int offset, int length_dw);
    logic [31:0] address;
    logic [31:0] values [$];
    int          base;
    int          stop_edge;
    int          taken_edge;
    bit          taken_end;

    // every consumed count and the sequence number move between two freezes
    send(p, make_tlp(STREAM_TEST, p, 2'd1, 3, 1, 0, 0, 0));
    send(p, completion(p, 1 + offset));
    wait_resolved(p);
    cycles(20);

    // the posted end flit waits at egress with another TLP queued behind it,
    // so that the pins show the edge where egress stops
    port_ready_force_low[p] = 1;
    cycles(4);
    send(p, posted(p, length_dw));
    send(p, posted(p, 2));
    hold_end_flit(p);
    wait_sent(p);
    cycles(12);

    // The reads' address phases are taken on hclk edges base + 8, 16, 24 and
    // 32, one wait state each; the recorded edges are used, not these.
    address = which == 4 ? port_addr(p, PORT_STATUS) : port_addr(p, SNAP_CONSUMED_P + 4 * which);
    @(posedge hclk);
    base = edge_now();
    #(0.05 * period);
    address_edges.delete();
    snap_watch = 1;
    for (int k = 0; k < SNAP_READS; k++)
      ahb_issue(0, address, 0);

    // Edge 1 of the freeze is the first edge after the pin falls and edge 4
    // stops egress and loads the snapshot (*Link status*), so ready is high
    // for edge 4 only and the port takes the end flit there.
    cycles(8 + offset);
    #(0.05 * period);
    port_ready_script[p].push_back(0);
    port_ready_script[p].push_back(0);
    port_ready_script[p].push_back(1);
    for (int i = 0; i < 4; i++)
      port_ready_script[p].push_back(0);
    #(0.4 * period);
    link_up[p] = 0;

    // the load edge as the pins show it: the first edge after which
    // egr_valid is low, with the end flit taken on it
    stop_edge  = -1;
    taken_edge = -1;
    taken_end  = 0;
    for (int i = 0; i < 8 && stop_edge < 0; i++) begin
      @(negedge core_clk);
      if (!egr_valid[p])
        stop_edge = edge_now();
      else if (egr_ready[p]) begin
        taken_edge = edge_now() + 1;
        taken_end  = egr_eop[p];
      end
    end
    if (stop_edge != base + 8 + offset + 4 || taken_edge != stop_edge || !taken_end)
      fail($sformatf("port %0d: egress stopped after edge %0d of the freeze, end flit taken on %0d",
                     p, stop_edge - (base + 8 + offset), taken_edge - (base + 8 + offset)));

    for (int k = 0; k < SNAP_READS; k++) begin
      ahb_result_t result;
      ahb_wait(result);
      if (result.error)
        fail($sformatf("read of 0x%03h ended with ERROR", address));
      values.push_back(result.data);
    end
    snap_watch = 0;
    if (address_edges.size() != SNAP_READS)
      fail($sformatf("%0d address phases seen for %0d reads", address_edges.size(), SNAP_READS));
    take_partner_counts(p);

    foreach (values[k]) begin
      int distance;
      distance = address_edges[k] - stop_edge;
      if (distance + SNAP_BIAS < 0 || distance + SNAP_BIAS >= SNAP_SPAN)
        fail($sformatf("read %0d edges from the load edge is out of the table", distance));
      else if (which == 4)
        valid_seen[p][distance + SNAP_BIAS] = int'(values[k][4]);
      else begin
        logic [31:0] want;
        bit          after;
        string       side;
        // The load at the freeze edge sets snapshot-valid and the snapshot
        // registers show the copy of the last freeze (*Register map*). So a
        // read at or past the first distance where PORT_STATUS showed valid
        // must show this freeze's copy, and an earlier one the previous copy.
        after = distance >= first_valid[p];
        want  = after ? snap_new[p][which] : snap_old[p][which];
        side  = after ? "after the load" : "before the load";
        if (((values[k] ^ want) & snap_mask(which)) != 0)
          fail($sformatf("port %0d: read of 0x%03h with its address phase %0d edges from the load edge returned %h, expected %h (%s), previous snapshot %h, new %h",
                         p, address, distance, values[k] & snap_mask(which),
                         want & snap_mask(which), side,
                         snap_old[p][which] & snap_mask(which),
                         snap_new[p][which] & snap_mask(which)));
      end
    end
    for (int k = 0; k < 4; k++)
      snap_old[p][k] = snap_new[p][k];

    port_ready_force_low[p] = 0;
    set_link(p, 1, 0.5);
    wait_resolved(p);
    cycles(10);
  endtask

  // Snapshot-valid is 0 after a resume and set by the load (*Register map*),
  // so the first distance whose PORT_STATUS read shows it is the read that
  // samples the cycle right after the load edge. Every core-side register is
  // taken to be sampled at the same point of its read.
  task automatic find_first_valid(int p);
    int lowest;
    int highest;
    first_valid[p] = SNAP_SPAN;
    lowest  = SNAP_SPAN;
    highest = -1;
    for (int i = 0; i < SNAP_SPAN; i++)
      if (valid_seen[p][i] >= 0) begin
        if (i < lowest) lowest = i;
        highest = i;
        if (valid_seen[p][i] == 1 && first_valid[p] == SNAP_SPAN)
          first_valid[p] = i;
      end
    for (int i = lowest; i <= highest; i++)
      if (valid_seen[p][i] < 0)
        fail($sformatf("port %0d: no PORT_STATUS read %0d edges from the load edge", p, i - SNAP_BIAS));
      else if (valid_seen[p][i] != int'(i >= first_valid[p]))
        fail($sformatf("port %0d: snapshot-valid is %0d %0d edges from the load edge, but first seen at %0d",
                       p, valid_seen[p][i], i - SNAP_BIAS, first_valid[p] - SNAP_BIAS));
    if (first_valid[p] <= lowest || first_valid[p] > highest)
      fail($sformatf("port %0d: the reads do not straddle the snapshot load", p));
    first_valid[p] -= SNAP_BIAS;
    $display("port %0d: reads with their address phase %0d or more edges from the load edge see it",
             p, first_valid[p]);
  endtask

  task automatic test_snap_read(bit fresh = 1);
    int lengths [8] = '{1, 12, 5, 30, 2, 17, 60, 8};
    if (fresh)
      bring_up();
    else
      restart();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 4; k++)
        snap_old[p][k] = 0;
      for (int i = 0; i < SNAP_SPAN; i++)
        valid_seen[p][i] = -1;
      for (int offset = 0; offset < 8; offset++)
        snap_trial(p, 4, offset, lengths[(offset + p) % 8]);
      find_first_valid(p);
      for (int which = 0; which < 4; which++)
        for (int offset = 0; offset < 8; offset++)
          snap_trial(p, which, offset, lengths[(offset + which + p) % 8]);
      read_counters(p);
    end
  endtask

  // R2: the pin changes at several phases of the clock, on every port
  task automatic test_link_phase();
    real phases [5] = '{0.02, 0.25, 0.5, 0.75, 0.98};
    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      xbar_gap_pct[p]   = 10;
      port_ready_pct[p] = 90;
    end
    traffic(1);
    cycles(200);
    for (int round = 0; round < 5; round++) begin
      running = PORTS;
      for (int p = 0; p < PORTS; p++)
        fork
          automatic int q = p;
          begin
            cycles(q * 3 + round);
            set_link(q, 0, phases[(round + q) % 5]);
            cycles(60 + 17 * q);
            set_link(q, 1, phases[(round + 2 * q) % 5]);
            running--;
          end
        join_none
      while (running > 0)
        cycles(1);
      cycles(150);
    end
    for (int p = 0; p < PORTS; p++)
      read_port(p);
  endtask

  // R3: one- and two-cycle pulses, first after reset, then after earlier
  // freezes, with tight credits so that a stale snapshot shows.
  task automatic test_link_pulse();
    for (int p = 0; p < PORTS; p++) begin
      port_infinite[p]     = 0;
      port_initial[p]      = '{16, 300, 8, 64, 16, 300};
      port_return_delay[p] = 30;
      xbar_length[p]       = p == 0 ? 0 : 1;
      xbar_gap_pct[p]      = 20;
    end
    bring_up();
    traffic(1);
    cycles(50);
    fork
      pulse_link(0, 1, 0.1);
      pulse_link(1, 2, 0.3);
      pulse_link(2, 1, 0.6);
      pulse_link(3, 2, 0.9);
    join
    cycles(100);
    for (int p = 0; p < PORTS; p++)
      read_snapshot(p);
    for (int width = 1; width <= 2; width++)
      for (int k = 0; k < 5; k++) begin
        pulse_link((width + k) % 4, width, 0.1 + 0.2 * k);
        cycles(60 + 7 * k);
      end

    // a freeze that ends in ABORT must not leave its snapshot for a later pulse
    xbar_auto[0] = 0;
    wait_resolved(0);
    reg_write(port_addr(0, TIMEOUT_REG), 1);
    set_link(0, 0, 0.4);
    cycles(64 + 70 + 40);
    set_link(0, 1, 0.4);
    wait_state(0, 0, 400);
    send(0, posted(0, 4));
    wait_resolved(0);
    pulse_link(0, 1, 0.6);
    cycles(40);
    read_snapshot(0);
    send(0, posted(0, 8));
    wait_resolved(0);
    pulse_link(0, 2, 0.3);
    cycles(40);
    read_snapshot(0);
    reg_write(port_addr(0, TIMEOUT_REG), 32'h400);
    xbar_auto[0] = 1;

    // a pulse right after a resume, and one in the middle of a replay
    for (int p = 0; p < PORTS; p++) begin
      set_link(p, 0, 0.5);
      cycles(150);
      set_link(p, 1, 0.5);
      cycles(2 + p);
      pulse_link(p, 1 + p % 2, 0.25 * p);
      cycles(30);
      pulse_link(p, 2 - p % 2, 0.7);
      cycles(100);
      read_snapshot(p);
    end
    cycles(200);

    up_pulse_sweep();
  endtask

  // Link-up pulses of 1 to 10 cycles, up to and past the resume time, while
  // frozen and while in DOWN. Port 0 is frozen with an empty queue, the others
  // hold a backlog and may have a replayed TLP cut by the next drop.
  localparam int UP_PULSE_MAX = 10;

  int unsigned flits_before [PORTS];
  int unsigned cut_before   [PORTS];

  task automatic up_pulse_sweep();
    xbar_auto[0] = 0;
    wait_resolved(0);
    for (int width = 1; width <= UP_PULSE_MAX; width++) begin
      running = PORTS;
      for (int p = 0; p < PORTS; p++)
        fork
          automatic int q = p;
          automatic int w = width;
          begin
            set_link(q, 0, 0.15 + 0.2 * q);
            cycles(60 + 3 * q);
            flits_before[q] = port_flits[q];
            cut_before[q]   = port_discarded[q];
            up_pulse(q, w, 0.1 + 0.25 * ((w + q) % 4));
            running--;
          end
        join_none
      while (running > 0)
        cycles(1);
      cycles(30);
      $display("link-up pulse of %0d cycles: flits out %0d %0d %0d %0d, TLPs cut %0d %0d %0d %0d",
               width, port_flits[0] - flits_before[0], port_flits[1] - flits_before[1],
               port_flits[2] - flits_before[2], port_flits[3] - flits_before[3],
               port_discarded[0] - cut_before[0], port_discarded[1] - cut_before[1],
               port_discarded[2] - cut_before[2], port_discarded[3] - cut_before[3]);
      for (int p = 0; p < PORTS; p++)
        expect_state(p, 1);
      read_snapshot(width % PORTS);
      all_links(1);
      cycles(100);
    end

    // from DOWN: an abort empties the queue first
    traffic(0);
    for (int p = 0; p < PORTS; p++) begin
      wait_resolved(p);
      reg_write(port_addr(p, TIMEOUT_REG), 2);
    end
    all_links(0);
    for (int p = 0; p < PORTS; p++)
      wait_state(p, 4, 400);
    for (int width = 1; width <= UP_PULSE_MAX; width++) begin
      running = PORTS;
      for (int p = 0; p < PORTS; p++)
        fork
          automatic int q = p;
          automatic int w = width;
          begin
            up_pulse(q, w, 0.1 + 0.25 * ((w + q) % 4));
            running--;
          end
        join_none
      while (running > 0)
        cycles(1);
      // the port times out 128 cycles after the drop, so states are read first
      cycles(20);
      for (int p = 0; p < PORTS; p++)
        expect_state(p, 1);
      read_snapshot(width % PORTS);
      for (int p = 0; p < PORTS; p++)
        wait_state(p, 4, 400);
    end
    for (int p = 0; p < PORTS; p++)
      reg_write(port_addr(p, TIMEOUT_REG), 32'h400);
    all_links(1);
    for (int p = 0; p < PORTS; p++)
      wait_state(p, 0, 400);
    traffic(1);
    cycles(300);

    short_link_ups();
  endtask

  // Timeouts and aborts: UR fields, round robin, the 4 KB write cut twice,
  // TIMEOUT written during an outage, arrivals in DOWN, link-up in ABORT.
  task automatic test_abort();
    int unsigned urs_before [PORTS];
    int          grants_before;
    for (int p = 0; p < PORTS; p++) begin
      port_infinite[p]     = 0;
      port_initial[p]      = '{8, 96, 8, 96, 8, 96};
      port_return_delay[p] = 20;
    end
    port_initial[1] = '{8, 300, 32, 96, 32, 96};
    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_addr(p, COMPLETER), 32'(random_word(STREAM_TEST)));
      reg_write(port_addr(p, TIMEOUT_REG), 1);
    end

    // every port aborts six non-posted TLPs at once behind a slow crossbar
    cpl_ready_pct = 8;
    fork
      set_link(0, 0, 0.1);
      set_link(1, 0, 0.3);
      set_link(2, 0, 0.5);
      set_link(3, 0, 0.7);
    join
    grants_before = cpl_grant_port.size();
    for (int p = 0; p < PORTS; p++) begin
      urs_before[p] = model_urs[p];
      for (int i = 0; i < 6; i++) begin
        send(p, read_request(p, random_range(STREAM_TEST, 1, 1024)));
        if (i % 2 == 0)
          send(p, posted(p, random_range(STREAM_TEST, 1, 256)));
        if (i % 3 == 0)
          send(p, completion(p, random_range(STREAM_TEST, 1, 64)));
      end
    end
    for (int p = 0; p < PORTS; p++)
      wait_urs(p, urs_before[p] + 6, 8000);
    for (int i = grants_before + 4; i + 3 < grants_before + 20; i++) begin
      bit [3:0] seen;
      seen = 0;
      for (int k = 0; k < 4; k++)
        seen[cpl_grant_port[i + k]] = 1;
      if (seen != 4'hF)
        fail($sformatf("completion grants %0d to %0d are not round robin", i, i + 3));
    end
    cpl_ready_pct = 100;
    for (int p = 0; p < PORTS; p++)
      read_port(p);
    links_up();

    // S4: a 4 KB posted write cut by a freeze and aborted, twice
    for (int round = 0; round < 2; round++) begin
      send(1, max_write(1));
      wait_flits(1, 60);
      set_link(1, 0, 0.5);
      cycles(64 + 70 + 60);
      expect_not_state(1, 1);
      set_link(1, 1, 0.5);
      cycles(30);
    end
    for (int i = 0; i < 3; i++)
      send(1, max_write(1));
    wait_resolved(1, 3000);
    read_counters(1);

    // TIMEOUT of 0 never aborts; a write during the outage takes effect
    reg_write(port_addr(3, TIMEOUT_REG), 0);
    set_link(3, 0, 0.2);
    send(3, read_request(3, 8));
    send(3, posted(3, 8));
    cycles(1000);
    expect_state(3, 1);
    urs_before[3] = model_urs[3];
    reg_write(port_addr(3, TIMEOUT_REG), 1);
    cycles(90);
    expect_not_state(3, 1);
    wait_urs(3, urs_before[3] + 1);
    set_link(3, 1, 0.2);

    // arrivals in DOWN, then a link-up while the walk waits for the crossbar
    set_link(2, 0, 0.6);
    cycles(250);
    expect_state(2, 4);
    send(2, read_request(2, 2));
    send(2, posted(2, 2));
    wait_urs(2, model_urs[2] + 1);
    cycles(30);
    expect_state(2, 4);
    cpl_ready_pct = 0;
    for (int i = 0; i < 4; i++)
      send(2, read_request(2, 4));
    wait_sent(2);
    set_link(2, 1, 0.6);
    cycles(40);
    expect_state(2, 3);
    cpl_ready_pct = 100;
    wait_resolved(2);
    send(2, posted(2, 32));
    wait_resolved(2);

    // a non-posted TLP cut in the middle by the freeze, then aborted
    wait_resolved(0);
    port_ready_force_low[0] = 1;
    send(0, make_tlp(STREAM_TEST, 0, 2'd1, 5, 2, 1, 0, 0));
    while (!(egr_valid[0] && egr_sop[0]))
      @(posedge core_clk);
    #(0.1 * period);
    port_ready_script[0].push_back(1);
    wait_flits(0, 1, 50);
    reg_write(port_addr(0, TIMEOUT_REG), 1);
    urs_before[0] = model_urs[0];
    set_link(0, 0, 0.5);
    wait_urs(0, urs_before[0] + 1, 1000);
    port_ready_force_low[0] = 0;
    set_link(0, 1, 0.5);
    wait_state(0, 0, 400);
    read_port(0);

    // the timeout window, read while it runs
    reg_write(port_addr(0, TIMEOUT_REG), 3);
    set_link(0, 0, 0.5);
    send(0, read_request(0, 1));
    cycles(150);
    expect_state(0, 1);
    cycles(192 + 70 - 150 + 20);
    expect_not_state(0, 1);
    set_link(0, 1, 0.5);
    wait_resolved(0);

    // Every port: non-posted TLPs of two and three flits whose data flits
    // parse as headers, aborted with other TLPs between them. Then every
    // index slot is filled before the timeout, the head non-posted.
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_addr(p, TIMEOUT_REG), 1);
      xbar_tlp_gap[p] = 3;
    end
    all_resolved();
    for (int round = 0; round < 3; round++) begin
      int unsigned requests [PORTS];
      if (round == 1) begin
        for (int p = 0; p < PORTS; p++) begin
          reg_write(port_addr(p, TIMEOUT_REG), 4);
          xbar_tlp_gap[p] = 0;
        end
      end
      if (round == 2) begin
        for (int p = 0; p < PORTS; p++) begin
          reg_write(port_addr(p, TIMEOUT_REG), 16'h0400);
          xbar_tlp_gap[p] = 3;
        end
      end
      all_links(0);
      for (int p = 0; p < PORTS; p++) begin
        tlp_t batch [$];
        if (round != 1) begin
          for (int i = 0; i < 4; i++) begin
            batch.push_back(np_decoy(p));
            batch.push_back(odd_decoy(p));
          end
        end else begin
          for (int i = 0; i < 15; i++)
            batch.push_back(one_flit(p, i));
          batch.push_back(np_decoy(p));
          batch.push_back(odd_decoy(p));
          batch.push_back(odd_decoy(p));
        end
        requests[p] = model_urs[p];
        foreach (batch[i]) begin
          send(p, batch[i]);
          if (batch[i].tlp_class == 2'd1 && round < 2)
            requests[p]++;
        end
      end
      for (int p = 0; p < PORTS; p++)
        wait_urs(p, requests[p], 3000);
      if (round == 2) begin
        for (int p = 0; p < PORTS; p++)
          wait_sent(p);
        cycles(10);
      end
      all_links(1);
      all_resolved();
    end
    for (int p = 0; p < PORTS; p++)
      xbar_tlp_gap[p] = 0;

    ur_fields(1);

    // ABORT with the link back up while the crossbar keeps sending: one-flit
    // TLPs in every cycle, four-flit ones, and one-flit ones at 95% load
    port_infinite[3] = 1;
    late_stream(3, 1, 0);
    late_stream(3, 13, 0);
    late_stream(3, 1, 5);
    late_refreeze(3, 4);

    // the link drops again before the hand-over, after 318, 78 and 18
    // cycles up, and once for longer than the timeout
    late_redrop(3, 318, 40);
    late_redrop(0, 78, 40);
    late_redrop(1, 18, 40);
    late_redrop(2, 318, 400);
  endtask

  // TLPs whose start flit the crossbar hands over after the registered
  // link-up are not aborted: they reach the port in crossbar order, a
  // non-posted one among them too, and the port leaves ABORT.
  localparam int LATE_LIMIT = 200;

  task automatic late_traffic(int p, int length_dw, int gap_pct);
    xbar_posted_dw[p] = length_dw;
    xbar_gap_pct[p]   = gap_pct;
    xbar_auto[p]      = 1;
  endtask

  task automatic late_check(int p, int length_dw, int gap_pct);
    int unsigned flits_start;
    logic [31:0] replayed;
    logic [31:0] value;
    flits_start = port_flits[p];
    reg_read(port_addr(p, COUNTER_BASE + 4), replayed);
    cycles(30);
    send(p, read_request(p, 2));
    for (int i = 0; i < LATE_LIMIT && port_flits[p] == flits_start; i++)
      @(posedge core_clk);
    if (port_flits[p] == flits_start)
      fail($sformatf("port %0d: no flit at egress %0d cycles after the link came back in ABORT, posted writes of %0d DW with %0d%% gaps",
                     p, LATE_LIMIT + 30, length_dw, gap_pct));
    cycles(1500);
    reg_read(port_addr(p, PORT_STATUS), value);
    if (value[2:0] == 3'd3)
      fail($sformatf("port %0d: PORT_STATUS %h, still in ABORT with the link up 1,500 cycles on",
                     p, value));
    reg_read(port_addr(p, COUNTER_BASE + 4), value);
    if (gap_pct == 0 && value == replayed)
      fail($sformatf("port %0d: COUNTER1 still %0d after the late TLPs left", p, value));
    xbar_auto[p]      = 0;
    xbar_posted_dw[p] = 0;
    xbar_gap_pct[p]   = 0;
    wait_resolved(p);
    wait_state(p, 0, 400);
    read_port(p);
  endtask

  // The timeout aborts four held TLPs and the port goes to DOWN. The first
  // start flit of the stream moves it to ABORT and the link comes back 20
  // cycles later.
  task automatic late_stream(int p, int length_dw, int gap_pct);
    reg_write(port_addr(p, TIMEOUT_REG), 1);
    wait_resolved(p);
    set_link(p, 0, 0.3);
    wait_state(p, 1, 40);
    send(p, posted(p, 1));
    send(p, posted(p, 5));
    send(p, posted(p, 9));
    send(p, posted(p, 4));
    wait_state(p, 4, 600);
    late_traffic(p, length_dw, gap_pct);
    wait_state(p, 3, 100);
    cycles(20);
    set_link(p, 1, 0.3);
    late_check(p, length_dw, gap_pct);
    reg_write(port_addr(p, TIMEOUT_REG), 32'h400);
  endtask

  // Late TLPs handed over to REPLAY while the port holds egr_ready low, so
  // that none is wholly accepted, and then the link drops again. The count
  // of the first outage has long expired, but the hand-over starts it from
  // zero, so the port must stay FROZEN for a whole TIMEOUT and only then
  // abort the late TLPs.
  task automatic late_refreeze(int p, int units);
    longint      timeout;
    longint      frozen;
    longint      first;
    int unsigned urs_before;
    timeout = 64 * longint'(units);
    reg_write(port_addr(p, TIMEOUT_REG), units);
    wait_resolved(p);

    // first outage times out and the port goes to DOWN
    set_link(p, 0, 0.3);
    wait_state(p, 1, 40);
    send(p, posted(p, 6));
    wait_state(p, 4, int'(timeout) + 600);

    // A read request moves the port to ABORT, and its UR, refused by the
    // crossbar, holds the port there until the late TLPs are queued.
    cpl_ready_pct = 0;
    port_ready_force_low[p] = 1;
    send(p, read_request(p, 4));
    wait_state(p, 3, 100);
    set_link(p, 1, 0.3);
    cycles(10);
    send(p, posted(p, 4));
    send(p, read_request(p, 2));
    send(p, posted(p, 9));
    wait_sent(p);
    cycles(20);
    expect_state(p, 3);

    // hand-over: the first late TLP waits at egress
    urs_before = model_urs[p];
    cpl_ready_pct = 100;
    wait_urs(p, urs_before + 1, 200);
    for (int i = 0; i < LATE_LIMIT && !(egr_valid[p] && egr_sop[p]); i++)
      @(posedge core_clk);
    if (!(egr_valid[p] && egr_sop[p]))
      fail($sformatf("port %0d: no late TLP at egress %0d cycles after the UR ahead of it",
                     p, LATE_LIMIT));
    expect_state(p, 2);

    // second drop: FROZEN for a whole timeout, then the late TLPs aborted
    set_link(p, 0, 0.3);
    wait_state(p, 1, 40);
    frozen = longint'(model_frozen_edge[p]);
    first  = -1;
    fork
      begin
        frozen_before(p, timeout);
        aborted_after(p, frozen + timeout);
      end
      while (first < 0 && longint'(core_cycle) < frozen + timeout + 200) begin
        @(negedge core_clk);
        if (xbar_cpl_valid && xbar_cpl_port == 2'(p))
          first = longint'(core_cycle);
      end
    join
    $display("port %0d: first UR for a late TLP %0d cycles after the second freeze, timeout %0d cycles",
             p, first - frozen, timeout);
    if (first < 0 || first - frozen < timeout || first - frozen > timeout + 70 + 40)
      fail($sformatf("port %0d: first UR for a late TLP %0d cycles after the freeze that followed the hand-over, allowed from %0d to %0d",
                     p, first < 0 ? -1 : first - frozen, timeout, timeout + 70 + 40));
    wait_urs(p, urs_before + 2, 200);

    port_ready_force_low[p] = 0;
    set_link(p, 1, 0.3);
    wait_state(p, 0, 400);
    read_port(p);
    reg_write(port_addr(p, TIMEOUT_REG), 32'h400);
  endtask

  // Two reads time out and the crossbar refuses the first UR, so the walk
  // waits in ABORT. The link comes back and three late TLPs queue behind the
  // reads, then the link drops again before the hand-over while the crossbar
  // takes completions again. The reads are answered, and the late TLPs are
  // kept: they reach the port in crossbar order once the link returns, or,
  // after an outage longer than the timeout, are aborted no earlier than a
  // whole TIMEOUT after the last UR ahead of them.
  localparam int          REDROP_TIMEOUT = 64;
  localparam int          REDROP_WAIT    = 400;
  localparam logic [31:0] REDROP_STATUS  = 32'h0006_053B;
  localparam logic [31:0] REDROP_FROZEN  = 32'h0004_0331;

  int           redrop_port = -1;
  logic [23:0]  redrop_tag;         // requester ID and tag of the late read
  longint       redrop_allowed;     // cycles after the last UR ahead, -1 for never
  int           redrop_taken;
  longint       redrop_ahead_at;
  longint       redrop_late_at;
  logic [127:0] redrop_starts [$];
  longint       redrop_start_at [$];

  always @(negedge core_clk)
    if (redrop_port >= 0 && core_rst_n) begin
      if (xbar_cpl_valid && xbar_cpl_port == 2'(redrop_port) &&
          xbar_cpl_data[95:72] == redrop_tag && redrop_late_at < 0) begin
        redrop_late_at = longint'(core_cycle);
        if (redrop_allowed < 0)
          fail($sformatf("port %0d: UR completion for the late read %h after a drop before the hand-over, which must keep it",
                         redrop_port, redrop_tag));
        else if (redrop_ahead_at < 0 || redrop_late_at - redrop_ahead_at < redrop_allowed)
          fail($sformatf("port %0d: UR completion for the late read %0d cycles after the last UR ahead of it, before a whole timeout of %0d cycles in FROZEN",
                         redrop_port, redrop_late_at - redrop_ahead_at, redrop_allowed));
      end
      if (xbar_cpl_valid && xbar_cpl_ready && xbar_cpl_port == 2'(redrop_port)) begin
        redrop_taken++;
        if (redrop_taken == 2)
          redrop_ahead_at = longint'(core_cycle) + 1;
      end
      if (egr_valid[redrop_port] && egr_ready[redrop_port] && egr_sop[redrop_port]) begin
        redrop_starts.push_back(egr_data[redrop_port]);
        redrop_start_at.push_back(longint'(core_cycle) + 1);
      end
    end

  task automatic late_redrop(int p, int up, int outage);
    tlp_t        late [3];
    logic [31:0] counts_then [6];
    logic [31:0] counts_now [6];
    logic [31:0] value;
    longint      rise;
    longint      back;
    bit          aborted;
    int unsigned urs_before;
    int unsigned taken;
    aborted = outage > REDROP_TIMEOUT;

    // plentiful credits, and a read and a write to load them
    port_infinite[p] = 1;
    reg_write(port_addr(p, TIMEOUT_REG), 1);
    send(p, posted(p, 2));
    send(p, read_request(p, 1));
    wait_resolved(p);
    wait_state(p, 0, 400);
    for (int i = 0; i < 6; i++)
      reg_read(port_addr(p, COUNTER_BASE + 4 * i), counts_then[i]);
    urs_before = model_urs[p];
    taken      = port_taken[p];

    redrop_taken    = 0;
    redrop_ahead_at = -1;
    redrop_late_at  = -1;
    redrop_allowed  = aborted ? REDROP_TIMEOUT : -1;
    redrop_starts.delete();
    redrop_start_at.delete();
    redrop_port = p;

    // first outage: two reads time out and the first UR is refused
    cpl_ready_pct = 0;
    set_link(p, 0, 0.3);
    wait_state(p, 1, 40);
    send(p, read_request(p, 1));
    send(p, read_request(p, 1));
    late[0] = posted(p, 4);
    late[1] = read_request(p, 1);
    late[2] = posted(p, 1);
    redrop_tag = late[1].header[63:40];
    for (int i = 0; i < REDROP_WAIT && !(xbar_cpl_valid && xbar_cpl_port == 2'(p)); i++)
      @(negedge core_clk);
    if (!(xbar_cpl_valid && xbar_cpl_port == 2'(p)))
      fail($sformatf("port %0d: no UR presented for two reads held with TIMEOUT 1", p));

    // link back in ABORT, late TLPs queued behind the reads
    set_link(p, 1, 0.3);
    rise = longint'(core_cycle);
    cycles(10);
    foreach (late[i])
      send(p, late[i]);
    if (up > 40) begin
      while (longint'(core_cycle) < rise + up - 24)
        @(posedge core_clk);
      reg_read(port_addr(p, PORT_STATUS), value);
      if (value != REDROP_STATUS)
        fail($sformatf("port %0d: PORT_STATUS %h %0d cycles after the link came back in ABORT, expected %h (ABORT, link up, 5 TLPs and 6 flits held)",
                       p, value, longint'(core_cycle) - rise, REDROP_STATUS));
    end
    while (longint'(core_cycle) < rise + up - 1)
      @(posedge core_clk);
    if (xbar_todo[p].size() > 0 || xbar_busy[p])
      fail($sformatf("port %0d: late TLPs still at the crossbar %0d cycles after the link came back",
                     p, up));

    // Second drop before the hand-over, completions taken again. Once the
    // reads are answered the port hands over and freezes with a snapshot of
    // the three late TLPs, where the first outage's snapshot held none.
    set_link(p, 0, 0.3);
    cpl_ready_pct = 100;
    wait_urs(p, urs_before + 2, REDROP_WAIT);
    cycles(4);
    reg_read(port_addr(p, PORT_STATUS), value);
    if (value != REDROP_FROZEN)
      fail($sformatf("port %0d: PORT_STATUS %h after the reads ahead of the late TLPs were answered, expected %h (FROZEN, new snapshot, 3 TLPs and 4 flits held)",
                     p, value, REDROP_FROZEN));
    reg_read(port_addr(p, SNAP_BASE + 'h1C), value);
    if (value[31:26] != 3 || 9'(value[24:16] - value[8:0]) != 4)
      fail($sformatf("port %0d: SNAP_QUEUE %h after the hand-over, expected 3 TLPs and 4 flits held",
                     p, value));
    while (longint'(core_cycle) < rise + up + outage)
      @(posedge core_clk);
    if (redrop_starts.size() > 0)
      fail($sformatf("port %0d: TLP %h at egress during the second outage", p,
                     redrop_starts[0][95:64]));
    if (aborted) begin
      if (redrop_late_at < 0)
        fail($sformatf("port %0d: no UR completion for the late read %0d cycles into an outage with TIMEOUT 1",
                       p, outage));
      $display("port %0d: UR for the late read %0d cycles after the last UR ahead of it, timeout %0d cycles",
               p, redrop_late_at - redrop_ahead_at, REDROP_TIMEOUT);
    end

    // link back: the late TLPs reach the port in crossbar order
    set_link(p, 1, 0.3);
    back = longint'(core_cycle);
    if (aborted)
      wait_state(p, 0, REDROP_WAIT);
    else begin
      for (int i = 0; i < REDROP_WAIT && port_taken[p] < taken + 3; i++)
        @(posedge core_clk);
      if (port_taken[p] < taken + 3)
        fail($sformatf("port %0d: %0d of the 3 late TLPs reached the port within %0d cycles of the link's return",
                       p, port_taken[p] - taken, REDROP_WAIT));
      for (int i = 0; i < 3 && i < redrop_starts.size(); i++) begin
        if (redrop_starts[i] != late[i].header)
          fail($sformatf("port %0d: TLP %0d at egress after the link returned is %h, expected late TLP %h in crossbar order",
                         p, i, redrop_starts[i][95:64], late[i].header[95:64]));
        if (redrop_start_at[i] <= back)
          fail($sformatf("port %0d: late TLP %h at egress on cycle %0d, before the link returned on %0d",
                         p, late[i].header[95:64], redrop_start_at[i], back));
      end
    end
    wait_resolved(p);
    cycles(20);
    redrop_port = -1;

    // counters: two URs (three if the late read timed out), the late writes
    // kept or dropped, the late TLPs counted from REPLAY
    for (int i = 0; i < 6; i++)
      reg_read(port_addr(p, COUNTER_BASE + 4 * i), counts_now[i]);
    if (model_urs[p] != urs_before + (aborted ? 3 : 2) || counts_now[4] != counts_then[4] + (aborted ? 3 : 2))
      fail($sformatf("port %0d: %0d UR completions and COUNTER4 %0d to %0d, expected %0d",
                     p, model_urs[p] - urs_before, counts_then[4], counts_now[4], aborted ? 3 : 2));
    if (counts_now[3] != counts_then[3] + (aborted ? 2 : 0))
      fail($sformatf("port %0d: COUNTER3 went from %0d to %0d, expected %0d late posted writes dropped",
                     p, counts_then[3], counts_now[3], aborted ? 2 : 0));
    if (counts_now[2] != counts_then[2] + (aborted ? 2 : 1))
      fail($sformatf("port %0d: COUNTER2 went from %0d to %0d, expected %0d timeouts",
                     p, counts_then[2], counts_now[2], aborted ? 2 : 1));
    if (!aborted && counts_now[1] != counts_then[1] + 3)
      fail($sformatf("port %0d: COUNTER1 went from %0d to %0d, expected the 3 late TLPs from REPLAY",
                     p, counts_then[1], counts_now[1]));
    reg_write(port_addr(p, TIMEOUT_REG), 32'h400);
  endtask

  function automatic tlp_t request(int p, logic [2:0] fmt, logic [4:0] kind_type, int length_dw,
                                   logic [3:0] first_be, logic [3:0] last_be,
                                   logic [4:0] address);
    return make_request(STREAM_TEST, p, fmt, kind_type, length_dw, first_be, last_be, address);
  endfunction

  // UR completions of every request type with 3DW and 4DW headers, checked
  // field by field by the model
  task automatic ur_fields(int p);
    tlp_t        requests [$];
    int unsigned urs_before;

    // MRd and MRdLk: byte count from Length and byte enables, lower address
    requests.push_back(request(p, 3'b000, 5'b00000, 1, 4'b1101, 4'b0000, 5'h1E));
    requests.push_back(request(p, 3'b000, 5'b00000, 16, 4'b1110, 4'b0111, 5'h15));
    requests.push_back(request(p, 3'b001, 5'b00000, 1, 4'b0100, 4'b0000, 5'h0B));
    requests.push_back(request(p, 3'b001, 5'b00000, 0, 4'b1111, 4'b1111, 5'h1F));
    requests.push_back(request(p, 3'b000, 5'b00000, 2, 4'b1100, 4'b0011, 5'h01));
    requests.push_back(request(p, 3'b000, 5'b00000, 1, 4'b0000, 4'b0000, 5'h12));
    requests.push_back(request(p, 3'b001, 5'b00000, 1024, 4'b1000, 4'b0001, 5'h07));
    requests.push_back(request(p, 3'b000, 5'b00001, 1, 4'b0110, 4'b0000, 5'h0E));
    requests.push_back(request(p, 3'b001, 5'b00001, 8, 4'b1000, 4'b0001, 5'h19));
    requests.push_back(request(p, 3'b000, 5'b00001, 3, 4'b0010, 4'b1111, 5'h1A));

    // AtomicOps: operand size
    requests.push_back(request(p, 3'b010, 5'b01100, 1, 4'b0000, 4'b0000, 5'h11));
    requests.push_back(request(p, 3'b011, 5'b01100, 2, 4'b0000, 4'b0000, 5'h12));
    requests.push_back(request(p, 3'b010, 5'b01101, 1, 4'b0000, 4'b0000, 5'h13));
    requests.push_back(request(p, 3'b011, 5'b01101, 2, 4'b0000, 4'b0000, 5'h14));
    requests.push_back(request(p, 3'b010, 5'b01110, 2, 4'b0000, 4'b0000, 5'h15));
    requests.push_back(request(p, 3'b011, 5'b01110, 4, 4'b0000, 4'b0000, 5'h16));
    requests.push_back(request(p, 3'b011, 5'b01110, 8, 4'b0000, 4'b0000, 5'h17));

    // I/O and configuration: always 4 bytes at lower address 0
    requests.push_back(request(p, 3'b000, 5'b00010, 1, 4'b0011, 4'b0000, 5'h1D));
    requests.push_back(request(p, 3'b010, 5'b00010, 1, 4'b1000, 4'b0000, 5'h1C));
    requests.push_back(request(p, 3'b000, 5'b00100, 1, 4'b1111, 4'b0000, 5'h1B));
    requests.push_back(request(p, 3'b010, 5'b00100, 1, 4'b0010, 4'b0000, 5'h0A));
    requests.push_back(request(p, 3'b000, 5'b00101, 1, 4'b1110, 4'b0000, 5'h09));
    requests.push_back(request(p, 3'b010, 5'b00101, 1, 4'b0001, 4'b0000, 5'h08));

    // every other Type sent as non-posted, Length above 1: 4 bytes at lower
    // address 0, whether or not the Type lies next to a read or an AtomicOp
    requests.push_back(request(p, 3'b010, 5'b01111, 2, 4'b1111, 4'b1111, 5'h06));
    requests.push_back(request(p, 3'b011, 5'b01111, 8, 4'b0001, 4'b1000, 5'h05));
    requests.push_back(request(p, 3'b000, 5'b01111, 3, 4'b1110, 4'b0111, 5'h04));
    requests.push_back(request(p, 3'b010, 5'b01011, 4, 4'b1111, 4'b1111, 5'h03));
    requests.push_back(request(p, 3'b011, 5'b01000, 2, 4'b1111, 4'b1111, 5'h02));
    requests.push_back(request(p, 3'b001, 5'b00011, 6, 4'b1100, 4'b0011, 5'h1D));
    requests.push_back(request(p, 3'b000, 5'b00111, 5, 4'b0110, 4'b0001, 5'h0C));
    requests.push_back(request(p, 3'b011, 5'b11100, 2, 4'b1111, 4'b1111, 5'h10));

    reg_write(port_addr(p, TIMEOUT_REG), 1);
    wait_resolved(p);
    set_link(p, 0, 0.3);
    urs_before = model_urs[p];
    foreach (requests[i])
      send(p, requests[i]);
    wait_urs(p, urs_before + requests.size(), 8000);
    set_link(p, 1, 0.3);
    wait_resolved(p);
    wait_state(p, 0, 400);
    reg_write(port_addr(p, TIMEOUT_REG), 32'h400);
  endtask

  // S3 and S4: non-posted credits exhausted, rule broken, a limit granted
  // during a freeze, reload kinds ignored while synced.
  task automatic test_credits();
    int unsigned delivered_start;
    port_infinite[0]  = 0;
    port_initial[0]   = '{64, 1024, 4, 8, 64, 1024};
    port_return_np[0] = 0;
    for (int p = 1; p < PORTS; p++) begin
      port_infinite[p]     = 0;
      port_initial[p]      = '{24, 400, 12, 64, 24, 400};
      port_return_delay[p] = 40;
      port_ready_pct[p]    = 70;
    end
    port_initial[2] = '{24, 64, 12, 64, 24, 400};
    port_noise_pct[3] = 10;
    port_initial[1][0]   = 1;
    port_return_delay[1] = 60;
    port_ready_pct[1]    = 100;
    bring_up();

    // one posted header credit and two 1-flit posted TLPs back to back
    send(1, posted(1, 1));
    send(1, posted(1, 1));
    send(1, posted(1, 1));
    wait_resolved(1, 1000);

    // posted and completions keep flowing with no non-posted credit left
    xbar_np_pct[0]  = 40;
    xbar_cpl_pct[0] = 30;
    xbar_length[0]  = 0;
    for (int p = 0; p < PORTS; p++)
      xbar_auto[p] = p != 2;
    cycles(1000);
    delivered_start = model_delivered[0];
    cycles(1000);
    if (model_delivered[0] - delivered_start < 100)
      fail($sformatf("port 0 passed only %0d TLPs with non-posted credits exhausted",
                     model_delivered[0] - delivered_start));
    port_return_np[0] = 1;
    port_grant[0][2] = 16;
    port_grant[0][3] = 64;
    cycles(500);

    // a crossbar that breaks the reservation rule: the TLP waits at the head
    port_return_np[0] = 0;
    cycles(600);
    xbar_break_np[0] = 1;
    cycles(300);
    port_grant[0][2] = 8;
    port_grant[0][3] = 32;
    xbar_break_np[0] = 0;
    port_return_np[0] = 1;
    cycles(400);

    // S4: a limit granted after the freeze edge survives the resume
    wait_resolved(2);
    set_link(2, 0, 0.4);
    cycles(20);
    send(2, max_write(2));
    send(2, posted(2, 200));
    cycles(40);
    port_grant[2][1] = 600;
    cycles(40);
    read_snapshot(2);
    set_link(2, 1, 0.4);
    wait_resolved(2, 2000);

    // snapshot read back in the middle of traffic
    set_link(1, 0, 0.8);
    cycles(30);
    read_snapshot(1);
    reg_touch(port_addr(1, PORT_STATUS));
    set_link(1, 1, 0.8);
    cycles(300);
    for (int p = 0; p < PORTS; p++)
      read_port(p);

    long_stall();
  endtask

  // Every port in RUN holds egr_ready low for a long stall while its crossbar
  // keeps sending. The ports start their stalls a little apart.
  localparam int LONG_STALL = 1500;

  int unsigned delivered_before [PORTS];
  int unsigned xbar_held        [PORTS];

  always @(posedge core_clk)
    for (int p = 0; p < PORTS; p++)
      if (port_ready_force_low[p] && xbar_valid[p] && !xbar_ready[p])
        xbar_held[p]++;

  task automatic long_stall();
    traffic(0);
    for (int p = 0; p < PORTS; p++) begin
      wait_resolved(p);
      wait_state(p, 0);
      xbar_gap_pct[p]   = 0;
      port_ready_pct[p] = 100;
    end
    traffic(1);
    cycles(200);
    running = PORTS;
    for (int p = 0; p < PORTS; p++)
      fork
        automatic int q = p;
        begin
          cycles(37 * q);
          port_ready_force_low[q] = 1;
          cycles(LONG_STALL);
          delivered_before[q] = model_delivered[q];
          port_ready_force_low[q] = 0;
          running--;
        end
      join_none
    cycles(LONG_STALL / 2);
    for (int p = 0; p < PORTS; p++)
      read_port(p);
    while (running > 0)
      cycles(1);
    cycles(300);
    $display("long stall of %0d cycles: crossbar held for %0d %0d %0d %0d cycles", LONG_STALL,
             xbar_held[0], xbar_held[1], xbar_held[2], xbar_held[3]);
    for (int p = 0; p < PORTS; p++) begin
      expect_state(p, 0);
      if (model_delivered[p] - delivered_before[p] < 4)
        fail($sformatf("port %0d passed only %0d TLPs after its long stall", p,
                       model_delivered[p] - delivered_before[p]));
    end
  endtask

  // R4, S5 and S6: each reset alone in the middle of traffic, with every
  // interface busy, and an access in the first cycle after it ends.
  task automatic test_resets();
    ahb_result_t result;
    logic [31:0] value;
    bring_up();

    // Pins high through a core reset and falling in the first cycle after it,
    // with the sync taken on the first edge. The synchroniser starts from its
    // reset value, so no registered link-up follows and every port stays in DOWN.
    for (int p = 0; p < PORTS; p++) begin
      port_quick_sync[p]   = 1;
      port_upd_in_reset[p] = 1;
    end
    core_reset(8);
    fork
      #(0.1 * period) link_up[0] = 0;
      #(0.3 * period) link_up[1] = 0;
      #(0.5 * period) link_up[2] = 0;
      #(0.7 * period) link_up[3] = 0;
    join
    cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      expect_state(p, 4);
      read_port(p);
      port_quick_sync[p] = 0;
    end
    recover();
    cycles(20);

    for (int p = 0; p < PORTS; p++) begin
      port_ready_pct[p]    = 80;
      port_upd_in_reset[p] = 1;
      port_sync_delay[p]   = p < 2 ? 0 : 5 * p;
      xbar_gap_pct[p]      = 5;
    end
    reg_write(port_addr(3, TIMEOUT_REG), 1);
    traffic(1);
    cycles(300);

    // core reset alone, links up, an abort running on port 3
    set_link(3, 0, 0.5);
    cycles(150);
    for (int round = 0; round < 3; round++) begin
      // line the release up with an hclk edge so the next read is in the first cycle
      @(posedge hclk);
      set_core_reset(0);
      ahb_issue(0, port_addr(round, COUNTER_BASE + 20), 0);
      cycles(8 + 4 * round);
      #(0.1 * period);
      ahb_issue(0, port_addr(round, PORT_STATUS), 0);
      @(posedge hclk);
      set_core_reset(1);
      ahb_wait(result);
      if (!result.error)
        fail("core-side read during a core reset ended with OKAY");
      ahb_wait(result);
      if (result.error)
        fail("core-side read in the first cycle after a core reset ended with ERROR");
      if (round == 0)
        set_link(3, 1, 0.5);
      recover();
      cycles(300);
    end

    // sync held back while the link drops and comes back: the port stays in DOWN
    port_upd_in_reset[1] = 0;
    port_sync_delay[1]   = 300;
    core_reset(8);
    cycles(40);
    expect_state(1, 4);
    set_link(1, 0, 0.3);
    cycles(30);
    set_link(1, 1, 0.7);
    cycles(30);
    expect_state(1, 4);
    wait_state(1, 0, 600);
    recover();
    port_sync_delay[1] = 0;
    cycles(300);

    // a freeze after the reload shows the credits and sequence numbers carried on
    fork
      pulse_link(0, 1, 0.2);
      pulse_link(1, 2, 0.4);
      pulse_link(2, 1, 0.6);
      pulse_link(3, 2, 0.8);
    join
    cycles(60);
    for (int p = 0; p < PORTS; p++)
      read_port(p);

    // hrst_n in a write data phase: ERROR afterwards, not performed
    ahb_issue(1, port_addr(0, TIMEOUT_REG), 32'h1234);
    wait_address_phase();
    set_h_reset(0);
    hcycles(3);
    set_h_reset(1);
    ahb_wait(result);
    if (!result.error)
      fail("a write that met hrst_n ended with OKAY");
    reg_read(port_addr(0, TIMEOUT_REG), value);

    // hrst_n in a read wait state, with the next transfer waiting through the reset
    ahb_issue(0, port_addr(1, COUNTER_BASE), 0);
    wait_address_phase();
    set_h_reset(0);
    hcycles(2);
    ahb_issue(1, ADDR_FREEZE_ENABLE, 32'h5);
    set_h_reset(1);
    ahb_wait(result);
    if (!result.error)
      fail("a read that met hrst_n ended with OKAY");
    ahb_wait(result);
    if (result.error)
      fail("the write after a pending ERROR ended with ERROR");
    reg_write(ADDR_FREEZE_ENABLE, 32'hF);

    // no transfer pending: an address phase in the first cycle after hrst_n is performed
    @(posedge hclk);
    set_h_reset(0);
    hcycles(1);
    #(0.05 * period);
    ahb_issue(1, port_addr(2, COMPLETER), 32'h77);
    hcycles(1);
    set_h_reset(1);
    ahb_wait(result);
    if (result.error)
      fail("a write in the first cycle after hrst_n ended with ERROR");
    reg_read(port_addr(2, COMPLETER), value);

    // an address phase taken during hrst_n, with the bus idle
    @(posedge hclk);
    set_h_reset(0);
    ahb_issue(1, port_addr(1, COMPLETER), 32'h5555);
    hcycles(4);
    set_h_reset(1);
    ahb_wait(result);
    if (!result.error)
      fail("a transfer taken during hrst_n ended with OKAY");
    reg_read(port_addr(1, COMPLETER), value);

    // ft_rst_n alone, with a valid beat in the first cycle after it
    ft_valid_pct = 100;
    ft_reset(3);
    repeat (4) @(posedge ft_clk);
    ft_valid_pct = 50;

    // all three together in the middle of traffic
    fork
      core_reset(10);
      h_reset(3);
      ft_reset(4);
    join
    recover();
    cycles(300);
    for (int p = 0; p < PORTS; p++)
      read_port(p);

    // A core reset that finds the link down, with the crossbar sending in
    // every cycle from the sync on. The arrivals move DOWN to ABORT and are
    // dropped until the link comes up 100 cycles after the reset.
    traffic(0);
    for (int p = 0; p < PORTS; p++) begin
      port_ready_pct[p] = 100;
      xbar_gap_pct[p]   = 0;
      wait_resolved(p);
    end
    set_link(2, 0, 0.6);
    cycles(40);
    late_traffic(2, 1, 0);
    core_reset(8);
    cycles(100);
    expect_state(2, 3);
    set_link(2, 1, 0.6);
    late_check(2, 1, 0);
  endtask

  // Random start state, then the resets at their minimum lengths, alone and
  // together, and core_rst_n in each cycle of an hclk to core_clk transfer.
  task automatic random_state(int length);
    for (int p = 0; p < PORTS; p++) begin
      xbar_auto[p]      = 1;
      xbar_length[p]    = random_range(STREAM_TEST, 0, 2);
      xbar_gap_pct[p]   = random_range(STREAM_TEST, 0, 50);
      port_ready_pct[p] = random_range(STREAM_TEST, 40, 100);
    end
    cpl_ready_pct = random_range(STREAM_TEST, 30, 100);
    for (int i = 0; i < length; i += 50) begin
      int p;
      p = random_range(STREAM_TEST, 0, 3);
      if (random_range(STREAM_TEST, 0, 3) == 0)
        link_up[p] = !link_up[p];
      cycles(50);
    end
  endtask

  task automatic transfer_reset(int p, int offset, bit clear);
    ahb_result_t result;
    if (clear)
      ahb_issue(1, port_addr(p, COUNTER_CLR), 32'h3F);
    else
      ahb_issue(1, port_addr(p, TIMEOUT_REG), 1);
    wait_address_phase();
    cycles(offset);
    set_core_reset(0);
    cycles(8);
    set_core_reset(1);
    ahb_wait(result);
    recover();
    cycles(40);
    if (clear) begin
      pulse_link(p, 2, 0.5);
      cycles(100);
      read_counters(p);
      reg_write(port_addr(p, COUNTER_CLR), 32'h3F);
      cycles(4);
      read_counters(p);
    end else begin
      set_link(p, 0, 0.5);
      send(p, read_request(p, 4));
      cycles(64 + 70 + 20);
      expect_not_state(p, 1);
      set_link(p, 1, 0.5);
      wait_resolved(p);
    end
  endtask

  task automatic test_reset_min();
    bring_up();
    random_state(random_range(STREAM_TEST, 300, 1500));
    core_reset(8);
    recover();
    cycles(100);
    read_port(random_range(STREAM_TEST, 0, 3));

    random_state(random_range(STREAM_TEST, 200, 600));
    h_reset(2);
    for (int i = 0; i < 4; i++)
      reg_touch(port_addr(i, TIMEOUT_REG));
    ft_reset(2);

    random_state(random_range(STREAM_TEST, 200, 600));
    @(posedge hclk);
    fork
      core_reset(8);
      h_reset(2);
      ft_reset(2);
    join
    recover();
    cycles(100);
    traffic(0);
    for (int p = 0; p < PORTS; p++)
      wait_resolved(p);

    cpl_ready_pct = 100;
    for (int p = 0; p < PORTS; p++)
      port_ready_pct[p] = 100;
    for (int offset = 0; offset < 12; offset++)
      transfer_reset(offset % 4, offset, 1);
    for (int offset = 0; offset < 12; offset++)
      transfer_reset((offset + 1) % 4, offset, 0);
  endtask

  // Register map, reset values, ERROR responses, RO and WO behaviour
  task automatic test_ahb();
    logic [31:0] value;
    ahb_result_t result;
    logic [31:0] unmapped [10] = '{32'h00C, 32'h010, 32'h0FC, 32'h128, 32'h13C, 32'h160,
                                   32'h17C, 32'h2E0, 32'h300, 32'hFFC};
    power_on();

    // reset values, before any port is up
    cycles(8);
    reg_touch(ADDR_ID);
    reg_touch(ADDR_FREEZE_ENABLE);
    reg_touch(ADDR_LINK_STATUS);
    for (int p = 0; p < PORTS; p++) begin
      reg_touch(port_addr(p, TIMEOUT_REG));
      reg_touch(port_addr(p, COMPLETER));
      reg_touch(port_addr(p, COUNTER_CLR));
      read_port(p);
    end
    links_up();

    // read-write registers
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1);
      reg_read(unmapped[i], value, 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0000};
      foreach (patterns[k]) begin
        reg_write(port_addr(p, TIMEOUT_REG), patterns[k] ^ p);
        reg_write(port_addr(p, COMPLETER), ~patterns[k] ^ p);
        reg_touch(port_addr(p, TIMEOUT_REG));
        reg_touch(port_addr(p, COMPLETER));
      end
      reg_write(port_addr(p, TIMEOUT_REG), 32'h400);
    end
    reg_write(ADDR_FREEZE_ENABLE, 32'hFFFF_FFF0);
    reg_touch(ADDR_FREEZE_ENABLE);
    reg_write(ADDR_FREEZE_ENABLE, 32'h5);
    reg_touch(ADDR_FREEZE_ENABLE);
    reg_write(ADDR_FREEZE_ENABLE, 32'hF);

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_LINK_STATUS, 32'h0);
    reg_touch(ADDR_ID);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_addr(p, PORT_STATUS), 32'hFFFF_FFFF);
      for (int i = 0; i < 6; i++)
        reg_write(port_addr(p, COUNTER_BASE + 4 * i), 32'hFFFF_FFFF);
      for (int i = 0; i < 8; i++)
        reg_write(port_addr(p, SNAP_BASE + 4 * i), 32'hFFFF_FFFF);
      read_port(p);
    end

    // sizes other than a word, and unaligned addresses
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_issue(0, port_addr(size % 4, COMPLETER), 0, 3'(size));
      ahb_wait(result);
      if (!result.error)
        fail($sformatf("read of size %0d ended with OKAY", size));
      ahb_issue(1, port_addr(size % 4, COMPLETER), 32'h7777, 3'(size));
      ahb_wait(result);
      if (!result.error)
        fail($sformatf("write of size %0d ended with OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(ADDR_FREEZE_ENABLE + offset, 32'h0, 1);
      reg_read(port_addr(offset, TIMEOUT_REG) + offset, value, 1);
    end
    reg_touch(ADDR_FREEZE_ENABLE);

    // upper address bits are ignored
    reg_read(32'hABCD_E000, value);
    if (value != 32'h4C46_5501)
      fail("ID not found with the upper address bits set");
    reg_write(32'h1234_5104, 32'h0000_0F0F);
    reg_touch(port_addr(0, COMPLETER));

    // back-to-back transfers, SEQ included, with no idle cycle between them
    for (int i = 0; i < 12; i++) begin
      int p;
      p = i % 4;
      case (i % 3)
        0: ahb_issue(1, port_addr(p, COMPLETER), 32'(random_word(STREAM_TEST)), 3'b010, 2'b10);
        1: ahb_issue(0, port_addr(p, COUNTER_BASE + 20), 0, 3'b010, 2'b11);
        default: ahb_issue(0, port_addr(p, COMPLETER), 0, 3'b010, 2'b11);
      endcase
    end
    ahb_issue(0, 32'h060, 0);
    ahb_issue(1, ADDR_ID, 0);
    ahb_issue(0, ADDR_ID, 0);
    for (int i = 0; i < 15; i++)
      ahb_wait(result);

    // counter clear, and counters that count
    traffic(1);
    cycles(200);
    pulse_link(1, 1, 0.5);
    cycles(100);
    read_counters(1);
    reg_write(port_addr(1, COUNTER_CLR), 32'h21);
    cycles(20);
    read_counters(1);
    reg_write(port_addr(1, COUNTER_CLR), 32'h3F);
    read_counters(1);

    // core-side accesses while core_rst_n is low at the address or the wait state
    for (int delay = 0; delay < 6; delay++) begin
      ahb_issue(0, port_addr(delay % 4, COUNTER_BASE + 20), 0);
      wait_address_phase();
      cycles(delay);
      set_core_reset(0);
      cycles(8);
      set_core_reset(1);
      ahb_wait(result);
      recover();
    end
    @(posedge core_clk);
    set_core_reset(0);
    cycles(2);
    ahb_issue(1, port_addr(2, COUNTER_CLR), 32'h3F);
    ahb_wait(result);
    if (!result.error)
      fail("COUNTER_CLEAR during a core reset ended with OKAY");
    cycles(8);
    set_core_reset(1);
    recover();

    // pass-through with resets of its own
    for (int i = 0; i < 4; i++) begin
      ft_valid_pct = 25 * i + 10;
      repeat (20) @(posedge ft_clk);
      ft_reset(2 + i);
    end
    ft_valid_pct = 50;
    cycles(200);
  endtask

  int timeouts [PORTS];

  // Wait for a port to be back in RUN. An abort walk with the link up goes on
  // while arrivals keep the queue busy, so the port's crossbar pauses for it.
  task automatic settle_port(int p);
    bit paused;
    paused = 0;
    for (int i = 0; i < 3000 && model_state[p] != 0; i++) begin
      if (i == 200 && xbar_auto[p]) begin
        xbar_auto[p] = 0;
        paused = 1;
      end
      cycles(1);
    end
    if (paused)
      xbar_auto[p] = 1;
  endtask

  task automatic random_link_events();
    running = PORTS;
    for (int p = 0; p < PORTS; p++)
      fork
        automatic int q = p;
        begin
          int outage;
          settle_port(q);
          cycles(random_range(STREAM_TEST, 20, 300));
          case (random_range(STREAM_TEST, 0, 4))
            0: pulse_link(q, random_range(STREAM_TEST, 1, 3), real'(random_range(STREAM_TEST, 1, 99)) / 100.0);
            1: begin
              // keep clear of the timeout window, where either outcome is allowed
              outage = random_range(STREAM_TEST, 10, 500);
              if (outage > 64 * timeouts[q] - 30 && outage < 64 * timeouts[q] + 110)
                outage = 64 * timeouts[q] + 110;
              set_link(q, 0, real'(random_range(STREAM_TEST, 1, 99)) / 100.0);
              cycles(outage);
              set_link(q, 1, real'(random_range(STREAM_TEST, 1, 99)) / 100.0);
            end
            2: begin
              // past the timeout, then a short link-up and a second drop that
              // may come before the hand-over to the late TLPs
              set_link(q, 0, real'(random_range(STREAM_TEST, 1, 99)) / 100.0);
              cycles(64 * timeouts[q] + 110 + random_range(STREAM_TEST, 0, 100));
              set_link(q, 1, real'(random_range(STREAM_TEST, 1, 99)) / 100.0);
              cycles(random_range(STREAM_TEST, 4, 80));
              set_link(q, 0, real'(random_range(STREAM_TEST, 1, 99)) / 100.0);
              cycles(random_range(STREAM_TEST, 10, 600));
              set_link(q, 1, real'(random_range(STREAM_TEST, 1, 99)) / 100.0);
            end
            default: ;
          endcase
          running--;
        end
      join_none
    while (running > 0)
      cycles(1);
  endtask

  // Random traffic, credits, ready patterns, outages and register reads
  task automatic test_random();
    for (int p = 0; p < PORTS; p++) begin
      port_infinite[p]     = random_range(STREAM_TEST, 0, 1);
      for (int i = 0; i < 6; i++)
        port_initial[p][i] = i % 2 == 0 ? random_range(STREAM_TEST, 4, 64)
                                        : random_range(STREAM_TEST, 260, 1500);
      port_initial[p][3] = random_range(STREAM_TEST, 8, 500);
      port_return_delay[p] = random_range(STREAM_TEST, 2, 60);
      port_noise_pct[p]    = random_range(STREAM_TEST, 0, 5);
    end
    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      timeouts[p] = random_range(STREAM_TEST, 1, 5);
      reg_write(port_addr(p, TIMEOUT_REG), timeouts[p]);
      reg_write(port_addr(p, COMPLETER), random_word(STREAM_TEST));
    end
    for (int phase = 0; phase < 12; phase++) begin
      for (int p = 0; p < PORTS; p++) begin
        xbar_auto[p]      = random_range(STREAM_TEST, 0, 5) != 0;
        xbar_length[p]    = random_range(STREAM_TEST, 0, 3);
        xbar_gap_pct[p]   = random_range(STREAM_TEST, 0, 60);
        xbar_np_pct[p]    = random_range(STREAM_TEST, 0, 40);
        xbar_cpl_pct[p]   = random_range(STREAM_TEST, 0, 40);
        port_ready_pct[p] = random_range(STREAM_TEST, 30, 100);
        port_ready_down_low[p] = random_range(STREAM_TEST, 0, 1);
      end
      cpl_ready_pct = random_range(STREAM_TEST, 20, 100);
      fork
        random_link_events();
        begin
          for (int i = 0; i < 6; i++) begin
            int p;
            p = random_range(STREAM_TEST, 0, 3);
            case (random_range(STREAM_TEST, 0, 3))
              0: reg_touch(port_addr(p, PORT_STATUS));
              1: reg_touch(port_addr(p, COUNTER_BASE + 4 * random_range(STREAM_TEST, 0, 5)));
              2: reg_touch(port_addr(p, SNAP_BASE + 4 * random_range(STREAM_TEST, 0, 7)));
              default: if (random_range(STREAM_TEST, 0, 3) == 0)
                reg_write(port_addr(p, COUNTER_CLR), 32'(random_range(STREAM_TEST, 1, 63)));
              else
                reg_touch(ADDR_LINK_STATUS);
            endcase
            cycles(random_range(STREAM_TEST, 10, 80));
          end
        end
      join
      cycles(200);
    end
  endtask

  // ------------------------------------------------------------------
  // SCALE: freeze timeouts in units of 4,096 cycles
  // ------------------------------------------------------------------

  localparam logic [31:0] SCALE_BIT     = 32'h0001_0000;
  localparam int          UNIT_SHORT    = 64;
  localparam int          UNIT_LONG     = 4096;
  localparam int          TIMEOUT_SLACK = 70;

  longint      first_ur   [PORTS];
  int unsigned urs_wanted [PORTS];

  initial
    for (int p = 0; p < PORTS; p++)
      first_ur[p] = -1;

  always @(negedge core_clk)
    if (xbar_cpl_valid && core_rst_n && first_ur[xbar_cpl_port] < 0)
      first_ur[xbar_cpl_port] = longint'(core_cycle);

  task automatic wait_cycle(longint target);
    while (longint'(core_cycle) < target)
      @(posedge core_clk);
  endtask

  // Drop the link with the given TIMEOUT, then queue a read request and a
  // posted write, so that the first UR of the port marks its abort.
  task automatic scale_freeze(int p, logic [31:0] setting, real phase);
    reg_write(port_addr(p, TIMEOUT_REG), setting);
    reg_touch(port_addr(p, TIMEOUT_REG));
    first_ur[p] = -1;
    urs_wanted[p] = model_urs[p] + 1;
    set_link(p, 0, phase);
    wait_state(p, 1, 40);
    send(p, read_request(p, 4));
    send(p, posted(p, 8));
  endtask

  // A PORT_STATUS read issued 24 cycles before the window samples the port
  // at least 8 cycles before it opens, so it must show FROZEN.
  task automatic frozen_before(int p, longint opens);
    longint issue;
    issue = model_frozen_edge[p] + opens - 24;
    if (longint'(core_cycle) > issue + 2)
      fail($sformatf("port %0d: PORT_STATUS read due at cycle %0d issued at %0d", p, issue,
                     core_cycle));
    wait_cycle(issue);
    expect_state(p, 1);
  endtask

  // The address phase of a read issued here comes at least 5 cycles later,
  // and no core-side read samples more than 3 cycles before its address
  // phase, so the port must have left FROZEN.
  task automatic aborted_after(int p, longint closes);
    wait_cycle(closes + TIMEOUT_SLACK + 1);
    expect_not_state(p, 1);
  endtask

  task automatic check_first_ur(int p, longint opens);
    longint spent;
    wait_urs(p, urs_wanted[p], 2000);
    spent = first_ur[p] - model_frozen_edge[p];
    $display("port %0d: first UR %0d cycles after the freeze edge, abort allowed from %0d", p,
             spent, opens);
    if (first_ur[p] < 0 || spent < opens)
      fail($sformatf("port %0d: UR %0d cycles after the freeze edge, abort allowed from %0d",
                     p, spent, opens));
  endtask

  task automatic scale_resume(int p);
    set_link(p, 1, 0.5);
    wait_resolved(p);
  endtask

  // Aborts at 1 and 2 units of 4,096 cycles, and TIMEOUT and SCALE written
  // during the outage, then SCALE through each reset alone.
  task automatic test_scale(bit fresh = 1);
    longint written;
    if (fresh)
      bring_up();
    else
      restart();

    // bit 16 read back on every port
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_addr(p, TIMEOUT_REG), SCALE_BIT | 32'(16'hFFFF - p));
      reg_touch(port_addr(p, TIMEOUT_REG));
    end

    // Ports 0 and 1 time out after 1 and 2 units with SCALE 1. Port 2 freezes
    // with SCALE 0 and TIMEOUT 0x400 and gets SCALE 1 and TIMEOUT 2 after 20
    // units of 64 cycles, so a timer that carries its count into the new unit
    // aborts at once and one that restarts aborts 1,280 cycles late. Port 3
    // freezes with SCALE 1 and TIMEOUT 2 and gets SCALE 0 and TIMEOUT 20 after
    // 2,000 cycles, which is already past. The freezes are 200 cycles apart
    // so that the reads around the windows do not meet.
    scale_freeze(1, SCALE_BIT | 2, 0.3);
    cycles(200);
    scale_freeze(2, 32'h0400, 0.6);
    scale_freeze(3, SCALE_BIT | 2, 0.9);
    scale_freeze(0, SCALE_BIT | 1, 0.1);

    wait_cycle(model_frozen_edge[2] + 20 * UNIT_SHORT);
    reg_write(port_addr(2, TIMEOUT_REG), SCALE_BIT | 2);
    wait_cycle(model_frozen_edge[3] + 2000);
    reg_write(port_addr(3, TIMEOUT_REG), 20);
    written = longint'(core_cycle);
    reg_touch(port_addr(2, TIMEOUT_REG));
    reg_touch(port_addr(3, TIMEOUT_REG));
    aborted_after(3, written);
    check_first_ur(3, 2000);

    frozen_before(0, UNIT_LONG);
    aborted_after(0, model_frozen_edge[0] + UNIT_LONG);
    frozen_before(1, 2 * UNIT_LONG);
    aborted_after(1, model_frozen_edge[1] + 2 * UNIT_LONG);
    frozen_before(2, 2 * UNIT_LONG);
    aborted_after(2, model_frozen_edge[2] + 2 * UNIT_LONG);
    check_first_ur(0, UNIT_LONG);
    check_first_ur(1, 2 * UNIT_LONG);
    check_first_ur(2, 2 * UNIT_LONG);
    for (int p = 0; p < PORTS; p++) begin
      read_counters(p);
      scale_resume(p);
    end

    // SCALE kept through a core reset alone
    for (int p = 0; p < PORTS; p++)
      reg_write(port_addr(p, TIMEOUT_REG), SCALE_BIT | (p + 1));
    core_reset(8);
    recover();
    for (int p = 0; p < PORTS; p++)
      reg_touch(port_addr(p, TIMEOUT_REG));

    // hrst_n alone 1,500 cycles into an outage of ports 0 to 2. The timers
    // run on, so SCALE 0 and TIMEOUT 60 written on port 0 after the reset
    // aborts at 3,840 cycles from the freeze and SCALE 1 and TIMEOUT 1 on
    // port 1 at 4,096. Port 2 holds TIMEOUT 0 with SCALE 1, never aborts and
    // replays its TLPs.
    scale_freeze(0, SCALE_BIT | 1, 0.2);
    scale_freeze(1, SCALE_BIT | 1, 0.5);
    scale_freeze(2, SCALE_BIT, 0.8);
    wait_cycle(model_frozen_edge[0] + 1500);
    h_reset(2);
    for (int p = 0; p < PORTS; p++)
      reg_touch(port_addr(p, TIMEOUT_REG));
    wait_cycle(model_frozen_edge[0] + 3000);
    reg_write(port_addr(0, TIMEOUT_REG), 60);
    reg_write(port_addr(1, TIMEOUT_REG), SCALE_BIT | 1);
    reg_write(port_addr(2, TIMEOUT_REG), SCALE_BIT);
    frozen_before(0, 60 * UNIT_SHORT);
    aborted_after(0, model_frozen_edge[0] + 60 * UNIT_SHORT);
    frozen_before(1, UNIT_LONG);
    aborted_after(1, model_frozen_edge[1] + UNIT_LONG);
    check_first_ur(0, 60 * UNIT_SHORT);
    check_first_ur(1, UNIT_LONG);
    expect_state(2, 1);
    for (int p = 0; p < 3; p++) begin
      read_counters(p);
      scale_resume(p);
    end
    for (int p = 0; p < PORTS; p++)
      reg_write(port_addr(p, TIMEOUT_REG), 32'h0400);
  endtask

  // A link that comes back for too short a time to send the head TLP. The
  // pin is low for 50 - high cycles and high for `high`, and the time it has
  // been low stands for the time in FROZEN. With no TLP wholly accepted the
  // timeout count goes on over the drops, so the first UR must come within
  // the abort window of that time, plus a cycle per outage at either end and
  // the walk to the first non-posted TLP.
  localparam int PULSE_PERIOD = 50;

  task automatic pulsed_outage(int p, logic [31:0] setting, int high, bit long_head);
    longint      timeout;
    longint      fall;
    longint      low_cycles;
    int          outages;
    int unsigned urs_before;
    timeout = (setting[16] ? UNIT_LONG : UNIT_SHORT) * longint'(setting[15:0]);
    reg_write(port_addr(p, TIMEOUT_REG), setting);
    wait_resolved(p);
    set_link(p, 0, 0.4);
    fall = longint'(core_cycle);
    wait_state(p, 1, 40);

    // six TLPs held, the head posted
    urs_before = model_urs[p];
    send(p, long_head ? posted(p, 156) : posted(p, 5));
    send(p, read_request(p, 4));
    send(p, posted(p, 12));
    send(p, make_tlp(STREAM_TEST, p, 2'd1, 3, 1, 0, 0, 0));
    send(p, posted(p, 8));
    send(p, read_request(p, 1));

    low_cycles = longint'(core_cycle) - fall;
    outages    = 1;
    for (int i = int'(low_cycles); model_urs[p] == urs_before; i++) begin
      @(posedge core_clk);
      #(0.4 * period);
      if (i % PULSE_PERIOD == PULSE_PERIOD - high - 1) begin
        link_up[p] = 1;
      end else if (i % PULSE_PERIOD == PULSE_PERIOD - 1) begin
        link_up[p] = 0;
        outages++;
      end
      if (!link_up[p])
        low_cycles++;
      if (low_cycles > timeout + TIMEOUT_SLACK + 2 * outages + 40) begin
        fail($sformatf("port %0d: no abort after %0d cycles in FROZEN over %0d outages with the link up %0d cycles in %0d, timeout %0d cycles, %0d flits and %0d TLPs cut at egress",
                       p, low_cycles, outages, high, PULSE_PERIOD, timeout,
                       port_flits[p] - flits_before[p], port_discarded[p] - cut_before[p]));
        break;
      end
    end
    $display("port %0d: first UR after %0d cycles in FROZEN over %0d outages, timeout %0d cycles",
             p, low_cycles, outages, timeout);
    set_link(p, 1, 0.4);
    wait_resolved(p);
    wait_state(p, 0, 400);
    read_port(p);
  endtask

  task automatic short_link_ups();
    traffic(0);
    for (int p = 0; p < PORTS; p++)
      wait_resolved(p);
    for (int p = 0; p < PORTS; p++) begin
      flits_before[p] = port_flits[p];
      cut_before[p]   = port_discarded[p];
    end
    pulsed_outage(1, 1, 2, 0);
    pulsed_outage(2, 1, 12, 1);
    pulsed_outage(3, SCALE_BIT | 1, 2, 0);
    pulsed_outage(0, SCALE_BIT | 1, 12, 1);
    for (int p = 0; p < PORTS; p++)
      reg_write(port_addr(p, TIMEOUT_REG), 32'h400);
  endtask

  // Outages past 65,535 units of 64 cycles (4.19 ms), where a 16-bit count
  // of 64-cycle units would have wrapped or saturated. The four ports freeze
  // on the same edge. Port 0 holds TIMEOUT 0 and gets SCALE 1 and TIMEOUT
  // 1,025 at 4,196,000 cycles, so it must abort at 4,198,400. Port 1 freezes
  // with SCALE 1 and TIMEOUT 0xFFFF and gets SCALE 0 and 0xFFFF at 4,196,000,
  // which is already past. Port 2 runs the longest timeout with SCALE 0,
  // 4,194,240 cycles. Port 3 holds SCALE 1 and 0xFFFF until hrst_n alone at
  // 4,199,000, which brings TIMEOUT 0x400 and SCALE 0 and aborts it.
  localparam longint LONG_WRITE = 4_196_000;
  localparam longint LONG_RESET = 4_199_000;

  task automatic test_scale_long();
    longint written;
    bring_up();
    reg_write(port_addr(0, TIMEOUT_REG), 0);
    reg_write(port_addr(1, TIMEOUT_REG), SCALE_BIT | 16'hFFFF);
    reg_write(port_addr(2, TIMEOUT_REG), 16'hFFFF);
    reg_write(port_addr(3, TIMEOUT_REG), SCALE_BIT | 16'hFFFF);
    for (int p = 0; p < PORTS; p++) begin
      reg_touch(port_addr(p, TIMEOUT_REG));
      first_ur[p] = -1;
      urs_wanted[p] = model_urs[p] + 1;
    end
    all_links(0);
    for (int p = 0; p < PORTS; p++) begin
      wait_state(p, 1, 40);
      send(p, read_request(p, 4));
      send(p, posted(p, 8));
    end

    frozen_before(2, 65535 * UNIT_SHORT);
    aborted_after(2, model_frozen_edge[2] + 65535 * UNIT_SHORT);

    wait_cycle(model_frozen_edge[0] + LONG_WRITE);
    reg_write(port_addr(0, TIMEOUT_REG), SCALE_BIT | 1025);
    reg_write(port_addr(1, TIMEOUT_REG), 16'hFFFF);
    written = longint'(core_cycle);
    reg_touch(port_addr(0, TIMEOUT_REG));
    aborted_after(1, written);
    frozen_before(0, 1025 * UNIT_LONG);
    aborted_after(0, model_frozen_edge[0] + 1025 * UNIT_LONG);

    wait_cycle(model_frozen_edge[3] + LONG_RESET);
    expect_state(3, 1);
    h_reset(2);
    written = longint'(core_cycle);
    aborted_after(3, written);

    check_first_ur(0, 1025 * UNIT_LONG);
    check_first_ur(1, LONG_WRITE);
    check_first_ur(2, 65535 * UNIT_SHORT);
    check_first_ur(3, LONG_RESET);
    for (int p = 0; p < PORTS; p++) begin
      read_counters(p);
      scale_resume(p);
    end
  endtask

  // ------------------------------------------------------------------
  // Run selection and watchdog
  // ------------------------------------------------------------------

  initial begin
    longint watchdog;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", error_limit))
      error_limit = 1;
    seed_streams(seed);
    if (!$value$plusargs("watchdog=%d", watchdog))
      watchdog = test == "scale_long" ? 4400000 : 200000;
    fork
      begin
        #(watchdog * period);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog));
        $finish;
      end
    join_none

    defaults();
    case (test)
      "workload":    test_workload();
      "freeze_long": test_freeze_long();
      "freeze_edge": begin
        test_freeze_edge();
        settle();
        defaults();
        test_snap_read(0);
      end
      "snap_read":   test_snap_read();
      "link_phase":  test_link_phase();
      "link_pulse":  test_link_pulse();
      "abort": begin
        test_abort();
        settle();
        defaults();
        test_scale(0);
      end
      "scale":       test_scale();
      "scale_long":  test_scale_long();
      "credits":     test_credits();
      "resets":      test_resets();
      "reset_min":   test_reset_min();
      "ahb":         test_ahb();
      "random":      test_random();
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    finish_run();
  end

endmodule
