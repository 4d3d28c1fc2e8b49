// Flow-control credits and sequence numbers
//
// Limits follow the port's updates in every state, and consumed counts and the
// next transmit sequence advance when a TLP is wholly accepted. The issued
// counts add the cost of TLPs that have started toward the port but are not yet
// accepted, and the start check runs against them: a registered "plenty" flag
// per credit type passes any TLP at full rate, and a registered exact check of
// the waiting start flit covers the case where credits run low.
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
  input  logic             accept_valid,
  input  logic [1:0]       accept_class,
  input  logic [8:0]       accept_cost,

  // resume
  input  logic             resume,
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

  // state, and next-state values for the snapshot
  output logic             synced,
  output logic [2:0][7:0]  limit_header_next,
  output logic [2:0][11:0] limit_data_next,
  output logic [2:0][7:0]  consumed_header_next,
  output logic [2:0][11:0] consumed_data_next,
  output logic [11:0]      next_seq_next,
  output logic [11:0]      ack_seq_next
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
  logic [2:0][7:0]  issued_header_next;
  logic [2:0][11:0] issued_data_next;
  logic [11:0]      next_seq;
  logic [11:0]      ack_seq;
  logic [2:0]       plenty;
  logic             precise_ok;
  logic [1:0]       accept_type;
  logic [1:0]       source_type;

  assign accept_type = credit_type(accept_class);
  assign source_type = credit_type(source_class);

  // next-state values
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      logic accept_this;
      logic issue_this;
      logic load_header;
      logic load_data;

      accept_this = accept_valid && (accept_type == 2'(t));
      issue_this  = issue_valid && (source_type == 2'(t));
      load_header = !synced && upd_valid && (upd_kind == 4'(8 + 2 * t));
      load_data   = !synced && upd_valid && (upd_kind == 4'(9 + 2 * t));

      limit_header_next[t] = (upd_valid && upd_kind == 4'(2 * t)) ? upd_value[7:0] : limit_header[t];
      limit_data_next[t]   = (upd_valid && upd_kind == 4'(2 * t + 1)) ? upd_value : limit_data[t];

      if (resume) begin
        consumed_header_next[t] = snap_consumed_header[t];
        consumed_data_next[t]   = snap_consumed_data[t];
      end else if (load_header || load_data) begin
        consumed_header_next[t] = load_header ? upd_value[7:0] : consumed_header[t];
        consumed_data_next[t]   = load_data ? upd_value : consumed_data[t];
      end else begin
        consumed_header_next[t] = accept_this ? consumed_header[t] + 8'd1 : consumed_header[t];
        consumed_data_next[t]   = accept_this ? consumed_data[t] + {3'd0, accept_cost} : consumed_data[t];
      end

      // TLPs cut by a freeze give their credits back
      if (egress_active) begin
        issued_header_next[t] = issue_this ? issued_header[t] + 8'd1 : issued_header[t];
        issued_data_next[t]   = issue_this ? issued_data[t] + {3'd0, issue_cost} : issued_data[t];
      end else begin
        issued_header_next[t] = consumed_header_next[t];
        issued_data_next[t]   = consumed_data_next[t];
      end
    end
  end

  always_comb begin
    if (resume) begin
      next_seq_next = snap_next_seq;
    end else if (!synced && upd_valid && upd_kind == 4'd14) begin
      next_seq_next = upd_value;
    end else begin
      next_seq_next = next_seq + {11'd0, accept_valid};
    end
  end

  assign ack_seq_next = (upd_valid && upd_kind == 4'd6) ? upd_value : ack_seq;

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
      synced          <= 1'b0;
    end else begin
      limit_header    <= limit_header_next;
      limit_data      <= limit_data_next;
      consumed_header <= consumed_header_next;
      consumed_data   <= consumed_data_next;
      issued_header   <= issued_header_next;
      issued_data     <= issued_data_next;
      next_seq        <= next_seq_next;
      ack_seq         <= ack_seq_next;
      if (upd_valid && upd_kind == 4'd15) begin
        synced <= 1'b1;
      end
    end
  end

  // start check
  // Plenty leaves room for two maximum TLPs, because the flag is one edge old
  // when used and one more TLP may have started in between.
  logic [7:0]  fit_header;
  logic [11:0] fit_data;
  logic        fits;

  assign fit_header = limit_header[source_type] - issued_header[source_type] - 8'd1;
  assign fit_data   = limit_data[source_type] - issued_data[source_type] - {3'd0, check_cost};
  assign fits       = (fit_header < 8'd128) & (fit_data < 12'd2048);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plenty     <= '0;
      precise_ok <= 1'b0;
    end else begin
      for (int t = 0; t < 3; t++) begin
        logic [7:0]  margin_header;
        logic [11:0] margin_data;
        margin_header = limit_header[t] - issued_header[t] - 8'd2;
        margin_data   = limit_data[t] - issued_data[t] - 12'd512;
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
  logic        release_np;
  logic [8:0]  release_cost;
  logic [7:0]  header_room;
  logic [11:0] data_room;

  assign new_quarters    = (new_length == 10'd0) ? 9'd256 : {1'b0, new_length[9:2]};
  assign new_round_up    = |new_length[1:0];
  assign new_header_cost = {7'd0, new_np_start};
  assign new_data_cost   = (new_np_start && new_has_data)
                         ? {3'd0, new_quarters} + {11'd0, new_round_up} : 12'd0;

  assign release_np   = (accept_valid && accept_type == 2'(NP)) || abort_np_release;
  assign release_cost = accept_valid ? accept_cost : abort_np_cost;

  assign header_room = limit_header[NP] - consumed_header[NP] - np_held_header - new_header_cost;
  assign data_room   = limit_data[NP] - consumed_data[NP] - np_held_data - new_data_cost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      np_held_header <= '0;
      np_held_data   <= '0;
      nph_avail      <= '0;
      npd_avail      <= '0;
    end else begin
      np_held_header <= np_held_header + new_header_cost - {7'd0, release_np};
      np_held_data   <= np_held_data + new_data_cost - (release_np ? {3'd0, release_cost} : 12'd0);
      nph_avail      <= (header_room < 8'd128) ? header_room : 8'd0;
      npd_avail      <= (data_room < 12'd2048) ? data_room : 12'd0;
    end
  end

endmodule
