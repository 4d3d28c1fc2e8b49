// Two scan flops behind one clock gate, and a free-running flop beside them
module coniston_lfu (
  input  logic       core_clk,
  input  logic       scan_en,
  input  logic       scan_in,
  output logic       scan_out,
  input  logic       enable,
  input  logic [1:0] data_in,
  output logic       data_out
);

  logic gated_clk;
  logic first_qn, last_qn, free_qn;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (core_clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

  SDFHx1_ASAP7_75t_R first (
    .CLK (gated_clk),
    .D   (data_in[0] ^ data_in[1]),
    .SE  (scan_en),
    .SI  (scan_in),
    .QN  (first_qn)
  );

  SDFHx1_ASAP7_75t_R last (
    .CLK (gated_clk),
    .D   (!first_qn),
    .SE  (scan_en),
    .SI  (first_qn),
    .QN  (last_qn)
  );

  DFFHQNx1_ASAP7_75t_R free (
    .CLK (core_clk),
    .D   (data_in[1] & enable),
    .QN  (free_qn)
  );

  assign scan_out = last_qn;
  assign data_out = !free_qn;

endmodule
