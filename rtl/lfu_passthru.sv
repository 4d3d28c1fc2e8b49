// Two ft_clk stages carrying the neighbouring cluster's bus from west to east
module lfu_passthru (
  input  logic         ft_clk,
  input  logic         ft_rst_n,
  input  logic         scan_en,
  input  logic [511:0] ftw_data,
  input  logic [7:0]   ftw_ctrl,
  output logic [511:0] fte_data,
  output logic [7:0]   fte_ctrl
);

  logic         stage1_clk;
  logic [7:0]   stage1_ctrl;
  logic [511:0] stage1_data;
  logic         stage2_clk;
  logic [7:0]   stage2_ctrl;
  logic [511:0] stage2_data;

  // stage 1, west column
  always_ff @(posedge ft_clk) begin
    if (!ft_rst_n) begin
      stage1_ctrl <= '0;
    end else begin
      stage1_ctrl <= ftw_ctrl;
    end
  end

  lfu_clock_gate u_stage1_gate (
    .clk         (ft_clk),
    .enable      (ftw_ctrl[0]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= ftw_data;
  end

  // stage 2, east column
  always_ff @(posedge ft_clk) begin
    if (!ft_rst_n) begin
      stage2_ctrl <= '0;
    end else begin
      stage2_ctrl <= stage1_ctrl;
    end
  end

  lfu_clock_gate u_stage2_gate (
    .clk         (ft_clk),
    .enable      (stage1_ctrl[0]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign fte_ctrl = stage2_ctrl;
  assign fte_data = stage2_data;

endmodule
