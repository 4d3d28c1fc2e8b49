// Timeout counts: the count of 4,096-cycle units equals the 64-cycle count
// and never wraps. Bound into the port controller.
module eco1_timer_check (
  input logic        clk,
  input logic        rst_n,
  input logic        timer_clear,
  input logic [15:0] ticks,
  input logic [5:0]  long_prescale,
  input logic [15:0] long_ticks
);

  logic        started = 1'b0;
  logic [21:0] long_count;

  assign long_count = {long_ticks, long_prescale};

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // From reset, both counts of 64-cycle units agree below the short count's
  // limit. The saturation below holds from any state, so its control (a count
  // that wraps) fails at once instead of after 2^28 cycles.
`ifndef ANY_START
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      if (ticks != 16'hFFFF) begin
        assert (long_count == {6'd0, ticks});
      end else begin
        assert (long_count >= 22'h00FFFF);
      end
    end
  end
`endif

  // saturation of the long count
  always_ff @(posedge clk) begin
    if (started && $past(rst_n) && !$past(timer_clear) && $past(long_ticks) == 16'hFFFF) begin
      assert (long_ticks == 16'hFFFF);
    end
  end

endmodule

bind lfu_port_ctrl eco1_timer_check check (
  .clk           (clk),
  .rst_n         (rst_n),
  .timer_clear  (timer_clear),
  .ticks         (ticks),
  .long_prescale (long_prescale),
  .long_ticks    (long_ticks)
);
