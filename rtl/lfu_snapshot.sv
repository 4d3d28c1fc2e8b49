// Freeze snapshot: credits, sequence numbers and queue pointers
//
// The limit and queue banks load the next-state values of the live registers
// on the edge where the freeze bit is set. The consumed and sequence bank loads
// the live values one edge later, when an end flit accepted on the freeze edge
// has reached them, and flags that cycle so that readers take the live values.
// The gates are held open during a core reset so that the banks are cleared
// like every other register.
module lfu_snapshot (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,

  // next-state values of the live registers
  input  logic [2:0][7:0]  limit_header_next,
  input  logic [2:0][11:0] limit_data_next,
  input  logic [11:0]      ack_seq_next,
  input  logic [8:0]       head_ptr_next,
  input  logic [8:0]       tail_ptr_next,
  input  logic [5:0]       tlps_held_next,

  // live values as of the last edge
  input  logic [2:0][7:0]  consumed_header_now,
  input  logic [2:0][11:0] consumed_data_now,
  input  logic [11:0]      next_seq_now,

  // snapshot
  output logic [2:0][7:0]  limit_header,
  output logic [2:0][11:0] limit_data,
  output logic [2:0][7:0]  consumed_header,
  output logic [2:0][11:0] consumed_data,
  output logic [11:0]      next_seq,
  output logic [11:0]      ack_seq,
  output logic [8:0]       head_ptr,
  output logic [8:0]       tail_ptr,
  output logic [5:0]       tlps_held,
  output logic             consumed_loading
);

  logic gate_test;
  logic limit_clk;
  logic consumed_clk;
  logic queue_clk;

  assign gate_test = scan_en | !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumed_loading <= 1'b0;
    end else begin
      consumed_loading <= load;
    end
  end

  lfu_clock_gate u_gate_limit (
    .clk         (clk),
    .enable      (load),
    .test_enable (gate_test),
    .gated_clk   (limit_clk)
  );

  lfu_clock_gate u_gate_consumed (
    .clk         (clk),
    .enable      (consumed_loading),
    .test_enable (gate_test),
    .gated_clk   (consumed_clk)
  );

  lfu_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (load),
    .test_enable (gate_test),
    .gated_clk   (queue_clk)
  );

  // credit limits and acknowledged sequence
  always_ff @(posedge limit_clk) begin
    if (!rst_n) begin
      limit_header <= '0;
      limit_data   <= '0;
      ack_seq      <= '0;
    end else begin
      limit_header <= limit_header_next;
      limit_data   <= limit_data_next;
      ack_seq      <= ack_seq_next;
    end
  end

  // consumed counts and next transmit sequence
  always_ff @(posedge consumed_clk) begin
    if (!rst_n) begin
      consumed_header <= '0;
      consumed_data   <= '0;
      next_seq        <= '0;
    end else begin
      consumed_header <= consumed_header_now;
      consumed_data   <= consumed_data_now;
      next_seq        <= next_seq_now;
    end
  end

  // queue pointers
  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      head_ptr  <= '0;
      tail_ptr  <= '0;
      tlps_held <= '0;
    end else begin
      head_ptr  <= head_ptr_next;
      tail_ptr  <= tail_ptr_next;
      tlps_held <= tlps_held_next;
    end
  end

endmodule
