const
  SLOTS : 3;
  TAGS : 2;
  SEQS : 4;
  QUEUE : 2;

  -- the upstream sends the first reservation after a core reset only once
  -- every beat of an older wave has been sent
  STALE_RULE : true;

  -- the head reservation passes the request register before the compare
  REQUEST_REGISTER : true;

  -- a list that is popped and appended in one cycle takes its new head from
  -- the appended slot when the popped slot was its tail
  READOUT_BYPASS : true;
  FREE_BYPASS : true;

  -- a grant and a credit on the free count in one cycle both take effect
  GRANT_AND_CREDIT : true;

  -- export pins to the allocate stage through the input register, the
  -- distribution register, the slice input register and two pack stages
  EXPORT_DEPTH : 5;

  IDLE_LIMIT : 8;

type
  slot_t : scalarset(SLOTS);
  tag_t : 0..TAGS-1;
  seq_t : 0..SEQS-1;
  index_t : 0..SLOTS-1;
  count_t : 0..SLOTS;
  position_t : 0..SLOTS-1;

  request_t : enum { NO_REQUEST, ONE, WHOLE, MALFORMED };

  reservation_t : record
    seq : seq_t;
    malformed : boolean;
    count : 1..SLOTS;
  end;

  answer_t : enum { WAIT, GRANT, ERR_SEQ, ERR_FORM };

  data_t : record
    seq : seq_t;
    index : index_t;
  end;

  state_t : enum { FREE, WRITTEN, READING, SENT };

  entry_t : record
    open : boolean;
    outstanding : count_t;
    seq : seq_t;
    count : count_t;
  end;

  list_t : record
    head : slot_t;
    tail : slot_t;
    count : count_t;
  end;

  stage_t : record
    valid : boolean;
    slot : slot_t;
    data : data_t;
  end;

  expect_t : record
    seq : seq_t;
    left : 1..SLOTS;
  end;

var
  -- top queue, request register and grant loop
  queue : array [0..QUEUE-1] of reservation_t;
  queue_len : 0..QUEUE;
  request_valid : boolean;
  request : reservation_t;
  has_expected : boolean;
  expected : seq_t;
  free_count : count_t;

  -- top tracker
  tracker : array [tag_t] of entry_t;
  release_head : tag_t;

  -- top to slice
  rsv_out_valid : boolean;
  rsv_out_tag : tag_t;
  rsv_out_count : count_t;
  rsv_out_seq : seq_t;
  rel_out_valid : boolean;
  rel_out_tag : tag_t;

  -- slice inputs
  rsv_in_valid : boolean;
  rsv_in_tag : tag_t;
  rsv_in_count : count_t;
  rsv_in_seq : seq_t;
  rel_in_valid : boolean;
  rel_in_tag : tag_t;
  credit_in_valid : boolean;
  credit_in_slot : slot_t;

  -- slice tables
  unlanded : array [tag_t] of count_t;
  state : array [slot_t] of state_t;
  next : array [slot_t] of slot_t;
  ram : array [slot_t] of data_t;
  free_list : list_t;
  tag_list : array [tag_t] of list_t;
  readout_list : list_t;

  -- slice outputs and read-out pipeline
  land_valid : boolean;
  land_tag : tag_t;
  land_seq : seq_t;
  credit_taken : boolean;
  free_inc : boolean;
  select_stage : stage_t;
  read_stage : stage_t;
  out_stage : stage_t;
  skid_stage : stage_t;

  -- backend
  held : array [slot_t] of boolean;
  landed : array [slot_t] of data_t;
  expect : array [position_t] of expect_t;
  expect_len : 0..SLOTS;

  -- upstream
  quiet : boolean;
  next_seq : seq_t;
  after_reset : boolean;
  stale_window : 0..EXPORT_DEPTH;
  to_send : array [seq_t] of count_t;
  stale : array [seq_t] of boolean;

  -- cycles that a waiting reservation has had enough credits at the pins
  credit_wait : 0..7;

  -- cycles in a row without progress once the upstream has stopped
  idle : 0..IDLE_LIMIT;

function tag_of(s : seq_t) : tag_t;
begin
  return s % TAGS;
end;

