// Port controller
//
// The port is in one of five states. A registered link drop in RUN or REPLAY
// moves it to FROZEN and sets the freeze bit for one cycle, which stops egress
// and loads the snapshot on the next edge. A registered link-up resumes a
// frozen port into REPLAY once that snapshot is valid, and the timeout sends it
// to ABORT instead, where we walk the queue from the head, drop posted TLPs and
// completions and answer each non-posted TLP with one UR completion. TLPs that
// start while the link is back up are not walked: once the walk reaches the
// first of them, the port replays them from the queue, or freezes again if the
// link has dropped since.
module lfu_port_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // link and configuration
  input  logic        link_up_sync,
  input  logic        cfg_freeze_enable,
  input  logic [15:0] cfg_timeout,
  input  logic        cfg_scale,
  input  logic        synced,

  // queue and pipeline status
  input  logic        queue_empty,
  input  logic        open_tlp,
  input  logic        ingress_pending,
  input  logic        reader_idle,
  input  logic        start_taken,
  input  logic [9:0]  head_ptr,
  input  logic [9:0]  tail_ptr,
  input  logic        replay_accept,

  // head TLP seen by the abort walk
  input  logic        cursor_valid,
  input  logic        cursor_open,
  input  logic [1:0]  cursor_class,
  input  logic        read_issued,
  input  logic        read_data_valid,
  input  logic        cpl_valid,
  input  logic        cpl_done,

  // state
  output logic [2:0]  state,
  output logic        run_mode,
  output logic        replay_mode,
  output logic        abort_mode,
  output logic        freeze,
  output logic        resume,
  output logic        cursor_restart,
  output logic        replay_start,
  output logic        snapshot_valid,
  output logic        hold_arrivals,

  // abort walk
  output logic        walk_read,
  output logic        walk_ur_load,
  output logic        walk_release,
  output logic        walk_advance,
  output logic        walk_drop,

  // events
  output logic        freeze_event,
  output logic        timeout_event
);

  localparam logic [2:0] STATE_RUN    = 3'd0;
  localparam logic [2:0] STATE_FROZEN = 3'd1;
  localparam logic [2:0] STATE_REPLAY = 3'd2;
  localparam logic [2:0] STATE_ABORT  = 3'd3;
  localparam logic [2:0] STATE_DOWN   = 3'd4;

  logic        frozen_mode;
  logic        down_mode;
  logic        freeze_start;
  logic        replay_done;
  logic        abort_done;
  logic        abort_handover;
  logic        late_valid;
  logic [9:0]  late_ptr;
  logic        at_late;
  logic        replay_progress;
  logic        timer_clear;
  logic        down_to_run;
  logic        down_to_abort;
  logic        timeout_expired;
  logic        walk_busy;
  logic        walk_ready;
  logic [5:0]  prescale;
  logic [15:0] ticks;
  logic [5:0]  long_prescale;
  logic [15:0] long_ticks;
  logic        timeout_reached;
  logic [2:0]  state_next;

  assign run_mode    = (state == STATE_RUN);
  assign frozen_mode = (state == STATE_FROZEN);
  assign replay_mode = (state == STATE_REPLAY);
  assign abort_mode  = (state == STATE_ABORT);
  assign down_mode   = (state == STATE_DOWN);

  // transitions
  assign freeze_start  = (run_mode | replay_mode) & !link_up_sync & cfg_freeze_enable;
  assign resume        = frozen_mode & link_up_sync & snapshot_valid;
  assign timeout_event = frozen_mode & !resume & timeout_expired;
  assign replay_done   = replay_mode & reader_idle & !open_tlp & !ingress_pending;
  assign abort_done    = abort_mode & queue_empty & !ingress_pending & !walk_busy & !cpl_valid;
  assign abort_handover = abort_mode & at_late & synced & !walk_busy & !cpl_valid;
  assign down_to_run   = down_mode & link_up_sync & synced & queue_empty;
  assign down_to_abort = down_mode & !down_to_run & (!queue_empty | ingress_pending);

  // A DOWN port with its link up goes to RUN on the next edge, so a flit taken
  // on this edge would be queued without being bypassed or walked.
  assign hold_arrivals = down_mode & link_up_sync;

  assign cursor_restart = resume | timeout_event | down_to_abort | abort_handover;
  assign replay_start   = resume | abort_handover;
  assign freeze_event   = freeze_start;

  always_comb begin
    state_next = state;
    case (state)
      STATE_RUN: begin
        if (freeze_start) begin
          state_next = STATE_FROZEN;
        end
      end
      STATE_REPLAY: begin
        if (freeze_start) begin
          state_next = STATE_FROZEN;
        end else if (replay_done) begin
          state_next = STATE_RUN;
        end
      end
      STATE_FROZEN: begin
        if (resume) begin
          state_next = STATE_REPLAY;
        end else if (timeout_expired) begin
          state_next = STATE_ABORT;
        end
      end
      STATE_ABORT: begin
        if (abort_handover) begin
          state_next = STATE_REPLAY;
        end else if (abort_done) begin
          state_next = link_up_sync ? STATE_RUN : STATE_DOWN;
        end
      end
      STATE_DOWN: begin
        if (down_to_run) begin
          state_next = STATE_RUN;
        end else if (down_to_abort) begin
          state_next = STATE_ABORT;
        end
      end
      default: begin
        state_next = STATE_DOWN;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_DOWN;
    end else begin
      state <= state_next;
    end
  end

  // freeze bit and snapshot valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze         <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      freeze <= freeze_start;
      // A port that timed out never resumed, so its old snapshot is still
      // marked valid and must not meet a link-up before the new load.
      if (freeze_start) begin
        snapshot_valid <= 1'b0;
      end else if (freeze) begin
        snapshot_valid <= 1'b1;
      end else if (replay_start) begin
        snapshot_valid <= 1'b0;
      end
    end
  end

  // The timeout counts time in FROZEN from a freeze out of RUN or a hand-over
  // out of ABORT. A drop during a REPLAY that got no TLP wholly accepted keeps
  // the count, so a link that comes back too briefly to send the head TLP
  // cannot hold the queue for ever.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_progress <= 1'b0;
    end else if (freeze_start) begin
      replay_progress <= 1'b0;
    end else if (replay_mode && replay_accept) begin
      replay_progress <= 1'b1;
    end
  end

  assign timer_clear = (freeze_start & (run_mode | replay_progress | replay_accept)) | abort_handover;

  // timeout in units of 64 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale        <= '0;
      ticks           <= '0;
      timeout_expired <= 1'b0;
    end else begin
      if (timer_clear) begin
        prescale <= '0;
        ticks    <= '0;
      end else if (frozen_mode) begin
        prescale <= prescale + 6'd1;
        if (prescale == 6'd63 && ticks != 16'hFFFF) begin
          ticks <= ticks + 16'd1;
        end
      end
      timeout_expired <= frozen_mode & (cfg_timeout != 16'd0) & timeout_reached;
    end
  end

  // Timeout in units of 4,096 cycles. Both counts start on the same edge, so a
  // write of the scale during an outage is compared with the time already
  // spent, and each saturates only beyond the longest timeout of its own scale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_prescale <= '0;
      long_ticks    <= '0;
    end else begin
      if (timer_clear) begin
        long_prescale <= '0;
        long_ticks    <= '0;
      end else if (frozen_mode && prescale == 6'd63) begin
        long_prescale <= long_prescale + 6'd1;
        if (long_prescale == 6'd63 && long_ticks != 16'hFFFF) begin
          long_ticks <= long_ticks + 16'd1;
        end
      end
    end
  end

  assign timeout_reached = cfg_scale ? (long_ticks >= cfg_timeout) : (ticks >= cfg_timeout);

  // TLPs from the first late one on stay queued for the replay. The mark holds
  // over a new link drop, so the hand-over then enters REPLAY with the link down
  // and the port freezes again instead of aborting TLPs whose outage never timed
  // out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      late_ptr   <= '0;
    end else if (!abort_mode) begin
      late_valid <= 1'b0;
    end else if (start_taken && link_up_sync && !late_valid) begin
      late_valid <= 1'b1;
      late_ptr   <= tail_ptr;
    end
  end

  assign at_late = late_valid & (head_ptr == late_ptr);

  // Abort walk. The cursor leaves a non-posted TLP once its completion is
  // loaded, while the head slot is released only when the crossbar takes the
  // completion, so the cursor never waits on the completion ready pin. The
  // TLP behind it is acted on after that release.
  assign walk_ready   = abort_mode & cursor_valid & !cursor_open & !walk_busy & !at_late;
  assign walk_drop    = walk_ready & (cursor_class != 2'd1);
  assign walk_read    = walk_ready & (cursor_class == 2'd1);
  assign walk_ur_load = abort_mode & walk_busy & read_data_valid & !cpl_valid;
  assign walk_release = walk_drop | cpl_done;
  assign walk_advance = walk_drop | walk_ur_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
    end else if (cpl_done) begin
      walk_busy <= 1'b0;
    end else if (read_issued) begin
      walk_busy <= 1'b1;
    end
  end

endmodule
