// Port egress
//
// In RUN the source is the bypass stage, loaded with each flit as it is written
// to the queue; in REPLAY it is the head of the read buffer, tagged from the
// index cursor. A start flit leaves the source only when the credit unit passes
// its cost. The output register and its skid buffer give the sources a
// registered ready, and the freeze bit clears all three stages in one edge.
module lfu_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         run_mode,
  input  logic         replay_mode,
  input  logic         flush,

  // bypass from the ingress
  input  logic         bypass_load,
  input  logic [127:0] bypass_data,
  input  logic         bypass_sop,
  input  logic         bypass_eop,
  input  logic [1:0]   bypass_class,
  input  logic [1:0]   bypass_last_dw,
  input  logic         bypass_poison,
  input  logic [8:0]   bypass_cost,
  output logic         bypass_ready,

  // replay from the read buffer, tagged by the cursor
  input  logic         replay_valid,
  input  logic [127:0] replay_data,
  input  logic [8:0]   replay_addr,
  input  logic         cursor_valid,
  input  logic         cursor_open,
  input  logic [8:0]   cursor_end,
  input  logic [1:0]   cursor_class,
  input  logic [1:0]   cursor_last_dw,
  input  logic         cursor_poison,
  input  logic [8:0]   cursor_cost,
  output logic         replay_take,
  output logic         cursor_advance,

  // credit check and accounting
  input  logic         start_ok,
  output logic [1:0]   source_class,
  output logic         check_valid,
  output logic [8:0]   check_cost,
  output logic         issue_valid,
  output logic [8:0]   issue_cost,
  output logic         accept_armed,
  output logic         accept_valid,
  output logic         accept_replayed,
  output logic [1:0]   accept_class,
  output logic [8:0]   accept_cost,

  // port
  output logic         egr_valid,
  output logic [127:0] egr_data,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [1:0]   egr_class,
  output logic [1:0]   egr_last_dw,
  output logic         egr_poison,
  input  logic         egr_ready
);

  // bypass stage
  logic         stage_valid;
  logic [127:0] stage_data;
  logic         stage_sop;
  logic         stage_eop;
  logic [1:0]   stage_class;
  logic [1:0]   stage_last_dw;
  logic         stage_poison;
  logic [8:0]   stage_cost;

  // source selection
  logic         replay_started;
  logic         replay_eop;
  logic         source_valid;
  logic [127:0] source_data;
  logic         source_sop;
  logic         source_eop;
  logic [1:0]   source_last_dw;
  logic         source_poison;
  logic [8:0]   source_cost;
  logic         take;

  assign replay_eop = !cursor_open & (replay_addr == cursor_end);

  always_comb begin
    if (replay_mode) begin
      source_valid   = replay_valid & cursor_valid;
      source_data    = replay_data;
      source_sop     = !replay_started;
      source_eop     = replay_eop;
      source_class   = cursor_class;
      source_last_dw = replay_eop ? cursor_last_dw : 2'd0;
      source_poison  = cursor_poison;
      source_cost    = cursor_cost;
    end else begin
      source_valid   = run_mode & stage_valid;
      source_data    = stage_data;
      source_sop     = stage_sop;
      source_eop     = stage_eop;
      source_class   = stage_class;
      source_last_dw = stage_last_dw;
      source_poison  = stage_poison;
      source_cost    = stage_cost;
    end
  end

  // output register and skid
  logic         out_valid;
  logic         out_free;
  logic         out_load;
  logic         out_replayed;
  logic [8:0]   out_cost;
  logic         skid_valid;
  logic         skid_load;
  logic [127:0] skid_data;
  logic         skid_sop;
  logic         skid_eop;
  logic [1:0]   skid_class;
  logic [1:0]   skid_last_dw;
  logic         skid_poison;
  logic [8:0]   skid_cost;
  logic         skid_replayed;

  assign take      = source_valid & !skid_valid & (!source_sop | start_ok);
  assign out_free  = !out_valid | egr_ready;
  assign out_load  = out_free & (skid_valid | take);
  assign skid_load = !out_free & take;

  // credit unit handshake
  assign check_valid = !flush & !(take & source_sop)
                     & (replay_mode ? (cursor_valid & !replay_started)
                                    : (run_mode & stage_valid & stage_sop));
  assign check_cost  = source_cost;
  assign issue_valid = take & source_sop;
  assign issue_cost  = source_cost;

  // replay bookkeeping
  assign replay_take    = replay_mode & take;
  assign cursor_advance = replay_take & source_eop;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || !replay_mode) begin
      replay_started <= 1'b0;
    end else if (replay_take) begin
      replay_started <= !source_eop;
    end
  end

  // bypass stage
  assign bypass_ready = !stage_valid | (run_mode & take);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= 1'b0;
    end else if (bypass_load) begin
      stage_valid <= 1'b1;
    end else if (run_mode && take) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_sop     <= 1'b0;
      stage_eop     <= 1'b0;
      stage_class   <= '0;
      stage_last_dw <= '0;
      stage_poison  <= 1'b0;
      stage_cost    <= '0;
    end else if (bypass_load) begin
      stage_sop     <= bypass_sop;
      stage_eop     <= bypass_eop;
      stage_class   <= bypass_class;
      stage_last_dw <= bypass_last_dw;
      stage_poison  <= bypass_poison;
      stage_cost    <= bypass_cost;
    end
  end

  // output register and skid, cleared by the freeze bit
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid  <= skid_valid | take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_sop      <= 1'b0;
      egr_eop      <= 1'b0;
      egr_class    <= '0;
      egr_last_dw  <= '0;
      egr_poison   <= 1'b0;
      out_cost     <= '0;
      out_replayed <= 1'b0;
    end else if (out_load) begin
      egr_sop      <= skid_valid ? skid_sop      : source_sop;
      egr_eop      <= skid_valid ? skid_eop      : source_eop;
      egr_class    <= skid_valid ? skid_class    : source_class;
      egr_last_dw  <= skid_valid ? skid_last_dw  : source_last_dw;
      egr_poison   <= skid_valid ? skid_poison   : source_poison;
      out_cost     <= skid_valid ? skid_cost     : source_cost;
      out_replayed <= skid_valid ? skid_replayed : replay_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_sop      <= 1'b0;
      skid_eop      <= 1'b0;
      skid_class    <= '0;
      skid_last_dw  <= '0;
      skid_poison   <= 1'b0;
      skid_cost     <= '0;
      skid_replayed <= 1'b0;
    end else if (skid_load) begin
      skid_sop      <= source_sop;
      skid_eop      <= source_eop;
      skid_class    <= source_class;
      skid_last_dw  <= source_last_dw;
      skid_poison   <= source_poison;
      skid_cost     <= source_cost;
      skid_replayed <= replay_mode;
    end
  end

  // wide data on gated clocks
  logic stage_clk;
  logic out_clk;
  logic skid_clk;

  lfu_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (bypass_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  lfu_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  lfu_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= bypass_data;
  end

  always_ff @(posedge out_clk) begin
    egr_data <= skid_valid ? skid_data : source_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= source_data;
  end

  assign egr_valid = out_valid;

  // wholly accepted TLPs, the ready pin last
  assign accept_armed    = out_valid & egr_eop;
  assign accept_valid    = accept_armed & egr_ready;
  assign accept_replayed = out_replayed;
  assign accept_class    = egr_class;
  assign accept_cost     = out_cost;

endmodule
