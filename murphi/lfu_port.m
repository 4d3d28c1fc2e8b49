-- Coniston-LFU port controller, message level

const
  TLPS: 3;
  MAX_LENGTH: 2;
  SLOTS: 2;
  QUEUE_FLITS: 3;
  DROPS: 2;
  RESETS: 1;
  CREDIT_MAX: 3;

  -- Fixes found by this model. Clearing either one brings back its counterexample.
  CLEAR_VALID_AT_FREEZE: true;
  SYNC_BEFORE_RUN: true;

type
  Id: 1..TLPS;
  Count: 0..TLPS;
  Length: 1..MAX_LENGTH;
  Flit: 0..MAX_LENGTH;
  Slot: 0..SLOTS-1;
  Fill: 0..SLOTS;
  Credit: 0..CREDIT_MAX;
  Class: enum { POSTED, NONPOSTED, COMPLETION };
  Fate: enum { UNSENT, HELD, DELIVERED, DROPPED, ANSWERED, LOST };
  State: enum { RUN, FROZEN, REPLAY, ABORT, DOWN };

  Entry: record
    id: Id;
    written: Flit;
  end;

var
  -- crossbar side
  fate: array [Id] of Fate;
  class: array [Id] of Class;
  length: array [Id] of Length;
  xbar_next: 1..TLPS+1;
  xbar_current: Id;
  xbar_flit: Flit;
  discard: boolean;

  -- unit
  state: State;
  synced: boolean;
  link: boolean;
  loading: boolean;
  queue: array [Slot] of Entry;
  head: Slot;
  fill: Fill;
  sent: Flit;
  limit: array [Class] of Credit;
  consumed: array [Class] of Credit;
  next_seq: Count;
  acked: Count;
  snap_consumed: array [Class] of Credit;
  snap_seq: Count;
  snap_valid: boolean;
  cpl_valid: boolean;
  drops: 0..DROPS;
  resets: 0..RESETS;

  -- egress port and its data link layer
  port_id: Id;
  port_flit: Flit;
  port_limit: array [Class] of Credit;
  port_consumed: array [Class] of Credit;
  port_seq: Count;
  port_acked: Count;
  last_delivered: Count;

function tail(): Slot;
begin
  return (head + fill - 1) % SLOTS;
end;

function used(): 0..SLOTS*MAX_LENGTH;
var total: 0..SLOTS*MAX_LENGTH;
begin
  total := 0;
  for i: Fill do
    if i < fill then
      total := total + queue[(head + i) % SLOTS].written;
    end;
  end;
  return total;
end;

function held_nonposted(): Fill;
var total: Fill;
begin
  total := 0;
  for i: Fill do
    if i < fill then
      if class[queue[(head + i) % SLOTS].id] = NONPOSTED then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- Non-posted header credits exported to the crossbar
function nonposted_room(): boolean;
begin
  return limit[NONPOSTED] >= consumed[NONPOSTED] + held_nonposted() + 1;
end;

function head_class(): Class;
begin
  return class[queue[head].id];
end;

function egress_offers(): boolean;
begin
  return synced
       & (state = RUN | state = REPLAY | loading)
       & fill > 0
       & sent < queue[head].written
       & (sent > 0 | consumed[head_class()] + 1 <= limit[head_class()]);
end;

function finished(): boolean;
begin
  return (forall i: Id do fate[i] != UNSENT & fate[i] != HELD end) & xbar_flit = 0;
end;

procedure release_head();
begin
  undefine queue[head];
  head := (head + 1) % SLOTS;
  fill := fill - 1;
end;

procedure stop_egress();
begin
  sent := 0;
  port_flit := 0;
  undefine port_id;
end;

procedure load_snapshot();
begin
  snap_consumed := consumed;
  snap_seq := next_seq;
  snap_valid := true;
  loading := false;
  stop_egress();
end;

-- Crossbar

