-- ============================================================
-- messages.m  BB_SC recovery between port A, jammer, port B
-- ============================================================

-- Cut-down model. Frames flow from A to B only and R_RDYs from B to A,
-- so this is direction AB; direction BA is the same engine with the roles
-- swapped. BB_SC_N is fixed at 1 and the login credit at 3. A port reset
-- loses exactly one message, and each port starts at most one link reset
-- unless a port reset came first, so that the loss limits and the
-- recovery are checked with and without them in one run. Primitive
-- sequences (LR, LRR, IDLE) are sent once per state change instead of
-- continuously. The jammer decides each message in one step (its
-- pipeline is the engine model's subject), its ledger never fills, and
-- BB_SC_N writes, HOLD discards and ports that send BB_SCs late or not
-- at all are left out.

const
  INTERVAL   : 2;          -- 2^BB_SC_N
  LOGIN      : 3;          -- BB_CREDIT_A
  LEDGER_CAP : 4;
  CHAN_CAP   : 8;

type
  kind_t   : enum { FRAME, RRDY, BBSCS, BBSCR, LR, LRR, IDLE };
  state_t  : enum { ACTIVE, LR1, LR2, LR3 };
  record_t : enum { FORWARDED, DROPPED, WITHHOLD };
  request_t: enum { REQ_FORWARD, REQ_DROP, REQ_WITHHOLD };
  count_t  : 0..8;
  credit_t : 0..LOGIN;
  modulo_t : 0..INTERVAL-1;

  message_t : record
    kind  : kind_t;
    ghost : count_t;        -- losses the jammer closed with this BB_SC
    epoch : boolean;        -- credit epoch of port A when sent
  end;

  channel_t : record
    count : 0..CHAN_CAP;
    slot  : array [0..CHAN_CAP-1] of message_t;
  end;

var
  -- links: A to jammer, jammer to B, B to jammer, jammer to A
  link_aj, link_jb, link_bj, link_ja : channel_t;

  -- port A, frame sender
  a_state     : state_t;
  a_available : credit_t;
  a_sent      : modulo_t;
  a_received  : modulo_t;
  a_lr_left   : boolean;
  a_epoch     : boolean;

  -- port B, frame receiver
  b_state     : state_t;
  b_buffered  : credit_t;
  b_recovery  : credit_t;
  b_received  : modulo_t;
  b_sent      : modulo_t;
  b_lr_left   : boolean;
  b_epoch     : boolean;

  -- jammer, direction AB
  ledger        : array [0..LEDGER_CAP-1] of record_t;
  ledger_count  : 0..LEDGER_CAP;
  frame_count   : count_t;
  frame_drops   : count_t;
  rrdy_count    : count_t;
  rrdy_deletes  : count_t;
  seen_bbscs    : boolean;
  seen_bbscr    : boolean;
  last_drops    : count_t;  -- drops of the frame interval closed last
  last_deletes  : count_t;  -- deletions of the R_RDY interval closed last
  tainted       : boolean;  -- port reset met open losses

  -- checking state
  lost_frames   : count_t;
  lost_rrdys    : count_t;
  reset_left    : boolean;
  disturbed     : boolean;  -- a port reset or link reset has happened

-- ------------------------------------------------------------
-- channels
-- ------------------------------------------------------------
procedure send(var c : channel_t; k : kind_t; g : count_t; e : boolean);
begin
  assert c.count < CHAN_CAP "channel bound too small";
  c.slot[c.count].kind  := k;
  c.slot[c.count].ghost := g;
  c.slot[c.count].epoch := e;
  c.count := c.count + 1;
end;

procedure pop(var c : channel_t);
begin
  for i : 0..CHAN_CAP-2 do
    if i + 1 < c.count then
      c.slot[i] := c.slot[i + 1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.slot[c.count];
end;

function in_flight(c : channel_t; k : kind_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i : 0..CHAN_CAP-1 do
    if i < c.count then
      if c.slot[i].kind = k then n := n + 1; end;
    end;
  end;
  return n;
end;

-- messages of the current credit epoch only
function current(c : channel_t; k : kind_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i : 0..CHAN_CAP-1 do
    if i < c.count then
      if c.slot[i].kind = k & c.slot[i].epoch = a_epoch then n := n + 1; end;
    end;
  end;
  return n;
end;

function control_in_flight() : boolean;
begin
  return in_flight(link_aj, LR) + in_flight(link_aj, LRR) + in_flight(link_aj, IDLE)
       + in_flight(link_jb, LR) + in_flight(link_jb, LRR) + in_flight(link_jb, IDLE)
       + in_flight(link_bj, LR) + in_flight(link_bj, LRR) + in_flight(link_bj, IDLE)
       + in_flight(link_ja, LR) + in_flight(link_ja, LRR) + in_flight(link_ja, IDLE) > 0;
end;

-- ------------------------------------------------------------
-- jammer
-- ------------------------------------------------------------
function withholds_pending() : count_t;
var n : count_t;
begin
  n := 0;
  for i : 0..LEDGER_CAP-1 do
    if i < ledger_count then
      if ledger[i] = WITHHOLD then n := n + 1; end;
    end;
  end;
  return n;
end;

-- recovery that BB_SCs or BB_SCr already in flight will give, computed
-- as the receiving port will compute it
function pipe_recovery(c : channel_t; item : kind_t; sc : kind_t; base : modulo_t) : count_t;
var n : count_t; seen : count_t;
begin
  n := 0;
  seen := base;
  for i : 0..CHAN_CAP-1 do
    if i < c.count then
      if c.slot[i].kind = item then
        seen := (seen + 1) % INTERVAL;
      elsif c.slot[i].kind = sc & c.slot[i].epoch = a_epoch then
        n := n + (INTERVAL - seen) % INTERVAL;
        seen := 0;
      end;
    end;
  end;
  return n;
end;

function link_resetting() : boolean;
begin
  return a_state != ACTIVE | b_state != ACTIVE | control_in_flight();
end;

-- losses whose recovery is not yet under way
function open_losses() : count_t;
var n : count_t;
begin
  n := withholds_pending() + lost_frames + lost_rrdys;
  if b_state = ACTIVE then
    n := n - pipe_recovery(link_jb, FRAME, BBSCS, b_received);
  end;
  if a_state = ACTIVE then
    n := n - pipe_recovery(link_ja, RRDY, BBSCR, a_received);
  end;
  return n;
end;

function losses() : count_t;
begin
  return frame_drops + rrdy_deletes + withholds_pending();
end;

procedure link_clear();
begin
  for i : 0..LEDGER_CAP-1 do undefine ledger[i]; end;
  ledger_count := 0;
  frame_count  := 0;
  frame_drops  := 0;
  rrdy_count   := 0;
  rrdy_deletes := 0;
  seen_bbscs   := false;
  seen_bbscr   := false;
  last_drops   := 0;
  last_deletes := 0;
  tainted      := false;
  disturbed    := true;
end;

-- A port reset can lose frames or R_RDYs of an interval that already
-- holds jammer losses, and the ports then lose credit for good. The
-- engine cannot see how many were lost, so it stops jamming until a link
-- reset or a BB_SC_N write.
procedure port_reset();
begin
  if frame_drops + last_drops + rrdy_deletes + last_deletes + withholds_pending() > 0 then
    tainted := true;
  end;
  seen_bbscs := false;
  seen_bbscr := false;
  reset_left := false;
  disturbed  := true;
end;

procedure push_record(r : record_t);
begin
  ledger[ledger_count] := r;
  ledger_count := ledger_count + 1;
end;

procedure pop_record();
begin
  for i : 0..LEDGER_CAP-2 do
    if i + 1 < ledger_count then
      ledger[i] := ledger[i + 1];
    end;
  end;
  ledger_count := ledger_count - 1;
  undefine ledger[ledger_count];
end;

-- frame at the decision point
procedure jam_frame(request : request_t; e : boolean);
var refuse : boolean;
begin
  refuse := false;
  if request = REQ_DROP then
    refuse := tainted | !seen_bbscs | frame_drops + 1 > INTERVAL - 1 | losses() + 1 >= LOGIN;
  elsif request = REQ_WITHHOLD then
    refuse := tainted | !seen_bbscr | losses() + 1 >= LOGIN;
  end;
  if ledger_count = LEDGER_CAP then
    refuse := true;
  end;

  if frame_count < 8 then frame_count := frame_count + 1; end;

  if request = REQ_DROP & !refuse then
    push_record(DROPPED);
    frame_drops := frame_drops + 1;
    if e = a_epoch then lost_frames := lost_frames + 1; end;
    assert link_resetting() | open_losses() < LOGIN "drop takes open losses to login credit";
  else
    if ledger_count < LEDGER_CAP then
      if request = REQ_WITHHOLD & !refuse then
        push_record(WITHHOLD);
      else
        push_record(FORWARDED);
      end;
    end;
    send(link_jb, FRAME, 0, e);
  end;
end;

-- R_RDY from B meets the oldest record
procedure jam_rrdy(e : boolean);
var delete : boolean;
begin
  delete := false;
  if ledger_count = 0 then
    assert disturbed "R_RDY unmatched on an undisturbed link";
  else
    if ledger[0] = WITHHOLD then
      delete := !tainted & seen_bbscr & rrdy_deletes + 1 <= INTERVAL - 1;
    end;
    pop_record();
  end;

  if rrdy_count < 8 then rrdy_count := rrdy_count + 1; end;

  if delete then
    rrdy_deletes := rrdy_deletes + 1;
    if e = a_epoch then lost_rrdys := lost_rrdys + 1; end;
    assert link_resetting() | open_losses() < LOGIN "deletion takes open losses to login credit";
  else
    send(link_ja, RRDY, 0, e);
  end;
end;

-- ------------------------------------------------------------
-- port A
-- ------------------------------------------------------------
procedure a_enter_reset(s : state_t);
begin
  a_available := LOGIN;
  a_sent      := 0;
  a_received  := 0;
  if a_state = ACTIVE then
    a_epoch := !a_epoch;
  end;
  a_state     := s;
  lost_frames := 0;
  lost_rrdys  := 0;
end;

procedure a_receive(m : message_t);
var lost : count_t;
begin
  switch m.kind
  case RRDY:
    if a_state = ACTIVE then
      assert a_available < LOGIN "R_RDY beyond login credit";
      a_available := a_available + 1;
      a_received  := (a_received + 1) % INTERVAL;
    else
      assert a_state = LR1 "R_RDY during link reset handshake";
    end;
  case BBSCR:
    if a_state = ACTIVE then
      lost := (INTERVAL - a_received) % INTERVAL;
      assert disturbed | lost = m.ghost "BB_SCr loss count disagrees with jammer";
      assert a_available + lost <= LOGIN "BB_SCr recovery beyond login credit";
      assert lost <= lost_rrdys "BB_SCr recovers more than was deleted";
      a_available := a_available + lost;
      lost_rrdys  := lost_rrdys - lost;
      a_received  := 0;
    else
      assert a_state = LR1 "BB_SCr during link reset handshake";
    end;
  case LR:
    assert a_state = ACTIVE | a_state = LR1 "LR unexpected";
    a_enter_reset(LR2);
    send(link_aj, LRR, 0, a_epoch);
  case LRR:
    assert a_state = LR1 | a_state = LR2 "LRR unexpected";
    a_state := LR3;
    send(link_aj, IDLE, 0, a_epoch);
  case IDLE:
    assert a_state = LR2 | a_state = LR3 "IDLE unexpected";
    if a_state = LR2 then
      send(link_aj, IDLE, 0, a_epoch);
    end;
    a_state := ACTIVE;
  else
    error "port A received a frame-side message";
  end;
end;

-- ------------------------------------------------------------
-- port B
-- ------------------------------------------------------------
procedure b_enter_reset(s : state_t);
begin
  b_state    := s;
  b_buffered := 0;
  b_recovery := 0;
  b_received := 0;
  b_sent     := 0;
end;

procedure b_receive(m : message_t);
var lost : count_t;
begin
  switch m.kind
  case FRAME:
    if b_state = ACTIVE then
      assert b_buffered + b_recovery < LOGIN "frame without credit";
      b_buffered := b_buffered + 1;
      b_received := (b_received + 1) % INTERVAL;
    else
      assert b_state = LR1 "frame during link reset handshake";
    end;
  case BBSCS:
    if b_state = ACTIVE then
      lost := (INTERVAL - b_received) % INTERVAL;
      assert disturbed | lost = m.ghost "BB_SCs loss count disagrees with jammer";
      assert b_buffered + b_recovery + lost <= LOGIN "BB_SCs recovery beyond credit";
      if m.epoch = a_epoch then
        assert lost <= lost_frames "BB_SCs recovers more than was dropped";
        lost_frames := lost_frames - lost;
      end;
      b_recovery  := b_recovery + lost;
      b_received  := 0;
    else
      assert b_state = LR1 "BB_SCs during link reset handshake";
    end;
  case LR:
    assert b_state = ACTIVE | b_state = LR1 "LR unexpected";
    b_enter_reset(LR2);
    send(link_bj, LRR, 0, b_epoch);
  case LRR:
    assert b_state = LR1 | b_state = LR2 "LRR unexpected";
    b_state := LR3;
    send(link_bj, IDLE, 0, b_epoch);
  case IDLE:
    assert b_state = LR2 | b_state = LR3 "IDLE unexpected";
    if b_state = LR2 then
      send(link_bj, IDLE, 0, b_epoch);
    end;
    b_state := ACTIVE;
    b_epoch := m.epoch;
  else
    error "port B received a credit-side message";
  end;
end;

-- ------------------------------------------------------------
-- start state
-- ------------------------------------------------------------
startstate "link up"
  undefine link_aj; link_aj.count := 0;
  undefine link_jb; link_jb.count := 0;
  undefine link_bj; link_bj.count := 0;
  undefine link_ja; link_ja.count := 0;
  a_state := ACTIVE; a_available := LOGIN; a_sent := 0; a_received := 0; a_lr_left := true; a_epoch := false;
  b_state := ACTIVE; b_buffered := 0; b_recovery := 0; b_received := 0; b_sent := 0; b_lr_left := true; b_epoch := false;
  undefine ledger;
  ledger_count := 0;
  frame_count := 0; frame_drops := 0; rrdy_count := 0; rrdy_deletes := 0;
  seen_bbscs := false; seen_bbscr := false;
  last_drops := 0; last_deletes := 0; tainted := false;
  lost_frames := 0; lost_rrdys := 0;
  reset_left := true;
  disturbed := false;
end;

-- ------------------------------------------------------------
-- port A rules
-- ------------------------------------------------------------
rule "A sends frame"
  a_state = ACTIVE & a_available > 0
==>
begin
  a_available := a_available - 1;
  send(link_aj, FRAME, 0, a_epoch);
  a_sent := (a_sent + 1) % INTERVAL;
  if a_sent = 0 then
    send(link_aj, BBSCS, 0, a_epoch);
  end;
end;

-- After a port reset the credit may be lost for good, so port A may
-- then start a link reset at any time, as its credit timer would.
rule "A starts link reset"
  a_state = ACTIVE & (a_lr_left | !reset_left)
==>
begin
  a_lr_left := false;
  a_enter_reset(LR1);
  send(link_aj, LR, 0, a_epoch);
end;

rule "A receives"
  link_ja.count > 0
==>
var m : message_t;
begin
  m := link_ja.slot[0];
  pop(link_ja);
  a_receive(m);
end;

-- ------------------------------------------------------------
-- port B rules
-- ------------------------------------------------------------
rule "B frees buffer"
  b_state = ACTIVE & b_buffered + b_recovery > 0
==>
begin
  if b_recovery > 0 then
    b_recovery := b_recovery - 1;
  else
    b_buffered := b_buffered - 1;
  end;
  send(link_bj, RRDY, 0, b_epoch);
  b_sent := (b_sent + 1) % INTERVAL;
  if b_sent = 0 then
    send(link_bj, BBSCR, 0, b_epoch);
  end;
end;

rule "B starts link reset"
  b_state = ACTIVE & b_lr_left
==>
begin
  b_lr_left := false;
  b_enter_reset(LR1);
  send(link_bj, LR, 0, b_epoch);
end;

rule "B receives"
  link_jb.count > 0
==>
var m : message_t;
begin
  m := link_jb.slot[0];
  pop(link_jb);
  b_receive(m);
end;

-- ------------------------------------------------------------
-- jammer rules
-- ------------------------------------------------------------
ruleset request : request_t do
rule "jammer takes frame"
  link_aj.count > 0 & link_aj.slot[0].kind = FRAME
==>
var e : boolean;
begin
  e := link_aj.slot[0].epoch;
  pop(link_aj);
  jam_frame(request, e);
end;
end;

rule "jammer takes A ordered set"
  link_aj.count > 0 & link_aj.slot[0].kind != FRAME
==>
var m : message_t;
begin
  m := link_aj.slot[0];
  pop(link_aj);
  switch m.kind
  case BBSCS:
    assert disturbed | frame_count = INTERVAL "BB_SCs frame interval mismatch";
    send(link_jb, BBSCS, frame_drops, m.epoch);
    frame_count := 0;
    last_drops  := frame_drops;
    frame_drops := 0;
    seen_bbscs  := true;
  case LR, LRR:
    link_clear();
    send(link_jb, m.kind, 0, m.epoch);
  case IDLE:
    send(link_jb, IDLE, 0, m.epoch);
  else
    error "jammer port A received a credit-side message";
  end;
end;

rule "jammer takes B ordered set"
  link_bj.count > 0
==>
var m : message_t;
begin
  m := link_bj.slot[0];
  pop(link_bj);
  switch m.kind
  case RRDY:
    jam_rrdy(m.epoch);
  case BBSCR:
    assert disturbed | rrdy_count = INTERVAL "BB_SCr R_RDY interval mismatch";
    send(link_ja, BBSCR, rrdy_deletes, m.epoch);
    rrdy_count   := 0;
    last_deletes := rrdy_deletes;
    rrdy_deletes := 0;
    seen_bbscr   := true;
  case LR, LRR:
    link_clear();
    send(link_ja, m.kind, 0, m.epoch);
  case IDLE:
    send(link_ja, IDLE, 0, m.epoch);
  else
    error "jammer port B received a frame-side message";
  end;
end;

-- ------------------------------------------------------------
-- port resets at the jammer, one message lost
-- ------------------------------------------------------------
-- Receive reset at port A loses the frame or BB_SCs at its input
rule "receive reset A"
  reset_left & link_aj.count > 0 & (link_aj.slot[0].kind = FRAME | link_aj.slot[0].kind = BBSCS)
==>
begin
  if link_aj.slot[0].kind = FRAME & link_aj.slot[0].epoch = a_epoch then lost_frames := lost_frames + 1; end;
  pop(link_aj);
  port_reset();
end;

-- Transmit reset loses the frame or BB_SCs on its way to B
rule "transmit reset B"
  reset_left & link_jb.count > 0 & (link_jb.slot[0].kind = FRAME | link_jb.slot[0].kind = BBSCS)
==>
begin
  if link_jb.slot[0].kind = FRAME & link_jb.slot[0].epoch = a_epoch then lost_frames := lost_frames + 1; end;
  pop(link_jb);
  port_reset();
end;

-- Receive reset at port B loses an R_RDY or BB_SCr
rule "receive reset B"
  reset_left & link_bj.count > 0 & (link_bj.slot[0].kind = RRDY | link_bj.slot[0].kind = BBSCR)
==>
begin
  if link_bj.slot[0].kind = RRDY & link_bj.slot[0].epoch = a_epoch then lost_rrdys := lost_rrdys + 1; end;
  pop(link_bj);
  port_reset();
end;

-- Transmit reset loses an R_RDY or BB_SCr on its way to A
rule "transmit reset A"
  reset_left & link_ja.count > 0 & (link_ja.slot[0].kind = RRDY | link_ja.slot[0].kind = BBSCR)
==>
begin
  if link_ja.slot[0].kind = RRDY & link_ja.slot[0].epoch = a_epoch then lost_rrdys := lost_rrdys + 1; end;
  pop(link_ja);
  port_reset();
end;

-- ------------------------------------------------------------
-- properties
-- ------------------------------------------------------------
-- credit ownership, counting only the current epoch
invariant "credit ownership"
  (a_state = ACTIVE & b_state = ACTIVE)
  ->
  a_available
    + current(link_aj, FRAME) + current(link_jb, FRAME)
    + current(link_bj, RRDY) + current(link_ja, RRDY)
    + b_buffered + b_recovery + lost_frames + lost_rrdys = LOGIN;

-- ledger holds exactly one record per frame awaiting its R_RDY
invariant "ledger count"
  (!disturbed & a_state = ACTIVE & b_state = ACTIVE)
  ->
  ledger_count = in_flight(link_jb, FRAME) + b_buffered + b_recovery
                 + in_flight(link_bj, RRDY) + lost_frames;

-- every loss is recovered and the ledger drains
liveness "recovery"
  lost_frames = 0 & lost_rrdys = 0 & ledger_count = 0 & a_available = LOGIN
  & a_state = ACTIVE & b_state = ACTIVE;