function stale_beats() : 0..SEQS*SLOTS;
var n : 0..SEQS*SLOTS;
begin
  n := 0;
  for s : seq_t do
    if stale[s] then
      n := n + to_send[s];
    end;
  end;
  return n;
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
  if free_count < r.count then
    return WAIT;
  end;
  return GRANT;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_list(var l : list_t);
begin
  undefine l;
  l.count := 0;
end;

procedure reset_core();
var first : boolean;
    last : slot_t;
begin
  undefine queue;
  queue_len := 0;
  request_valid := false;
  undefine request;
  has_expected := false;
  undefine expected;
  free_count := SLOTS;
  for t : tag_t do
    tracker[t].open := false;
    tracker[t].outstanding := 0;
    undefine tracker[t].seq;
    undefine tracker[t].count;
  end;
  undefine release_head;

  rsv_out_valid := false;
  undefine rsv_out_tag;
  undefine rsv_out_count;
  undefine rsv_out_seq;
  rel_out_valid := false;
  undefine rel_out_tag;
  rsv_in_valid := false;
  undefine rsv_in_tag;
  undefine rsv_in_count;
  undefine rsv_in_seq;
  rel_in_valid := false;
  undefine rel_in_tag;
  credit_in_valid := false;
  undefine credit_in_slot;

  for t : tag_t do
    unlanded[t] := 0;
    clear_list(tag_list[t]);
  end;
  undefine next;
  undefine ram;
  undefine landed;
  clear_list(readout_list);

  -- free list in slot order
  clear_list(free_list);
  first := true;
  for s : slot_t do
    state[s] := FREE;
    if first then
      free_list.head := s;
      first := false;
    else
      next[last] := s;
    end;
    last := s;
  end;
  free_list.tail := last;
  free_list.count := SLOTS;

  land_valid := false;
  undefine land_tag;
  undefine land_seq;
  credit_taken := false;
  free_inc := false;
  clear_stage(select_stage);
  clear_stage(read_stage);
  clear_stage(out_stage);
  clear_stage(skid_stage);

  undefine expect;
  expect_len := 0;
  credit_wait := 0;
  idle := 0;
end;

startstate
begin
  reset_core();
  for s : slot_t do
    held[s] := false;
  end;
  quiet := false;
  next_seq := 0;
  after_reset := true;
  stale_window := 0;
  for s : seq_t do
    to_send[s] := 0;
    stale[s] := false;
  end;
end;

procedure queue_to_request();
begin
  if queue_len > 0 then
    request := queue[0];
    request_valid := true;
    for k := 0 to QUEUE - 2 do
      if k + 1 < queue_len then
        queue[k] := queue[k + 1];
      end;
    end;
    queue_len := queue_len - 1;
    undefine queue[queue_len];
  end;
end;

-- environment choices for one cycle

function request_count(r : request_t) : count_t;
begin
  switch r
  case ONE: return 1;
  case WHOLE: return SLOTS;
  else return 0;
  end;
end;

function may_request(r : request_t) : boolean;
begin
  if r = NO_REQUEST then
    return true;
  end;
  if quiet | queue_len = QUEUE then
    return false;
  end;
  -- only the small sequence space could reuse a number whose wave still exports
  if to_send[next_seq] > 0 then
    return false;
  end;
  if after_reset & stale_beats() > 0 then
    -- at most the last older beat may still be in the export pipeline
    return !STALE_RULE | stale_beats() <= 1;
  end;
  return true;
end;

-- beats of a wave may reach the allocate stage from the cycle after its grant
-- reached the unlanded count, ahead of the three-cycle margin. Beats of an
-- older wave arrive until the export pipeline behind the first reservation
-- after a reset has drained.
function may_send(s : seq_t) : boolean;
begin
  if to_send[s] = 0 then
    return false;
  end;
  if stale[s] then
    return !(STALE_RULE & !after_reset & stale_window = 0);
  end;
  if rsv_out_valid then
    if rsv_out_seq = s then
      return false;
    end;
  end;
  if rsv_in_valid then
    if rsv_in_seq = s then
      return false;
    end;
  end;
  return true;
end;

