// Egress port model: takes flits, keeps wholly accepted TLPs, returns credits
`timescale 1ns/1ps
module lfu_egress_port
  import lfu_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link,
  input  logic         valid,
  input  logic [127:0] data,
  input  logic         sop,
  input  logic         eop,
  input  logic [1:0]   tlp_class,
  output logic         ready,
  output logic         upd_valid,
  output logic [3:0]   upd_kind,
  output logic [11:0]  upd_value
);

  typedef struct {
    longint due;
    int     header_type;
    int     cost_header;
    int     cost_data;
    int     seq;
  } release_t;

  // running totals of the link partner, never reset with the unit
  int       consumed [6];
  int       limit    [6];
  int       next_seq;
  int       acked;
  bit       dirty    [6];
  bit       ack_dirty;
  release_t releases [$];

  // TLP coming in
  bit       partial;
  int       part_type;
  int       part_header;
  int       part_data;

  // reload after a core reset
  int       reload   [$];
  longint   reload_at;
  bit       reset_seen;
  longint   cycle;
  int       next_dirty;
  bit       started;
  bit       reload_shown;

  function automatic int mask(int credit_type);
    return credit_type % 2 == 1 ? 12'hFFF : 12'h0FF;
  endfunction

  function automatic int cost_data_of(logic [31:0] dw0);
    int length;
    if (!dw0[30])
      return 0;
    length = dw0[9:0] == 0 ? 1024 : int'(dw0[9:0]);
    return (length + 3) / 4;
  endfunction

  // limits as the port advertises them after its own start
  function automatic void start_limits();
    for (int i = 0; i < 6; i++) begin
      if (port_infinite[PORT])
        limit[i] = (consumed[i] + (i % 2 == 1 ? 2000 : 100)) & mask(i);
      else
        limit[i] = (consumed[i] + port_initial[PORT][i]) & mask(i);
      dirty[i] = 1;
    end
  endfunction

  function automatic void schedule_reload();
    int order [$];
    for (int i = 0; i < 6; i++) begin
      order.push_back(8 + i);
      order.push_back(i);
    end
    order.push_back(14);
    order.push_back(6);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(STREAM_PORT + PORT, 0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    reload = order;
    reload.push_back(15);
    if (!started)
      start_limits();
    started = 1;

    // With nothing consumed or sent, the values the reset cleared are already
    // right, so the sync update can go first and the limits follow it.
    if (port_quick_sync[PORT]) begin
      for (int i = 0; i < 6; i++)
        if (consumed[i] != 0)
          fail($sformatf("port %0d: quick sync asked for with consumed counts set", PORT));
      if (next_seq != 0)
        fail($sformatf("port %0d: quick sync asked for after TLPs were sent", PORT));
      reload = '{15};
      for (int i = 0; i < 6; i++)
        dirty[i] = 1;
      ack_dirty = 1;
    end
  endfunction

  initial begin
    for (int i = 0; i < 6; i++) begin
      consumed[i] = 0;
      limit[i] = 0;
      dirty[i] = 0;
    end
    next_seq = 0;
    acked = 0;
    ack_dirty = 0;
    partial = 0;
    reset_seen = 0;
    cycle = 0;
    next_dirty = 0;
    started = 0;
    reload_shown = 0;
    reload_at = -1;
    ready = 0;
    upd_valid = 0;
    upd_kind = 0;
    upd_value = 0;
  end

  always @(posedge clk) begin
    bit sent;
    cycle++;

    // flits taken at this edge
    if (valid && ready) begin
      port_flits[PORT]++;
      if (sop) begin
        // a start flit while a TLP is open: that one was cut and is dropped
        if (partial)
          port_discarded[PORT]++;
        partial     = 1;
        part_type   = tlp_class == 2'd1 ? 2 : (tlp_class == 2'd2 ? 4 : 0);
        part_header = 1;
        part_data   = cost_data_of(data[31:0]);
      end
      if (eop && partial) begin
        release_t entry;
        consumed[part_type]     = (consumed[part_type] + part_header) & 8'hFF;
        consumed[part_type + 1] = (consumed[part_type + 1] + part_data) & 12'hFFF;
        entry.due         = cycle + port_return_delay[PORT] + random_range(STREAM_PORT + PORT, 0, 3);
        entry.header_type = part_type;
        entry.cost_header = part_header;
        entry.cost_data   = part_data;
        entry.seq         = next_seq;
        releases.push_back(entry);
        next_seq = (next_seq + 1) & 12'hFFF;
        for (int i = 0; i < 6; i++)
          port_consumed_view[PORT][i] = consumed[i];
        port_seq_view[PORT] = next_seq;
        port_taken[PORT]++;
        partial = 0;
      end
    end

    // credits and acknowledges come back after the partner has used the TLP
    while (releases.size() > 0 && releases[0].due <= cycle) begin
      release_t entry;
      entry = releases.pop_front();
      if (port_infinite[PORT]) begin
        limit[entry.header_type]     = (consumed[entry.header_type] + 100) & 8'hFF;
        limit[entry.header_type + 1] = (consumed[entry.header_type + 1] + 2000) & 12'hFFF;
      end else if (entry.header_type != 2 || port_return_np[PORT]) begin
        limit[entry.header_type] = (limit[entry.header_type] + entry.cost_header) & 8'hFF;
        limit[entry.header_type + 1] =
          (limit[entry.header_type + 1] + entry.cost_data) & 12'hFFF;
      end
      dirty[entry.header_type] = 1;
      dirty[entry.header_type + 1] = 1;
      acked = entry.seq;
      ack_dirty = 1;
    end

    // grants that a test asks for, such as a limit raised during a freeze
    for (int i = 0; i < 6; i++)
      if (port_grant[PORT][i] != 0) begin
        limit[i] = (limit[i] + port_grant[PORT][i]) & mask(i);
        port_grant[PORT][i] = 0;
        dirty[i] = 1;
      end

    // the reload update on the wires was taken at this edge if the unit is out of reset
    if (reload_shown && upd_valid && rst_n) begin
      if (reload.size() > 0 && reload[0] == int'(upd_kind)) begin
        if (reload[0] == 15)
          port_synced_view[PORT] = 1;
        void'(reload.pop_front());
      end
    end
    reload_shown = 0;

    // a core reset of the unit: reload once it is over, or hold the first
    // reload update on the wires through the reset
    if (!rst_n) begin
      if (!reset_seen) begin
        reset_seen = 1;
        port_synced_view[PORT] = 0;
        for (int i = 0; i < 6; i++)
          dirty[i] = 0;
        ack_dirty = 0;
        schedule_reload();
        reload_at = port_upd_in_reset[PORT] ? 0 : -1;
      end
    end else if (reset_seen) begin
      reset_seen = 0;
      if (reload_at < 0)
        reload_at = cycle + port_sync_delay[PORT];
    end

    // one update per cycle
    sent = 0;
    if (reload.size() > 0 && reload_at >= 0 && cycle >= reload_at &&
        (rst_n || port_upd_in_reset[PORT])) begin
      int kind;
      int value;
      kind = reload[0];
      case (kind)
        8, 9, 10, 11, 12, 13: value = consumed[kind - 8];
        14: value = next_seq;
        6: value = acked;
        15: value = 0;
        default: value = limit[kind];
      endcase
      upd_valid <= 1;
      upd_kind  <= 4'(kind);
      upd_value <= 12'(value);
      reload_shown = 1;
      sent = 1;
    end else if (!rst_n) begin
      sent = 0;
    end else if (port_synced_view[PORT] && random_range(STREAM_PORT + PORT, 0, 99) < port_noise_pct[PORT]) begin
      // reserved kind, or reload kinds that a synced unit must ignore
      int kind;
      kind = random_range(STREAM_PORT + PORT, 0, 1) ? 7 : random_range(STREAM_PORT + PORT, 8, 14);
      upd_valid <= 1;
      upd_kind  <= 4'(kind);
      upd_value <= 12'(random_word(STREAM_PORT + PORT));
      sent = 1;
    end else begin
      for (int k = 0; k < 6 && !sent; k++) begin
        int i;
        i = (next_dirty + k) % 6;
        if (dirty[i]) begin
          dirty[i] = 0;
          next_dirty = i + 1;
          upd_valid <= 1;
          upd_kind  <= 4'(i);
          upd_value <= 12'(limit[i]);
          sent = 1;
        end
      end
      if (!sent && ack_dirty) begin
        ack_dirty = 0;
        upd_valid <= 1;
        upd_kind  <= 4'd6;
        upd_value <= 12'(acked);
        sent = 1;
      end
    end
    if (!sent) begin
      upd_valid <= 0;
      upd_kind  <= 4'(random_word(STREAM_PORT + PORT));
      upd_value <= 12'(random_word(STREAM_PORT + PORT));
    end

    // ready pattern
    if (port_ready_script[PORT].size() > 0)
      ready <= port_ready_script[PORT].pop_front();
    else if (port_ready_force_low[PORT] || (port_ready_down_low[PORT] && !link))
      ready <= 0;
    else
      ready <= random_range(STREAM_PORT + PORT, 0, 99) < port_ready_pct[PORT];
  end

endmodule
