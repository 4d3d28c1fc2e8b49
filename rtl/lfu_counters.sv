// Event counters of one port
module lfu_counters (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [5:0]       count_event,
  input  logic [5:0]       counter_clear,
  output logic [5:0][31:0] count
);

  // Some events come from the egress and completion ready pins, so every event
  // is registered before the increment, and the clear is delayed to match.
  // A clear and an event on one edge still count to 1.
  logic [5:0] event_seen;
  logic [5:0] clear_sample;
  logic [5:0] clear_previous;
  logic [5:0] clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= count_event;
    end
  end

  // The clear register is on hclk and stays high for four core cycles, so only
  // its rising edge clears.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_sample   <= '0;
      clear_previous <= '0;
      clear          <= '0;
    end else begin
      clear_sample   <= counter_clear;
      clear_previous <= clear_sample;
      clear          <= clear_sample & ~clear_previous;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (clear[i]) begin
          count[i] <= {31'd0, event_seen[i]};
        end else if (event_seen[i]) begin
          count[i] <= count[i] + 32'd1;
        end
      end
    end
  end

endmodule
