-- Coniston-LFU port slice, one rule firing per core_clk edge

const
  TLPS: 3;
  MAX_LENGTH: 2;
  SLOTS: 2;
  QUEUE_FLITS: 4;
  INGRESS_DEPTH: 2;
  TOTAL_FLITS: 6;
  PIN_CHANGES: 4;
  -- Core reset is left to the message model, which keeps this run under five minutes.
  RESETS: 0;
  CREDIT_MAX: 2;

  -- Edges from the link pin to a stopped egress, and from registered link-up to the
  -- first replayed flit in the egress register. The pin changes between edges, so the
  -- first figure is one less than the cycle count of the specification.
  FREEZE_EDGES: 4;
  STALL_EDGES: 3;
  RESUME_EDGES: 7;
  LATE_RESUME_EDGES: 9;

  -- Fixes found by the models. Clearing one brings back its counterexample.
  CLEAR_VALID_AT_FREEZE: true;
  SYNC_BEFORE_RUN: true;
  CHECK_NEXT_CONSUMED: true;
  HOLD_INGRESS_AT_HANDOVER: true;
  WALK_WAITS_FOR_RELEASE: true;

  -- Consumed counts and the sequence number take an acceptance one edge late.
  -- Their snapshot bank therefore loads one edge after the load edge, and a
  -- resume or read of the snapshot in that cycle takes the live values.
  CONSUMED_BANK_LATE: true;
  LIVE_WHILE_LOADING: true;

type
  Id: 1..TLPS;
  Count: 0..TLPS;
  Length: 1..MAX_LENGTH;
  Index: 0..MAX_LENGTH-1;
  Pointer: 0..TOTAL_FLITS;
  Address: 0..QUEUE_FLITS-1;
  Half: 0..1;
  SlotIndex: 0..SLOTS-1;
  Fill: 0..SLOTS;
  Credit: 0..CREDIT_MAX;
  Class: enum { POSTED, NONPOSTED };
  Fate: enum { UNSENT, HELD, DELIVERED, DROPPED, ANSWERED, LOST };
  State: enum { RUN, FROZEN, REPLAY, ABORT, DOWN };

  Flit: record
    id: Id;
    index: Index;
  end;

  Slot: record
    id: Id;
    start: Pointer;
    complete: boolean;
  end;

  Read: record
    valid: boolean;
    first: Pointer;
    count: 0..2;
    data: array [Half] of Flit;
  end;

var
  -- crossbar
  fate: array [Id] of Fate;
  class: array [Id] of Class;
  length: array [Id] of Length;
  xbar_next: 1..TLPS+1;
  xbar_index: Index;
  xbar_ready: boolean;
  nonposted_room: boolean;
  discard: boolean;

  -- ingress capture and skid
  ingress: array [0..INGRESS_DEPTH-1] of Flit;
  ingress_count: 0..INGRESS_DEPTH;

  -- write staging and macros
  staging: array [Half] of Flit;
  staged: array [Half] of boolean;
  memory: array [Address] of Flit;
  write_cycle: boolean;
  write_ptr: Pointer;
  write_mid: boolean;

  -- index slots
  slots: array [SlotIndex] of Slot;
  slot_head: SlotIndex;
  slot_fill: Fill;
  head_ptr: Pointer;

  -- replay read path
  read_ptr: Pointer;
  address: Read;
  sram: Read;
  buffer: Read;

  -- egress register
  egress_valid: boolean;
  egress: Flit;

  -- credits and sequence
  limit: array [Class] of Credit;
  consumed: array [Class] of Credit;
  next_seq: Count;
  accept_pending: boolean;
  pending_class: Class;

  -- port controller
  pin: boolean;
  sync1: boolean;
  sync2: boolean;
  pin_changes: 0..PIN_CHANGES;
  state: State;
  synced: boolean;
  loading: boolean;
  snap_valid: boolean;
  consumed_loading: boolean;
  snap_consumed: array [Class] of Credit;
  snap_seq: Count;
  cpl_valid: boolean;
  cpl_id: Id;
  resets: 0..1;

  -- abort walk: the cursor moves past a non-posted TLP once its completion is
  -- loaded, and the head slot is released when the crossbar takes it
  cursor_valid: boolean;
  cursor_open: boolean;
  cursor_id: Id;
  fetch_slot: SlotIndex;
  ahead: Fill;
  walk_busy: boolean;

  -- timing checks
  freeze_timer: 0..FREEZE_EDGES+1;
  resume_timer: 0..RESUME_EDGES+1;
  resume_timed: boolean;
  resume_late: boolean;
  stall: 0..STALL_EDGES+1;

  -- egress port
  port_id: Id;
  port_flit: 0..MAX_LENGTH;
  port_limit: array [Class] of Credit;
  port_consumed: array [Class] of Credit;
  port_seq: Count;
  last_delivered: Count;