procedure enqueue(r : request_t);
begin
  alias q : queue[queue_len] do
    q.seq := next_seq;
    q.malformed := r = MALFORMED;
    q.count := r = MALFORMED ? 1 : request_count(r);
  end;
  next_seq := (next_seq + 1) % SEQS;
  queue_len := queue_len + 1;
end;

function must_send_stale() : boolean;
begin
  return STALE_RULE & !after_reset & stale_window = 1 & stale_beats() > 0;
end;

-- one list pop and one append of a whole list in the same cycle
procedure list_update(var l : list_t; bypass : boolean; pop : boolean; append : boolean;
                      first : slot_t; last : slot_t; count : count_t);
var head : slot_t;
    tail : slot_t;
    size : count_t;
begin
  size := l.count;
  if size > 0 then
    head := l.head;
    tail := l.tail;
  end;
  if pop then
    assert size > 0 "list popped empty";
    if size > 1 then
      head := next[l.head];
    elsif append then
      -- the popped slot was the tail, and its next pointer is written only
      -- in this cycle
      if bypass then
        head := first;
      else
        error "new head read from a next pointer not yet written";
      end;
    end;
  elsif size = 0 & append then
    head := first;
  end;
  if append then
    if size > 0 then
      next[l.tail] := first;
    end;
    tail := last;
  end;

  l.count := size - (pop ? 1 : 0) + (append ? count : 0);
  if l.count = 0 then
    undefine l.head;
    undefine l.tail;
  else
    l.head := head;
    l.tail := tail;
  end;
end;

procedure cycle(r : request_t; beat : 0..SEQS; ready : boolean; give : boolean; credit : slot_t);
var t : tag_t;
    s : slot_t;
    a : answer_t;
    land : boolean;
    land_slot : slot_t;
    land_data : data_t;
    land_to : tag_t;
    push : boolean;
    pushed : slot_t;
    move : boolean;
    move_tag : tag_t;
    moved : list_t;
    do_pop : boolean;
    popped : slot_t;
    transfer : boolean;
    occupancy : 0..4;
    advance : boolean;
    select_next : stage_t;
    read_next : stage_t;
    old_select : stage_t;
    old_read : stage_t;
    old_out : stage_t;
    old_skid : stage_t;
    release : boolean;
    released : tag_t;
    available : 0..SLOTS+3;
    waiting : boolean;
