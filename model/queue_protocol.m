-- Queue protocol messages

const
  QUEUE_COUNT: 2;
  LINE_COUNT: 1;
  ENTRY_COUNT: 2;
  READ_COUNT: 2;
  RING_SIZE: 8;
  LAST_INDEX: 9;

type
  queue_t: 0..QUEUE_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  fill_t: 0..ENTRY_COUNT;
  read_t: 0..READ_COUNT-1;
  index_t: 0..LAST_INDEX;
  count_t: 0..4;
  slot_t: 0..3;
  thresh_t: 0..2;

  descriptor_t: record
    queue: queue_t;
    index: index_t;
  end;

  queue_entry_t: record
    producer: index_t;
    consumer: index_t;
    cached: count_t;
    fetching: boolean;
    line_valid: boolean;
    line: line_t;
    wanted: boolean;
  end;

  line_entry_t: record
    owned: boolean;
    owner: queue_t;
  end;

  read_state_t: enum { READ_FREE, READ_ISSUED, READ_HALF, READ_ARRIVED, READ_RELEASED };

  read_entry_t: record
    state: read_state_t;
    queue: queue_t;
    line: line_t;
    first: index_t;
    count: count_t;
  end;

var
  queue_state: array [queue_t] of queue_entry_t;
  line_table: array [line_t] of line_entry_t;
  cache: array [line_t] of array [slot_t] of descriptor_t;
  reads: array [read_t] of read_entry_t;
  parking: array [entry_t] of queue_t;
  parked_count: fill_t;
  handed: array [queue_t] of index_t;
  quiet: boolean;

-- Parking table helpers

function has_parked(q: queue_t): boolean;
begin
  return exists e: entry_t do e < parked_count & parking[e] = q end;
end;

function head_of(q: queue_t): entry_t;
begin
  for e: entry_t do
    if e < parked_count & parking[e] = q then
      return e;
    end;
  end;
  error "head_of called without a parked request";
  return 0;
end;

procedure remove_entry(e: entry_t);
begin
  for k: entry_t do
    if k >= e & k + 1 < parked_count then
      parking[k] := parking[k + 1];
    end;
  end;
  parked_count := parked_count - 1;
  undefine parking[parked_count];
end;

-- Line ownership

function holds_line(q: queue_t): boolean;
begin
  return queue_state[q].line_valid
       & line_table[queue_state[q].line].owned
       & line_table[queue_state[q].line].owner = q;
end;

function line_busy(l: line_t): boolean;
var
  owner: queue_t;
begin
  if !line_table[l].owned then
    return false;
  end;
  owner := line_table[l].owner;
  return queue_state[owner].fetching | has_parked(owner);
end;

-- Drop a line that the clock scan gave away
procedure check_owner(q: queue_t);
begin
  if queue_state[q].line_valid & !holds_line(q) then
    queue_state[q].line_valid := false;
    undefine queue_state[q].line;
    queue_state[q].cached := 0;
  end;
end;

-- Refill rule

function posted_beyond(q: queue_t): index_t;
begin
  return queue_state[q].producer - queue_state[q].consumer - queue_state[q].cached;
end;

function read_wanted(q: queue_t; thresh: thresh_t): boolean;
begin
  return !queue_state[q].fetching
       & posted_beyond(q) > 0
       & queue_state[q].cached <= 2
       & (queue_state[q].cached <= thresh | has_parked(q));
end;

function read_size(q: queue_t): count_t;
var
  first: index_t;
  beyond: index_t;
begin
  first := queue_state[q].consumer + queue_state[q].cached;
  beyond := posted_beyond(q);
  if first % 2 = 1 | beyond = 1 then
    return 1;
  elsif queue_state[q].cached = 0 & first % 4 = 0 & beyond >= 4 then
    return 4;
  else
    return 2;
  end;
end;

procedure evaluate(q: queue_t; thresh: thresh_t);
begin
  if read_wanted(q, thresh) then
    queue_state[q].wanted := true;
  end;