ruleset c: Class; n: Length do
  rule "crossbar start flit"
    synced & xbar_flit = 0 & xbar_next <= TLPS & fill < SLOTS & used() < QUEUE_FLITS
    & (c != NONPOSTED | nonposted_room())
  ==>
  var id: Id;
  begin
    id := xbar_next;
    xbar_next := xbar_next + 1;
    class[id] := c;
    length[id] := n;
    fate[id] := HELD;
    discard := false;

    switch state
      case RUN, FROZEN, REPLAY, ABORT:
      case DOWN:
        assert !link "arrival in DOWN with the link up";
        state := ABORT;
    endswitch;

    fill := fill + 1;
    queue[tail()].id := id;
    queue[tail()].written := 1;

    if n = 1 then
      xbar_flit := 0;
      undefine xbar_current;
    else
      xbar_flit := 1;
      xbar_current := id;
    end;
  end;
end;

rule "crossbar flit"
  synced & xbar_flit > 0 & (discard | used() < QUEUE_FLITS)
==>
begin
  if !discard then
    assert fill > 0 & queue[tail()].id = xbar_current "flit without its TLP in the queue";
    switch state
      case RUN, FROZEN, REPLAY, ABORT:
      else
        error "continuation flit in DOWN";
    endswitch;
    queue[tail()].written := queue[tail()].written + 1;
  end;

  if xbar_flit + 1 = length[xbar_current] then
    xbar_flit := 0;
    undefine xbar_current;
  else
    xbar_flit := xbar_flit + 1;
  end;
end;

rule "crossbar takes UR completion"
  cpl_valid
==>
var id: Id;
begin
  assert state = ABORT "completion offered outside ABORT";
  id := queue[head].id;
  assert class[id] = NONPOSTED "UR completion for a posted TLP or completion";
  assert fate[id] = HELD "TLP answered twice or after delivery";
  fate[id] := ANSWERED;
  cpl_valid := false;
  release_head();
end;

-- Egress port

rule "port accepts flit"
  egress_offers()
==>
var id: Id;
    c: Class;
begin
  id := queue[head].id;
  c := class[id];

  if sent = 0 then
    assert port_flit = 0 "start flit inside an unfinished TLP";
    assert consumed[c] + 1 <= limit[c] "start flit without credit";
    port_id := id;
  else
    assert port_id = id & port_flit = sent "flit from the wrong TLP";
  end;
  port_flit := port_flit + 1;
  sent := sent + 1;

  if sent = length[id] then
    assert fate[id] = HELD "TLP wholly accepted twice or after abort";
    assert id > last_delivered "TLP delivered out of crossbar order";
    fate[id] := DELIVERED;
    last_delivered := id;
    port_consumed[c] := port_consumed[c] + 1;
    port_seq := port_seq + 1;
    consumed[c] := consumed[c] + 1;
    next_seq := next_seq + 1;
    assert consumed[c] <= limit[c] "credits consumed beyond the limit";
    assert next_seq = port_seq "sequence number out of step with the port";
    release_head();
    stop_egress();
  end;
end;

ruleset c: Class do
  -- The port returns a credit only once the class has none left, which keeps the state
  -- space small and still lets every TLP through.
  rule "port credit update"
    port_limit[c] < CREDIT_MAX & port_limit[c] <= port_consumed[c]
  ==>
  begin
    port_limit[c] := port_limit[c] + 1;
    if synced then
      limit[c] := port_limit[c];
    end;
  end;
end;

rule "port acknowledge update"
  port_acked < port_seq
==>
begin
  port_acked := port_acked + 1;
  if synced then
    acked := port_acked;
  end;
end;

rule "port sync update"
  !synced
==>
begin
  limit := port_limit;
  consumed := port_consumed;
  next_seq := port_seq;
  acked := port_acked;
  synced := true;
  if SYNC_BEFORE_RUN & state = DOWN & link & fill = 0 then
    state := RUN;
  end;
end;

-- Link status after the synchroniser

rule "link down"
  link & drops < DROPS
==>
begin
  link := false;
  drops := drops + 1;
  switch state
    case RUN, REPLAY:
      state := FROZEN;
      loading := true;
      if CLEAR_VALID_AT_FREEZE then
        snap_valid := false;
        undefine snap_consumed;
        undefine snap_seq;
      end;
    case FROZEN, ABORT, DOWN:
  endswitch;
end;

