// Port slice: ingress, hold queue, index, credits, snapshot, control, egress
module lfu_port #(
  parameter int INDEX_SLOTS = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // crossbar TLPs in
  input  logic         xbar_valid,
  input  logic [127:0] xbar_data,
  input  logic         xbar_sop,
  input  logic         xbar_eop,
  input  logic [1:0]   xbar_class,
  input  logic [1:0]   xbar_last_dw,
  input  logic         xbar_poison,
  output logic         xbar_ready,
  output logic [7:0]   xbar_nph_avail,
  output logic [11:0]  xbar_npd_avail,

  // TLPs out
  output logic         egr_valid,
  output logic [127:0] egr_data,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [1:0]   egr_class,
  output logic [1:0]   egr_last_dw,
  output logic         egr_poison,
  input  logic         egr_ready,

  // credit and sequence updates, link status
  input  logic         upd_valid,
  input  logic [3:0]   upd_kind,
  input  logic [11:0]  upd_value,
  input  logic         link_up,
  output logic         link_up_sync,

  // configuration
  input  logic         cfg_freeze_enable,
  input  logic [15:0]  cfg_timeout,
  input  logic         cfg_scale,
  input  logic [15:0]  cfg_completer_id,

  // UR completions
  output logic         cpl_valid,
  output logic [127:0] cpl_data,
  input  logic         cpl_ready,

  // register read-back and counter clear
  input  logic [4:0]   rb_word,
  output logic [31:0]  rb_data,
  input  logic [5:0]   counter_clear
);

  // link synchroniser
  lfu_sync u_link_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (link_up),
    .sync_out (link_up_sync)
  );

  // port controller
  logic [2:0] state;
  logic       run_mode;
  logic       replay_mode;
  logic       abort_mode;
  logic       freeze;
  logic       resume;
  logic       cursor_restart;
  logic       replay_start;
  logic       snapshot_valid;
  logic       hold_arrivals;
  logic       walk_read;
  logic       walk_ur_load;
  logic       walk_release;
  logic       walk_advance;
  logic       walk_drop;
  logic       freeze_event;
  logic       timeout_event;

  // ingress
  logic         consume;
  logic         flit_valid;
  logic [127:0] flit_data;
  logic         flit_sop;
  logic         flit_eop;
  logic [1:0]   flit_class;
  logic [1:0]   flit_last_dw;
  logic         flit_poison;
  logic [8:0]   flit_cost;
  logic         new_np_start;
  logic         new_has_data;
  logic [9:0]   new_length;

  // index
  logic [9:0] head_ptr;
  logic [9:0] tail_ptr;
  logic [5:0] tlps_held;
  logic [9:0] flits_held;
  logic       queue_empty;
  logic       queue_full;
  logic       slot_free;
  logic       near_full;
  logic       open_tlp;
  logic [8:0] head_ptr_next;
  logic [8:0] tail_ptr_next;
  logic [5:0] tlps_held_next;
  logic       cursor_valid;
  logic       cursor_open;
  logic [8:0] cursor_end;
  logic [1:0] cursor_class;
  logic [1:0] cursor_last_dw;
  logic       cursor_poison;
  logic [8:0] cursor_cost;

  // hold queue
  logic         reader_idle;
  logic         single_issued;
  logic         head_valid;
  logic [127:0] head_data;
  logic [8:0]   head_addr;

  // egress
  logic       bypass_ready;
  logic       replay_take;
  logic       cursor_advance;
  logic [1:0] source_class;
  logic       check_valid;
  logic [8:0] check_cost;
  logic       issue_valid;
  logic [8:0] issue_cost;
  logic       accept_armed;
  logic       accept_valid;
  logic       accept_replayed;
  logic [1:0] accept_class;
  logic [8:0] accept_cost;

  // credit
  logic             start_ok;
  logic             synced;
  logic [2:0][7:0]  limit_header_next;
  logic [2:0][11:0] limit_data_next;
  logic [11:0]      ack_seq_next;
  logic [2:0][7:0]  consumed_header_now;
  logic [2:0][11:0] consumed_data_now;
  logic [11:0]      next_seq_now;

  // snapshot
  logic [2:0][7:0]  snap_limit_header;
  logic [2:0][11:0] snap_limit_data;
  logic [2:0][7:0]  snap_consumed_header;
  logic [2:0][11:0] snap_consumed_data;
  logic [11:0]      snap_next_seq;
  logic [11:0]      snap_ack_seq;
  logic [8:0]       snap_head_ptr;
  logic [8:0]       snap_tail_ptr;
  logic [5:0]       snap_tlps_held;
  logic             snap_loading;

  // completions and counters
  logic             cpl_done;
  logic [8:0]       cpl_cost;
  logic [5:0][31:0] count;

  lfu_port_ctrl u_port_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .link_up_sync      (link_up_sync),
    .cfg_freeze_enable (cfg_freeze_enable),
    .cfg_timeout       (cfg_timeout),
    .cfg_scale         (cfg_scale),
    .synced            (synced),
    .queue_empty       (queue_empty),
    .open_tlp          (open_tlp),
    .ingress_pending   (flit_valid),
    .reader_idle       (reader_idle),
    .start_taken       (consume & flit_sop),
    .head_ptr          (head_ptr),
    .tail_ptr          (tail_ptr),
    .replay_accept     (accept_valid & accept_replayed),
    .cursor_valid      (cursor_valid),
    .cursor_open       (cursor_open),
    .cursor_class      (cursor_class),
    .read_issued       (single_issued),
    .read_data_valid   (head_valid),
    .cpl_valid         (cpl_valid),
    .cpl_done          (cpl_done),
    .state             (state),
    .run_mode          (run_mode),
    .replay_mode       (replay_mode),
    .abort_mode        (abort_mode),
    .freeze            (freeze),
    .resume            (resume),
    .cursor_restart    (cursor_restart),
    .replay_start      (replay_start),
    .snapshot_valid    (snapshot_valid),
    .hold_arrivals     (hold_arrivals),
    .walk_read         (walk_read),
    .walk_ur_load      (walk_ur_load),
    .walk_release      (walk_release),
    .walk_advance      (walk_advance),
    .walk_drop         (walk_drop),
    .freeze_event      (freeze_event),
    .timeout_event     (timeout_event)
  );

  lfu_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .xbar_valid    (xbar_valid),
    .xbar_data     (xbar_data),
    .xbar_sop      (xbar_sop),
    .xbar_eop      (xbar_eop),
    .xbar_class    (xbar_class),
    .xbar_last_dw  (xbar_last_dw),
    .xbar_poison   (xbar_poison),
    .xbar_ready    (xbar_ready),
    .synced        (synced),
    .near_full     (near_full),
    .queue_full    (queue_full),
    .slot_free     (slot_free),
    .hold_arrivals (hold_arrivals),
    .bypass_mode   (run_mode),
    .bypass_ready  (bypass_ready),
    .consume       (consume),
    .flit_valid    (flit_valid),
    .flit_data     (flit_data),
    .flit_sop      (flit_sop),
    .flit_eop      (flit_eop),
    .flit_class    (flit_class),
    .flit_last_dw  (flit_last_dw),
    .flit_poison   (flit_poison),
    .flit_cost     (flit_cost),
    .new_np_start  (new_np_start),
    .new_has_data  (new_has_data),
    .new_length    (new_length)
  );

  lfu_index #(
    .INDEX_SLOTS (INDEX_SLOTS)
  ) u_index (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .write_valid    (consume),
    .write_sop      (flit_sop),
    .write_eop      (flit_eop),
    .write_class    (flit_class),
    .write_last_dw  (flit_last_dw),
    .write_poison   (flit_poison),
    .write_cost     (flit_cost),
    .release_head   (accept_valid | walk_release),
    .head_ptr       (head_ptr),
    .tail_ptr       (tail_ptr),
    .tlps_held      (tlps_held),
    .flits_held     (flits_held),
    .queue_empty    (queue_empty),
    .queue_full     (queue_full),
    .slot_free      (slot_free),
    .near_full      (near_full),
    .open_tlp       (open_tlp),
    .head_ptr_next  (head_ptr_next),
    .tail_ptr_next  (tail_ptr_next),
    .tlps_held_next (tlps_held_next),
    .cursor_enable  (replay_mode | abort_mode),
    .cursor_restart (cursor_restart),
    .cursor_advance (cursor_advance | walk_advance),
    .cursor_valid   (cursor_valid),
    .cursor_open    (cursor_open),
    .cursor_end     (cursor_end),
    .cursor_class   (cursor_class),
    .cursor_last_dw (cursor_last_dw),
    .cursor_poison  (cursor_poison),
    .cursor_cost    (cursor_cost)
  );

  lfu_hold_queue u_hold_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write_valid    (consume),
    .write_data     (flit_data),
    .write_addr     (tail_ptr[8:0]),
    .replay_mode    (replay_mode),
    .restart        (replay_start),
    .restart_addr   (head_ptr),
    .tail_ptr       (tail_ptr),
    .flush          (freeze),
    .reader_idle    (reader_idle),
    .single_request (walk_read),
    .single_addr    (head_ptr[8:0]),
    .single_issued  (single_issued),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_addr      (head_addr),
    .drain          (replay_take | walk_ur_load)
  );

  lfu_egress u_egress (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .run_mode        (run_mode),
    .replay_mode     (replay_mode),
    .flush           (freeze),
    .bypass_load     (consume & run_mode),
    .bypass_data     (flit_data),
    .bypass_sop      (flit_sop),
    .bypass_eop      (flit_eop),
    .bypass_class    (flit_class),
    .bypass_last_dw  (flit_last_dw),
    .bypass_poison   (flit_poison),
    .bypass_cost     (flit_cost),
    .bypass_ready    (bypass_ready),
    .replay_valid    (head_valid),
    .replay_data     (head_data),
    .replay_addr     (head_addr),
    .cursor_valid    (cursor_valid),
    .cursor_open     (cursor_open),
    .cursor_end      (cursor_end),
    .cursor_class    (cursor_class),
    .cursor_last_dw  (cursor_last_dw),
    .cursor_poison   (cursor_poison),
    .cursor_cost     (cursor_cost),
    .replay_take     (replay_take),
    .cursor_advance  (cursor_advance),
    .start_ok        (start_ok),
    .source_class    (source_class),
    .check_valid     (check_valid),
    .check_cost      (check_cost),
    .issue_valid     (issue_valid),
    .issue_cost      (issue_cost),
    .accept_armed    (accept_armed),
    .accept_valid    (accept_valid),
    .accept_replayed (accept_replayed),
    .accept_class    (accept_class),
    .accept_cost     (accept_cost),
    .egr_valid       (egr_valid),
    .egr_data        (egr_data),
    .egr_sop         (egr_sop),
    .egr_eop         (egr_eop),
    .egr_class       (egr_class),
    .egr_last_dw     (egr_last_dw),
    .egr_poison      (egr_poison),
    .egr_ready       (egr_ready)
  );

  lfu_credit u_credit (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .upd_valid            (upd_valid),
    .upd_kind             (upd_kind),
    .upd_value            (upd_value),
    .egress_active        (run_mode | replay_mode),
    .source_class         (source_class),
    .check_valid          (check_valid),
    .check_cost           (check_cost),
    .start_ok             (start_ok),
    .issue_valid          (issue_valid),
    .issue_cost           (issue_cost),
    .accept_armed         (accept_armed),
    .accept_valid         (accept_valid),
    .accept_class         (accept_class),
    .accept_cost          (accept_cost),
    .resume               (resume),
    .snap_loading         (snap_loading),
    .snap_consumed_header (snap_consumed_header),
    .snap_consumed_data   (snap_consumed_data),
    .snap_next_seq        (snap_next_seq),
    .new_np_start         (new_np_start),
    .new_has_data         (new_has_data),
    .new_length           (new_length),
    .abort_np_release     (cpl_done),
    .abort_np_cost        (cpl_cost),
    .nph_avail            (xbar_nph_avail),
    .npd_avail            (xbar_npd_avail),
    .synced               (synced),
    .limit_header_next    (limit_header_next),
    .limit_data_next      (limit_data_next),
    .ack_seq_next         (ack_seq_next),
    .consumed_header_now  (consumed_header_now),
    .consumed_data_now    (consumed_data_now),
    .next_seq_now         (next_seq_now)
  );

  lfu_snapshot u_snapshot (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .load                 (freeze),
    .limit_header_next    (limit_header_next),
    .limit_data_next      (limit_data_next),
    .ack_seq_next         (ack_seq_next),
    .head_ptr_next        (head_ptr_next),
    .tail_ptr_next        (tail_ptr_next),
    .tlps_held_next       (tlps_held_next),
    .consumed_header_now  (consumed_header_now),
    .consumed_data_now    (consumed_data_now),
    .next_seq_now         (next_seq_now),
    .limit_header         (snap_limit_header),
    .limit_data           (snap_limit_data),
    .consumed_header      (snap_consumed_header),
    .consumed_data        (snap_consumed_data),
    .next_seq             (snap_next_seq),
    .ack_seq              (snap_ack_seq),
    .head_ptr             (snap_head_ptr),
    .tail_ptr             (snap_tail_ptr),
    .tlps_held            (snap_tlps_held),
    .consumed_loading     (snap_loading)
  );

  lfu_ur_gen u_ur_gen (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .load             (walk_ur_load),
    .request          (head_data),
    .request_cost     (cursor_cost),
    .cfg_completer_id (cfg_completer_id),
    .cpl_valid        (cpl_valid),
    .cpl_data         (cpl_data),
    .cpl_ready        (cpl_ready),
    .cpl_done         (cpl_done),
    .cpl_cost         (cpl_cost)
  );

  lfu_counters u_counters (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .count_event   ({accept_valid,
                     cpl_done,
                     walk_drop,
                     timeout_event,
                     accept_valid & accept_replayed,
                     freeze_event}),
    .counter_clear (counter_clear),
    .count         (count)
  );

  // register read-back
  logic [31:0] rb_select;

  always_comb begin
    case (rb_word)
      5'd2:    rb_select = {6'd0, flits_held, 2'd0, tlps_held, 2'd0,
                            synced, snapshot_valid, link_up_sync, state};
      5'd4:    rb_select = count[0];
      5'd5:    rb_select = count[1];
      5'd6:    rb_select = count[2];
      5'd7:    rb_select = count[3];
      5'd8:    rb_select = count[4];
      5'd9:    rb_select = count[5];
      5'd16:   rb_select = {4'd0, snap_limit_data[0], 8'd0, snap_limit_header[0]};
      5'd17:   rb_select = {4'd0, snap_limit_data[1], 8'd0, snap_limit_header[1]};
      5'd18:   rb_select = {4'd0, snap_limit_data[2], 8'd0, snap_limit_header[2]};
      5'd19:   rb_select = {4'd0, snap_consumed_data[0], 8'd0, snap_consumed_header[0]};
      5'd20:   rb_select = {4'd0, snap_consumed_data[1], 8'd0, snap_consumed_header[1]};
      5'd21:   rb_select = {4'd0, snap_consumed_data[2], 8'd0, snap_consumed_header[2]};
      5'd22:   rb_select = {4'd0, snap_ack_seq, 4'd0, snap_next_seq};
      5'd23:   rb_select = {snap_tlps_held, 1'b0, snap_tail_ptr, 7'd0, snap_head_ptr};
      default: rb_select = 32'd0;
    endcase
  end

  // While the consumed bank loads, its words show the live values. They are
  // selected last to keep the live adders off the long read-back mux.
  logic [31:0] rb_loading;
  logic        rb_live;

  always_comb begin
    case (rb_word[1:0])
      2'd3:    rb_loading = {4'd0, consumed_data_now[0], 8'd0, consumed_header_now[0]};
      2'd0:    rb_loading = {4'd0, consumed_data_now[1], 8'd0, consumed_header_now[1]};
      2'd1:    rb_loading = {4'd0, consumed_data_now[2], 8'd0, consumed_header_now[2]};
      default: rb_loading = {4'd0, snap_ack_seq, 4'd0, next_seq_now};
    endcase
  end

  assign rb_live = snap_loading & (rb_word >= 5'd19) & (rb_word <= 5'd22);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rb_data <= '0;
    end else begin
      rb_data <= rb_live ? rb_loading : rb_select;
    end
  end

endmodule
