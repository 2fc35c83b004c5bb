const
  SLICES : 2;
  SLOTS : 2;
  TAGS : 2;
  SEQS : 4;
  QUEUE : 2;
  OVER : SLOTS + 1;

  -- the upstream sends the first reservation after a core reset only once
  -- every beat of an older wave has been sent
  STALE_RULE : true;

  -- a core reset also empties the backends, so no credit of an older wave
  -- comes back
  BACKEND_RESET : true;

  -- a malformed reservation with the right sequence opens its tracker entry
  -- with nothing outstanding
  MALFORMED_OPENS_ENTRY : true;

type
  slice_t : scalarset(SLICES);
  slot_t : scalarset(SLOTS);
  position_t : 0..SLOTS-1;
  tag_t : 0..TAGS-1;
  seq_t : 0..SEQS-1;
  count_t : 0..OVER;
  outstanding_t : 0..SLICES*SLOTS;
  mask_t : array [slice_t] of boolean;

  reservation_t : record
    seq : seq_t;
    malformed : boolean;
    mask : mask_t;
    count : count_t;
    right : boolean;
  end;

  state_t : enum { FREE, WRITTEN, RELEASED, SENT };

  slot_record_t : record
    state : state_t;
    tag : tag_t;
    seq : seq_t;
  end;

  entry_t : record
    open : boolean;
    outstanding : outstanding_t;
    seq : seq_t;
    count : array [slice_t] of 0..SLOTS;
  end;

  expect_t : record
    seq : seq_t;
    left : 1..SLOTS;
  end;

  answer_t : enum { WAIT, GRANT, ERR_SEQ, ERR_FORM };

var
  -- top
  queue : array [0..QUEUE-1] of reservation_t;
  queue_len : 0..QUEUE;
  has_expected : boolean;
  expected : seq_t;
  release_head : tag_t;
  free_count : array [slice_t] of 0..SLOTS;
  tracker : array [tag_t] of entry_t;

  -- slices
  unlanded : array [slice_t] of array [tag_t] of 0..SLOTS;
  slot : array [slice_t] of array [slot_t] of slot_record_t;
  readout : array [slice_t] of array [position_t] of slot_t;
  readout_len : array [slice_t] of 0..SLOTS;

  -- backends
  held : array [slice_t] of array [slot_t] of boolean;
  expect : array [slice_t] of array [position_t] of expect_t;
  expect_len : array [slice_t] of 0..SLOTS;

  -- upstream
  quiet : boolean;
  next_seq : seq_t;
  after_reset : boolean;
  to_send : array [seq_t] of array [slice_t] of 0..SLOTS;
  stale : array [seq_t] of boolean;

function tag_of(s : seq_t) : tag_t;
begin
  return s % TAGS;
end;

function wave_busy(s : seq_t) : boolean;
begin
  return exists i : slice_t do to_send[s][i] > 0 end;
end;

function stale_left() : boolean;
begin
  return exists s : seq_t do stale[s] & wave_busy(s) end;
end;

procedure queue_pop();
begin
  for k := 0 to QUEUE - 2 do
    if k + 1 < queue_len then
      queue[k] := queue[k + 1];
    end;
  end;
  queue_len := queue_len - 1;
  undefine queue[queue_len];
end;

-- a malformed reservation keeps only its class, so that its forms share states
procedure enqueue(s : seq_t; m : mask_t; c : count_t; right : boolean);
begin
  alias r : queue[queue_len] do
    r.seq := s;
    r.malformed := c = 0 | c > SLOTS | !(exists i : slice_t do m[i] end);
    if !r.malformed then
      r.mask := m;
      r.count := c;
    end;
    r.right := right;
  end;
  queue_len := queue_len + 1;
end;

function all_slices() : mask_t;
var m : mask_t;
begin
  for i : slice_t do
    m[i] := true;
  end;
  return m;
end;