rule "snapshot load"
  loading
==>
begin
  load_snapshot();
end;

rule "link up"
  !link
==>
begin
  link := true;
  switch state
    case FROZEN, ABORT:
    case DOWN:
      if fill = 0 & (synced | !SYNC_BEFORE_RUN) then
        state := RUN;
      end;
    else
      error "link up while running";
  endswitch;
end;

-- Port controller

rule "resume"
  state = FROZEN & link & snap_valid
==>
var old_consumed: array [Class] of Credit;
    old_seq: Count;
begin
  old_consumed := snap_consumed;
  old_seq := snap_seq;

  -- A load on the same edge still happens, but the restore takes the older copy.
  if loading then
    load_snapshot();
  end;

  consumed := old_consumed;
  next_seq := old_seq;
  snap_valid := false;
  undefine snap_consumed;
  undefine snap_seq;
  state := REPLAY;
end;

rule "timeout"
  state = FROZEN & !loading
==>
begin
  state := ABORT;
end;

rule "replay done"
  state = REPLAY & fill = 0
==>
begin
  state := RUN;
end;

rule "abort walk"
  state = ABORT & fill > 0 & !cpl_valid & queue[head].written = length[queue[head].id]
==>
var id: Id;
begin
  id := queue[head].id;
  assert fate[id] = HELD "walked TLP not held";
  if class[id] = NONPOSTED then
    cpl_valid := true;
  else
    fate[id] := DROPPED;
    release_head();
  end;
end;

rule "abort done"
  state = ABORT & fill = 0 & !cpl_valid
==>
begin
  assert xbar_flit = 0 | discard "abort ended inside a TLP";
  if link then
    state := RUN;
  else
    state := DOWN;
  end;
end;

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for i: Id do
    if fate[i] = HELD then
      fate[i] := LOST;
    end;
  end;
  undefine queue;
  head := 0;
  fill := 0;
  state := DOWN;
  synced := false;
  link := false;
  loading := false;
  snap_valid := false;
  undefine snap_consumed;
  undefine snap_seq;
  cpl_valid := false;
  for c: Class do
    limit[c] := 0;
    consumed[c] := 0;
  end;
  next_seq := 0;
  acked := 0;
  discard := xbar_flit > 0;
  stop_egress();
end;

rule "finished"
  finished()
==>
begin
end;

startstate "after reset"
begin
  for i: Id do
    fate[i] := UNSENT;
  end;
  xbar_next := 1;
  xbar_flit := 0;
  discard := false;

  state := DOWN;
  synced := false;
  link := false;
  loading := false;
  head := 0;
  fill := 0;
  sent := 0;
  for c: Class do
    limit[c] := 0;
    consumed[c] := 0;
    port_limit[c] := 1;
    port_consumed[c] := 0;
  end;
  next_seq := 0;
  acked := 0;
  snap_valid := false;
  cpl_valid := false;
  drops := 0;
  resets := 0;

  port_flit := 0;
  port_seq := 0;
  port_acked := 0;
  last_delivered := 0;
end;

-- Properties

invariant "credits within limits"
  synced -> forall c: Class do consumed[c] <= limit[c] end;

invariant "unit mirrors the port"
  synced -> (consumed = port_consumed & next_seq = port_seq & limit = port_limit & acked = port_acked);

invariant "acknowledged never ahead of transmit"
  synced -> acked <= next_seq;

invariant "queue holds exactly the held TLPs"
  forall i: Id do
    (fate[i] = HELD) = (exists k: Fill do k < fill & queue[(head + k) % SLOTS].id = i end)
  end;

invariant "queue in crossbar order"
  forall i: Fill do
    (i + 1 < fill) -> queue[(head + i) % SLOTS].id < queue[(head + i + 1) % SLOTS].id
  end;

invariant "non-posted never waits for credits"
  (synced & (state = RUN | state = REPLAY) & fill > 0 & sent = 0 & head_class() = NONPOSTED)
  -> consumed[NONPOSTED] + 1 <= limit[NONPOSTED];

invariant "port holds the head TLP"
  port_flit = sent;

liveness "every TLP is resolved"
  finished();
