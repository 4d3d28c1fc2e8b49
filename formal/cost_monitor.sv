// Cost of the last start flit written since reset. From a start of zeros the
// monitor is armed with cost 0, which is what the ingress then carries.
module cost_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_valid,
  input  logic       write_sop,
  input  logic [8:0] write_cost,
  output logic       armed,
  output logic [8:0] last_cost
);

  initial begin
    armed     = 1'b1;
    last_cost = 9'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      last_cost <= 9'd0;
    end else if (write_valid && write_sop) begin
      armed     <= 1'b1;
      last_cost <= write_cost;
    end
  end

endmodule
