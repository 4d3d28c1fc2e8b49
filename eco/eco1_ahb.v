// ECO 1 read-back of SCALE, in terms of the routed block's nets. value16_old is
// one term of the release 1.0 read value of bit 16 (ports 0 and 1), which the
// read-data register's next state ORs with the other and gates; data_word_n is
// the data phase's word address (QN).
module eco1_ahb (
  input  wire [9:0] data_word_n,
  input  wire [3:0] scale_n,
  input  wire       value16_old,
  output wire       value16
);

  wire [9:0] data_word = ~data_word_n;
  wire [3:0] scale = ~scale_n;
  reg        selected;
  integer    p;

  // TIMEOUT is word 0 of port p's block, block p + 2
  always @(*) begin
    selected = 1'b0;
    for (p = 0; p < 4; p = p + 1) begin
      if (data_word[9:5] == p + 2 && data_word[4:0] == 5'd0 && scale[p]) begin
        selected = 1'b1;
      end
    end
  end

  assign value16 = value16_old | selected;

endmodule
