// ECO 1 logic of one port's timer, in terms of the routed block's nets. Scan
// flops there have only QN, so register values come in inverted (_n) and the
// outputs are the new flops' D inputs. expired_old is the release 1.0 next state
// of timeout_expired, kept for SCALE 0.
module eco1_timer (
  input  wire        rst_n,
  input  wire [2:0]  state_n,
  input  wire        link_up_n,
  input  wire        freeze_enable_n,
  input  wire [5:0]  prescale_n,
  input  wire [15:0] timeout_n,
  input  wire        scale_n,
  input  wire [5:0]  long_prescale_n,
  input  wire [15:0] long_ticks_n,
  input  wire        expired_old,
  output wire [5:0]  long_prescale_d,
  output wire [15:0] long_ticks_d,
  output wire        expired_d
);

  wire [2:0]  state = ~state_n;
  wire [5:0]  long_prescale = ~long_prescale_n;
  wire [15:0] long_ticks = ~long_ticks_n;
  wire [15:0] timeout = ~timeout_n;

  // port states as in the port controller
  wire frozen = (state == 3'd1);
  wire freeze_start = ((state == 3'd0) | (state == 3'd2)) & link_up_n & ~freeze_enable_n;
  wire step = frozen & (prescale_n == 6'd0);
  wire long_step = step & (long_prescale == 6'd63) & (long_ticks != 16'hFFFF);

  assign long_prescale_d = (!rst_n || freeze_start) ? 6'd0 :
                           step ? long_prescale + 6'd1 : long_prescale;
  assign long_ticks_d = (!rst_n || freeze_start) ? 16'd0 :
                        long_step ? long_ticks + 16'd1 : long_ticks;

  wire long_expired = rst_n & frozen & (timeout != 16'd0) & (long_ticks >= timeout);
  assign expired_d = scale_n ? expired_old : long_expired;

endmodule
