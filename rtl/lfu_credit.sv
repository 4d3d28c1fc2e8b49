// Flow-control credits and sequence numbers
//
// Limits follow the port's updates in every state, and consumed counts and the
// next transmit sequence advance when a TLP is wholly accepted. The issued
// counts add the cost of TLPs that have started toward the port but are not yet
// accepted, and the start check runs against them: a registered "plenty" flag
// per credit type passes any TLP at full rate, and a registered exact check of
// the waiting start flit covers the case where credits run low.
//
// The updates and the acceptances come from input pins late in the cycle, so
// each is first caught in a register and applied one edge later. The registers
// below therefore lag by one event, and every reader uses the "now" values,
// which add the pending event back from registers alone.
module lfu_credit (
  input  logic             clk,
  input  logic             rst_n,

  // updates from the port
  input  logic             upd_valid,
  input  logic [3:0]       upd_kind,
  input  logic [11:0]      upd_value,

  // egress
  input  logic             egress_active,
  input  logic [1:0]       source_class,
  input  logic             check_valid,
  input  logic [8:0]       check_cost,
  output logic             start_ok,
  input  logic             issue_valid,
  input  logic [8:0]       issue_cost,
  input  logic             accept_armed,
  input  logic             accept_valid,
  input  logic [1:0]       accept_class,
  input  logic [8:0]       accept_cost,

  // resume
  input  logic             resume,
  input  logic             snap_loading,
  input  logic [2:0][7:0]  snap_consumed_header,
  input  logic [2:0][11:0] snap_consumed_data,
  input  logic [11:0]      snap_next_seq,

  // non-posted reservation
  input  logic             new_np_start,
  input  logic             new_has_data,
  input  logic [9:0]       new_length,
  input  logic             abort_np_release,
  input  logic [8:0]       abort_np_cost,
  output logic [7:0]       nph_avail,
  output logic [11:0]      npd_avail,

  // state, and values for the snapshot
  output logic             synced,
  output logic [2:0][7:0]  limit_header_next,
  output logic [2:0][11:0] limit_data_next,
  output logic [11:0]      ack_seq_next,
  output logic [2:0][7:0]  consumed_header_now,
  output logic [2:0][11:0] consumed_data_now,
  output logic [11:0]      next_seq_now
);

  localparam int NP = 1;

  // credit type of a class: posted (and reserved), non-posted, completion
  function automatic logic [1:0] credit_type(input logic [1:0] tlp_class);
    case (tlp_class)
      2'd1:    return 2'd1;
      2'd2:    return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  logic [2:0][7:0]  limit_header;
  logic [2:0][11:0] limit_data;
  logic [2:0][7:0]  consumed_header;
  logic [2:0][11:0] consumed_data;
  logic [2:0][7:0]  issued_header;
  logic [2:0][11:0] issued_data;
  logic [11:0]      next_seq;
  logic [11:0]      ack_seq;
  logic             synced_reg;
  logic [2:0]       plenty;
  logic             precise_ok;
  logic [1:0]       accept_type;
  logic [1:0]       source_type;
  logic [2:0]       accept_this;

  assign accept_type = credit_type(accept_class);
  assign source_type = credit_type(source_class);

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      accept_this[t] = accept_valid & (accept_type == 2'(t));
    end
  end

  // update and acceptance registers
  logic [15:0] update_hit_next;
  logic [15:0] update_hit;
  logic [11:0] update_value;
  logic [2:0]  accepted;
  logic [8:0]  accepted_cost;

  assign update_hit_next = upd_valid ? (16'd1 << upd_kind) : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_hit    <= '0;
      update_value  <= '0;
      accepted      <= '0;
      accepted_cost <= '0;
    end else begin
      update_hit    <= update_hit_next;
      update_value  <= upd_value;
      accepted      <= accept_this;
      accepted_cost <= accept_cost;
    end
  end

  // live values; loads of consumed counts and sequence come only while unsynced
  logic [2:0][7:0]  limit_header_now;
  logic [2:0][11:0] limit_data_now;
  logic [11:0]      ack_seq_now;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      logic load_header;
      logic load_data;

      load_header = update_hit[8 + 2 * t] & !synced_reg;
      load_data   = update_hit[9 + 2 * t] & !synced_reg;

      limit_header_now[t] = update_hit[2 * t] ? update_value[7:0] : limit_header[t];
      limit_data_now[t]   = update_hit[2 * t + 1] ? update_value : limit_data[t];

      if (load_header) begin
        consumed_header_now[t] = update_value[7:0];
      end else begin
        consumed_header_now[t] = consumed_header[t] + {7'd0, accepted[t]};
      end
      if (load_data) begin
        consumed_data_now[t] = update_value;
      end else begin
        consumed_data_now[t] = consumed_data[t] + (accepted[t] ? {3'd0, accepted_cost} : 12'd0);
      end
    end
  end

  always_comb begin
    if (update_hit[14] && !synced_reg) begin
      next_seq_now = update_value;
    end else begin
      next_seq_now = next_seq + {11'd0, |accepted};
    end
  end

  assign ack_seq_now = update_hit[6] ? update_value : ack_seq;
  assign synced      = synced_reg | update_hit[15];

  // The snapshot's limit bank loads on the freeze edge and must include an
  // update taken on that edge, so it reads the pins through the decoder.
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      limit_header_next[t] = update_hit_next[2 * t] ? upd_value[7:0] : limit_header_now[t];
      limit_data_next[t]   = update_hit_next[2 * t + 1] ? upd_value : limit_data_now[t];
    end
  end

  assign ack_seq_next = update_hit_next[6] ? upd_value : ack_seq_now;

  // A resume in the cycle after the freeze edge, while the snapshot is still
  // loading the live values, keeps them.
  logic restore;

  assign restore = resume & !snap_loading;

  // next state
  // A TLP cut by a freeze gives its credits back, since issued counts are set
  // to the consumed counts while egress is stopped. They follow one edge late,
  // which the stopped egress never sees.
  logic [2:0][7:0]  consumed_header_next;
  logic [2:0][11:0] consumed_data_next;
  logic [2:0][7:0]  issued_header_next;
  logic [2:0][11:0] issued_data_next;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      logic issue_this;

      issue_this = issue_valid && (source_type == 2'(t));

      consumed_header_next[t] = restore ? snap_consumed_header[t] : consumed_header_now[t];
      consumed_data_next[t]   = restore ? snap_consumed_data[t] : consumed_data_now[t];

      if (!egress_active) begin
        issued_header_next[t] = consumed_header_next[t];
        issued_data_next[t]   = consumed_data_next[t];
      end else if (issue_this) begin
        issued_header_next[t] = issued_header[t] + 8'd1;
        issued_data_next[t]   = issued_data[t] + {3'd0, issue_cost};
      end else begin
        issued_header_next[t] = issued_header[t];
        issued_data_next[t]   = issued_data[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_header    <= '0;
      limit_data      <= '0;
      consumed_header <= '0;
      consumed_data   <= '0;
      issued_header   <= '0;
      issued_data     <= '0;
      next_seq        <= '0;
      ack_seq         <= '0;
      synced_reg      <= 1'b0;
    end else begin
      limit_header    <= limit_header_now;
      limit_data      <= limit_data_now;
      consumed_header <= consumed_header_next;
      consumed_data   <= consumed_data_next;
      issued_header   <= issued_header_next;
      issued_data     <= issued_data_next;
      next_seq        <= restore ? snap_next_seq : next_seq_now;
      ack_seq         <= ack_seq_now;
      synced_reg      <= synced;
    end
  end

  // start check
  // Plenty leaves room for two maximum TLPs, because the flag is one edge old
  // when used and one more TLP may have started in between.
  logic [7:0]  fit_header;
  logic [11:0] fit_data;
  logic        fits;

  assign fit_header = limit_header_now[source_type] - issued_header[source_type] - 8'd1;
  assign fit_data   = limit_data_now[source_type] - issued_data[source_type] - {3'd0, check_cost};
  assign fits       = (fit_header < 8'd128) & (fit_data < 12'd2048);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plenty     <= '0;
      precise_ok <= 1'b0;
    end else begin
      for (int t = 0; t < 3; t++) begin
        logic [7:0]  margin_header;
        logic [11:0] margin_data;
        margin_header = limit_header_now[t] - issued_header[t] - 8'd2;
        margin_data   = limit_data_now[t] - issued_data[t] - 12'd512;
        plenty[t] <= (margin_header < 8'd128) & (margin_data < 12'd2048);
      end
      precise_ok <= check_valid & fits;
    end
  end

  assign start_ok = plenty[source_type] | precise_ok;

  // non-posted reservation
  logic [8:0]  new_quarters;
  logic        new_round_up;
  logic [7:0]  new_header_cost;
  logic [11:0] new_data_cost;
  logic [7:0]  np_held_header;
  logic [11:0] np_held_data;
  logic        abort_released;
  logic        released;
  logic [8:0]  released_cost;
  logic [7:0]  np_consumed_header;
  logic [11:0] np_consumed_data;
  logic [7:0]  header_room;
  logic [11:0] data_room;

  assign new_quarters    = (new_length == 10'd0) ? 9'd256 : {1'b0, new_length[9:2]};
  assign new_round_up    = |new_length[1:0];
  assign new_header_cost = {7'd0, new_np_start};
  assign new_data_cost   = (new_np_start && new_has_data)
                         ? {3'd0, new_quarters} + {11'd0, new_round_up} : 12'd0;

  assign released = accepted[NP] | abort_released;

  // An acceptance moves its cost from held to consumed and leaves the room as
  // it was, so the room takes the consumed counts without the acceptance still
  // pending and adds back only a release by an abort.
  assign np_consumed_header = (update_hit[8 + 2 * NP] && !synced_reg) ? update_value[7:0]
                                                                       : consumed_header[NP];
  assign np_consumed_data   = (update_hit[9 + 2 * NP] && !synced_reg) ? update_value
                                                                       : consumed_data[NP];

  assign header_room = limit_header_now[NP] - np_consumed_header - np_held_header
                     - new_header_cost + {7'd0, abort_released};
  assign data_room   = limit_data_now[NP] - np_consumed_data - np_held_data
                     - new_data_cost + (abort_released ? {3'd0, released_cost} : 12'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_released <= 1'b0;
      released_cost  <= '0;
      np_held_header <= '0;
      np_held_data   <= '0;
      nph_avail      <= '0;
      npd_avail      <= '0;
    end else begin
      abort_released <= abort_np_release;
      released_cost  <= accept_armed ? accept_cost : abort_np_cost;
      np_held_header <= np_held_header + new_header_cost - {7'd0, released};
      np_held_data   <= np_held_data + new_data_cost - (released ? {3'd0, released_cost} : 12'd0);
      nph_avail      <= (header_room < 8'd128) ? header_room : 8'd0;
      npd_avail      <= (data_room < 12'd2048) ? data_room : 12'd0;
    end
  end

endmodule