function is_end(f: Flit): boolean;
begin
  return f.index + 1 = length[f.id];
end;

function staged_count(): 0..2;
begin
  return (staged[0] ? 1 : 0) + (staged[1] ? 1 : 0);
end;

function written_ptr(): Pointer;
begin
  return write_ptr - staged_count();
end;

function head_slot_class(): Class;
begin
  return class[slots[slot_head].id];
end;

function finished(): boolean;
begin
  return (forall i: Id do fate[i] != UNSENT & fate[i] != HELD end) & xbar_index = 0;
end;

-- Live values, with the acceptance of the last edge added back
function consumed_now(c: Class): Credit;
begin
  if accept_pending & pending_class = c then
    return consumed[c] + 1;
  end;
  return consumed[c];
end;

function seq_now(): Count;
begin
  return next_seq + (accept_pending ? 1 : 0);
end;

function credit_ok(c: Class; freed: boolean): boolean;
begin
  if CHECK_NEXT_CONSUMED & freed then
    return consumed_now(c) + 2 <= limit[c];
  end;
  return consumed_now(c) + 1 <= limit[c];
end;

function held_nonposted(): 0..TLPS;
var total: 0..TLPS;
begin
  total := 0;
  for k: Fill do
    if k < slot_fill then
      if class[slots[(slot_head + k) % SLOTS].id] = NONPOSTED then
        total := total + 1;
      end;
    end;
  end;
  for k: 0..INGRESS_DEPTH-1 do
    if k < ingress_count then
      if ingress[k].index = 0 & class[ingress[k].id] = NONPOSTED then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

procedure release_head();
begin
  undefine slots[slot_head];
  slot_head := (slot_head + 1) % SLOTS;
  slot_fill := slot_fill - 1;
  if slot_fill > 0 then
    head_ptr := slots[slot_head].start;
  else
    head_ptr := write_ptr;
  end;
end;

procedure clear_read_path();
begin
  undefine read_ptr;
  undefine address;
  undefine sram;
  undefine buffer;
  address.valid := false;
  sram.valid := false;
  buffer.valid := false;
end;

procedure stop_cursor();
begin
  cursor_valid := false;
  cursor_open := false;
  undefine cursor_id;
  undefine fetch_slot;
  undefine ahead;
end;

procedure stop_egress();
begin
  egress_valid := false;
  undefine egress;
  clear_read_path();
  port_flit := 0;
  undefine port_id;
end;

procedure reset_unit();
begin
  for i: Id do
    if fate[i] = HELD then
      fate[i] := LOST;
    end;
  end;
  undefine ingress;
  ingress_count := 0;
  undefine staging;
  staged[0] := false;
  staged[1] := false;
  write_cycle := true;
  write_ptr := 0;
  write_mid := false;
  undefine slots;
  slot_head := 0;
  slot_fill := 0;
  head_ptr := 0;
  clear_read_path();
  egress_valid := false;
  undefine egress;
  for c: Class do
    limit[c] := 0;
    consumed[c] := 0;
  end;
  next_seq := 0;
  accept_pending := false;
  undefine pending_class;
  sync1 := false;
  sync2 := false;
  state := DOWN;
  synced := false;
  loading := false;
  snap_valid := false;
  consumed_loading := false;
  undefine snap_consumed;
  undefine snap_seq;
  cpl_valid := false;
  undefine cpl_id;
  stop_cursor();
  walk_busy := false;
  xbar_ready := false;
  nonposted_room := false;
  freeze_timer := 0;
  resume_timer := 0;
  resume_timed := false;
  resume_late := false;
  stall := 0;