end;

-- Hand out the next descriptor
procedure hand_out(q: queue_t);
var
  slot: slot_t;
  value: descriptor_t;
begin
  assert queue_state[q].cached > 0 "hand-out without a cached descriptor";
  assert holds_line(q) "hand-out from a line that the queue does not own";
  slot := queue_state[q].consumer % 4;
  value := cache[queue_state[q].line][slot];
  assert !isundefined(value.queue) "hand-out of a slot that was never filled";
  assert value.queue = q "descriptor of another queue handed out";
  assert value.index = queue_state[q].consumer "descriptor of another index handed out";
  assert handed[q] = queue_state[q].consumer "ring index out of order or repeated";
  handed[q] := handed[q] + 1;
  undefine cache[queue_state[q].line][slot];
  queue_state[q].consumer := queue_state[q].consumer + 1;
  queue_state[q].cached := queue_state[q].cached - 1;
end;

-- Latest descriptor that the driver wrote at the ring position of an index
function host_memory(q: queue_t; i: index_t): descriptor_t;
var
  value: descriptor_t;
  latest: index_t;
begin
  latest := i;
  while latest + RING_SIZE < queue_state[q].producer do
    latest := latest + RING_SIZE;
  end;
  value.queue := q;
  value.index := latest;
  return value;
end;

function read_free(): boolean;
begin
  return exists r: read_t do reads[r].state = READ_FREE end;
end;

function line_candidate(l: line_t): boolean;
begin
  return !line_busy(l);
end;

function settled(): boolean;
begin
  return (forall r: read_t do reads[r].state = READ_FREE end)
       & (forall q: queue_t do
            !has_parked(q)
            | (queue_state[q].cached = 0 & posted_beyond(q) = 0)
            | (!holds_line(q) & forall l: line_t do line_busy(l) end)
          end);
end;

startstate
begin
  for q: queue_t do
    queue_state[q].producer := 0;
    queue_state[q].consumer := 0;
    queue_state[q].cached := 0;
    queue_state[q].fetching := false;
    queue_state[q].line_valid := false;
    undefine queue_state[q].line;
    queue_state[q].wanted := false;
    handed[q] := 0;
  end;
  for l: line_t do
    line_table[l].owned := false;
    undefine line_table[l].owner;
  end;
  undefine cache;
  for r: read_t do
    reads[r].state := READ_FREE;
    undefine reads[r].queue;
    undefine reads[r].line;
    undefine reads[r].first;
    undefine reads[r].count;
  end;
  undefine parking;
  parked_count := 0;
  quiet := false;
end;

-- Driver posts descriptors
ruleset q: queue_t; producer: index_t; thresh: thresh_t do
  rule "doorbell"
    !quiet
    & producer > queue_state[q].producer
    & producer <= queue_state[q].consumer + RING_SIZE - 1
  ==>
  begin
    check_owner(q);
    queue_state[q].producer := producer;
    evaluate(q, thresh);
  end;
end;

-- Packet descriptor request
ruleset q: queue_t; thresh: thresh_t do
  rule "lookup"
    !quiet
  ==>
  begin
    check_owner(q);
    if has_parked(q) | queue_state[q].cached = 0 then
      if parked_count < ENTRY_COUNT then
        parking[parked_count] := q;
        parked_count := parked_count + 1;
      end;
    else
      hand_out(q);
    end;
    evaluate(q, thresh);
  end;
end;

-- Oldest parked request of a queue that has descriptors
ruleset q: queue_t; thresh: thresh_t do
  rule "retry"
    has_parked(q) & queue_state[q].cached > 0
  ==>
  begin
    check_owner(q);
    if queue_state[q].cached > 0 then
      hand_out(q);
      remove_entry(head_of(q));
    end;
    evaluate(q, thresh);
  end;
end;

