// Crossbar model of one port: sends TLPs and keeps the non-posted reservation rule
`timescale 1ns/1ps
module lfu_xbar_driver
  import lfu_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  output logic         valid,
  output logic [127:0] data,
  output logic         sop,
  output logic         eop,
  output logic [1:0]   tlp_class,
  output logic [1:0]   last_dw,
  output logic         poison,
  input  logic         ready,
  input  logic [7:0]   nph_avail,
  input  logic [11:0]  npd_avail
);

  tlp_t        current;
  bit          have;
  int          index;
  bit          presenting;
  int          idle;

  // non-posted start flits presented in the last two cycles
  int unsigned recent_serial [2];
  int          recent_header [2];
  int          recent_data   [2];

  function automatic int np_data_cost(tlp_t tlp);
    int length;
    if (!tlp.header[30])
      return 0;
    length = tlp.header[9:0] == 0 ? 1024 : int'(tlp.header[9:0]);
    return (length + 3) / 4;
  endfunction

  function automatic bit np_fits(tlp_t tlp);
    int room_header;
    int room_data;
    room_header = int'(nph_avail) - recent_header[0] - recent_header[1];
    room_data   = int'(npd_avail) - recent_data[0] - recent_data[1];
    return room_header >= 1 && room_data >= np_data_cost(tlp);
  endfunction

  function automatic logic [1:0] pick_class();
    int roll;
    roll = random_range(STREAM_XBAR + PORT, 0, 99);
    if (roll < xbar_np_pct[PORT])
      return 2'd1;
    if (roll < xbar_np_pct[PORT] + xbar_cpl_pct[PORT])
      return 2'd2;
    return random_range(STREAM_XBAR + PORT, 0, 19) == 0 ? 2'd3 : 2'd0;
  endfunction

  initial begin
    valid = 0;
    data  = '0;
    sop   = 0;
    eop   = 0;
    tlp_class = 0;
    last_dw = 0;
    poison = 0;
    have = 0;
    presenting = 0;
    idle = 0;
    recent_serial = '{default: 32'hFFFF_FFFF};
    recent_header = '{default: 0};
    recent_data   = '{default: 0};
  end

  always @(posedge clk) begin
    bit present;

    // the flit on the wires was taken at this edge
    if (valid && ready) begin
      index++;
      presenting = 0;
      if (index == current.flits) begin
        have = 0;
        if (xbar_tlp_gap[PORT] > 0)
          idle = random_range(STREAM_XBAR + PORT, 1, xbar_tlp_gap[PORT]);
      end
    end

    // non-posted start flits seen during the cycle that just ended
    recent_serial[1] = recent_serial[0];
    recent_header[1] = recent_header[0];
    recent_data[1]   = recent_data[0];
    recent_header[0] = 0;
    recent_data[0]   = 0;
    recent_serial[0] = 32'hFFFF_FFFF;
    if (valid && sop && tlp_class == 2'd1) begin
      recent_serial[0] = current.serial;
      if (recent_serial[1] != current.serial) begin
        recent_header[0] = 1;
        recent_data[0]   = np_data_cost(current);
      end
    end

    // next TLP
    if (!have && idle > 0) begin
      idle--;
    end else if (!have) begin
      if (xbar_todo[PORT].size() > 0) begin
        if (xbar_todo[PORT][0].tlp_class != 2'd1 || np_fits(xbar_todo[PORT][0]) ||
            xbar_break_np[PORT]) begin
          current = xbar_todo[PORT].pop_front();
          have = 1;
          index = 0;
        end
      end else if (xbar_auto[PORT] && random_range(STREAM_XBAR + PORT, 0, 99) >= xbar_gap_pct[PORT]) begin
        logic [1:0] choice;
        choice = xbar_posted_dw[PORT] > 0 ? 2'd0 : pick_class();
        if (xbar_posted_dw[PORT] > 0)
          current = make_tlp(STREAM_XBAR + PORT, PORT, 2'd0, 0, xbar_posted_dw[PORT], 0, 0, 0);
        else
          current = random_tlp(STREAM_XBAR + PORT, PORT, choice, xbar_length[PORT]);
        if (choice == 2'd1 && !np_fits(current) && !xbar_break_np[PORT])
          current = random_tlp(STREAM_XBAR + PORT, PORT, random_range(STREAM_XBAR + PORT, 0, 1) ? 2'd0 : 2'd2, xbar_length[PORT]);
        if (xbar_decoy_pct[PORT] > 0)
          current.decoy = random_range(STREAM_XBAR + PORT, 0, 99) < xbar_decoy_pct[PORT];
        have = 1;
        index = 0;
      end
    end
    xbar_busy[PORT] = have;

    // hold a presented flit; otherwise maybe leave a gap
    present = have && (presenting || index == 0 || random_range(STREAM_XBAR + PORT, 0, 99) >= xbar_gap_pct[PORT]);
    if (present) begin
      presenting = 1;
      valid     <= 1;
      data      <= flit_data(current, index);
      sop       <= index == 0;
      eop       <= index == current.flits - 1;
      tlp_class <= index == 0 ? current.tlp_class : 2'(random_word(STREAM_XBAR + PORT));
      poison    <= index == 0 ? current.poison : 1'(random_word(STREAM_XBAR + PORT));
      last_dw   <= index == current.flits - 1 ? current.last_dw : 2'(random_word(STREAM_XBAR + PORT));
    end else begin
      valid     <= 0;
      data      <= {4{random_word(STREAM_XBAR + PORT)}};
      sop       <= 1'(random_word(STREAM_XBAR + PORT));
      eop       <= 1'(random_word(STREAM_XBAR + PORT));
      tlp_class <= 2'(random_word(STREAM_XBAR + PORT));
      poison    <= 1'(random_word(STREAM_XBAR + PORT));
      last_dw   <= 2'(random_word(STREAM_XBAR + PORT));
    end
  end

endmodule