end;

-- Pointers count flits since reset, so a queue address is the pointer modulo the queue
-- size. Every pointer restarts at zero after a reset because the queue is then empty.

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  reset_unit();
  discard := xbar_index != 0;
  port_flit := 0;
  undefine port_id;
end;

ruleset
  send: boolean;
  start_class: Class;
  start_length: Length;
  port_ready: boolean;
  cpl_ready: boolean;
  next_pin: boolean;
  grant: boolean;
  grant_class: Class;
  sync_update: boolean;
  timeout: boolean
do
-- The timeout never expires on the load edge, since the unit registers the
-- expiry from the state of the edge before, which was not yet FROZEN.
rule "core_clk edge"
  (next_pin = pin | pin_changes < PIN_CHANGES)
  & (!grant | (port_limit[grant_class] < CREDIT_MAX & port_limit[grant_class] <= port_consumed[grant_class]))
  & (grant | grant_class = POSTED)
  & (!sync_update | !synced)
  & (!send | xbar_index != 0 | xbar_next <= TLPS)
  & ((send & xbar_index = 0) | (start_class = POSTED & start_length = 1))
  & (!send | xbar_index != 0 | start_class = POSTED | nonposted_room)
  & (!timeout | (state = FROZEN & !loading))
  & (!port_ready | egress_valid)
  & (!cpl_ready | cpl_valid)
==>
var
  current: State;
  accept: boolean;
  accepted: Flit;
  end_accepted: boolean;
  end_class: Class;
  live_consumed: array [Class] of Credit;
  live_seq: Count;
  transfer: boolean;
  in_flit: Flit;
  write_now: boolean;
  move: boolean;
  moved: Flit;
  half: Half;
  bypass: boolean;
  replay_load: boolean;
  egress_free: boolean;
  buffer_free: boolean;
  sram_to_buffer: boolean;
  address_to_sram: boolean;
  handover: boolean;
  arrival_in_down: boolean;
  resume: boolean;
  freeze: boolean;
  keep_live: boolean;
  walked: boolean;
  walk_ready: boolean;
  walk_drop: boolean;
  walk_read: boolean;
  ur_load: boolean;
  cpl_done: boolean;
  advance: boolean;
  cursor_load: boolean;
  load_newest: boolean;
  restart: boolean;
  alloc: boolean;
  end_written: boolean;
  fill_before: Fill;
  head_before: SlotIndex;
  loaded_id: Id;
  n: 0..2;
  id: Id;
  c: Class;
  head_flit: Flit;
  room: boolean;
  credit_wait: boolean;
  issued: boolean;
  progress: boolean;
  cooperative: boolean;
  settling: boolean;
  offered: boolean;
