// The ingress writes a data flit only after the start flit of its TLP, and
// with the cost registered from that start flit
module ingress_cost (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         xbar_valid,
  input  logic [127:0] xbar_data,
  input  logic         xbar_sop,
  input  logic         xbar_eop,
  input  logic [1:0]   xbar_class,
  input  logic [1:0]   xbar_last_dw,
  input  logic         xbar_poison,
  input  logic         synced,
  input  logic         near_full,
  input  logic         queue_full,
  input  logic         slot_free,
  input  logic         hold_arrivals,
  input  logic         bypass_mode,
  input  logic         bypass_ready
);

  logic         xbar_ready;
  logic         consume;
  logic         flit_valid;
  logic [127:0] flit_data;
  logic         flit_sop;
  logic         flit_eop;
  logic [1:0]   flit_class;
  logic [1:0]   flit_last_dw;
  logic         flit_poison;
  logic [8:0]   flit_cost;
  logic         new_np_start;
  logic         new_has_data;
  logic [9:0]   new_length;
  logic         armed;
  logic [8:0]   last_cost;

  lfu_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .xbar_valid    (xbar_valid),
    .xbar_data     (xbar_data),
    .xbar_sop      (xbar_sop),
    .xbar_eop      (xbar_eop),
    .xbar_class    (xbar_class),
    .xbar_last_dw  (xbar_last_dw),
    .xbar_poison   (xbar_poison),
    .xbar_ready    (xbar_ready),
    .synced        (synced),
    .near_full     (near_full),
    .queue_full    (queue_full),
    .slot_free     (slot_free),
    .hold_arrivals (hold_arrivals),
    .bypass_mode   (bypass_mode),
    .bypass_ready  (bypass_ready),
    .consume       (consume),
    .flit_valid    (flit_valid),
    .flit_data     (flit_data),
    .flit_sop      (flit_sop),
    .flit_eop      (flit_eop),
    .flit_class    (flit_class),
    .flit_last_dw  (flit_last_dw),
    .flit_poison   (flit_poison),
    .flit_cost     (flit_cost),
    .new_np_start  (new_np_start),
    .new_has_data  (new_has_data),
    .new_length    (new_length)
  );

  cost_monitor u_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (consume),
    .write_sop   (flit_sop),
    .write_cost  (flit_cost),
    .armed       (armed),
    .last_cost   (last_cost)
  );

  always_comb begin
    if (consume && !flit_sop) begin
      assert (armed);
      assert (flit_cost == last_cost);
    end
  end

endmodule