begin
  -- slice allocate stage
  land := false;
  if beat < SEQS then
    t := tag_of(beat);
    if unlanded[t] = 0 then
      assert stale[beat] "beat of a granted wave dropped";
    else
      assert !stale[beat] "beat of an older wave landed";
      assert !(rel_in_valid & rel_in_tag = t) & !(rel_out_valid & rel_out_tag = t)
        "landing ahead of the release of its tag";
      assert free_list.count > 0 "free list popped empty";
      land := true;
      land_slot := free_list.head;
      land_to := t;
      land_data.seq := beat;
      land_data.index := to_send[beat] - 1;
      assert state[land_slot] = FREE "allocated slot not free";
    end;
    to_send[beat] := to_send[beat] - 1;
    if to_send[beat] = 0 then
      stale[beat] := false;
    end;
  end;

  -- slice credit check, one cycle after the credit input register
  push := false;
  if credit_in_valid then
    if state[credit_in_slot] = SENT then
      push := true;
      pushed := credit_in_slot;
    end;
  end;

  -- slice release input
  move := false;
  if rel_in_valid then
    move_tag := rel_in_tag;
    assert unlanded[move_tag] = 0 "release before every slot landed";
    assert !(land & land_to = move_tag) "landing into a list being released";
    moved := tag_list[move_tag];
    move := moved.count > 0;
  end;

  -- slice read-out, the pop decided from registers only
  old_select := select_stage;
  old_read := read_stage;
  old_out := out_stage;
  old_skid := skid_stage;
  occupancy := (old_select.valid ? 1 : 0) + (old_read.valid ? 1 : 0)
    + (old_out.valid ? 1 : 0) + (old_skid.valid ? 1 : 0);
  transfer := old_out.valid & ready;
  do_pop := readout_list.count > 0 & occupancy <= 3;
  clear_stage(select_next);
  if do_pop then
    popped := readout_list.head;
    assert state[popped] = WRITTEN "popped slot not written";
    select_next.valid := true;
    select_next.slot := popped;
  end;

  -- output register and skid buffer, oldest first
  if !old_out.valid | transfer then
    if old_skid.valid then
      out_stage := old_skid;
      if old_read.valid then
        skid_stage := old_read;
      else
        clear_stage(skid_stage);
      end;
    elsif old_read.valid then
      out_stage := old_read;
    else
      clear_stage(out_stage);
    end;
  elsif !old_skid.valid & old_read.valid then
    skid_stage := old_read;
  end;

  -- the SRAM read data register and the selected slot hold while the
  -- output and skid registers are both full
  advance := !old_read.valid | !old_out.valid | transfer | !old_skid.valid;
  if advance then
    clear_stage(read_next);
    if old_select.valid then
      read_next := old_select;
      read_next.data := ram[old_select.slot];
      undefine ram[old_select.slot];
    end;
    read_stage := read_next;
    select_stage := select_next;
  else
    assert !do_pop | !old_select.valid "read-out popped into a full pipeline";
    if do_pop then
      select_stage := select_next;
    end;
  end;

  -- backend takes a beat
  if transfer then
    s := old_out.slot;
    assert state[s] = READING "sent slot not reading";
    assert !held[s] "slot held twice";
    assert old_out.data = landed[s] "beat differs from what landed";
    assert expect_len > 0 "beat not released";
    assert expect[0].seq = old_out.data.seq "beat out of release order";
    state[s] := SENT;
    held[s] := true;
    if expect[0].left = 1 then
      for n := 0 to SLOTS - 2 do
        if n + 1 < expect_len then
          expect[n] := expect[n + 1];
        end;
      end;
      expect_len := expect_len - 1;
      undefine expect[expect_len];
    else
      expect[0].left := expect[0].left - 1;
    end;
    undefine landed[s];
  end;

  -- slice list updates
  if do_pop then
    state[popped] := READING;
  end;
  if move then
    list_update(readout_list, READOUT_BYPASS, do_pop, true, moved.head, moved.tail, moved.count);
  elsif do_pop then
    list_update(readout_list, READOUT_BYPASS, true, false, popped, popped, 0);
  end;
  if do_pop then
    undefine next[popped];
  end;
  if rel_in_valid then
    clear_list(tag_list[move_tag]);
  end;
  if push then
    state[pushed] := FREE;
    undefine next[pushed];
  end;
  if push then
    list_update(free_list, FREE_BYPASS, land, true, pushed, pushed, 1);
  elsif land then
    list_update(free_list, FREE_BYPASS, true, false, land_slot, land_slot, 0);
  end;
  if land then
    state[land_slot] := WRITTEN;
    ram[land_slot] := land_data;
    landed[land_slot] := land_data;
    undefine next[land_slot];
    list_update(tag_list[land_to], true, false, true, land_slot, land_slot, 1);
    unlanded[land_to] := unlanded[land_to] - 1;
  end;

  -- slice grant input
  if rsv_in_valid then
    assert unlanded[rsv_in_tag] = 0 "grant for a tag with unlanded slots";
    unlanded[rsv_in_tag] := rsv_in_count;
  end;

  -- top tracker release from this cycle's counts, then the landing
  release := false;
  if has_expected then
    release := tracker[release_head].open & tracker[release_head].outstanding = 0;
    released := release_head;
  end;
  if land_valid then
    alias e : tracker[land_tag] do
      assert e.open & e.outstanding > 0 "landing not expected";
      assert e.seq = land_seq "landing counted for another wave";
      e.outstanding := e.outstanding - 1;
    end;
  end;

  -- grant loop on the request register
  a := WAIT;
  waiting := false;
  if request_valid then
    a := answer(request);
    assert a != ERR_SEQ "in-sequence reservation refused";
    waiting := a = WAIT & !request.malformed & !tracker[tag_of(request.seq)].open;
  end;

  -- credit budget, counting slots at the pins or on their way to the count
  available := free_count + (free_inc ? 1 : 0) + (credit_taken ? 1 : 0) + (push ? 1 : 0);
  if waiting & available >= request.count then
    credit_wait := credit_wait + 1;
    assert credit_wait <= 4 "credit not granted by the fifth edge";
  else
    credit_wait := 0;
  end;

  -- free count
  if a = GRANT then
    free_count := free_count - request.count + (free_inc & GRANT_AND_CREDIT ? 1 : 0);
  elsif free_inc then
    free_count := free_count + 1;
  end;

  -- slice outputs
  free_inc := credit_taken;
  credit_taken := push;
  land_valid := land;
  undefine land_tag;
  undefine land_seq;
  if land then
    land_tag := land_to;
    land_seq := land_data.seq;
  end;

  -- top to slice registers
  rsv_in_valid := rsv_out_valid;
  undefine rsv_in_tag;
  undefine rsv_in_count;
  undefine rsv_in_seq;
  if rsv_out_valid then
    rsv_in_tag := rsv_out_tag;
    rsv_in_count := rsv_out_count;
    rsv_in_seq := rsv_out_seq;
  end;
  rel_in_valid := rel_out_valid;
  undefine rel_in_tag;
  if rel_out_valid then
    rel_in_tag := rel_out_tag;
  end;

  rel_out_valid := release;
  undefine rel_out_tag;
  if release then
    rel_out_tag := released;
    alias e : tracker[released] do
      if e.count > 0 then
        expect[expect_len].seq := e.seq;
        expect[expect_len].left := e.count;
        expect_len := expect_len + 1;
      end;
      e.open := false;
      undefine e.seq;
      undefine e.count;
    end;
    release_head := (released + 1) % TAGS;
  end;

  rsv_out_valid := false;
  undefine rsv_out_tag;
  undefine rsv_out_count;
  undefine rsv_out_seq;
  if a = GRANT | a = ERR_FORM then
    t := tag_of(request.seq);
    if !has_expected then
      release_head := t;
    end;
    has_expected := true;
    expected := (request.seq + 1) % SEQS;
    tracker[t].open := true;
    tracker[t].seq := request.seq;
    tracker[t].outstanding := 0;
    tracker[t].count := 0;
    if a = GRANT then
      tracker[t].outstanding := request.count;
      tracker[t].count := request.count;
      rsv_out_valid := true;
      rsv_out_tag := t;
      rsv_out_count := request.count;
      rsv_out_seq := request.seq;
      to_send[request.seq] := request.count;
    end;
  end;

  -- queue and request register
  if a != WAIT then
    request_valid := false;
    undefine request;
  end;
  if !request_valid & REQUEST_REGISTER then
    queue_to_request();
  end;
  if r != NO_REQUEST then
    enqueue(r);
  end;
  if !request_valid & !REQUEST_REGISTER then
    queue_to_request();
  end;

  -- credit input register
  credit_in_valid := give;
  undefine credit_in_slot;
  if give then
    credit_in_slot := credit;
    held[credit] := false;
  end;

  -- progress once the upstream has stopped
  if quiet then
    if a != WAIT | land | release | transfer | push | do_pop | rsv_in_valid | move
       | beat < SEQS then
      idle := 0;
    else
      assert idle < IDLE_LIMIT "no progress while draining";
      idle := idle + 1;
    end;
  end;

  -- export pipeline behind the first reservation after a reset
  if stale_window > 0 then
    stale_window := stale_window - 1;
  end;
  if r != NO_REQUEST & after_reset then
    stale_window := EXPORT_DEPTH - 1;
  end;
  if r != NO_REQUEST then
    after_reset := false;
  end;