begin
  current := state;
  settling := sync2 != sync1 | sync1 != pin;
  offered := cpl_valid;

  -- port side of the egress register
  accept := egress_valid & port_ready;
  end_accepted := false;
  for k: Class do
    live_consumed[k] := consumed_now(k);
  end;
  live_seq := seq_now();
  if accept then
    accepted := egress;
    if accepted.index = 0 then
      assert port_flit = 0 "start flit inside an unfinished TLP";
      port_id := accepted.id;
    else
      assert port_id = accepted.id & port_flit = accepted.index "flit from the wrong TLP";
    end;
    port_flit := port_flit + 1;
    if is_end(accepted) then
      id := accepted.id;
      c := class[id];
      end_accepted := true;
      end_class := c;
      assert fate[id] = HELD "TLP wholly accepted twice or after abort";
      assert id > last_delivered "TLP delivered out of crossbar order";
      assert slot_fill > 0 & slots[slot_head].id = id "accepted TLP is not the head slot";
      fate[id] := DELIVERED;
      last_delivered := id;
      port_consumed[c] := port_consumed[c] + 1;
      port_seq := port_seq + 1;
      assert live_consumed[c] + 1 <= limit[c] "credits consumed beyond the limit";
      port_flit := 0;
      undefine port_id;
    end;
  end;
  egress_free := !egress_valid | accept;

  -- handover to RUN, decided on the registers of this cycle
  handover := false;
  if current = REPLAY & read_ptr = write_ptr & !write_mid
     & !address.valid & !sram.valid & !buffer.valid then
    handover := true;
  end;
  if current = ABORT & slot_fill = 0 & !write_mid & !cpl_valid & !walk_busy then
    handover := true;
  end;
  if current = DOWN & sync2 & slot_fill = 0 & !write_mid & (synced | !SYNC_BEFORE_RUN) then
    handover := true;
  end;

  -- abort walk, decided on the registers of this cycle
  walk_ready := false;
  walk_drop := false;
  walk_read := false;
  cursor_load := false;
  load_newest := false;
  if current = ABORT & cursor_valid then
    walk_ready := !cursor_open & (!walk_busy | !WALK_WAITS_FOR_RELEASE);
    if walk_ready then
      walk_drop := class[cursor_id] != NONPOSTED;
      walk_read := !walk_busy & class[cursor_id] = NONPOSTED;
    end;
  end;
  ur_load := current = ABORT & walk_busy & buffer.valid & !cpl_valid;
  cpl_done := current = ABORT & cpl_valid & cpl_ready;
  advance := walk_drop | ur_load;
  if current = ABORT then
    cursor_load := (!cursor_valid | advance) & ahead != 0;
    load_newest := ahead = 1 & write_mid;
  end;
  fill_before := slot_fill;
  head_before := slot_head;
  if cursor_load then
    loaded_id := slots[fetch_slot].id;
  end;

  -- staging write on write cycles, each macro with its own enable
  write_now := write_cycle & (staged[1] | (staged[0] & is_end(staging[0])));

  -- replay read path
  buffer_free := !buffer.valid;
  replay_load := false;
  credit_wait := false;
  if current = REPLAY & buffer.valid & egress_free then
    head_flit := buffer.data[buffer.first % 2];
    if head_flit.index != 0
       | credit_ok(class[head_flit.id], end_accepted & end_class = class[head_flit.id]) then
      replay_load := true;
      buffer_free := buffer.count = 1;
    else
      credit_wait := true;
    end;
  end;
  if ur_load then
    buffer_free := true;
  end;
  sram_to_buffer := sram.valid & buffer_free;
  address_to_sram := address.valid & !write_cycle & (!sram.valid | sram_to_buffer);

  -- ingress to staging, and in RUN also to the egress register
  move := false;
  bypass := false;
  if ingress_count > 0 & !(HOLD_INGRESS_AT_HANDOVER & handover) then
    moved := ingress[0];
    half := write_ptr % 2;
    room := write_ptr - head_ptr < QUEUE_FLITS;
    if moved.index = 0 & slot_fill = SLOTS then
      room := false;
    end;
    if !write_now & (staged[half] | (half = 0 & staged[1])) then
      room := false;
    end;
    if current = RUN then
      if !egress_free then
        room := false;
      elsif moved.index = 0
            & !credit_ok(class[moved.id], end_accepted & end_class = class[moved.id]) then
        room := false;
        credit_wait := true;
      end;
      bypass := room;
    end;
    move := room;
  end;

  -- crossbar transfer into the capture register or skid
  transfer := send & xbar_ready;
  if transfer then
    if xbar_index = 0 then
      id := xbar_next;
      xbar_next := xbar_next + 1;
      class[id] := start_class;
      length[id] := start_length;
      fate[id] := HELD;
      discard := false;
      in_flit.id := id;
      in_flit.index := 0;
    else
      in_flit.id := xbar_next - 1;
      in_flit.index := xbar_index;
    end;
    if is_end(in_flit) then
      xbar_index := 0;
    else
      xbar_index := xbar_index + 1;
    end;
  end;

  -- apply: egress register
  if accept then
    egress_valid := false;
    undefine egress;
  end;
  if bypass then
    egress_valid := true;
    egress := moved;
  end;
  if replay_load then
    egress_valid := true;
    egress := head_flit;
    if resume_timed then
      resume_timed := false;
      resume_timer := 0;
    end;
    if buffer.count = 1 then
      undefine buffer;
      buffer.valid := false;
    else
      buffer.first := buffer.first + 1;
      buffer.count := buffer.count - 1;
    end;
  end;

  -- apply: read path
  if ur_load then
    head_flit := buffer.data[buffer.first % 2];
    assert slot_fill > 0 & head_flit.id = slots[slot_head].id & head_flit.index = 0
      "UR completion built from a flit other than the head TLP's header";
    cpl_valid := true;
    cpl_id := head_flit.id;
    undefine buffer;
    buffer.valid := false;
  end;
  if sram_to_buffer then
    buffer := sram;
    undefine sram;
    sram.valid := false;
  end;
  if address_to_sram then
    sram := address;
    for h: Half do
      if address.first % 2 <= h & h < address.first % 2 + address.count then
        sram.data[h] := memory[(address.first - address.first % 2 + h) % QUEUE_FLITS];
      end;
    end;
    undefine address;
    address.valid := false;
  end;
  issued := false;
  if walk_read & !address.valid & !sram.valid & !buffer.valid then
    issued := true;
    walk_busy := true;
    address.valid := true;
    address.first := head_ptr;
    address.count := 1;
  end;
  if current = REPLAY & !address.valid & read_ptr < written_ptr() then
    issued := true;
    n := 2 - read_ptr % 2;
    if written_ptr() - read_ptr < n then
      n := written_ptr() - read_ptr;
    end;
    address.valid := true;
    address.first := read_ptr;
    address.count := n;
    read_ptr := read_ptr + n;
  end;

  -- apply: staging and macros
  if write_now then
    for h: Half do
      if staged[h] then
        memory[(written_ptr() - written_ptr() % 2 + h) % QUEUE_FLITS] := staging[h];
      end;
    end;
    staged[0] := false;
    staged[1] := false;
    undefine staging;
  end;
  arrival_in_down := false;
  alloc := move & moved.index = 0;
  end_written := move & is_end(moved);
  if move then
    staging[half] := moved;
    staged[half] := true;
    write_ptr := write_ptr + 1;
    write_mid := !is_end(moved);
    if moved.index = 0 then
      slots[(slot_head + slot_fill) % SLOTS].id := moved.id;
      slots[(slot_head + slot_fill) % SLOTS].start := write_ptr - 1;
      slots[(slot_head + slot_fill) % SLOTS].complete := false;
      slot_fill := slot_fill + 1;
      arrival_in_down := current = DOWN;
    end;
    if is_end(moved) then
      slots[(slot_head + slot_fill - 1) % SLOTS].complete := true;
    end;
    for i: 0..INGRESS_DEPTH-2 do
      ingress[i] := ingress[i + 1];
    end;
    undefine ingress[INGRESS_DEPTH - 1];
    ingress_count := ingress_count - 1;
  end;
  if transfer & !(discard & in_flit.index != 0) then
    assert ingress_count < INGRESS_DEPTH "ingress overflow";
    ingress[ingress_count] := in_flit;
    ingress_count := ingress_count + 1;
  end;
  write_cycle := !write_cycle;

  -- release on the end flit
  if end_accepted then
    release_head();
  end;

  -- consumed counts and sequence from the registered acceptance
  consumed := live_consumed;
  next_seq := live_seq;
  accept_pending := end_accepted;
  if end_accepted then
    pending_class := end_class;
  else
    undefine pending_class;
  end;

  -- abort walk and UR completions
  walked := false;
  if cpl_done then
    assert slot_fill > 0 & slots[slot_head].id = cpl_id "UR completion taken for a TLP behind the head";
    assert class[cpl_id] = NONPOSTED & fate[cpl_id] = HELD "bad UR completion";
    fate[cpl_id] := ANSWERED;
    undefine cpl_id;
    cpl_valid := false;
    walk_busy := false;
    walked := true;
    release_head();
  end;
  if walk_drop then
    assert slot_fill > 0 & slots[slot_head].id = cursor_id "walk drops a TLP behind the head";
    assert fate[cursor_id] = HELD "walked TLP not held";
    fate[cursor_id] := DROPPED;
    walked := true;
    release_head();
  end;

  -- credit updates from the port
  if grant then
    port_limit[grant_class] := port_limit[grant_class] + 1;
    if synced then
      limit[grant_class] := port_limit[grant_class];
    end;
  end;

  -- port state
  restart := false;
  resume := current = FROZEN & sync2 & snap_valid;
  freeze := (current = RUN | current = REPLAY) & !sync2;
  keep_live := resume & consumed_loading & LIVE_WHILE_LOADING;

  -- consumed bank, from the live values that now hold the load edge's acceptance
  if consumed_loading & !resume then
    snap_consumed := live_consumed;
    snap_seq := live_seq;
  end;
  consumed_loading := false;

  if resume_timed & resume_timer <= RESUME_EDGES then
    resume_timer := resume_timer + 1;
  end;

  if freeze then
    state := FROZEN;
    loading := true;
    if CLEAR_VALID_AT_FREEZE then
      snap_valid := false;
      undefine snap_consumed;
      undefine snap_seq;
    end;
  elsif resume then
    if !keep_live then
      assert !isundefined(snap_seq) "resume restores a bank that this freeze has not loaded";
      consumed := snap_consumed;
      next_seq := snap_seq;
    end;
    if loading then
      loading := false;
      stop_egress();
    end;
    snap_valid := false;
    undefine snap_consumed;
    undefine snap_seq;
    state := REPLAY;
    clear_read_path();
    read_ptr := head_ptr;
  elsif loading then
    -- An end flit accepted on this edge reaches the consumed registers one edge
    -- later, so only that edge's live values hold it.
    if CONSUMED_BANK_LATE then
      consumed_loading := true;
    else
      snap_consumed := live_consumed;
      snap_seq := live_seq;
    end;
    snap_valid := true;
    loading := false;
    stop_egress();
  elsif current = FROZEN & timeout then
    state := ABORT;
    restart := true;
  elsif handover then
    if current = REPLAY then
      clear_read_path();
      state := RUN;
    elsif current = ABORT then
      state := sync2 ? RUN : DOWN;
    else
      state := RUN;
    end;
  elsif arrival_in_down then
    state := ABORT;
    restart := true;
  end;

  -- cursor
  if restart then
    cursor_valid := false;
    cursor_open := false;
    undefine cursor_id;
    fetch_slot := head_before;
    ahead := fill_before + (alloc ? 1 : 0);
  elsif current != ABORT then
    stop_cursor();
  elsif cursor_load then
    cursor_valid := true;
    cursor_id := loaded_id;
    cursor_open := load_newest & !end_written;
    fetch_slot := (fetch_slot + 1) % SLOTS;
    ahead := ahead + (alloc ? 1 : 0) - 1;
  else
    ahead := ahead + (alloc ? 1 : 0);
    if advance then
      cursor_valid := false;
      cursor_open := false;
      undefine cursor_id;
    end;
    if cursor_open & end_written then
      cursor_open := false;
    end;
  end;

  -- resume timing, from registered link-up to the first replayed flit
  if !sync2 & sync1 & state = FROZEN then
    resume_timed := true;
    resume_timer := 0;
    resume_late := loading | (slot_fill > 0 & written_ptr() <= slots[slot_head].start);
  end;
  if resume_timed & (state = ABORT | state = RUN | !sync1 | slot_fill = 0) then
    resume_timed := false;
    resume_timer := 0;
  end;
  if resume_timed then
    if consumed_now(head_slot_class()) + 1 > limit[head_slot_class()] then
      resume_timed := false;
      resume_timer := 0;
    end;
  end;

  -- freeze timing, from the pin to a stopped egress
  if !pin & (state = RUN | state = REPLAY | loading) then
    freeze_timer := freeze_timer + 1;
  else
    freeze_timer := 0;
  end;

  -- sync update reloads credits and sequence from the port
  if sync_update then
    limit := port_limit;
    consumed := port_consumed;
    next_seq := port_seq;
    accept_pending := false;
    undefine pending_class;
    synced := true;
  end;

  -- link synchroniser
  sync2 := sync1;
  sync1 := pin;
  if next_pin != pin then
    pin_changes := pin_changes + 1;
  end;
  pin := next_pin;

  -- no progress while work is pending and the port, crossbar and link cooperate
  progress := accept | move | transfer | write_now | sram_to_buffer | address_to_sram | issued
              | walked | cpl_valid != offered | state != current | settling | cursor_load;
  cooperative := (!egress_valid | port_ready) & (!cpl_valid | cpl_ready) & next_pin = pin
                 & (send | (xbar_index = 0 & xbar_next > TLPS))
                 & (synced | sync_update) & !(state = FROZEN & !sync2) & !credit_wait;
  if !finished() & cooperative & !progress then
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- registered ready and exported non-posted room, from the values after this edge
  xbar_ready := synced & ingress_count < INGRESS_DEPTH;
  nonposted_room := synced & consumed_now(NONPOSTED) + held_nonposted() + 1 <= limit[NONPOSTED];
