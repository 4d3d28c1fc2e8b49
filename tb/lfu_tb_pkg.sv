// Coniston-LFU testbench: TLP type, stimulus knobs and shared bookkeeping
package lfu_tb_pkg;

  localparam int PORTS = 4;

  typedef struct {
    int unsigned serial;
    int          port;
    logic [1:0]  tlp_class;
    logic        poison;
    logic [127:0] header;
    int          flits;
    logic [1:0]  last_dw;
    bit          decoy;       // data flits carry a DW0 that parses as another header
  } tlp_t;

  // run control
  int unsigned errors;
  int unsigned error_limit = 1;
  longint unsigned core_cycle;

  // crossbar model knobs, per port
  bit          xbar_auto      [PORTS];
  int          xbar_gap_pct   [PORTS];
  int          xbar_np_pct    [PORTS];
  int          xbar_cpl_pct   [PORTS];
  int          xbar_length    [PORTS];  // 0 short, 1 mixed, 2 long, 3 maximum
  bit          xbar_break_np  [PORTS];
  int          xbar_decoy_pct [PORTS];
  int          xbar_tlp_gap   [PORTS];  // up to this many idle cycles after each TLP
  int          xbar_posted_dw [PORTS];  // if set, every TLP is a posted write this long
  tlp_t        xbar_todo      [PORTS][$];
  int unsigned xbar_serial    [PORTS];
  bit          xbar_busy      [PORTS];

  // egress port model knobs, per port
  int          port_ready_pct      [PORTS];
  bit          port_ready_down_low [PORTS];
  bit          port_ready_force_low[PORTS];
  bit          port_infinite       [PORTS];
  bit          port_return_np      [PORTS];
  int          port_return_delay   [PORTS];
  int          port_sync_delay     [PORTS];
  int          port_initial        [PORTS][6];
  int unsigned port_taken          [PORTS];  // TLPs wholly accepted
  int unsigned port_discarded      [PORTS];  // unfinished TLPs thrown away
  bit          port_synced_view    [PORTS];
  bit          port_upd_in_reset   [PORTS];
  bit          port_quick_sync     [PORTS];  // kind 15 alone, for a partner with zero totals
  int          port_noise_pct      [PORTS];
  int          port_grant          [PORTS][6];
  int unsigned port_flits          [PORTS];
  int          port_consumed_view  [PORTS][6];  // the partner's own totals
  int          port_seq_view       [PORTS];
  bit          port_ready_script   [PORTS][$];

  // AHB-Lite master
  typedef struct {
    bit          write;
    logic [31:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
  } ahb_request_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
  } ahb_result_t;

  ahb_request_t ahb_requests [$];
  ahb_result_t  ahb_results  [$];
  bit           ahb_idle_select;

  // pass-through driver
  int           ft_valid_pct = 50;

  // completion sink
  int          cpl_ready_pct = 100;
  int          cpl_grant_port[$];

  // figures and state published by the reference model
  int          worst_freeze;
  int          worst_resume;
  int          worst_late_resume;
  int          freezes_seen;
  int          resumes_seen;
  int          model_unresolved [PORTS];
  int          model_state      [PORTS];
  longint      model_frozen_edge[PORTS];
  bit          model_synced     [PORTS];
  int unsigned model_delivered  [PORTS];
  int unsigned model_urs        [PORTS];
  int unsigned model_drops      [PORTS];
  int          model_queued     [PORTS];

  function automatic void fail(string message);
    errors++;
    $display("[%0.2f ns] TB ERROR: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("bench check failed");
      $finish;
    end
  endfunction

  // Each driver draws from a stream of its own, so a run repeats exactly
  // whatever order the simulator runs its processes in.
  localparam int STREAM_TEST = 0;
  localparam int STREAM_XBAR = 1;   // 1 to 4
  localparam int STREAM_PORT = 5;   // 5 to 8
  localparam int STREAM_AHB  = 9;
  localparam int STREAM_SINK = 10;
  localparam int STREAM_FT   = 11;
  int unsigned random_state [12];

  function automatic void seed_streams(int seed);
    for (int i = 0; i < 12; i++)
      random_state[i] = hash32(32'(seed) * 32'd12 + 32'(i)) | 32'h1;
  endfunction

  function automatic int unsigned random_word(int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_word(stream) % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] hash32(logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9E37_79B9;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int data_cost(logic [31:0] dw0);
    if (!dw0[30])
      return 0;
    return ((dw0[9:0] == 0 ? 1024 : int'(dw0[9:0])) + 3) / 4;
  endfunction

  // A DW0 for a data flit that reads as a header of another cost: 256 data
  // credits, or none when the TLP's own cost is large.
  function automatic logic [31:0] decoy_dw0(tlp_t tlp, int index, logic [31:0] mix);
    int own;
    own = data_cost(tlp.header[31:0]);
    if (own < 128)
      return {3'b011, 5'b00000, mix[23:10], 10'd0};
    return {3'b001, 5'b00000, mix[23:10], 10'(index)};
  endfunction

  function automatic logic [127:0] flit_data(tlp_t tlp, int index);
    logic [31:0] mix;
    if (index == 0)
      return tlp.header;
    mix = hash32({tlp.port[1:0], tlp.serial[17:0], 12'(index)});
    return {mix, ~mix ^ tlp.serial, {tlp.serial[15:0], 16'(index)},
            tlp.decoy ? decoy_dw0(tlp, index, mix) : hash32(mix)};
  endfunction

  // Header kinds: 0 MWr, 1 Msg without data, 2 MRd, 3 CfgWr, 4 IOWr,
  // 5 FetchAdd, 6 CplD, 7 Cpl.
  function automatic tlp_t make_tlp(int stream, int port, logic [1:0] tlp_class, int kind,
                                    int length_dw, bit four_dw, bit digest,
                                    bit poison);
    tlp_t        tlp;
    logic [2:0]  fmt;
    logic [4:0]  kind_type;
    logic [31:0] dw0;
    logic [31:0] dw1;
    int          header_dw;
    int          data_dw;
    int          total_dw;

    case (kind)
      0: begin fmt = four_dw ? 3'b011 : 3'b010; kind_type = 5'b00000; end
      1: begin fmt = 3'b001; kind_type = 5'b10000; four_dw = 1; end
      2: begin fmt = four_dw ? 3'b001 : 3'b000; kind_type = 5'b00000; end
      3: begin fmt = 3'b010; kind_type = 5'b00100; four_dw = 0; length_dw = 1; end
      4: begin fmt = 3'b010; kind_type = 5'b00010; four_dw = 0; length_dw = 1; end
      5: begin fmt = four_dw ? 3'b011 : 3'b010; kind_type = 5'b01100; end
      6: begin fmt = 3'b010; kind_type = 5'b01010; four_dw = 0; end
      default: begin fmt = 3'b000; kind_type = 5'b01010; four_dw = 0; end
    endcase

    header_dw = four_dw ? 4 : 3;
    data_dw   = fmt[1] ? length_dw : 0;
    total_dw  = header_dw + data_dw + (digest ? 1 : 0);

    dw0 = random_word(stream);
    dw0[31:29] = fmt;
    dw0[28:24] = kind_type;
    dw0[15]    = digest;
    dw0[14]    = poison;
    dw0[9:0]   = 10'(length_dw);
    dw1 = random_word(stream);

    // a request longer than one DW enables a byte in its first and last DW
    if (kind != 1 && kind < 5 && length_dw != 1) begin
      if (dw1[3:0] == 0)
        dw1[3:0] = 4'b1111;
      if (dw1[7:4] == 0)
        dw1[7:4] = 4'b1111;
    end

    tlp.serial    = xbar_serial[port]++;
    tlp.port      = port;
    tlp.tlp_class = tlp_class;
    tlp.poison    = poison;
    tlp.header    = {hash32(tlp.serial), {2'(port), 6'h2A, tlp.serial[23:0]}, dw1, dw0};
    tlp.flits     = (total_dw + 3) / 4;
    tlp.last_dw   = 2'((total_dw - 1) % 4);
    tlp.decoy     = 0;
    return tlp;
  endfunction

  // A non-posted request of any Fmt and Type, with the byte enables and
  // address bits [6:2] given. The address sits in DW2 of a 3DW header and in
  // DW3 of a 4DW one.
  function automatic tlp_t make_request(int stream, int port, logic [2:0] fmt,
                                        logic [4:0] kind_type, int length_dw,
                                        logic [3:0] first_be, logic [3:0] last_be,
                                        logic [4:0] address);
    tlp_t tlp;
    tlp = make_tlp(stream, port, 2'd1, fmt[1] ? 5 : 2, length_dw, fmt[0], 0, 0);
    tlp.header[28:24] = kind_type;
    tlp.header[39:32] = {last_be, first_be};
    if (fmt[0])
      tlp.header[102:98] = address;
    else
      tlp.header[70:66] = address;
    return tlp;
  endfunction

  function automatic int pick_length(int stream, int mode);
    int roll;
    roll = random_range(stream, 0, 99);
    case (mode)
      0: return random_range(stream, 1, 8);
      1: return roll < 60 ? random_range(stream, 1, 16) : (roll < 90 ? random_range(stream, 17, 128) : random_range(stream, 129, 1024));
      2: return random_range(stream, 256, 1024);
      default: return 1024;
    endcase
  endfunction

  // A random TLP of the given class, with consistent Fmt, Type and Length
  function automatic tlp_t random_tlp(int stream, int port, logic [1:0] tlp_class, int length_mode);
    int  kind;
    int  roll;
    bit  four_dw;
    bit  digest;
    roll    = random_range(stream, 0, 99);
    four_dw = random_range(stream, 0, 1);
    digest  = random_range(stream, 0, 7) == 0;
    case (tlp_class)
      2'd1: kind = roll < 50 ? 2 : (roll < 65 ? 3 : (roll < 75 ? 4 : 5));
      2'd2: kind = roll < 70 ? 6 : 7;
      default: kind = roll < 92 ? 0 : 1;
    endcase
    if (kind == 5)
      return make_tlp(stream, port, tlp_class, kind, random_range(stream, 1, 2), four_dw, digest, 0);
    if (kind == 2)
      return make_tlp(stream, port, tlp_class, kind, pick_length(stream, 1), four_dw, digest, 0);
    return make_tlp(stream, port, tlp_class, kind, pick_length(stream, length_mode), four_dw, digest,
                    random_range(stream, 0, 15) == 0);
  endfunction

endpackage