end;

function drained() : boolean;
begin
  return queue_len = 0
    & !request_valid
    & (forall t : tag_t do !tracker[t].open end)
    & free_count = SLOTS;
end;

-- once the upstream has stopped, beats are sent, the backend is ready and
-- returns every credit, until the block has drained
function may_cycle(r : request_t; beat : 0..SEQS; ready : boolean) : boolean;
begin
  if quiet then
    return !drained() & r = NO_REQUEST & ready
      & (beat = SEQS ? !(exists s : seq_t do may_send(s) end) : may_send(beat));
  end;
  return may_request(r)
    & (beat = SEQS | may_send(beat))
    & !(must_send_stale() & (beat = SEQS | !stale[beat]));
end;

function sending(c : slot_t; ready : boolean) : boolean;
begin
  if out_stage.valid & ready then
    return out_stage.slot = c;
  end;
  return false;
end;

ruleset r : request_t; beat : 0..SEQS; ready : boolean do
  rule "cycle"
    may_cycle(r, beat, ready) & !(quiet & exists c : slot_t do held[c] end)
  ==>
  var none : slot_t;
  begin
    undefine none;
    cycle(r, beat, ready, false, none);
  end;

  -- the backend may return a credit in the cycle it takes the beat
  ruleset c : slot_t do
    rule "cycle with a credit"
      may_cycle(r, beat, ready) & (held[c] | sending(c, ready))
    ==>
    begin
      cycle(r, beat, ready, true, c);
    end;
  end;
