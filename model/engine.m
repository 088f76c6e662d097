-- ============================================================
-- engine.m  Credit engine and ledger pipeline, cycle by cycle
-- ============================================================

-- Cut-down model of one direction (ledger AB with lane AB's frames and
-- lane BA's R_RDYs). The ledger has 4 words of 6 records instead of 256
-- of 16 and holds 14 records, enough for a buffered word to wait behind
-- the next word. Two R_RDYs per cycle cross a word at most every third
-- cycle, against every eighth in the design, so the prefetch margin
-- checked here is the smaller one. DROPPED records pop like FORWARDED
-- ones and share their value. Order is checked with one marked record,
-- whose position in the reference queue is exact. BB_SC_N is 1 and the
-- login credit 3. The lane pipelines are left out: events arrive in the
-- engine's input registers and responses leave its output registers.
-- The interval counts that only feed the mismatch statistics are left
-- out, and so are the losses of the intervals closed last, which only
-- widen the port reset condition checked in the message model. Popped
-- records and macro words already read are undefined, as they are never
-- read before they are written again.

const
  RPW      : 6;              -- records per word
  WORDS    : 4;              -- macro depth
  SLOTS    : 24;             -- RPW * WORDS
  CAPACITY : 14;             -- enough for a buffered word behind next
  INTERVAL : 2;              -- 2^BB_SC_N
  CREDIT   : 3;              -- BB_CREDIT_A

type
  value_t   : enum { PLAIN, WITHHOLD, MARKED_PLAIN, MARKED_WITHHOLD };
  request_t : enum { NONE, FORWARD, DROP, HOLD };
  mark_t    : 0..1;
  disturb_t : enum { QUIET, LINK_RESET, PORT_RESET };
  slot_t    : 0..SLOTS-1;
  addr_t    : 0..WORDS-1;
  index_t   : 0..RPW-1;
  word_t    : array [index_t] of value_t;
  small_t   : 0..3;

var
  -- ledger
  rd, wr       : slot_t;
  count        : 0..CAPACITY;
  tail_word    : word_t;
  head_word    : word_t;
  head_valid   : boolean;
  next_word    : word_t;
  next_valid   : boolean;
  buffer_word  : word_t;
  buffer_valid : boolean;
  buffer_addr  : addr_t;
  read_pending : boolean;
  read_addr    : addr_t;
  read_data    : word_t;
  macro        : array [addr_t] of word_t;

  -- engine counts
  seen_bbscs     : boolean;
  seen_bbscr     : boolean;
  tainted        : boolean;
  frame_drops    : small_t;
  rrdy_deletes   : small_t;
  withholds      : small_t;     -- WITHHOLD records in the ledger

  -- reference queue and marks
  reference      : array [0..CAPACITY-1] of value_t;
  marks_used     : mark_t;

-- ------------------------------------------------------------
-- helpers
-- ------------------------------------------------------------
function is_withhold(v : value_t) : boolean;
begin
  return v = WITHHOLD | v = MARKED_WITHHOLD;
end;

function record_value(request : request_t; mark : mark_t) : value_t;
begin
  if request = HOLD then
    if mark = 1 then return MARKED_WITHHOLD; end;
    return WITHHOLD;
  end;
  if mark = 1 then return MARKED_PLAIN; end;
  return PLAIN;
end;

function word_of(s : slot_t) : addr_t;
begin
  return s / RPW;
end;

function index_of(s : slot_t) : index_t;
begin
  return s % RPW;
end;

function following(a : addr_t) : addr_t;
begin
  return (a + 1) % WORDS;
end;

function losses() : small_t;
var n : 0..9;
begin
  n := frame_drops + rrdy_deletes + withholds;
  assert n < CREDIT "losses reached login credit";
  return n;
end;

function withholds_in_reference() : 0..CAPACITY;
var n : 0..CAPACITY;
begin
  n := 0;
  for i : 0..CAPACITY-1 do
    if i < count then
      if is_withhold(reference[i]) then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure reference_pop(v : value_t; length : 0..CAPACITY);
begin
  assert length > 0 & reference[0] = v "record lost, duplicated or reordered";
  for i : 0..CAPACITY-2 do
    if i + 1 < length then reference[i] := reference[i + 1]; end;
  end;
  undefine reference[length - 1];
end;

-- record at slot s, from tail, head or next word; a popped record is
-- undefined in the model because it is never read again
procedure take_record(s : slot_t; var v : value_t);
var w : addr_t;
begin
  w := word_of(s);
  if w = word_of(wr) then
    v := tail_word[index_of(s)];
    undefine tail_word[index_of(s)];
  elsif w = word_of(rd) then
    assert head_valid "head word missing";
    v := head_word[index_of(s)];
    undefine head_word[index_of(s)];
  else
    assert w = following(word_of(rd)) "pop beyond next word";
    assert next_valid "next word not prefetched in time";
    v := next_word[index_of(s)];
    undefine next_word[index_of(s)];
  end;
end;

procedure clear_ledger();
begin
  rd := 0; wr := 0; count := 0;
  undefine tail_word; undefine head_word; undefine next_word; undefine buffer_word;
  head_valid := false; next_valid := false; buffer_valid := false; undefine buffer_addr;
  read_pending := false; undefine read_addr; undefine read_data;
  undefine reference;
  withholds := 0;
end;

procedure clear_counts();
begin
  seen_bbscs := false; seen_bbscr := false; tainted := false;
  frame_drops := 0;
  rrdy_deletes := 0;
end;

-- ------------------------------------------------------------
-- one clk_core cycle of the resolve stage
-- ------------------------------------------------------------
procedure resolve(ev_request : request_t; ev_mark : mark_t; ev_bbscs : boolean;
                  ev_rrdy : 0..3; ev_bbscr : boolean; ev_disturb : disturb_t);
var
  refuse     : boolean;
  push       : boolean;
  push_value : value_t;
  pops       : 0..2;
  v          : value_t;
  delete     : boolean;
  old_rd     : slot_t;
  old_wr     : slot_t;
  crossed    : boolean;
  completed  : boolean;
  done_word  : word_t;
  do_read    : boolean;
  do_write   : boolean;
  buffer_needed : boolean;
  order_r    : boolean;   -- BB_SCr before the R_RDY of the beat
begin
  -- link reset wins over every other event of the cycle
  if ev_disturb = LINK_RESET then
    clear_ledger();
    clear_counts();
    undefine macro;
    return;
  end;

  -- BB_SCs of lane AB, always ahead of an SOF in the same beat
  if ev_bbscs then
    frame_drops := 0;
    seen_bbscs  := true;
  end;

  -- SOF and refusal, losses taken before this cycle's pops
  push := false;
  if ev_request != NONE then
    refuse := count = CAPACITY;
    if ev_request = DROP then
      refuse := refuse | tainted | !seen_bbscs | frame_drops + 1 > INTERVAL - 1 | losses() + 1 >= CREDIT;
    elsif ev_request = HOLD then
      refuse := refuse | tainted | !seen_bbscr | losses() + 1 >= CREDIT;
    end;
    push := count < CAPACITY;
    if ev_request = DROP & !refuse then
      frame_drops := frame_drops + 1;
      push_value := record_value(FORWARD, ev_mark);
    elsif ev_request = HOLD & !refuse then
      push_value := record_value(HOLD, ev_mark);
    else
      push_value := record_value(FORWARD, ev_mark);
    end;
  end;

  -- R_RDYs in word order, BB_SCr in the free word
  order_r := ev_bbscr & ev_rrdy = 2;
  if order_r then
    rrdy_deletes := 0; seen_bbscr := true;
  end;
  pops := 0;
  old_rd := rd;
  for k : 0..1 do
    if (k = 0 & (ev_rrdy = 1 | ev_rrdy = 3)) | (k = 1 & (ev_rrdy = 2 | ev_rrdy = 3)) then
      if pops < count then
        take_record((old_rd + pops) % SLOTS, v);
        reference_pop(v, count - pops);
        pops := pops + 1;
        if is_withhold(v) then
          withholds := withholds - 1;
          delete := seen_bbscr & !tainted & rrdy_deletes + 1 <= INTERVAL - 1;
          if delete then rrdy_deletes := rrdy_deletes + 1; end;
        end;
      end;
    end;
  end;
  if ev_bbscr & !order_r then
    rrdy_deletes := 0; seen_bbscr := true;
  end;

  -- reference queue after pops, then push
  count := count - pops;
  if push then
    reference[count] := push_value;
    count := count + 1;
    if is_withhold(push_value) then withholds := withholds + 1; end;
  end;

  -- port reset after the beat's events
  if ev_disturb = PORT_RESET then
    if frame_drops + rrdy_deletes + withholds > 0 then
      tainted := true;
    end;
    seen_bbscs := false;
    seen_bbscr := false;
  end;

  -- ledger pointers and words
  rd := (old_rd + pops) % SLOTS;
  crossed := word_of(rd) != word_of(old_rd);
  old_wr := wr;
  completed := false;
  if push then
    tail_word[index_of(old_wr)] := push_value;
    wr := (old_wr + 1) % SLOTS;
    if index_of(old_wr) = RPW - 1 then
      completed := true;
      done_word := tail_word;
      undefine tail_word;
    end;
  end;

  -- macro access from registered state, read first
  do_read := head_valid & !next_valid & !read_pending
             & word_of(old_rd) != word_of(old_wr)
             & following(word_of(old_rd)) != word_of(old_wr);
  do_write := buffer_valid & !do_read;
  assert !(do_read & do_write) "macro read and written in one cycle";
  if do_read then
    assert !(buffer_valid & buffer_addr = following(word_of(old_rd))) "read of a word not yet written";
  end;

  -- head moves to the next word
  if crossed then
    if word_of(rd) = word_of(wr) & !completed then
      head_valid := false;
      undefine head_word;
    elsif next_valid then
      head_word := next_word;
      head_valid := true;
    elsif completed & word_of(old_wr) = word_of(rd) then
      head_valid := true;
    else
      error "head word has no source";
    end;
    next_valid := false;
    undefine next_word;
  end;

  -- prefetched word arrives
  if read_pending then
    assert !next_valid "prefetch lands on a valid next word";
    if read_addr = following(word_of(rd)) then
      next_word := read_data;
      next_valid := true;
    end;
  end;

  -- completed tail word goes to head or next when they need it, else to
  -- the buffer, which is written to the macro in the next free cycle
  buffer_needed := false;
  if completed then
    assert !buffer_valid | do_write "buffered word still waiting";
    if word_of(old_wr) = word_of(rd) then
      head_word := done_word;
      head_valid := true;
    elsif word_of(old_wr) = following(word_of(rd)) then
      next_word := done_word;
      next_valid := true;
    else
      buffer_needed := true;
    end;
  end;

  -- macro operations at the clock edge
  if do_write then
    macro[buffer_addr] := buffer_word;
    buffer_valid := false;
    undefine buffer_word;
    undefine buffer_addr;
  end;
  if do_read then
    read_data := macro[following(word_of(old_rd))];
    read_addr := following(word_of(old_rd));
    undefine macro[following(word_of(old_rd))];
    read_pending := true;
  else
    read_pending := false;
    undefine read_data;
    undefine read_addr;
  end;
  if buffer_needed then
    buffer_word := done_word;
    buffer_addr := word_of(old_wr);
    buffer_valid := true;
  end;

  -- flops that hold no record are undefined
  if !head_valid then undefine head_word; end;
  if !next_valid then undefine next_word; end;
end;

-- ------------------------------------------------------------
-- start state
-- ------------------------------------------------------------
startstate "reset"
  clear_ledger();
  clear_counts();
  undefine macro;
  marks_used := 0;
end;

-- ------------------------------------------------------------
-- clock: resolve one beat's events
-- ------------------------------------------------------------
-- The input register stage delays every event by the same cycle and
-- holds no state of its own, so the rule resolves the events directly.
ruleset request : request_t; mark : mark_t; rrdy : 0..3; bbscr : boolean do
rule "clock"
  (mark = 0 | (request != NONE & mark = marks_used + 1))
  & !(bbscr & rrdy = 3)
==>
begin
  if mark != 0 then marks_used := mark; end;
  resolve(request, mark, false, rrdy, bbscr, QUIET);
end;
end;

-- A BB_SCs resolves ahead of the SOF of its beat and a link or port reset
-- after the beat's other events, so each gives the same states in a
-- cycle of its own.
rule "clock with BB_SCs"
  true
==>
begin
  resolve(NONE, 0, true, 0, false, QUIET);
end;

ruleset disturb : disturb_t do
rule "clock with reset"
  disturb != QUIET
==>
begin
  resolve(NONE, 0, false, 0, false, disturb);
end;
end;

-- ------------------------------------------------------------
-- properties
-- ------------------------------------------------------------
invariant "withhold count"
  withholds = withholds_in_reference();

invariant "deletions within interval"
  rrdy_deletes <= INTERVAL - 1 & frame_drops <= INTERVAL - 1;

invariant "next word only with head word"
  next_valid -> head_valid;

invariant "head word only outside the tail"
  head_valid -> word_of(rd) != word_of(wr);