function one_slice(j : slice_t) : mask_t;
var m : mask_t;
begin
  for i : slice_t do
    m[i] := i = j;
  end;
  return m;
end;

function no_slice() : mask_t;
var m : mask_t;
begin
  for i : slice_t do
    m[i] := false;
  end;
  return m;
end;

function answer(r : reservation_t) : answer_t;
begin
  if has_expected & r.seq != expected then
    return ERR_SEQ;
  end;
  if tracker[tag_of(r.seq)].open then
    return WAIT;
  end;
  if r.malformed then
    return ERR_FORM;
  end;
  for i : slice_t do
    if r.mask[i] & free_count[i] < r.count then
      return WAIT;
    end;
  end;
  return GRANT;
end;

function busy_slots(i : slice_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for k : slot_t do
    if slot[i][k].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function reserved_in_slice(i : slice_t) : 0..SLICES*SLOTS*TAGS;
var n : 0..SLICES*SLOTS*TAGS;
begin
  n := 0;
  for t : tag_t do
    n := n + unlanded[i][t];
  end;
  return n;
end;

function reserved_for_tag(t : tag_t) : 0..SLICES*SLOTS*TAGS;
var n : 0..SLICES*SLOTS*TAGS;
begin
  n := 0;
  for i : slice_t do
    n := n + unlanded[i][t];
  end;
  return n;
end;

procedure reset_core();
begin
  undefine queue;
  queue_len := 0;
  has_expected := false;
  undefine expected;
  undefine release_head;
  for t : tag_t do
    tracker[t].open := false;
    tracker[t].outstanding := 0;
    undefine tracker[t].seq;
    undefine tracker[t].count;
  end;
  for i : slice_t do
    free_count[i] := SLOTS;
    for t : tag_t do
      unlanded[i][t] := 0;
    end;
    for k : slot_t do
      slot[i][k].state := FREE;
      undefine slot[i][k].tag;
      undefine slot[i][k].seq;
    end;
    undefine readout[i];
    readout_len[i] := 0;
    undefine expect[i];
    expect_len[i] := 0;
  end;
end;

startstate
begin
  reset_core();
  for i : slice_t do
    for k : slot_t do
      held[i][k] := false;
    end;
  end;
  quiet := false;
  next_seq := 0;
  after_reset := true;
  for s : seq_t do
    stale[s] := false;
    for i : slice_t do
      to_send[s][i] := 0;
    end;
  end;
end;

-- upstream reservations

function may_reserve() : boolean;
begin
  -- only the small sequence space could reuse a number whose wave still exports
  return !quiet
    & queue_len < QUEUE
    & !(after_reset & STALE_RULE & stale_left())
    & !wave_busy(next_seq);
end;

procedure reserve(m : mask_t; c : count_t);
begin
  enqueue(next_seq, m, c, true);
  next_seq := (next_seq + 1) % SEQS;
  after_reset := false;
end;

rule "reserve one slot in every slice"
  may_reserve()
==>
begin
  reserve(all_slices(), 1);
end;

ruleset j : slice_t do
  rule "reserve one slot in one slice"
    may_reserve()
  ==>
  begin
    reserve(one_slice(j), 1);
  end;

  rule "reserve a whole slice"
    may_reserve()
  ==>
  begin
    reserve(one_slice(j), SLOTS);
  end;

  rule "reserve a count above SLOTS"
    may_reserve()
  ==>
  begin
    reserve(one_slice(j), OVER);
  end;
end;

rule "reserve a zero count"
  may_reserve()
==>
begin
  reserve(all_slices(), 0);
end;

rule "reserve an empty mask"
  may_reserve()
==>
begin
  reserve(no_slice(), 1);
end;

-- a wrong sequence is never the first after a reset, which would set it
rule "reserve with a wrong sequence"
  !quiet & queue_len < QUEUE & !after_reset
==>
begin
  enqueue((next_seq + TAGS) % SEQS, all_slices(), 1, false);
end;

-- grant loop

rule "answer"
  queue_len > 0 & answer(queue[0]) != WAIT
==>
var a : answer_t;
    t : tag_t;
begin
  alias r : queue[0] do
    a := answer(r);
    t := tag_of(r.seq);

    -- the answer must match what the upstream meant to send
    if r.right then
      assert a != ERR_SEQ "in-sequence reservation refused";
    else
      assert a = ERR_SEQ "wrong sequence accepted";
    end;

    if a != ERR_SEQ then
      if !has_expected then
        release_head := t;
      end;
      has_expected := true;
      expected := (r.seq + 1) % SEQS;
      if a = GRANT | MALFORMED_OPENS_ENTRY then
        tracker[t].open := true;
        tracker[t].seq := r.seq;
        tracker[t].outstanding := 0;
        for i : slice_t do
          tracker[t].count[i] := 0;
        end;
      end;
    end;

    if a = GRANT then
      for i : slice_t do
        if r.mask[i] then
          free_count[i] := free_count[i] - r.count;
          tracker[t].outstanding := tracker[t].outstanding + r.count;
          tracker[t].count[i] := r.count;
          to_send[r.seq][i] := r.count;

          -- the grant reaches the slice ahead of every beat that uses it
          assert unlanded[i][t] = 0 "grant for a tag with unlanded slots";
          unlanded[i][t] := r.count;
        end;
      end;
      stale[r.seq] := false;
    end;
  end;
  queue_pop();
end;

-- tracker release

rule "release"
  has_expected
  & tracker[release_head].open
  & tracker[release_head].outstanding = 0
==>
begin
  alias e : tracker[release_head] do
    for i : slice_t do

      -- the release reaches every slice ahead of a landing with the reused tag
      assert unlanded[i][release_head] = 0 "release before every slot landed";
      for n : slot_t do
        if slot[i][n].state = WRITTEN & slot[i][n].tag = release_head then
          slot[i][n].state := RELEASED;
          readout[i][readout_len[i]] := n;
          readout_len[i] := readout_len[i] + 1;
        end;
      end;

      -- backend's expected order
      if e.count[i] > 0 then
        expect[i][expect_len[i]].seq := e.seq;
        expect[i][expect_len[i]].left := e.count[i];
        expect_len[i] := expect_len[i] + 1;
      end;
    end;
    e.open := false;
    undefine e.seq;
    undefine e.count;
  end;
  release_head := (release_head + 1) % TAGS;
end;

-- export beats

procedure beat_sent(s : seq_t; i : slice_t);
begin
  to_send[s][i] := to_send[s][i] - 1;
  if !wave_busy(s) then
    stale[s] := false;
  end;
end;

function landable(s : seq_t; i : slice_t) : boolean;
begin
  return to_send[s][i] > 0 & unlanded[i][tag_of(s)] > 0;
end;

ruleset s : seq_t; i : slice_t do
  rule "beat dropped"
    to_send[s][i] > 0 & unlanded[i][tag_of(s)] = 0
  ==>
  begin
    assert stale[s] "beat of a granted wave dropped";
    beat_sent(s, i);
  end;

  rule "beat finds no free slot"
    landable(s, i) & forall k : slot_t do slot[i][k].state != FREE end
  ==>
  begin
    error "free list popped empty";
  end;
end;

ruleset s : seq_t; i : slice_t; k : slot_t do
  rule "beat lands"
    landable(s, i) & slot[i][k].state = FREE
  ==>
  var t : tag_t;
  begin
    t := tag_of(s);
    assert !stale[s] "beat of an older wave landed";
    slot[i][k].state := WRITTEN;
    slot[i][k].tag := t;
    slot[i][k].seq := s;
    unlanded[i][t] := unlanded[i][t] - 1;
    beat_sent(s, i);

    -- landing at the tracker
    assert tracker[t].open & tracker[t].outstanding > 0 "landing not expected";
    assert tracker[t].seq = s "landing counted for another wave";
    tracker[t].outstanding := tracker[t].outstanding - 1;
  end;
end;

ruleset i : slice_t do
  rule "read-out"
    readout_len[i] > 0
  ==>
  var k : slot_t;
  begin
    k := readout[i][0];
    for n := 0 to SLOTS - 2 do
      if n + 1 < readout_len[i] then
        readout[i][n] := readout[i][n + 1];
      end;
    end;
    readout_len[i] := readout_len[i] - 1;
    undefine readout[i][readout_len[i]];
    assert slot[i][k].state = RELEASED "read-out of a slot not released";
    slot[i][k].state := SENT;

    -- backend checks data and release order
    assert !held[i][k] "slot held twice";
    held[i][k] := true;
    assert expect_len[i] > 0 "beat not released";
    assert expect[i][0].seq = slot[i][k].seq "beat out of release order";
    if expect[i][0].left = 1 then
      for n := 0 to SLOTS - 2 do
        if n + 1 < expect_len[i] then
          expect[i][n] := expect[i][n + 1];
        end;
      end;
      expect_len[i] := expect_len[i] - 1;
      undefine expect[i][expect_len[i]];
    else
      expect[i][0].left := expect[i][0].left - 1;
    end;
    undefine slot[i][k].tag;
    undefine slot[i][k].seq;
  end;
end;

-- backend credit

ruleset i : slice_t; k : slot_t do
  rule "credit"
    held[i][k]
  ==>
  begin
    held[i][k] := false;
    if slot[i][k].state = SENT then
      slot[i][k].state := FREE;
      free_count[i] := free_count[i] + 1;
    end;
  end;
end;

-- core reset, upstream not reset

rule "core reset"
  !quiet
==>
begin
  reset_core();
  if BACKEND_RESET then
    for i : slice_t do
      for k : slot_t do
        held[i][k] := false;
      end;
    end;
  end;
  for s : seq_t do
    stale[s] := wave_busy(s);
  end;
  after_reset := true;
end;

-- from here on no reservation and no reset arrive. Every rule then moves a
-- reservation, a beat or a slot forward, so a path that stops short of
-- drained is reported as a deadlock.
rule "upstream stops reserving"
  !quiet
==>
begin
  quiet := true;
end;

function drained() : boolean;
begin
  return queue_len = 0
    & (forall t : tag_t do !tracker[t].open end)
    & (forall i : slice_t do free_count[i] = SLOTS end);
end;

rule "drained"
  quiet & drained()
==>
begin
end;

invariant "slots conserved"
  forall i : slice_t do
    free_count[i] + busy_slots(i) + reserved_in_slice(i) = SLOTS
  end;

invariant "tracker matches unlanded slots"
  forall t : tag_t do
    (tracker[t].open ? tracker[t].outstanding : 0) = reserved_for_tag(t)
  end;

function head_right() : boolean;
begin
  return queue_len > 0 & queue[0].right;
end;

cover "queue full behind a waiting head"
  queue_len = QUEUE & head_right() & answer(queue[0]) = WAIT;

cover "reservation waits for free slots"
  head_right() & !queue[0].malformed & !tracker[tag_of(queue[0].seq)].open
  & answer(queue[0]) = WAIT;

cover "reservation waits for its tracker entry"
  head_right() & tracker[tag_of(queue[0].seq)].open;

cover "malformed reservation waits for its tracker entry"
  head_right() & queue[0].malformed & tracker[tag_of(queue[0].seq)].open;

cover "wrong sequence at the head"
  queue_len > 0 & !queue[0].right;

cover "older wave still exporting after a reset"
  exists s : seq_t do stale[s] & wave_busy(s) end;

cover "reused tag lands while its released slot is unread"
  exists i : slice_t do exists k : slot_t do exists n : slot_t do
    slot[i][k].state = RELEASED & slot[i][n].state = WRITTEN
    & slot[i][k].tag = slot[i][n].tag
  end end end;
