// Completion arbiter: the four slices' UR completions share one crossbar stream.
// A completion is copied into the output register when the register is empty or
// being accepted, and the slice is told it has gone only at the edge where the
// crossbar takes it, so its held copy stays valid until then. The search starts
// after the port last granted, so a waiting port sees at most three others first.
module lfu_cpl_arb (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic [3:0]           port_cpl_valid,
  input  logic [3:0][127:0]    port_cpl_data,
  output logic [3:0]           port_cpl_ready,

  output logic                 xbar_cpl_valid,
  output logic [127:0]         xbar_cpl_data,
  output logic [1:0]           xbar_cpl_port,
  input  logic                 xbar_cpl_ready
);

  logic         output_valid;
  logic [127:0] output_data;
  logic [1:0]   output_port;
  logic [3:0]   output_owner;
  logic [3:0]   request;
  logic [3:0]   grant;
  logic [1:0]   grant_port;
  logic [127:0] grant_data;
  logic         output_free;
  logic         load;
  logic         data_clk;

  // pop toward the owning slice
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      output_owner[p] = output_valid && (output_port == 2'(p));
    end
  end

  assign port_cpl_ready = output_owner & {4{xbar_cpl_ready}};

  // The owner still shows the completion being accepted, so it is not a new request.
  assign request = port_cpl_valid & ~output_owner;

  // round robin after the last grant
  always_comb begin
    grant = '0;
    for (int step = 1; step <= 4; step++) begin
      if (grant == '0 && request[output_port + 2'(step)]) begin
        grant[output_port + 2'(step)] = 1'b1;
      end
    end
  end

  assign grant_port = {grant[3] | grant[2], grant[3] | grant[1]};

  always_comb begin
    grant_data = '0;
    for (int p = 0; p < 4; p++) begin
      grant_data = grant_data | (port_cpl_data[p] & {128{grant[p]}});
    end
  end

  assign output_free = !output_valid || xbar_cpl_ready;
  assign load = output_free && (request != '0);

  // output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      output_valid <= 1'b0;
      output_port  <= 2'd3;
    end else if (load) begin
      output_valid <= 1'b1;
      output_port  <= grant_port;
    end else if (xbar_cpl_ready) begin
      output_valid <= 1'b0;
    end
  end

  lfu_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    output_data <= grant_data;
  end

  assign xbar_cpl_valid = output_valid;
  assign xbar_cpl_data  = output_data;
  assign xbar_cpl_port  = output_port;

endmodule