end;
end;

startstate "after reset"
begin
  for i: Id do
    fate[i] := UNSENT;
  end;
  xbar_next := 1;
  xbar_index := 0;
  discard := false;
  undefine memory;
  pin := true;
  pin_changes := 0;
  resets := 0;
  reset_unit();
  for c: Class do
    port_limit[c] := 1;
    port_consumed[c] := 0;
  end;
  port_flit := 0;
  port_seq := 0;
  last_delivered := 0;
end;

-- Properties

invariant "credits within limits"
  synced -> forall c: Class do consumed_now(c) <= limit[c] end;

invariant "unit mirrors the port"
  synced -> ((forall c: Class do consumed_now(c) = port_consumed[c] end)
             & seq_now() = port_seq & limit = port_limit);

-- While the consumed bank loads, the snapshot is read from the live values.
invariant "frozen snapshot holds the port's counts"
  (state = FROZEN & snap_valid)
  -> (consumed_loading & LIVE_WHILE_LOADING
      ? ((forall c: Class do consumed_now(c) = port_consumed[c] end) & seq_now() = port_seq)
      : (!isundefined(snap_seq) & snap_seq = port_seq
         & forall c: Class do !isundefined(snap_consumed[c]) & snap_consumed[c] = port_consumed[c] end));

invariant "queue holds exactly the held TLPs"
  forall i: Id do
    (fate[i] = HELD) = ((exists k: Fill do k < slot_fill & slots[(slot_head + k) % SLOTS].id = i end)
                       | (exists k: 0..INGRESS_DEPTH-1 do k < ingress_count & ingress[k].id = i & ingress[k].index = 0 end))
  end;

invariant "queue within its size"
  write_ptr - head_ptr <= QUEUE_FLITS;

invariant "egress register holds the head TLP"
  egress_valid -> (slot_fill > 0 & egress.id = slots[slot_head].id);

invariant "port holds the egress TLP"
  (port_flit > 0 & egress_valid) -> (egress.id = port_id & egress.index = port_flit);

invariant "held non-posted TLPs have their credits"
  synced -> consumed_now(NONPOSTED) + held_nonposted() <= limit[NONPOSTED];

invariant "freeze within five cycles of the pin"
  freeze_timer < FREEZE_EDGES;

invariant "resume within seven cycles of registered link-up"
  !resume_late -> resume_timer <= RESUME_EDGES - 1;

invariant "late resume bound"
  resume_timer <= LATE_RESUME_EDGES - 1;

invariant "no stall while work is pending"
  stall < STALL_EDGES;
