// Reset with every input idle (0, and ahb_hready high as the interconnect drives it): afterwards
// no control output of coniston_lfu may be unknown
`timescale 1ns / 1ps

module sim_x_tb;

  // clocks
  // hclk rises with every fourth core_clk edge; ft_clk runs a quarter cycle later.
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic ft_clk = 1'b0;

  initial begin
    #0.5;
    forever begin
      core_clk = 1'b1;
      #0.5 core_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.5;
    forever begin
      hclk = 1'b1;
      #2 hclk = 1'b0;
      #2;
    end
  end

  initial begin
    #0.75;
    forever begin
      ft_clk = 1'b1;
      #0.5 ft_clk = 1'b0;
      #0.5;
    end
  end

  // resets, each released after its minimum length
  logic core_rst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic ft_rst_n = 1'b0;

  initial begin
    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

  initial begin
    repeat (2) @(posedge hclk);
    hrst_n <= 1'b1;
  end

  initial begin
    repeat (2) @(posedge ft_clk);
    ft_rst_n <= 1'b1;
  end

  // outputs
  wire xbar0_ready;
  wire [7:0] xbar0_nph_avail;
  wire [11:0] xbar0_npd_avail;
  wire egr0_valid;
  wire [127:0] egr0_data;
  wire egr0_sop;
  wire egr0_eop;
  wire [1:0] egr0_class;
  wire [1:0] egr0_last_dw;
  wire egr0_poison;
  wire xbar1_ready;
  wire [7:0] xbar1_nph_avail;
  wire [11:0] xbar1_npd_avail;
  wire egr1_valid;
  wire [127:0] egr1_data;
  wire egr1_sop;
  wire egr1_eop;
  wire [1:0] egr1_class;
  wire [1:0] egr1_last_dw;
  wire egr1_poison;
  wire xbar2_ready;
  wire [7:0] xbar2_nph_avail;
  wire [11:0] xbar2_npd_avail;
  wire egr2_valid;
  wire [127:0] egr2_data;
  wire egr2_sop;
  wire egr2_eop;
  wire [1:0] egr2_class;
  wire [1:0] egr2_last_dw;
  wire egr2_poison;
  wire xbar3_ready;
  wire [7:0] xbar3_nph_avail;
  wire [11:0] xbar3_npd_avail;
  wire egr3_valid;
  wire [127:0] egr3_data;
  wire egr3_sop;
  wire egr3_eop;
  wire [1:0] egr3_class;
  wire [1:0] egr3_last_dw;
  wire egr3_poison;
  wire xbar_cpl_valid;
  wire [127:0] xbar_cpl_data;
  wire [1:0] xbar_cpl_port;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [511:0] fte_data;
  wire [7:0] fte_ctrl;
  wire [15:0] scan_out;

  coniston_lfu dut (
    .core_clk(core_clk),
    .hclk(hclk),
    .ft_clk(ft_clk),
    .core_rst_n(core_rst_n),
    .hrst_n(hrst_n),
    .ft_rst_n(ft_rst_n),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .xbar0_valid(1'b0),
    .xbar0_data(128'd0),
    .xbar0_sop(1'b0),
    .xbar0_eop(1'b0),
    .xbar0_class(2'd0),
    .xbar0_last_dw(2'd0),
    .xbar0_poison(1'b0),
    .xbar0_ready(xbar0_ready),
    .xbar0_nph_avail(xbar0_nph_avail),
    .xbar0_npd_avail(xbar0_npd_avail),
    .egr0_valid(egr0_valid),
    .egr0_data(egr0_data),
    .egr0_sop(egr0_sop),
    .egr0_eop(egr0_eop),
    .egr0_class(egr0_class),
    .egr0_last_dw(egr0_last_dw),
    .egr0_poison(egr0_poison),
    .egr0_ready(1'b0),
    .upd0_valid(1'b0),
    .upd0_kind(4'd0),
    .upd0_value(12'd0),
    .link0_up(1'b0),
    .xbar1_valid(1'b0),
    .xbar1_data(128'd0),
    .xbar1_sop(1'b0),
    .xbar1_eop(1'b0),
    .xbar1_class(2'd0),
    .xbar1_last_dw(2'd0),
    .xbar1_poison(1'b0),
    .xbar1_ready(xbar1_ready),
    .xbar1_nph_avail(xbar1_nph_avail),
    .xbar1_npd_avail(xbar1_npd_avail),
    .egr1_valid(egr1_valid),
    .egr1_data(egr1_data),
    .egr1_sop(egr1_sop),
    .egr1_eop(egr1_eop),
    .egr1_class(egr1_class),
    .egr1_last_dw(egr1_last_dw),
    .egr1_poison(egr1_poison),
    .egr1_ready(1'b0),
    .upd1_valid(1'b0),
    .upd1_kind(4'd0),
    .upd1_value(12'd0),
    .link1_up(1'b0),
    .xbar2_valid(1'b0),
    .xbar2_data(128'd0),
    .xbar2_sop(1'b0),
    .xbar2_eop(1'b0),
    .xbar2_class(2'd0),
    .xbar2_last_dw(2'd0),
    .xbar2_poison(1'b0),
    .xbar2_ready(xbar2_ready),
    .xbar2_nph_avail(xbar2_nph_avail),
    .xbar2_npd_avail(xbar2_npd_avail),
    .egr2_valid(egr2_valid),
    .egr2_data(egr2_data),
    .egr2_sop(egr2_sop),
    .egr2_eop(egr2_eop),
    .egr2_class(egr2_class),
    .egr2_last_dw(egr2_last_dw),
    .egr2_poison(egr2_poison),
    .egr2_ready(1'b0),
    .upd2_valid(1'b0),
    .upd2_kind(4'd0),
    .upd2_value(12'd0),
    .link2_up(1'b0),
    .xbar3_valid(1'b0),
    .xbar3_data(128'd0),
    .xbar3_sop(1'b0),
    .xbar3_eop(1'b0),
    .xbar3_class(2'd0),
    .xbar3_last_dw(2'd0),
    .xbar3_poison(1'b0),
    .xbar3_ready(xbar3_ready),
    .xbar3_nph_avail(xbar3_nph_avail),
    .xbar3_npd_avail(xbar3_npd_avail),
    .egr3_valid(egr3_valid),
    .egr3_data(egr3_data),
    .egr3_sop(egr3_sop),
    .egr3_eop(egr3_eop),
    .egr3_class(egr3_class),
    .egr3_last_dw(egr3_last_dw),
    .egr3_poison(egr3_poison),
    .egr3_ready(1'b0),
    .upd3_valid(1'b0),
    .upd3_kind(4'd0),
    .upd3_value(12'd0),
    .link3_up(1'b0),
    .xbar_cpl_valid(xbar_cpl_valid),
    .xbar_cpl_data(xbar_cpl_data),
    .xbar_cpl_port(xbar_cpl_port),
    .xbar_cpl_ready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(32'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ftw_data(512'd0),
    .ftw_ctrl(8'd0),
    .fte_data(fte_data),
    .fte_ctrl(fte_ctrl)
  );

  // check
  int unknown = 0;
  int checked = 0;

  task automatic check(string name, logic [11:0] value, int width);
    logic [11:0] bits;
    bits = value & (12'hfff >> (12 - width));
    checked++;
    if ($isunknown(bits)) begin
      unknown++;
      $display("sim_x_unknown: %s = %b at %0.2f ns", name, bits, $realtime);
    end
  endtask

  // control outputs at the middle of every core_clk cycle, for 32 cycles after the resets
  initial begin
    wait (core_rst_n && hrst_n && ft_rst_n);
    repeat (32) begin
      @(negedge core_clk);
      check("xbar0_ready", xbar0_ready, 1);
      check("xbar0_nph_avail", xbar0_nph_avail, 8);
      check("xbar0_npd_avail", xbar0_npd_avail, 12);
      check("egr0_valid", egr0_valid, 1);
      check("egr0_sop", egr0_sop, 1);
      check("egr0_eop", egr0_eop, 1);
      check("xbar1_ready", xbar1_ready, 1);
      check("xbar1_nph_avail", xbar1_nph_avail, 8);
      check("xbar1_npd_avail", xbar1_npd_avail, 12);
      check("egr1_valid", egr1_valid, 1);
      check("egr1_sop", egr1_sop, 1);
      check("egr1_eop", egr1_eop, 1);
      check("xbar2_ready", xbar2_ready, 1);
      check("xbar2_nph_avail", xbar2_nph_avail, 8);
      check("xbar2_npd_avail", xbar2_npd_avail, 12);
      check("egr2_valid", egr2_valid, 1);
      check("egr2_sop", egr2_sop, 1);
      check("egr2_eop", egr2_eop, 1);
      check("xbar3_ready", xbar3_ready, 1);
      check("xbar3_nph_avail", xbar3_nph_avail, 8);
      check("xbar3_npd_avail", xbar3_npd_avail, 12);
      check("egr3_valid", egr3_valid, 1);
      check("egr3_sop", egr3_sop, 1);
      check("egr3_eop", egr3_eop, 1);
      check("xbar_cpl_valid", xbar_cpl_valid, 1);
      check("xbar_cpl_port", xbar_cpl_port, 2);
      check("ahb_hreadyout", ahb_hreadyout, 1);
      check("ahb_hresp", ahb_hresp, 1);
      check("fte_ctrl", fte_ctrl, 8);
    end
    $display("sim_x_checks: %0d", checked);
    $display("sim_x_unknown_checks: %0d", unknown);
    $display("sim_x_done: %0.2f ns", $realtime);
    $finish;
  end

endmodule