-- Parking time-out takes the oldest request of its queue
ruleset e: entry_t; thresh: thresh_t do
  rule "time-out"
    !quiet & e < parked_count & head_of(parking[e]) = e
  ==>
  var
    q: queue_t;
  begin
    q := parking[e];
    check_owner(q);
    remove_entry(e);
    evaluate(q, thresh);
  end;
end;

-- Issue a remembered read, taking a line by the clock scan when needed
ruleset q: queue_t; l: line_t; r: read_t do
  rule "issue"
    queue_state[q].wanted
    & reads[r].state = READ_FREE
    & (holds_line(q) | line_candidate(l))
  ==>
  var
    first: index_t;
    count: count_t;
  begin
    check_owner(q);
    queue_state[q].wanted := false;
    if !queue_state[q].fetching & posted_beyond(q) > 0 then
      if !queue_state[q].line_valid then
        if line_table[l].owned then
          assert !line_busy(l) "clock scan took a busy line";
        end;
        undefine cache[l];
        line_table[l].owned := true;
        line_table[l].owner := q;
        queue_state[q].line_valid := true;
        queue_state[q].line := l;
      end;
      first := queue_state[q].consumer + queue_state[q].cached;
      count := read_size(q);
      assert first + count <= queue_state[q].producer "read of a descriptor that is not posted";
      assert first % RING_SIZE + count <= RING_SIZE "read crosses the end of the ring";
      queue_state[q].fetching := true;
      reads[r].state := READ_ISSUED;
      reads[r].queue := q;
      reads[r].line := queue_state[q].line;
      reads[r].first := first;
      reads[r].count := count;
    end;
  end;
end;

-- Completion beats, in order within a read, reads in any order
ruleset r: read_t do
  rule "completion beat"
    reads[r].state = READ_ISSUED | reads[r].state = READ_HALF
  ==>
  begin
    if reads[r].state = READ_ISSUED & reads[r].count = 4 then
      reads[r].state := READ_HALF;
    else
      reads[r].state := READ_ARRIVED;
    end;
  end;
end;

-- Reorder buffer writes the line
ruleset r: read_t do
  rule "release"
    reads[r].state = READ_ARRIVED
  ==>
  var
    q: queue_t;
    l: line_t;
    slot: slot_t;
    index: index_t;
  begin
    q := reads[r].queue;
    l := reads[r].line;
    assert line_table[l].owned & line_table[l].owner = q "release into a line that another queue owns";
    for j: 0..3 do
      if j < reads[r].count then
        index := reads[r].first + j;
        slot := index % 4;
        if holds_line(q) then
          assert (slot + 4 - queue_state[q].consumer % 4) % 4 >= queue_state[q].cached
            "release overwrites a cached descriptor";
        end;
        cache[l][slot] := host_memory(q, index);
      end;
    end;
    reads[r].state := READ_RELEASED;
  end;
end;

-- Landing event updates the queue state
ruleset r: read_t; thresh: thresh_t do
  rule "landing"
    reads[r].state = READ_RELEASED
  ==>
  var
    q: queue_t;
  begin
    q := reads[r].queue;
    assert queue_state[q].fetching "landing for a queue without a read";
    assert holds_line(q) & queue_state[q].line = reads[r].line "landing for a line that the queue lost";
    assert queue_state[q].cached + reads[r].count <= 4 "landing overfills the line";
    assert queue_state[q].consumer + queue_state[q].cached = reads[r].first "landing out of ring order";
    queue_state[q].cached := queue_state[q].cached + reads[r].count;
    queue_state[q].fetching := false;
    reads[r].state := READ_FREE;
    undefine reads[r].queue;
    undefine reads[r].line;
    undefine reads[r].first;
    undefine reads[r].count;
    evaluate(q, thresh);
  end;
end;

-- Driver and packets stop
rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "settled"
  quiet & settled()
==>
begin
end;

invariant "parked count in range"
  parked_count <= ENTRY_COUNT;

liveness "every wait ends"
  !quiet | settled();
