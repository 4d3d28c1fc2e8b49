// Crossbar ingress
//
// The capture register takes each accepted flit, and the skid register takes
// the one flit that can arrive after the capture register stalls, since ready
// is registered. Class, poison and the credit cost come from the start flit and
// are carried on every flit of the TLP. After a core reset the flits of a TLP
// cut by the reset are accepted and thrown away until the next start flit.
module lfu_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // crossbar
  input  logic         xbar_valid,
  input  logic [127:0] xbar_data,
  input  logic         xbar_sop,
  input  logic         xbar_eop,
  input  logic [1:0]   xbar_class,
  input  logic [1:0]   xbar_last_dw,
  input  logic         xbar_poison,
  output logic         xbar_ready,

  // queue room and mode
  input  logic         synced,
  input  logic         near_full,
  input  logic         queue_full,
  input  logic         slot_free,
  input  logic         hold_arrivals,
  input  logic         bypass_mode,
  input  logic         bypass_ready,

  // flit toward the queue and bypass
  output logic         consume,
  output logic         flit_valid,
  output logic [127:0] flit_data,
  output logic         flit_sop,
  output logic         flit_eop,
  output logic [1:0]   flit_class,
  output logic [1:0]   flit_last_dw,
  output logic         flit_poison,
  output logic [8:0]   flit_cost,

  // accepted start flit, for the non-posted reservation
  output logic         new_np_start,
  output logic         new_has_data,
  output logic [9:0]   new_length
);

  logic         ready;
  logic         accept;
  logic         keep;
  logic         discard;
  logic         main_free;
  logic         main_load;
  logic         skid_load;
  logic         skid_valid_next;

  logic         main_valid;
  logic [127:0] main_data;
  logic         main_sop;
  logic         main_eop;
  logic [1:0]   main_class;
  logic [1:0]   main_last_dw;
  logic         main_poison;

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_sop;
  logic         skid_eop;
  logic [1:0]   skid_class;
  logic [1:0]   skid_last_dw;
  logic         skid_poison;

  assign accept = xbar_valid & ready;
  assign keep   = accept & (xbar_sop | !discard);

  assign main_free       = !main_valid | consume;
  assign main_load       = main_free & (skid_valid | keep);
  assign skid_load       = !main_free & keep;
  assign skid_valid_next = !main_free & (skid_valid | keep);

  // ready, registered and cleared by the reset pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= synced & !near_full & !skid_valid_next;
    end
  end

  assign xbar_ready = ready & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b1;
    end else if (accept && xbar_sop) begin
      discard <= 1'b0;
    end
  end

  // capture and skid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_free ? (skid_valid | keep) : 1'b1;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_sop     <= 1'b0;
      main_eop     <= 1'b0;
      main_class   <= '0;
      main_last_dw <= '0;
      main_poison  <= 1'b0;
    end else if (main_load) begin
      main_sop     <= skid_valid ? skid_sop     : xbar_sop;
      main_eop     <= skid_valid ? skid_eop     : xbar_eop;
      main_class   <= skid_valid ? skid_class   : xbar_class;
      main_last_dw <= skid_valid ? skid_last_dw : xbar_last_dw;
      main_poison  <= skid_valid ? skid_poison  : xbar_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_sop     <= 1'b0;
      skid_eop     <= 1'b0;
      skid_class   <= '0;
      skid_last_dw <= '0;
      skid_poison  <= 1'b0;
    end else if (skid_load) begin
      skid_sop     <= xbar_sop;
      skid_eop     <= xbar_eop;
      skid_class   <= xbar_class;
      skid_last_dw <= xbar_last_dw;
      skid_poison  <= xbar_poison;
    end
  end

  logic main_clk;
  logic skid_clk;

  lfu_clock_gate u_gate_main (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  lfu_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : xbar_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= xbar_data;
  end

  // credit cost from the header: Fmt[1] set means data, Length 0 means 1024
  logic [9:0] main_length;
  logic [8:0] parsed_cost;
  logic [8:0] tlp_cost;
  logic [1:0] tlp_class;
  logic       tlp_poison;

  assign main_length = main_data[9:0];

  always_comb begin
    if (!main_data[30]) begin
      parsed_cost = 9'd0;
    end else if (main_length == 10'd0) begin
      parsed_cost = 9'd256;
    end else begin
      parsed_cost = {1'b0, main_length[9:2]} + {8'd0, |main_length[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlp_cost   <= '0;
      tlp_class  <= '0;
      tlp_poison <= 1'b0;
    end else if (consume && main_sop) begin
      tlp_cost   <= parsed_cost;
      tlp_class  <= main_class;
      tlp_poison <= main_poison;
    end
  end

  // hand-off to the queue and bypass
  assign consume = main_valid & !queue_full & (!main_sop | slot_free) & !hold_arrivals
                 & (!bypass_mode | bypass_ready);

  assign flit_valid   = main_valid;
  assign flit_data    = main_data;
  assign flit_sop     = main_sop;
  assign flit_eop     = main_eop;
  assign flit_class   = main_sop ? main_class : tlp_class;
  assign flit_poison  = main_sop ? main_poison : tlp_poison;
  assign flit_cost    = main_sop ? parsed_cost : tlp_cost;
  assign flit_last_dw = main_eop ? main_last_dw : 2'd0;

  // accepted start flit, taken straight from the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_np_start <= 1'b0;
      new_has_data <= 1'b0;
      new_length   <= '0;
    end else begin
      new_np_start <= accept & xbar_sop & (xbar_class == 2'd1);
      new_has_data <= xbar_data[30];
      new_length   <= xbar_data[9:0];
    end
  end

endmodule
