// Coniston-LFU reference model: predicts and checks every port of the unit
//
// The model watches the pins only. Each port keeps the TLPs that the unit has
// accepted and not yet resolved, and each one must end exactly once: wholly
// accepted by the egress port in crossbar order, dropped by an abort (posted
// and completions), answered by one UR completion (non-posted), or lost to a
// core reset. Where the interface leaves a choice of cycle (the timeout window,
// the end of an abort walk, a register read that meets an update) the model
// keeps the range of allowed values rather than one value.
module lfu_ref_model
  import lfu_tb_pkg::*;
(
  input logic         core_clk,
  input logic         hclk,
  input logic         ft_clk,
  input logic         core_rst_n,
  input logic         hrst_n,
  input logic         ft_rst_n,

  input logic         link_pin       [PORTS],

  input logic         xbar_valid     [PORTS],
  input logic [127:0] xbar_data      [PORTS],
  input logic         xbar_sop       [PORTS],
  input logic         xbar_eop       [PORTS],
  input logic [1:0]   xbar_class     [PORTS],
  input logic [1:0]   xbar_last_dw   [PORTS],
  input logic         xbar_poison    [PORTS],
  input logic         xbar_ready     [PORTS],
  input logic [7:0]   xbar_nph_avail [PORTS],
  input logic [11:0]  xbar_npd_avail [PORTS],

  input logic         egr_valid      [PORTS],
  input logic [127:0] egr_data       [PORTS],
  input logic         egr_sop        [PORTS],
  input logic         egr_eop        [PORTS],
  input logic [1:0]   egr_class      [PORTS],
  input logic [1:0]   egr_last_dw    [PORTS],
  input logic         egr_poison     [PORTS],
  input logic         egr_ready      [PORTS],

  input logic         upd_valid      [PORTS],
  input logic [3:0]   upd_kind       [PORTS],
  input logic [11:0]  upd_value      [PORTS],

  input logic         cpl_valid,
  input logic [127:0] cpl_data,
  input logic [1:0]   cpl_port,
  input logic         cpl_ready,

  input logic         ahb_hsel,
  input logic [31:0]  ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [2:0]   ahb_hsize,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hready,
  input logic         ahb_hreadyout,
  input logic         ahb_hresp,
  input logic [31:0]  ahb_hrdata,

  input logic [511:0] ftw_data,
  input logic [7:0]   ftw_ctrl,
  input logic [511:0] fte_data,
  input logic [7:0]   fte_ctrl
);

  // port states as coded in PORT_STATUS
  localparam int RUN    = 0;
  localparam int FROZEN = 1;
  localparam int REPLAY = 2;
  localparam int ABORT  = 3;
  localparam int DOWN   = 4;

  localparam int HISTORY = 32;
  localparam int REGS    = 1 + PORTS * 16;

  // latency limits from the interface
  localparam int FREEZE_LIMIT = 5;
  localparam int RESUME_LIMIT = 7;
  localparam int RESUME_LATE  = 9;

  // hold queue size in TLPs, from the interface
  localparam int INDEX_SLOTS  = 16;

  // a start flit accepted this close to the registered link-up may still be
  // in write staging, which the interface allows the longer resume for
  localparam int STAGING_EDGES = 8;
  localparam int TIMEOUT_SLACK = 70;

  // how long the model waits before it calls a port stuck
  localparam int STALL_LIMIT = 40;
  localparam int UR_LIMIT    = 600;

  // edges from the last TLP ahead of the first late one to the hand-over
  localparam int HANDOVER_LIMIT = 40;

  // a start flit taken this close to a registered drop may still have been
  // on its way into the queue, and so may or may not be late
  localparam int LATE_ENTRY_EDGES = 3;

  typedef struct packed {
    logic [127:0] data;
    logic         eop;
    logic [1:0]   last_dw;
  } flit_t;

  typedef struct {
    int          flits;
    bit          complete;
    logic [1:0]  tlp_class;
    logic        poison;
    int          cost_header;
    int          cost_data;
    bit          abortable;
    bit          doomed;       // held when an abort became certain, link down
    int          replay;       // 0 bypass, 1 maybe replayed, 2 replayed
    int          late;         // queued in ABORT with the link up: 0 no, 1 maybe, 2 sure
    longint      arrived;
    logic [127:0] header;
  } entry_t;

  // credit types in update order: posted, non-posted, completion (header, data)
  function automatic int header_type(logic [1:0] tlp_class);
    return tlp_class == 2'd1 ? 2 : (tlp_class == 2'd2 ? 4 : 0);
  endfunction

  function automatic int credit_mask(int credit_type);
    return credit_type[0] ? 12'hFFF : 12'h0FF;
  endfunction

  function automatic int cost_data_of(logic [31:0] dw0);
    int length;
    if (!dw0[30])
      return 0;
    length = dw0[9:0] == 0 ? 1024 : int'(dw0[9:0]);
    return (length + 3) / 4;
  endfunction

  // Byte count of a memory read from its Length and byte enables
  function automatic int read_byte_count(logic [9:0] length, logic [3:0] first_be,
                                         logic [3:0] last_be);
    int bytes;
    int low;
    int high;
    if (length == 1) begin
      if (first_be == 0)
        return 1;
      low  = 0;
      high = 3;
      while (!first_be[low])
        low++;
      while (!first_be[high])
        high--;
      return high - low + 1;
    end
    bytes = (length == 0 ? 1024 : int'(length)) * 4;
    for (int i = 0; i < 3 && !first_be[i]; i++)
      bytes--;
    for (int i = 3; i > 0 && !last_be[i]; i--)
      bytes--;
    return bytes;
  endfunction

  // first enabled byte of the first DW
  function automatic logic [1:0] first_byte(logic [3:0] first_be);
    if (first_be[0] || first_be == 0)
      return 2'd0;
    if (first_be[1])
      return 2'd1;
    if (first_be[2])
      return 2'd2;
    return 2'd3;
  endfunction

  function automatic bit memory_read(logic [31:0] dw0);
    return !dw0[30] && dw0[28:25] == 4'b0000;
  endfunction

  function automatic logic [127:0] ur_completion(logic [127:0] request, logic [15:0] completer);
    logic [127:0] cpl;
    logic [31:0]  dw0;
    logic [31:0]  dw1;
    logic [31:0]  address;
    int           length;
    int           bytes;
    dw0     = request[31:0];
    dw1     = request[63:32];
    address = dw0[29] ? request[127:96] : request[95:64];
    length  = dw0[9:0] == 0 ? 1024 : int'(dw0[9:0]);
    cpl = '0;
    cpl[31:29] = 3'b000;
    cpl[28:24] = memory_read(dw0) && dw0[24] ? 5'b01011 : 5'b01010;
    cpl[23]    = dw0[23];
    cpl[22:20] = dw0[22:20];
    cpl[19]    = dw0[19];
    cpl[13:12] = dw0[13:12];
    cpl[63:48] = completer;
    cpl[47:45] = 3'b001;
    cpl[44]    = 1'b0;
    cpl[95:80] = dw1[31:16];
    cpl[79:72] = dw1[15:8];

    // byte count and lower address by request type
    if (memory_read(dw0)) begin
      bytes = read_byte_count(dw0[9:0], dw1[3:0], dw1[7:4]);
      cpl[70:64] = {address[6:2], first_byte(dw1[3:0])};
    end else if (dw0[28:24] == 5'b01100 || dw0[28:24] == 5'b01101)
      bytes = length * 4;
    else if (dw0[28:24] == 5'b01110)
      bytes = length * 2;
    else
      bytes = 4;
    cpl[43:32] = 12'(bytes);
    return cpl;
  endfunction

  function automatic string request_text(logic [127:0] request);
    return $sformatf("Fmt %03b Type %05b Length %0d, First DW BE %04b, Last DW BE %04b, address bits [6:2] %02h",
                     request[31:29], request[28:24], request[9:0], request[35:32],
                     request[39:36], request[31:29] == 3'b001 || request[31:29] == 3'b011 ?
                     request[102:98] : request[70:66]);
  endfunction

  // ------------------------------------------------------------------
  // Port state
  // ------------------------------------------------------------------

  longint cyc;

  entry_t entries [PORTS][$];
  flit_t  flits   [PORTS][$];

  bit     core_started;           // a core reset edge has been seen
  bit     reset_last   [PORTS];   // core reset seen at the previous edge
  longint reset_release[PORTS];
  bit     synced       [PORTS];
  int     state        [PORTS];
  bit     stage1       [PORTS];
  bit     stage2       [PORTS];
  longint link_rise    [PORTS];
  int     limit        [PORTS][6];
  int     consumed     [PORTS][6];
  int     next_seq     [PORTS];
  int     acked        [PORTS];

  bit     ingress_open [PORTS];   // a TLP is half arrived
  bit     ingress_skip [PORTS];   // flits of a TLP cut by a reset
  int     egress_count [PORTS];   // flits of the head TLP taken by the port
  bit     egress_stall [PORTS];
  logic [135:0] egress_last [PORTS];
  int     egress_idle  [PORTS];
  int     ingress_block[PORTS];
  longint egress_held  [PORTS];   // last edge where the port held egr_ready low on a flit
  longint last_resolve [PORTS];
  longint last_arrival [PORTS];

  // queue pointers as the interface defines them, in flits since reset
  int     head_pointer [PORTS];
  int     tail_pointer [PORTS];

  // freeze, resume and timeout
  bit     freezing     [PORTS];
  longint freeze_edge1 [PORTS];
  int     freeze_count [PORTS];
  longint frozen_edge  [PORTS];
  bit     resume_wait  [PORTS];
  longint resume_edge  [PORTS];
  longint replay_start [PORTS];
  bit     resume_check [PORTS];
  int     resume_limit [PORTS];
  bit     abort_mode   [PORTS];
  bit     abort_sure   [PORTS];
  bit     abort_hinted [PORTS];
  longint timeout_write[PORTS];
  int     ur_starve    [PORTS];
  longint drop_due     [PORTS][$];
  int     abort_idle   [PORTS];
  longint run_since    [PORTS];

  // snapshot candidates after each edge of the freeze, relative edges 1 to 6
  int     cand_limit   [PORTS][7][6];
  int     cand_consumed[PORTS][7][6];
  int     cand_seq     [PORTS][7];
  int     cand_acked   [PORTS][7];
  int     cand_queue   [PORTS][7];
  logic [31:0] snap_val [PORTS][8];
  logic [31:0] snap_dc  [PORTS][8];
  bit     snap_loading [PORTS];
  bit     snap_valid   [PORTS];
  bit     freeze_uncertain [PORTS];

  // counters as ranges: lo is certain, hi is the most the unit may show
  longint count_lo     [PORTS][6];
  longint count_hi     [PORTS][6];
  longint count_post   [PORTS][6];
  longint clear_until  [PORTS][6];
  longint last_clear   [PORTS][6];
  longint abort_since  [PORTS];

  // FROZEN time already counted towards the timeout, as a range, and what
  // decides whether the next drop keeps it
  longint spent_lo     [PORTS];
  longint spent_hi     [PORTS];
  int     replay_taken [PORTS];   // TLPs wholly accepted in this REPLAY: 0 none, 1 maybe, 2 sure
  int     resume_left  [PORTS];   // TLPs held at the last resume and still queued
  bit     replay_maybe [PORTS];   // link-up in the timeout window: REPLAY or ABORT
  bit     handover_due [PORTS];   // late TLPs held over a drop: hand-over and freeze to come
  longint handover_from[PORTS];   // first edge the hand-over may have happened, or -1
  longint handover_by  [PORTS];   // edge by which it must have happened, or -1
  longint drop_fall    [PORTS];   // pin fall that allowed for the freeze in COUNTER0
  longint walk_frozen  [PORTS];   // FROZEN from here if a drop found the walk over, or -1
  bit     walk_counted [PORTS];   // its timeout allowed for in COUNTER2
  bit     snap_either  [PORTS];   // snapshot and its valid bit may or may not be new

  // non-posted reservation export expected after the previous edge
  int     avail_h_expect [PORTS];
  int     avail_d_expect [PORTS];

  // register history for reads that cross clock domains
  logic [31:0] hist_val  [REGS][HISTORY];
  logic [31:0] hist_dc   [REGS][HISTORY];
  logic [31:0] hist_hi   [REGS][HISTORY];
  logic [4:0]  hist_mask [PORTS][HISTORY];
  logic [4:0]  last_mask [PORTS];

  // hclk-side registers, as written over AHB
  logic [3:0]  freeze_enable;
  logic [15:0] timeout_reg   [PORTS];
  logic        scale_reg     [PORTS];
  logic [15:0] completer_reg [PORTS];

  // completion stream
  bit          cpl_stall;
  logic [129:0] cpl_last;

  function automatic string port_text(int p);
    return $sformatf("port %0d", p);
  endfunction

  function automatic bit credit_fits(int p, logic [1:0] tlp_class, int cost_h, int cost_d);
    int th;
    th = header_type(tlp_class);
    return (((limit[p][th] - consumed[p][th] - cost_h) & 8'hFF) < 128) &&
           (((limit[p][th + 1] - consumed[p][th + 1] - cost_d) & 12'hFFF) < 2048);
  endfunction

  function automatic int queued_flits(int p);
    int total;
    total = 0;
    foreach (entries[p][i])
      total += entries[p][i].flits;
    return total;
  endfunction

  function automatic int entry_base(int p, int index);
    int base;
    base = 0;
    for (int i = 0; i < index; i++)
      base += entries[p][i].flits;
    return base;
  endfunction

  // counter events
  function automatic void count(int p, int index, bit certain);
    if (certain && cyc >= clear_until[p][index])
      count_lo[p][index]++;
    count_hi[p][index]++;
    count_post[p][index]++;
  endfunction

  function automatic void clear_counters(int p, logic [5:0] which);
    for (int i = 0; i < 6; i++)
      if (which[i]) begin
        count_lo[p][i]    = 0;
        count_post[p][i]  = 0;
        clear_until[p][i] = cyc + 12;
        last_clear[p][i]  = cyc;
      end
  endfunction

  function automatic void pop_head(int p);
    int n;
    n = entries[p][0].flits;
    for (int i = 0; i < n; i++)
      void'(flits[p].pop_front());
    head_pointer[p] = (head_pointer[p] + n) & 9'h1FF;
    void'(entries[p].pop_front());
    if (resume_left[p] > 0)
      resume_left[p]--;
    last_resolve[p] = cyc;
  endfunction

  // Drop the abortable posted TLPs and completions ahead of a TLP that is
  // resolved later in the stream.
  function automatic void drop_prefix(int p, int keep);
    for (int i = 0; i < keep; i++) begin
      // a drop seen late may have been counted before a clear
      count(p, 3, last_clear[p][3] < abort_since[p]);
      model_drops[p]++;
      pop_head(p);
    end
  endfunction

  function automatic bit droppable(int p, int index);
    return entries[p][index].abortable && entries[p][index].complete &&
           entries[p][index].tlp_class != 2'd1;
  endfunction

  // Drops the unit must make: the lower bound follows once the walk has had time
  function automatic void drop_doomed(int p);
    while (entries[p].size() > 0 && entries[p][0].doomed && entries[p][0].complete &&
           entries[p][0].tlp_class != 2'd1) begin
      count(p, 3, 0);
      drop_due[p].push_back(cyc + 64);
      model_drops[p]++;
      pop_head(p);
    end
    while (drop_due[p].size() > 0 && drop_due[p][0] <= cyc) begin
      void'(drop_due[p].pop_front());
      if (cyc >= clear_until[p][3] && last_clear[p][3] < abort_since[p])
        count_lo[p][3]++;
    end
  endfunction

  function automatic void mark_abortable(int p);
    if (!abort_mode[p])
      abort_since[p] = cyc;
    abort_mode[p] = 1;
    foreach (entries[p][i])
      entries[p][i].abortable = 1;
  endfunction

  // a late mark holds only in the ABORT that set it
  function automatic void clear_late(int p);
    handover_due[p] = 0;
    foreach (entries[p][i])
      entries[p][i].late = 0;
  endfunction

  function automatic void end_abort(int p);
    abort_mode[p]   = 0;
    replay_maybe[p] = 0;
    abort_sure[p]   = 0;
    abort_hinted[p] = 0;
    foreach (entries[p][i])
      entries[p][i].abortable = 0;
    clear_late(p);
  endfunction

  // An event that the pin fall at since allowed for in the upper count is
  // now certain, having happened on an edge from earliest on. A clear that
  // may have landed after it leaves it uncertain.
  function automatic void count_sure(int p, int index, longint since, longint earliest);
    if (last_clear[p][index] < since) begin
      if (cyc >= clear_until[p][index])
        count_lo[p][index]++;
    end else if (clear_until[p][index] <= earliest)
      count(p, index, 1);
    else
      count(p, index, 0);
  endfunction

  // Hand-over from ABORT to REPLAY, seen some edges after it happened. The
  // unit starts the timeout count from zero there and does not count the
  // time in REPLAY, so the count is zero whatever the exact edge was. With
  // the registered link down, REPLAY freezes on the next edge, or on edge 3
  // of a freeze still under way.
  function automatic void hand_over(int p, longint earliest = -1);
    end_abort(p);
    state[p]        = REPLAY;
    spent_lo[p]     = 0;
    spent_hi[p]     = 0;
    replay_taken[p] = 0;
    resume_left[p]  = entries[p].size();
    if (stage2[p] || !freeze_enable[p])
      return;
    state[p]        = FROZEN;
    frozen_edge[p]  = freezing[p] && cyc <= freeze_edge1[p] + 4 ? freeze_edge1[p] + 2 : cyc + 1;
    abort_hinted[p] = 0;
    freeze_uncertain[p] = 0;
    count_sure(p, 0, drop_fall[p], earliest < 0 ? frozen_edge[p] : earliest);
  endfunction

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  function automatic void core_reset(int p);
    entries[p].delete();
    flits[p].delete();
    synced[p]       = 0;
    state[p]        = DOWN;
    for (int i = 0; i < 6; i++) begin
      limit[p][i]       = 0;
      consumed[p][i]    = 0;
      count_lo[p][i]    = 0;
      count_hi[p][i]    = 0;
      count_post[p][i]  = 0;
      clear_until[p][i] = 0;
      last_clear[p][i]  = -1;
    end
    next_seq[p]     = 0;
    acked[p]        = 0;
    ingress_skip[p] = ingress_open[p] || ingress_skip[p];
    ingress_open[p] = 0;
    egress_count[p] = 0;
    egress_stall[p] = 0;
    head_pointer[p] = 0;
    tail_pointer[p] = 0;
    freezing[p]     = 0;
    resume_wait[p]  = 0;
    resume_check[p] = 0;
    snap_loading[p] = 0;
    snap_valid[p]   = 0;
    freeze_uncertain[p] = 0;
    spent_lo[p]     = 0;
    spent_hi[p]     = 0;
    replay_taken[p] = 0;
    resume_left[p]  = 0;
    replay_maybe[p] = 0;
    handover_due[p] = 0;
    drop_fall[p]    = -1;
    walk_frozen[p]  = -1;
    snap_either[p]  = 0;
    abort_mode[p]   = 1;
    abort_since[p]  = cyc;
    abort_sure[p]   = 0;
    abort_hinted[p] = 0;
    ur_starve[p]    = 0;
    drop_due[p].delete();
    abort_idle[p]   = 0;
    stage1[p]       = 0;
    stage2[p]       = 0;
    for (int i = 0; i < 8; i++) begin
      snap_val[p][i] = 0;
      snap_dc[p][i]  = 0;
    end
  endfunction

  initial begin
    cyc = 0;
    core_started = 0;
    freeze_enable = 4'hF;
    for (int p = 0; p < PORTS; p++) begin
      timeout_reg[p]   = 16'h0400;
      scale_reg[p]     = 0;
      completer_reg[p] = 0;
      timeout_write[p] = 0;
      ingress_skip[p]  = 0;
      ingress_open[p]  = 0;
      reset_last[p]    = 1;
      reset_release[p] = 0;
      avail_h_expect[p] = -1;
      avail_d_expect[p] = -1;
      egress_idle[p]   = 0;
      ingress_block[p] = 0;
      last_resolve[p]  = 0;
      last_arrival[p]  = 0;
      egress_held[p]   = -1000;
      link_rise[p]     = 0;
      replay_start[p]  = -1000;
      run_since[p]     = -1000;
      core_reset(p);
    end
    cpl_stall = 0;
    for (int r = 0; r < REGS; r++)
      for (int h = 0; h < HISTORY; h++) begin
        hist_val[r][h] = 0;
        hist_dc[r][h]  = 32'hFFFF_FFFF;
        hist_hi[r][h]  = 0;
      end
    for (int p = 0; p < PORTS; p++)
      for (int h = 0; h < HISTORY; h++)
        hist_mask[p][h] = 5'h1F;
  end

  // ------------------------------------------------------------------
  // Non-posted reservation export
  // ------------------------------------------------------------------

  function automatic void expect_avail(int p, bit reset_now);
    int held_h;
    int held_d;
    int value_h;
    int value_d;
    if (reset_now) begin
      avail_h_expect[p] = 0;
      avail_d_expect[p] = 0;
      return;
    end
    held_h = 0;
    held_d = 0;
    foreach (entries[p][i])
      if (entries[p][i].tlp_class == 2'd1) begin
        held_h += entries[p][i].cost_header;
        held_d += entries[p][i].cost_data;
      end
    value_h = (limit[p][2] - consumed[p][2] - held_h) & 8'hFF;
    value_d = (limit[p][3] - consumed[p][3] - held_d) & 12'hFFF;
    avail_h_expect[p] = value_h[7] ? 0 : value_h;
    avail_d_expect[p] = value_d[11] ? 0 : value_d;
  endfunction

  function automatic void check_avail(int p);
    if (avail_h_expect[p] < 0)
      return;
    if (int'(xbar_nph_avail[p]) != avail_h_expect[p])
      fail($sformatf("%s: xbar_nph_avail is %0d, expected %0d (limit %0d, consumed %0d, %0d held)",
                     port_text(p), xbar_nph_avail[p], avail_h_expect[p], limit[p][2],
                     consumed[p][2], entries[p].size()));
    if (int'(xbar_npd_avail[p]) != avail_d_expect[p])
      fail($sformatf("%s: xbar_npd_avail is %0d, expected %0d (limit %0d, consumed %0d)",
                     port_text(p), xbar_npd_avail[p], avail_d_expect[p], limit[p][3],
                     consumed[p][3]));
  endfunction

  // ------------------------------------------------------------------
  // Crossbar side
  // ------------------------------------------------------------------

  // A start flit that the crossbar hands over three edges or more after the
  // pin rose, with the link still up, is queued after the registered link-up
  // and is never aborted. One taken on the edge after the pin rose or the two
  // that follow may be either.
  function automatic int late_arrival(int p);
    if (stage2[p] && cyc - link_rise[p] >= 2)
      return 2;
    if (stage2[p] || stage1[p] || link_pin[p])
      return 1;
    return 0;
  endfunction

  // The unit's queue surely holds a TLP now, so the port is still in ABORT
  // or has handed over to REPLAY. A non-posted TLP waiting for its UR holds
  // it there, and so does a late TLP that came in while it was held.
  function automatic bit surely_queued(int p);
    foreach (entries[p][i])
      if ((entries[p][i].late == 2 && entries[p][i].replay == 2) ||
          (entries[p][i].tlp_class == 2'd1 && entries[p][i].abortable))
        return 1;
    return 0;
  endfunction

  // first late TLP with only TLPs that the walk drops ahead of it, or -1
  function automatic int late_head(int p);
    foreach (entries[p][i]) begin
      if (entries[p][i].late == 2)
        return i;
      if (!droppable(p, i))
        return -1;
    end
    return -1;
  endfunction

  // The same, with no TLP ahead that may also have been late, or -1
  function automatic int sure_late_head(int p);
    int index;
    index = late_head(p);
    for (int i = 0; i < index; i++)
      if (entries[p][i].late != 0)
        return -1;
    return index;
  endfunction

  // first sure late TLP, or -1
  function automatic int late_index(int p);
    foreach (entries[p][i])
      if (entries[p][i].late == 2)
        return i;
    return -1;
  endfunction

  function automatic int queue_late(int p);
    int most;
    most = 0;
    foreach (entries[p][i])
      if (entries[p][i].late > most)
        most = entries[p][i].late;
    return most;
  endfunction

  function automatic void ingress_edge(int p);
    entry_t entry;
    flit_t  flit;

    if (!core_rst_n && xbar_ready[p])
      fail($sformatf("%s: xbar_ready high during a core reset", port_text(p)));
    if (!core_started)
      return;
    if (core_rst_n && !synced[p] && xbar_ready[p] && !reset_last[p])
      fail($sformatf("%s: xbar_ready high while unsynced", port_text(p)));

    if (!(xbar_valid[p] && xbar_ready[p] && core_rst_n))
      return;

    flit.data    = xbar_data[p];
    flit.eop     = xbar_eop[p];
    flit.last_dw = xbar_last_dw[p];

    if (xbar_sop[p]) begin
      if (ingress_open[p])
        fail($sformatf("%s: crossbar model sent a start flit inside a TLP", port_text(p)));
      ingress_skip[p] = 0;
      entry.flits       = 1;
      entry.complete    = xbar_eop[p];
      entry.tlp_class   = xbar_class[p];
      entry.poison      = xbar_poison[p];
      entry.cost_header = 1;
      entry.cost_data   = cost_data_of(xbar_data[p][31:0]);
      entry.late        = abort_mode[p] ? late_arrival(p) : 0;
      // every TLP behind a late one is kept in this ABORT, link down or not
      if (abort_mode[p] && queue_late(p) > entry.late)
        entry.late = queue_late(p);
      entry.abortable   = abort_mode[p] && entry.late != 2;
      entry.doomed      = abort_sure[p] && entry.late == 0 && !stage2[p] && !stage1[p] &&
                          !link_pin[p];
      entry.header      = xbar_data[p];
      entry.replay      = 0;
      entry.arrived     = cyc;
      if (state[p] == FROZEN)
        entry.replay = 2;
      else if (state[p] == REPLAY)
        entry.replay = 1;
      else if (cyc - replay_start[p] < 12)
        entry.replay = 1;

      // A late TLP leaves in REPLAY, unless the queue empties ahead of it and
      // the port hands over to RUN on the edge that takes it.
      if (entry.late != 0) begin
        entry.replay   = entry.late == 2 && surely_queued(p) ? 2 : 1;
        snap_either[p] = 1;
      end
      entries[p].push_back(entry);
      flits[p].push_back(flit);
      tail_pointer[p] = (tail_pointer[p] + 1) & 9'h1FF;
      ingress_open[p] = !xbar_eop[p];
      last_arrival[p] = cyc;
      if (state[p] == DOWN) begin
        state[p] = ABORT;
        if (!stage2[p] && !stage1[p] && !link_pin[p]) begin
          abort_sure[p] = 1;
          entries[p][entries[p].size() - 1].doomed = 1;
        end
      end
    end else if (ingress_skip[p]) begin
      if (xbar_eop[p])
        ingress_skip[p] = 0;
    end else if (!ingress_open[p]) begin
      fail($sformatf("%s: crossbar model sent a flit with no start", port_text(p)));
    end else begin
      int last;
      last = entries[p].size() - 1;
      entries[p][last].flits++;
      entries[p][last].complete = xbar_eop[p];
      flits[p].push_back(flit);
      tail_pointer[p] = (tail_pointer[p] + 1) & 9'h1FF;
      ingress_open[p] = !xbar_eop[p];
      last_arrival[p] = cyc;
    end
  endfunction

  // Ready may fall at any time, but never for good while the queue has room and
  // egress moves. In RUN the stream waits for egress, so a port that holds
  // egr_ready low stops the crossbar for as long as it likes.
  function automatic void ingress_liveness(int p);
    if (core_rst_n && synced[p] && xbar_valid[p] && !xbar_ready[p] &&
        cyc - egress_held[p] > 8 &&
        queued_flits(p) < 400 && entries[p].size() < INDEX_SLOTS - 4 &&
        (entries[p].size() == 0 ||
         credit_fits(p, entries[p][0].tlp_class, entries[p][0].cost_header,
                     entries[p][0].cost_data)))
      ingress_block[p]++;
    else
      ingress_block[p] = 0;
    if (ingress_block[p] == STALL_LIMIT)
      fail($sformatf("%s: xbar_ready low for %0d cycles with %0d TLPs and %0d flits held",
                     port_text(p), STALL_LIMIT, entries[p].size(), queued_flits(p)));
  endfunction

  // ------------------------------------------------------------------
  // Egress side
  // ------------------------------------------------------------------

  function automatic bit freeze_window(int p);
    return freezing[p] && cyc <= freeze_edge1[p] + FREEZE_LIMIT;
  endfunction

  function automatic bit egress_allowed(int p);
    if (reset_last[p] || !synced[p])
      return 0;
    if (freeze_window(p))
      return 1;
    case (state[p])
      RUN, REPLAY: return 1;
      FROZEN: return 0;
      ABORT: return !abort_sure[p] || stage2[p];
      default: return stage2[p];
    endcase
  endfunction

  // the held TLP that an egress start flit can be: the head, or one behind
  // TLPs that the walk drops
  function automatic int egress_match(int p);
    for (int i = 0; i < entries[p].size(); i++) begin
      if (flits[p][entry_base(p, i)].data == egr_data[p])
        return i;
      if (!droppable(p, i))
        break;
    end
    return -1;
  endfunction

  function automatic void egress_flit(int p);
    flit_t  expect_flit;
    int     index;
    logic [1:0] want_class;

    if (egr_sop[p]) begin
      int match;
      if (egress_count[p] != 0)
        fail($sformatf("%s: egress start flit inside a TLP that no freeze or reset cut",
                       port_text(p)));
      egress_count[p] = 0;
      match = egress_match(p);
      if (match < 0) begin
        fail($sformatf("%s: egress TLP %h is not the next one expected (%0d held, head %h)",
                       port_text(p), egr_data[p][95:64], entries[p].size(),
                       entries[p].size() ? flits[p][0].data[95:64] : 32'h0));
        return;
      end
      drop_prefix(p, match);
      // A TLP on its way out means the abort walk is over, or that the link
      // came up before the timeout. In that case the unit replays with its
      // timeout count kept, so the held TLPs stay abortable.
      if (state[p] == ABORT && replay_maybe[p]) begin
        state[p] = REPLAY;
      end else if (state[p] == ABORT && entries[p][0].late != 0) begin
        hand_over(p);
      end else if (state[p] == ABORT || state[p] == DOWN) begin
        state[p] = RUN;
        run_since[p] = cyc;
        end_abort(p);
      end
      if (!credit_fits(p, entries[p][0].tlp_class, entries[p][0].cost_header,
                       entries[p][0].cost_data))
        fail($sformatf("%s: TLP %h started without credits (class %0d, cost %0d/%0d, limit %0d/%0d, consumed %0d/%0d)",
                       port_text(p), egr_data[p][95:64], entries[p][0].tlp_class,
                       entries[p][0].cost_header, entries[p][0].cost_data,
                       limit[p][header_type(entries[p][0].tlp_class)],
                       limit[p][header_type(entries[p][0].tlp_class) + 1],
                       consumed[p][header_type(entries[p][0].tlp_class)],
                       consumed[p][header_type(entries[p][0].tlp_class) + 1]));
    end else if (egress_count[p] == 0) begin
      fail($sformatf("%s: egress flit without a start flit", port_text(p)));
      return;
    end

    index = egress_count[p];
    if (entries[p].size() == 0 || index >= entries[p][0].flits) begin
      fail($sformatf("%s: egress flit %0d sent before the unit received it", port_text(p), index));
      return;
    end
    expect_flit = flits[p][index];
    if (egr_data[p] != expect_flit.data)
      fail($sformatf("%s: egress flit %0d of TLP %h has data %h, expected %h", port_text(p),
                     index, flits[p][0].data[95:64], egr_data[p], expect_flit.data));
    if (egr_eop[p] != expect_flit.eop)
      fail($sformatf("%s: egress flit %0d of TLP %h has eop %0d", port_text(p), index,
                     flits[p][0].data[95:64], egr_eop[p]));
    if (expect_flit.eop && egr_last_dw[p] != expect_flit.last_dw)
      fail($sformatf("%s: egress end flit of TLP %h has last_dw %0d, expected %0d",
                     port_text(p), flits[p][0].data[95:64], egr_last_dw[p],
                     expect_flit.last_dw));
    want_class = entries[p][0].tlp_class;
    if (!(egr_class[p] == want_class || (want_class == 2'd3 && egr_class[p] == 2'd0)))
      fail($sformatf("%s: egress flit %0d of TLP %h has class %0d, expected %0d",
                     port_text(p), index, flits[p][0].data[95:64], egr_class[p], want_class));
    if (egr_poison[p] != entries[p][0].poison)
      fail($sformatf("%s: egress flit %0d of TLP %h has poison %0d", port_text(p), index,
                     flits[p][0].data[95:64], egr_poison[p]));
    egress_count[p]++;

    if (egr_eop[p]) begin
      int th;
      th = header_type(entries[p][0].tlp_class);
      consumed[p][th]     = (consumed[p][th] + entries[p][0].cost_header) & 8'hFF;
      consumed[p][th + 1] = (consumed[p][th + 1] + entries[p][0].cost_data) & 12'hFFF;
      next_seq[p] = (next_seq[p] + 1) & 12'hFFF;
      count(p, 5, 1);
      if (state[p] == REPLAY)
        replay_taken[p] = freezing[p] ? (replay_taken[p] == 2 ? 2 : 1) : 2;
      else if (state[p] == FROZEN && freezing[p])
        spent_lo[p] = 0;
      // A TLP taken up to the edge that stops egress left by bypass, even when
      // a short pulse has already marked the queue for replay.
      if (entries[p][0].replay == 2 && cyc > freeze_edge1[p] + 3)
        count(p, 1, 1);
      else if (entries[p][0].replay != 0)
        count(p, 1, 0);
      if (abort_mode[p])
        end_abort(p);
      if (state[p] == ABORT || state[p] == DOWN) begin
        state[p] = RUN;
        run_since[p] = cyc;
      end
      model_delivered[p]++;
      pop_head(p);
      egress_count[p] = 0;
    end
  endfunction

  function automatic void egress_edge(int p);
    logic [135:0] now;
    int           late;
    now = {egr_data[p], egr_sop[p], egr_eop[p], egr_class[p], egr_poison[p],
           egr_eop[p] ? egr_last_dw[p] : 2'b00, 1'b0};

    // a stalled flit stays until taken, unless a freeze or a reset cuts it
    if (egress_stall[p]) begin
      if (!egr_valid[p]) begin
        if (!freeze_window(p) && !reset_last[p])
          fail($sformatf("%s: egr_valid fell before its flit was taken", port_text(p)));
      end else if (now != egress_last[p])
        fail($sformatf("%s: egress flit changed while stalled", port_text(p)));
    end

    if (!egr_valid[p] && resume_wait[p] && resume_check[p] &&
        cyc - 1 - resume_edge[p] > resume_limit[p]) begin
      fail($sformatf("%s: no replayed flit %0d cycles after the registered link-up",
                     port_text(p), resume_limit[p]));
      resume_wait[p] = 0;
    end

    if (egr_valid[p] && !egress_allowed(p))
      fail($sformatf("%s: egr_valid high in state %0d (synced %0d, reset %0d)", port_text(p),
                     state[p], synced[p], reset_last[p]));

    if (egr_valid[p] && freezing[p]) begin
      int relative;
      relative = int'(cyc - freeze_edge1[p]) + 1;
      if (relative > freeze_count[p])
        freeze_count[p] = relative;
    end

    if (egr_valid[p] && resume_wait[p] && cyc > replay_start[p]) begin
      int cycles;
      cycles = int'(cyc - 1 - resume_edge[p]);
      resume_wait[p] = 0;
      if (resume_check[p]) begin
        if (resume_limit[p] == RESUME_LIMIT) begin
          resumes_seen++;
          if (cycles > worst_resume)
            worst_resume = cycles;
        end else if (cycles > worst_late_resume)
          worst_late_resume = cycles;
        if (cycles > resume_limit[p])
          fail($sformatf("%s: resume took %0d cycles, limit %0d", port_text(p), cycles,
                         resume_limit[p]));
      end
    end

    // A late start flit waiting at egress shows the hand-over while the port
    // holds egr_ready low, so that no TLP is wholly accepted.
    if (egr_valid[p] && egr_sop[p] && !egr_ready[p] && state[p] == ABORT &&
        !replay_maybe[p] && stage2[p] && egress_count[p] == 0) begin
      int match;
      match = egress_match(p);
      if (match >= 0 && entries[p][match].late != 0) begin
        drop_prefix(p, match);
        hand_over(p);
      end
    end

    // idle cycles inside a TLP are allowed; only a freeze or a reset cuts one
    if (egr_valid[p] && egr_ready[p] && egress_allowed(p))
      egress_flit(p);

    egress_stall[p] = egr_valid[p] && !egr_ready[p];
    egress_last[p]  = now;
    if (egress_stall[p])
      egress_held[p] = cyc;

    // Egress must not sit idle while it has a TLP it is allowed to send. In
    // ABORT with the link up that is a late TLP behind TLPs the walk drops.
    late = state[p] == ABORT && stage2[p] && !replay_maybe[p] ? late_head(p) : -1;
    if (!egr_valid[p] && synced[p] && !reset_last[p] && core_rst_n && !freezing[p] &&
        ((late >= 0 &&
          credit_fits(p, entries[p][late].tlp_class, entries[p][late].cost_header,
                      entries[p][late].cost_data)) ||
         ((state[p] == RUN || state[p] == REPLAY) && !resume_wait[p] &&
          entries[p].size() > 0 && !entries[p][0].abortable &&
          egress_count[p] < entries[p][0].flits &&
          credit_fits(p, entries[p][0].tlp_class, entries[p][0].cost_header,
                      entries[p][0].cost_data))))
      egress_idle[p]++;
    else
      egress_idle[p] = 0;
    if (egress_idle[p] == STALL_LIMIT && late >= 0)
      fail($sformatf("%s: still in ABORT %0d cycles after late TLP %h could be sent with the link up (%0d TLPs held, %0d dropped ahead of it)",
                     port_text(p), STALL_LIMIT, flits[p][entry_base(p, late)].data[95:64],
                     entries[p].size(), late));
    else if (egress_idle[p] == STALL_LIMIT)
      fail($sformatf("%s: egress idle for %0d cycles with TLP %h ready to send", port_text(p),
                     STALL_LIMIT, flits[p][0].data[95:64]));
  endfunction

  // ------------------------------------------------------------------
  // Updates from the egress port
  // ------------------------------------------------------------------

  function automatic void update_edge(int p);
    int value;
    if (!core_rst_n || !upd_valid[p])
      return;
    value = int'(upd_value[p]);
    case (upd_kind[p])
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5:
        limit[p][upd_kind[p]] = value & credit_mask(int'(upd_kind[p]));
      4'd6:
        acked[p] = value;
      4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13:
        if (!synced[p])
          consumed[p][upd_kind[p] - 8] = value & credit_mask(int'(upd_kind[p]) - 8);
      4'd14:
        if (!synced[p])
          next_seq[p] = value;
      4'd15:
        synced[p] = 1;
      default: ;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Link, freeze, resume and timeout
  // ------------------------------------------------------------------

  // FROZEN time up to the edge that leaves FROZEN. The unit may count one
  // cycle more or less at either end.
  function automatic void count_frozen(int p, longint leaving);
    longint frozen_time;
    frozen_time = leaving - frozen_edge[p];
    spent_lo[p] += frozen_time > 1 ? frozen_time - 1 : 0;
    spent_hi[p] += frozen_time + 1;
    replay_taken[p] = 0;
    resume_left[p]  = entries[p].size();
  endfunction

  // More flits of the TLPs held at the resume are still to go than the
  // egress pipeline holds, so the unit cannot have left REPLAY.
  function automatic bit replay_held(int p);
    int left;
    left = -egress_count[p];
    for (int i = 0; i < resume_left[p] && i < entries[p].size(); i++)
      left += entries[p][i].flits;
    return left > 8;
  endfunction

  // A freeze from RUN starts the timeout count again, and so does one from a
  // REPLAY in which a TLP was wholly accepted. Otherwise the count goes on.
  function automatic void keep_timeout(int p);
    if (state[p] == RUN) begin
      spent_lo[p] = 0;
      if (cyc - run_since[p] >= 16)
        spent_hi[p] = 0;
      return;
    end
    if (replay_taken[p] == 2)
      spent_hi[p] = 0;
    if (replay_taken[p] != 0 || !replay_held(p))
      spent_lo[p] = 0;
  endfunction

  function automatic void link_edge(int p);
    bit was1;
    bit was2;
    int first;
    longint timeout_cycles;
    was1 = stage1[p];
    was2 = stage2[p];
    stage2[p] = stage1[p];
    stage1[p] = link_pin[p];

    // Registered link-up comes first: with a one-cycle link-up the pin has
    // already fallen again at the first stage, and that fall must find the
    // port in REPLAY or RUN to freeze it.
    if (!was2 && stage2[p]) begin
      link_rise[p] = cyc;
      if (state[p] == FROZEN) begin
        if (abort_mode[p]) begin
          state[p] = ABORT;
          replay_maybe[p] = !abort_sure[p];
          count_frozen(p, cyc + 1);
          foreach (entries[p][i])
            entries[p][i].replay = 1;
        end else begin
          resume_edge[p]  = cyc;
          resume_wait[p]  = entries[p].size() > 0;
          resume_check[p] = entries[p].size() > 0 &&
                            credit_fits(p, entries[p][0].tlp_class, entries[p][0].cost_header,
                                        entries[p][0].cost_data);
          resume_limit[p] = RESUME_LIMIT;
          if (cyc <= freeze_edge1[p] + 3 || cyc <= frozen_edge[p] + 1 ||
              (entries[p].size() > 0 && cyc - entries[p][0].arrived < STAGING_EDGES))
            resume_limit[p] = RESUME_LATE;
          replay_start[p] = cyc + 1 > freeze_edge1[p] + 4 ? cyc + 1 : freeze_edge1[p] + 4;
          count_frozen(p, replay_start[p]);
          state[p] = REPLAY;
          foreach (entries[p][i])
            entries[p][i].replay = 2;
        end
      end else if (state[p] == DOWN && synced[p] && entries[p].size() == 0 &&
                   !ingress_open[p]) begin
        state[p] = RUN;
        run_since[p] = cyc;
        end_abort(p);
      end
      walk_frozen[p] = -1;
      if (state[p] == ABORT && handover_due[p]) begin
        // Whether the unit froze at the hand-over or has yet to hand over,
        // it now sends the late TLPs from REPLAY.
        handover_due[p] = 0;
      end
    end

    // pin fall seen by the first stage: edge 1 of a freeze
    if (was1 && !stage1[p] && (state[p] == RUN || state[p] == REPLAY) &&
        freeze_enable[p]) begin
      freezing[p]     = 1;
      freeze_edge1[p] = cyc;
      freeze_count[p] = 1;
      resume_wait[p]  = 0;
      snap_loading[p] = 1;
      snap_either[p]  = 0;
    end

    // a drop while an abort walk may or may not have ended
    if (was1 && !stage1[p] && state[p] == ABORT && stage2[p] && freeze_enable[p]) begin
      freezing[p]     = 1;
      freeze_edge1[p] = cyc;
      freeze_count[p] = 1;
      abort_sure[p]   = 0;
      freeze_uncertain[p] = 1;
      snap_either[p]  = 1;
      drop_fall[p]    = cyc;
      walk_frozen[p]  = cyc + 2;
      walk_counted[p] = 0;
      count(p, 0, 0);
    end

    // A start flit taken just before the registered drop may have entered
    // the queue after it, so it and the TLPs behind it may not be late.
    first = late_index(p);
    if (was2 && !stage2[p] && state[p] == ABORT && first >= 0 &&
        cyc - entries[p][first].arrived <= LATE_ENTRY_EDGES) begin
      for (int i = first; i < entries[p].size(); i++)
        if (entries[p][i].late == 2) begin
          entries[p][i].late      = 1;
          entries[p][i].abortable = 1;
        end
      first = -1;
    end

    // Registered link down. Where the unit may have replayed since a link-up
    // in the timeout window, it is FROZEN again or still in ABORT, and the
    // model follows the timeout as if FROZEN. In the ABORT case the late TLPs
    // are handed over and frozen with the count started again.
    if (was2 && !stage2[p] && freezing[p] && cyc == freeze_edge1[p] + 1 &&
        (state[p] == RUN || state[p] == REPLAY ||
         (state[p] == ABORT && replay_maybe[p]))) begin
      if (state[p] == ABORT)
        count(p, 0, 0);
      else
        count(p, 0, 1);
      keep_timeout(p);
      if (state[p] == ABORT && first >= 0)
        spent_lo[p] = 0;
      freeze_uncertain[p] = state[p] == ABORT;
      if (state[p] == ABORT)
        clear_late(p);
      state[p]       = FROZEN;
      frozen_edge[p] = cyc + 1;
      abort_hinted[p] = 0;
    end

    // A drop before the hand-over keeps the late TLPs. The walk aborts the
    // TLPs ahead of the first of them, then the port hands over and freezes
    // (settle_edge), or it may have handed over already with nothing yet at
    // egress. Either way FROZEN time counts from the hand-over.
    if (was2 && !stage2[p] && state[p] == ABORT && !replay_maybe[p] && first >= 0 &&
        freeze_enable[p]) begin
      handover_due[p]  = 1;
      walk_frozen[p]   = -1;
      handover_from[p] = -1;
      handover_by[p]   = -1;
      abort_sure[p]    = 1;
    end

    // A drop in ABORT may have found the walk over and the port in RUN, and
    // that freeze may then time out unseen.
    timeout_cycles = (scale_reg[p] ? 4096 : 64) * longint'(timeout_reg[p]);
    if (walk_frozen[p] >= 0 && timeout_reg[p] != 0) begin
      if (!walk_counted[p] && cyc >= walk_frozen[p] + timeout_cycles - 2) begin
        walk_counted[p] = 1;
        count(p, 2, 0);
      end
      if (cyc >= walk_frozen[p] + timeout_cycles + TIMEOUT_SLACK)
        walk_frozen[p] = -1;
    end

    // timeout while frozen, in units of 64 or 4,096 cycles
    if (state[p] == FROZEN && timeout_reg[p] != 0) begin
      if (spent_hi[p] + cyc - frozen_edge[p] >= timeout_cycles - 2 && !abort_hinted[p]) begin
        abort_hinted[p] = 1;
        mark_abortable(p);
        count(p, 2, 0);
      end
      if (spent_lo[p] + cyc - frozen_edge[p] >= timeout_cycles + TIMEOUT_SLACK &&
          cyc >= timeout_write[p] + TIMEOUT_SLACK)
        timed_out(p);
    end
  endfunction

  // The timeout has surely expired: the window has passed, or a UR shows
  function automatic void timed_out(int p);
    state[p]      = ABORT;
    abort_sure[p] = 1;
    replay_maybe[p] = 0;
    foreach (entries[p][i])
      entries[p][i].doomed = 1;
    if (cyc >= clear_until[p][2] && last_clear[p][2] < abort_since[p])
      count_lo[p][2]++;
    else if (last_clear[p][2] >= abort_since[p]) begin
      count_hi[p][2]++;
      count_post[p][2]++;
    end
  endfunction

  // Hand-over after a drop that kept late TLPs. It may come once every TLP
  // ahead of the first late one is a TLP the walk drops or one that may
  // itself be late, and must come within HANDOVER_LIMIT edges once only
  // posted TLPs and completions are left ahead. The unit then enters FROZEN
  // on the next edge, somewhere between the two. A request ahead that may
  // be late leaves the edge open, and the model then allows the late TLPs
  // to be aborted from a whole timeout after the earliest hand-over on.
  function automatic void handover_edge(int p);
    int     first;
    int     kept;
    bit     maybe;
    bit     sure;
    longint timeout_cycles;
    first = late_index(p);
    if (first < 0) begin
      handover_due[p] = 0;
      return;
    end
    maybe = 1;
    sure  = 1;
    for (int i = 0; i < first; i++) begin
      if (!droppable(p, i) && entries[p][i].late == 0)
        maybe = 0;
      if (!droppable(p, i))
        sure = 0;
    end
    if (maybe && handover_from[p] < 0)
      handover_from[p] = cyc;
    if (sure && handover_by[p] < 0)
      handover_by[p] = cyc + HANDOVER_LIMIT;

    timeout_cycles = (scale_reg[p] ? 4096 : 64) * longint'(timeout_reg[p]);
    if (!sure && handover_from[p] >= 0 && timeout_reg[p] != 0 &&
        cyc >= handover_from[p] + timeout_cycles - 2) begin
      handover_due[p] = 0;
      abort_sure[p]   = 0;
      foreach (entries[p][i]) begin
        entries[p][i].late      = 0;
        entries[p][i].abortable = 1;
      end
      count(p, 2, 0);
      return;
    end
    if (!sure || handover_by[p] < 0 || cyc < handover_by[p])
      return;

    // TLPs ahead that may have been late may still be held
    kept = 0;
    for (int i = 0; i < first; i++)
      if (entries[p][i].late != 0)
        kept++;
    drop_prefix(p, first - kept);
    hand_over(p, handover_from[p] + 1);
    spent_hi[p] = frozen_edge[p] - handover_from[p];
    for (int i = 0; i < kept; i++)
      entries[p][i].abortable = 1;
  endfunction

  function automatic void settle_edge(int p);
    // a freeze has finished its five edges
    if (freezing[p] && cyc == freeze_edge1[p] + FREEZE_LIMIT) begin
      freezes_seen++;
      if (freeze_count[p] > worst_freeze)
        worst_freeze = freeze_count[p];
      if (freeze_count[p] > FREEZE_LIMIT)
        fail($sformatf("%s: freeze took %0d cycles", port_text(p), freeze_count[p]));
      freezing[p] = 0;
      // a TLP left unfinished is the port's to discard, and is sent again whole
      egress_count[p] = 0;
    end

    // Snapshot valid falls as the unit enters FROZEN and REPLAY, one edge
    // after the registered link change that the model acts on.
    if ((state[p] == FROZEN || state[p] == REPLAY) && cyc == frozen_edge[p])
      snap_valid[p] = 0;
    if (state[p] == REPLAY && cyc == replay_start[p])
      snap_valid[p] = 0;

    // REPLAY ends once the queue is empty at a TLP boundary; arrivals that
    // follow closely may still find the unit in REPLAY
    if (state[p] == REPLAY && cyc >= replay_start[p] && entries[p].size() == 0 &&
        !ingress_open[p] && cyc - last_arrival[p] > 8 && cyc - last_resolve[p] > 8) begin
      state[p] = RUN;
      run_since[p] = cyc;
      end_abort(p);
    end

    // An abort walk ends with an empty queue. After a drop that may have
    // found the walk over, the port may be FROZEN instead until it times out.
    if (state[p] == ABORT && entries[p].size() == 0 && !ingress_open[p] &&
        cyc - last_resolve[p] > 8 && cyc - last_arrival[p] > 8) begin
      if (!stage2[p]) begin
        if (walk_frozen[p] < 0)
          state[p] = DOWN;
      end else if (cyc - link_rise[p] > 8 && cyc - reset_release[p] > 8) begin
        state[p] = RUN;
        run_since[p] = cyc;
        end_abort(p);
      end
    end
    if (state[p] == DOWN && stage2[p] && synced[p] && entries[p].size() == 0 &&
        !ingress_open[p] && cyc - link_rise[p] >= 2) begin
      state[p] = RUN;
      run_since[p] = cyc;
      end_abort(p);
    end
    if (state[p] == DOWN && !stage2[p] && !abort_mode[p]) begin
      abort_mode[p]  = 1;
      abort_since[p] = cyc;
    end

    // With the link up, a posted TLP that arrived during the walk is either
    // sent or dropped; one left idle at the head with credits was dropped.
    if (state[p] == ABORT && stage2[p] && !egr_valid[p] && entries[p].size() > 0 &&
        droppable(p, 0) && cyc - last_arrival[p] > 8 &&
        credit_fits(p, entries[p][0].tlp_class, entries[p][0].cost_header,
                    entries[p][0].cost_data))
      abort_idle[p]++;
    else
      abort_idle[p] = 0;
    if (abort_idle[p] >= 64) begin
      abort_idle[p] = 0;
      drop_prefix(p, 1);
    end

    if (abort_sure[p])
      drop_doomed(p);
    else
      while (drop_due[p].size() > 0) begin
        void'(drop_due[p].pop_front());
        if (cyc >= clear_until[p][3] && last_clear[p][3] < abort_since[p])
          count_lo[p][3]++;
      end
    if (state[p] == ABORT && handover_due[p])
      handover_edge(p);

    // an aborted non-posted TLP gets its UR while the crossbar takes completions
    if (abort_sure[p] && has_aborted_np(p) && cpl_ready && last_resolve[p] != cyc)
      ur_starve[p]++;
    else
      ur_starve[p] = 0;
    if (ur_starve[p] == UR_LIMIT)
      fail($sformatf("%s: no UR completion for an aborted non-posted TLP in %0d cycles",
                     port_text(p), UR_LIMIT));
  endfunction

  // a request that may have been late may also be kept, so only others count
  function automatic bit has_aborted_np(int p);
    foreach (entries[p][i])
      if (entries[p][i].tlp_class == 2'd1 && entries[p][i].abortable &&
          entries[p][i].late == 0)
        return 1;
    return 0;
  endfunction

  function automatic void snapshot_edge(int p);
    int relative;
    if (!snap_loading[p])
      return;
    relative = int'(cyc - freeze_edge1[p]) + 1;
    if (relative < 1 || relative > 6)
      return;
    for (int i = 0; i < 6; i++) begin
      cand_limit[p][relative][i]    = limit[p][i];
      cand_consumed[p][relative][i] = consumed[p][i];
    end
    cand_seq[p][relative]   = next_seq[p];
    cand_acked[p][relative] = acked[p];
    cand_queue[p][relative] = {6'(entries[p].size()), 1'b0, 9'(tail_pointer[p]), 7'b0,
                               9'(head_pointer[p])};
    if (relative == 4 && state[p] != RUN)
      snap_valid[p] = state[p] == FROZEN || cyc < replay_start[p];
    if (relative == 6) begin
      snap_loading[p] = 0;
      for (int k = 0; k < 3; k++) begin
        logic [31:0] value;
        logic [31:0] dc;
        value = {4'b0, 12'(cand_limit[p][4][2 * k + 1]), 8'b0, 8'(cand_limit[p][4][2 * k])};
        dc = 0;
        for (int r = 3; r <= 5; r++) begin
          if (cand_limit[p][r][2 * k] != cand_limit[p][4][2 * k]) dc[7:0] = 8'hFF;
          if (cand_limit[p][r][2 * k + 1] != cand_limit[p][4][2 * k + 1]) dc[27:16] = 12'hFFF;
        end
        snap_val[p][k] = value;
        snap_dc[p][k]  = dc;
        value = {4'b0, 12'(cand_consumed[p][4][2 * k + 1]), 8'b0, 8'(cand_consumed[p][4][2 * k])};
        dc = 0;
        if (cand_consumed[p][5][2 * k] != cand_consumed[p][4][2 * k]) dc[7:0] = 8'hFF;
        if (cand_consumed[p][5][2 * k + 1] != cand_consumed[p][4][2 * k + 1]) dc[27:16] = 12'hFFF;
        snap_val[p][3 + k] = value;
        snap_dc[p][3 + k]  = dc;
      end
      snap_val[p][6] = {4'b0, 12'(cand_acked[p][4]), 4'b0, 12'(cand_seq[p][4])};
      snap_dc[p][6]  = 0;
      if (cand_seq[p][5] != cand_seq[p][4]) snap_dc[p][6][11:0] = 12'hFFF;
      for (int r = 3; r <= 5; r++)
        if (cand_acked[p][r] != cand_acked[p][4]) snap_dc[p][6][27:16] = 12'hFFF;
      snap_val[p][7] = cand_queue[p][4];
      snap_dc[p][7]  = 0;
      // the index and tail may not yet show a start flit taken near the load
      if (cyc - last_arrival[p] <= 12)
        snap_dc[p][7][31:16] = 16'hFDFF;
      // A TLP released up to the load edge is out of the snapshot, so the
      // head and the count are exact unless an abort walk may have dropped one.
      for (int r = 1; r <= 6; r++) begin
        bit loose;
        loose = r > 4 || freeze_uncertain[p] || abort_mode[p];
        if (loose && cand_queue[p][r][8:0] != cand_queue[p][4][8:0]) snap_dc[p][7][8:0] = 9'h1FF;
        if (cand_queue[p][r][24:16] != cand_queue[p][4][24:16]) snap_dc[p][7][24:16] = 9'h1FF;
        if (loose && cand_queue[p][r][31:26] != cand_queue[p][4][31:26]) snap_dc[p][7][31:26] = 6'h3F;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Completions to the crossbar
  // ------------------------------------------------------------------

  // first late non-posted TLP, or -1
  function automatic int late_request(int q);
    foreach (entries[q][i])
      if (entries[q][i].tlp_class == 2'd1 && entries[q][i].late == 2)
        return i;
    return -1;
  endfunction

  function automatic void completion_edge();
    logic [129:0] now;
    now = {cpl_data, cpl_port};
    if (cpl_stall && core_rst_n) begin
      if (!cpl_valid)
        fail("xbar_cpl_valid fell before the completion was taken");
      else if (now != cpl_last)
        fail("completion changed while xbar_cpl_ready was low");
    end
    if (cpl_valid && reset_last[0])
      fail("xbar_cpl_valid high after a core reset edge");

    // Only an abort walk presents a UR, so a port surely frozen and past the
    // start of its timeout window that presents one is in ABORT, even while
    // the crossbar refuses it.
    if (cpl_valid && core_rst_n && !reset_last[0] && state[cpl_port] == FROZEN &&
        abort_hinted[cpl_port] && !freeze_uncertain[cpl_port])
      timed_out(int'(cpl_port));

    if (cpl_valid && cpl_ready && !reset_last[0]) begin
      int q;
      int match;
      q = int'(cpl_port);
      match = -1;
      for (int i = 0; i < entries[q].size(); i++) begin
        if (entries[q][i].tlp_class == 2'd1) begin
          if (entries[q][i].abortable)
            match = i;
          break;
        end
        if (!droppable(q, i))
          break;
      end
      if (match < 0 && state[q] == FROZEN && !abort_mode[q]) begin
        fail($sformatf("UR completion for port %0d %0d cycles into FROZEN, before the timeout (%0d to %0d cycles counted at the freeze, TIMEOUT %0d, SCALE %0d)",
                       q, cyc - frozen_edge[q], spent_lo[q], spent_hi[q], timeout_reg[q],
                       scale_reg[q]));
      end else if (match < 0 && late_request(q) >= 0) begin
        fail($sformatf("UR completion for port %0d answers late TLP %h, queued %0d cycles after the registered link-up, which this ABORT must not abort",
                       q, entries[q][late_request(q)].header[95:64],
                       entries[q][late_request(q)].arrived - link_rise[q]));
      end else if (match < 0) begin
        fail($sformatf("UR completion for port %0d with no aborted non-posted TLP waiting", q));
      end else begin
        logic [127:0] expect_cpl;
        drop_prefix(q, match);
        expect_cpl = ur_completion(entries[q][0].header, completer_reg[q]);
        if (cpl_data != expect_cpl)
          fail($sformatf("UR completion for port %0d is %h, expected %h (Type %05b, Byte Count %0d, Lower Address 0x%02h, expected %05b, %0d, 0x%02h) for a request of %s",
                         q, cpl_data, expect_cpl, cpl_data[28:24], cpl_data[43:32],
                         cpl_data[70:64], expect_cpl[28:24], expect_cpl[43:32],
                         expect_cpl[70:64], request_text(entries[q][0].header)));
        count(q, 4, 1);
        model_urs[q]++;
        pop_head(q);
      end
    end
    cpl_stall = cpl_valid && !cpl_ready;
    cpl_last  = now;
  endfunction

  // ------------------------------------------------------------------
  // Register history
  // ------------------------------------------------------------------

  function automatic void record_registers();
    int slot;
    slot = int'(cyc % HISTORY);
    hist_val[0][slot] = {28'b0, stage2[3], stage2[2], stage2[1], stage2[0]};
    hist_dc[0][slot]  = 0;
    hist_hi[0][slot]  = 0;
    for (int p = 0; p < PORTS; p++) begin
      int base;
      logic [31:0] status;
      logic [31:0] status_dc;
      logic [4:0]  mask;
      base = 1 + p * 16;
      if (!core_rst_n || reset_last[p] || cyc - reset_release[p] < 4)
        hist_dc[0][slot][p] = 1'b1;

      // port status
      status = 0;
      status_dc = 0;
      status[3]     = stage2[p];
      status[4]     = snap_valid[p];
      status[5]     = synced[p];
      status[13:8]  = 6'(entries[p].size());
      status[25:16] = 10'(queued_flits(p));
      if (!core_rst_n || reset_last[p] || cyc - reset_release[p] < 4)
        status_dc[3] = 1;
      if (freeze_uncertain[p] || snap_either[p])
        status_dc[4] = 1;
      if (!core_rst_n || reset_last[p])
        status_dc = 32'hFFFF_FFF8;
      if (cyc - last_arrival[p] < 12 || cyc - last_resolve[p] < 12 || ingress_open[p] ||
          abort_mode[p] || state[p] == ABORT)
        status_dc[25:8] = 18'h3FFFF;
      case (state[p])
        RUN:    mask = cyc - run_since[p] < 16 ? 5'b01101 : 5'b00001;
        FROZEN: mask = abort_mode[p] ? 5'b11010 : 5'b00010;
        REPLAY: mask = cyc < replay_start[p] ? 5'b00010 : 5'b00101;
        ABORT:  mask = 5'b11111;
        default: mask = 5'b11001;
      endcase
      if (!core_rst_n || reset_last[p])
        mask = 5'b10000;
      // the unit's state follows the model's registered events by one edge
      hist_mask[p][slot] = mask | last_mask[p];
      last_mask[p] = mask;
      hist_val[base][slot]  = status;
      hist_dc[base][slot]   = status_dc;
      hist_hi[base][slot]   = stalled_status(p, status);

      // counters, with the drops an abort may have made out of sight
      for (int i = 0; i < 6; i++) begin
        longint top;
        top = cyc < clear_until[p][i] ? count_hi[p][i] : count_post[p][i];
        if (cyc >= clear_until[p][i])
          count_hi[p][i] = count_post[p][i];
        if (i == 3)
          foreach (entries[p][e])
            if (droppable(p, e))
              top++;
        hist_val[base + 1 + i][slot] = 32'(count_lo[p][i]);
        hist_hi[base + 1 + i][slot]  = 32'(top);
        hist_dc[base + 1 + i][slot]  = 0;
      end

      // snapshot
      for (int i = 0; i < 8; i++) begin
        hist_val[base + 7 + i][slot] = snap_val[p][i];
        hist_dc[base + 7 + i][slot]  = snap_loading[p] || snap_either[p] ? 32'hFFFF_FFFF :
                                       snap_dc[p][i];
        hist_hi[base + 7 + i][slot]  = 0;
      end
    end
  endfunction

  // While egress is held, the last two flits accepted wait in the ingress
  // capture and skid registers and are not yet counted as held.
  function automatic logic [31:0] stalled_status(int p, logic [31:0] status);
    int flits_left;
    int tlps;
    if (cyc - egress_held[p] > 12 || entries[p].size() == 0)
      return status;
    flits_left = 2;
    tlps = entries[p].size();
    for (int i = entries[p].size() - 1; i >= 0 && flits_left > 0; i--) begin
      if (entries[p][i].flits > flits_left) begin
        flits_left = 0;
      end else begin
        flits_left -= entries[p][i].flits;
        tlps--;
      end
    end
    status[13:8]  = 6'(tlps);
    status[25:16] = 10'(queued_flits(p) - 2 + flits_left);
    return status;
  endfunction

  // ------------------------------------------------------------------
  // core_clk edge
  // ------------------------------------------------------------------

  // Registered outputs are judged only from the edge after the first core
  // reset edge, because before it they hold the power-up start state.
  always @(posedge core_clk) begin
    cyc++;
    core_cycle = cyc;
    for (int p = 0; p < PORTS; p++) begin
      if (core_started)
        check_avail(p);
      expect_avail(p, !core_rst_n);
      ingress_edge(p);
      if (core_started) begin
        ingress_liveness(p);
        egress_edge(p);
      end
    end
    if (core_started)
      completion_edge();
    for (int p = 0; p < PORTS; p++) begin
      update_edge(p);
      link_edge(p);
      settle_edge(p);
      if (!core_rst_n)
        core_reset(p);
      else if (reset_last[p])
        reset_release[p] = cyc;
      snapshot_edge(p);
      reset_last[p] = !core_rst_n;
      model_unresolved[p] = entries[p].size() + (ingress_open[p] ? 1 : 0);
      model_state[p]      = state[p];
      model_frozen_edge[p] = frozen_edge[p];
      model_synced[p]     = synced[p];
      model_queued[p]     = queued_flits(p);
    end
    record_registers();
    if (!core_rst_n)
      core_started = 1;
  end

  // ------------------------------------------------------------------
  // AHB-Lite slave
  // ------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h4C46_5501;

  bit          dp_active;
  bit          dp_write;
  logic [11:0] dp_addr;
  logic [2:0]  dp_size;
  int          dp_reg;        // register id, or -1 for an error response
  bit          dp_core;
  bit          dp_met_reset;
  bit          dp_core_reset;
  bit          dp_core_late;
  int          dp_edges;
  longint      dp_cycle;
  bit          error_first;

  initial begin
    dp_active = 0;
    error_first = 0;
  end

  // Register id: -1 unmapped, 100 ID, 101 FREEZE_ENABLE, 200 + p TIMEOUT,
  // 300 + p COMPLETER_ID, 400 + p COUNTER_CLEAR, else the history index.
  function automatic int decode(logic [11:0] addr);
    int p;
    int offset;
    if (addr[1:0] != 0)
      return -1;
    case (addr)
      12'h000: return 100;
      12'h004: return 101;
      12'h008: return 0;
      default: ;
    endcase
    if (addr < 12'h100 || addr >= 12'h300)
      return -1;
    p = int'((addr - 12'h100) >> 7);
    offset = int'(addr[6:0]);
    case (offset)
      'h00: return 200 + p;
      'h04: return 300 + p;
      'h08: return 1 + p * 16;
      'h0C: return 400 + p;
      'h10, 'h14, 'h18, 'h1C, 'h20, 'h24: return 1 + p * 16 + 1 + (offset - 'h10) / 4;
      'h40, 'h44, 'h48, 'h4C, 'h50, 'h54, 'h58, 'h5C:
        return 1 + p * 16 + 7 + (offset - 'h40) / 4;
      default: return -1;
    endcase
  endfunction

  function automatic bit is_core(int id);
    return (id >= 0 && id < REGS) || (id >= 400 && id < 404);
  endfunction

  function automatic bit is_counter(int id);
    return id >= 2 && id < REGS && (id - 1) % 16 >= 1 && (id - 1) % 16 <= 6;
  endfunction

  function automatic bit is_queue_snapshot(int id);
    return id >= 1 && id < REGS && (id - 1) % 16 == 14;
  endfunction

  function automatic bit is_status(int id);
    return id >= 1 && id < REGS && (id - 1) % 16 == 0;
  endfunction

  // A PORT_STATUS read of REPLAY while the model holds the port in ABORT
  // with the link up shows the hand-over to its late TLPs, and that the TLPs
  // the walk drops ahead of them are gone. One of FROZEN after a drop that
  // kept late TLPs shows that the hand-over has happened.
  function automatic void status_read(int id, logic [31:0] data);
    int p;
    int index;
    p = (id - 1) / 16;
    if (int'(data[2:0]) == FROZEN && state[p] == ABORT && handover_due[p] &&
        handover_from[p] >= 0)
      handover_by[p] = cyc;
    if (int'(data[2:0]) != REPLAY || state[p] != ABORT || replay_maybe[p] || !stage2[p])
      return;
    index = sure_late_head(p);
    if (index < 0)
      return;
    drop_prefix(p, index);
    hand_over(p);
  endfunction

  function automatic void check_core_read(int id, logic [31:0] data);
    longint first;
    bit     ok;
    longint lo;
    longint hi;
    if (id >= 400) begin
      if (data != 0)
        fail($sformatf("AHB read of COUNTER_CLEAR at 0x%03h returned %h", dp_addr, data));
      return;
    end
    first = dp_cycle - 3;
    if (first < 1)
      first = 1;
    if (cyc - first >= HISTORY)
      first = cyc - HISTORY + 1;
    ok = 0;
    lo = 64'h7FFF_FFFF_FFFF_FFFF;
    hi = 0;
    for (longint c = first; c <= cyc; c++) begin
      int slot;
      slot = int'(c % HISTORY);
      if (is_counter(id)) begin
        if (longint'(hist_val[id][slot]) < lo) lo = longint'(hist_val[id][slot]);
        if (longint'(hist_hi[id][slot]) > hi) hi = longint'(hist_hi[id][slot]);
      end else if (is_status(id)) begin
        if ((((data ^ hist_val[id][slot]) & ~hist_dc[id][slot] & 32'hFFFF_FFF8) == 0 ||
             ((data ^ hist_hi[id][slot]) & ~hist_dc[id][slot] & 32'hFFFF_FFF8) == 0) &&
            data[2:0] <= 3'd4 && hist_mask[(id - 1) / 16][slot][data[2:0]])
          ok = 1;
      end else if (((data ^ hist_val[id][slot]) & ~hist_dc[id][slot]) == 0)
        ok = 1;
      else if (is_queue_snapshot(id) &&
               (((data + 32'h0001_0000) ^ hist_val[id][slot]) & ~hist_dc[id][slot] &
                32'h01FF_0000) == 0 &&
               ((data ^ hist_val[id][slot]) & ~hist_dc[id][slot] & 32'hFE00_FFFF) == 0)
        ok = 1;
    end
    if (is_counter(id))
      ok = longint'(data) >= lo && longint'(data) <= hi;
    if (ok && is_status(id))
      status_read(id, data);
    if (!ok)
      fail($sformatf("AHB read of 0x%03h returned %h, expected %h (dc %h, state mask %b, counter range %0d to %0d)",
                     dp_addr, data, hist_val[id][int'(cyc % HISTORY)],
                     hist_dc[id][int'(cyc % HISTORY)],
                     is_status(id) ? hist_mask[(id - 1) / 16][int'(cyc % HISTORY)] : 5'b0, lo, hi));
  endfunction

  function automatic logic [31:0] hclk_read(int id);
    if (id == 100) return ID_VALUE;
    if (id == 101) return {28'b0, freeze_enable};
    if (id >= 200 && id < 204) return {15'b0, scale_reg[id - 200], timeout_reg[id - 200]};
    if (id >= 300 && id < 304) return {16'b0, completer_reg[id - 300]};
    return 0;
  endfunction

  function automatic void perform_write(int id, logic [31:0] data);
    if (id == 101)
      freeze_enable = data[3:0];
    else if (id >= 200 && id < 204) begin
      timeout_reg[id - 200] = data[15:0];
      scale_reg[id - 200]   = data[16];
      timeout_write[id - 200] = cyc;
    end else if (id >= 300 && id < 304)
      completer_reg[id - 300] = data[15:0];
    else if (id >= 400 && id < 404)
      clear_counters(id - 400, data[5:0]);
  endfunction

  function automatic void start_data_phase(bit in_reset);
    dp_active     = 1;
    dp_write      = ahb_hwrite;
    dp_addr       = ahb_haddr[11:0];
    dp_size       = ahb_hsize;
    dp_reg        = ahb_hsize == 3'b010 ? decode(ahb_haddr[11:0]) : -1;
    dp_core       = is_core(dp_reg);
    dp_met_reset  = in_reset;
    dp_core_reset = dp_core && !core_rst_n;
    dp_core_late  = 0;
    dp_edges      = 0;
    dp_cycle      = cyc;
    error_first   = 0;
  endfunction

  function automatic void finish_data_phase();
    bit want_error;
    want_error = dp_reg < 0 || dp_met_reset || dp_core_reset;
    // a core reset later in the data phase leaves the response free
    if (dp_core_late && ahb_hresp && error_first) begin
      error_first = 0;
      dp_active = 0;
      return;
    end
    if (want_error) begin
      if (!ahb_hresp || !error_first)
        fail($sformatf("AHB access of 0x%03h (size %0d, write %0d) should end in a two-cycle ERROR",
                       dp_addr, dp_size, dp_write));
    end else begin
      if (ahb_hresp)
        fail($sformatf("unexpected ERROR response at 0x%03h (write %0d)", dp_addr, dp_write));
      if (dp_write && dp_edges != 1)
        fail($sformatf("write to 0x%03h took %0d cycles", dp_addr, dp_edges));
      if (!dp_write && dp_edges < 2)
        fail($sformatf("read of 0x%03h had no wait state", dp_addr));
      if (dp_write)
        perform_write(dp_reg, ahb_hwdata);
      else if (is_core(dp_reg))
        check_core_read(dp_reg, ahb_hrdata);
      else if (ahb_hrdata != hclk_read(dp_reg))
        fail($sformatf("AHB read of 0x%03h returned %h, expected %h", dp_addr, ahb_hrdata,
                       hclk_read(dp_reg)));
    end
    error_first = 0;
    dp_active = 0;
  endfunction

  always @(posedge hclk) begin
    bit addr_phase;
    bit read_ending;
    addr_phase  = ahb_hsel && ahb_htrans[1] && ahb_hready;
    read_ending = dp_active && !dp_write && hrst_n && (ahb_hreadyout || ahb_hresp);
    if (!read_ending && ahb_hrdata != 0)
      fail($sformatf("ahb_hrdata is %h outside the last cycle of a read", ahb_hrdata));

    if (!hrst_n) begin
      if (ahb_hreadyout)
        fail("ahb_hreadyout high during hrst_n");
      freeze_enable = 4'hF;
      // a frozen port's timer runs on, so a timeout now at or below the time
      // spent aborts within the slack of the reset
      for (int p = 0; p < PORTS; p++) begin
        timeout_reg[p]   = 16'h0400;
        scale_reg[p]     = 0;
        completer_reg[p] = 0;
        timeout_write[p] = cyc;
      end
      if (dp_active)
        dp_met_reset = 1;
      error_first = 0;

      // the pending-transfer flag follows every edge where ahb_hready is high
      if (ahb_hready) begin
        if (addr_phase)
          start_data_phase(1);
        else
          dp_active = 0;
      end
    end else begin
      if (dp_active) begin
        dp_edges++;
        if (dp_core && !core_rst_n && !dp_write && dp_edges == 1)
          dp_core_reset = 1;
        else if (dp_core && !core_rst_n)
          dp_core_late = 1;
        if (ahb_hreadyout)
          finish_data_phase();
        else begin
          if (ahb_hresp) begin
            if (dp_reg >= 0 && !dp_met_reset && !dp_core_reset && !dp_core_late)
              fail($sformatf("ERROR response to a valid access of 0x%03h", dp_addr));
            error_first = 1;
          end else if (error_first)
            fail("ERROR response not held for its second cycle");
          if (dp_edges > 8) begin
            fail($sformatf("AHB data phase of 0x%03h not finished in 8 cycles", dp_addr));
            dp_active = 0;
          end
        end
      end else begin
        if (!ahb_hreadyout)
          fail("ahb_hreadyout low with no transfer in progress");
        if (ahb_hresp)
          fail("ahb_hresp high with no transfer in progress");
      end
      if (addr_phase) begin
        if (dp_active)
          fail("address phase accepted while a data phase is open");
        start_data_phase(0);
      end
    end
  end

  // ------------------------------------------------------------------
  // Pass-through bus
  // ------------------------------------------------------------------

  logic [7:0]   ft_ctrl1;
  logic [7:0]   ft_ctrl2;
  logic [511:0] ft_data1;
  logic [511:0] ft_data2;
  bit           ft_started;
  bit           ft_reset_last;
  logic [511:0] fte_last;

  initial begin
    ft_started = 0;
    ft_reset_last = 1;
  end

  always @(posedge ft_clk) begin
    if (ft_started) begin
      if (fte_ctrl != ft_ctrl2)
        fail($sformatf("fte_ctrl is %h, expected %h", fte_ctrl, ft_ctrl2));
      if (fte_ctrl[0] && ft_ctrl2[0] && fte_data != ft_data2)
        fail("fte_data differs from the valid beat two edges earlier");
      if (!fte_ctrl[0] && !ft_reset_last && fte_data != fte_last)
        fail("fte_data changed without a valid beat");
    end
    fte_last = fte_data;

    if (!ft_rst_n) begin
      ft_ctrl1      = 0;
      ft_ctrl2      = 0;
      ft_started    = 1;
      ft_reset_last = 1;
    end else begin
      ft_ctrl2      = ft_ctrl1;
      ft_data2      = ft_data1;
      ft_ctrl1      = ftw_ctrl;
      ft_data1      = ftw_data;
      ft_reset_last = 0;
    end
  end

endmodule