end;

rule "core reset"
  !quiet
==>
begin
  reset_core();
  for s : slot_t do
    held[s] := false;
  end;
  for s : seq_t do
    stale[s] := to_send[s] > 0;
  end;
  after_reset := true;
  stale_window := 0;
end;

-- from here on no reservation and no reset arrive
rule "upstream stops reserving"
  !quiet
==>
begin
  quiet := true;
end;

function reading() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if state[s] = READING then
      n := n + 1;
    end;
  end;
  return n;
end;

function sent() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if state[s] = SENT then
      n := n + 1;
    end;
  end;
  return n;
end;

-- walk a list and check the state of every slot on it
function list_ok(l : list_t; st : state_t) : boolean;
var s : slot_t;
begin
  if l.count = 0 then
    return isundefined(l.head) & isundefined(l.tail);
  end;
  s := l.head;
  for n := 1 to SLOTS do
    if n <= l.count then
      if state[s] != st then
        return false;
      end;
      if n < l.count then
        if isundefined(next[s]) then
          return false;
        end;
        s := next[s];
      end;
    end;
  end;
  return s = l.tail;
end;

function pending_rsv(t : tag_t) : count_t;
var n : count_t;
begin
  n := 0;
  if rsv_out_valid then
    if rsv_out_tag = t then
      n := n + rsv_out_count;
    end;
  end;
  if rsv_in_valid then
    if rsv_in_tag = t then
      n := n + rsv_in_count;
    end;
  end;
  return n;
end;

function reserved() : 0..2*SLOTS*TAGS;
var n : 0..2*SLOTS*TAGS;
begin
  n := 0;
  for t : tag_t do
    n := n + unlanded[t] + pending_rsv(t);
  end;
  return n;
end;

function listed() : 0..SLOTS*(TAGS+2);
var n : 0..SLOTS*(TAGS+2);
begin
  n := free_list.count + readout_list.count;
  for t : tag_t do
    n := n + tag_list[t].count;
  end;
  return n;
end;

invariant "lists well formed"
  list_ok(free_list, FREE)
  & list_ok(readout_list, WRITTEN)
  & (forall t : tag_t do list_ok(tag_list[t], WRITTEN) end);

invariant "every slot on one list or in the read-out pipeline or at the backend"
  listed() + reading() + sent() = SLOTS;

invariant "read-out pipeline holds the reading slots"
  reading() = (select_stage.valid ? 1 : 0) + (read_stage.valid ? 1 : 0)
    + (out_stage.valid ? 1 : 0) + (skid_stage.valid ? 1 : 0);

invariant "top count matches the free list"
  free_count + (free_inc ? 1 : 0) + (credit_taken ? 1 : 0) + reserved() = free_list.count;

invariant "tracker matches unlanded slots"
  forall t : tag_t do
    (tracker[t].open ? tracker[t].outstanding : 0)
      = unlanded[t] + pending_rsv(t) + (land_valid & land_tag = t ? 1 : 0)
  end;

cover "read data held behind a stalled backend"
  read_stage.valid & out_stage.valid & skid_stage.valid;

cover "released slot unread while its tag lands again"
  exists k : slot_t do exists n : slot_t do
    !isundefined(landed[k].seq) & !isundefined(landed[n].seq)
    & landed[k].seq != landed[n].seq
    & tag_of(landed[k].seq) = tag_of(landed[n].seq)
  end end;

cover "waiting reservation granted at the latest allowed edge"
  credit_wait = 3;

cover "older beat still in the export pipeline behind the first reservation"
  stale_window > 0 & stale_beats() > 0;
