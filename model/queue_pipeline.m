-- Queue-state pipeline

const
  QUEUE_COUNT: 3;
  LINE_COUNT: 2;
  ENTRY_COUNT: 3;
  SLOT_COUNT: 2;
  RING_SIZE: 4;
  LAST_INDEX: 8;
  REQUEST_LIMIT: 3;
  THRESH: 2;
  POST_LIMIT: 4;
  ASKING_COUNT: 2;

type
  queue_t: 0..QUEUE_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  index_t: 0..LAST_INDEX;
  count_t: 0..4;
  bank_t: 0..3;
  sequence_t: 0..REQUEST_LIMIT-1;
  budget_t: 0..REQUEST_LIMIT;
  input_t: 0..ASKING_COUNT + 3 * QUEUE_COUNT + SLOT_COUNT;
  post_budget_t: 0..POST_LIMIT;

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
  end;

  event_kind_t: enum { EVENT_LOOKUP, EVENT_RETRY, EVENT_DOORBELL, EVENT_LANDING, EVENT_ISSUE, EVENT_TIMEOUT };

  event_t: record
    valid: boolean;
    kind: event_kind_t;
    queue: queue_t;
    sequence: sequence_t;
    entry: entry_t;
    producer: index_t;
    slot: slot_t;
  end;

  forward_t: record
    valid: boolean;
    queue: queue_t;
    value: queue_entry_t;
  end;

  parking_entry_t: record
    valid: boolean;
    queue: queue_t;
    sequence: sequence_t;
    head: boolean;
    tail: boolean;
    link_valid: boolean;
    link: entry_t;
  end;

  line_entry_t: record
    owned: boolean;
    owner: queue_t;
    busy: boolean;
  end;

  candidate_t: record
    valid: boolean;
    line: line_t;
  end;

  read_state_t: enum { READ_FREE, READ_ISSUED, READ_RELEASED };

  read_entry_t: record
    state: read_state_t;
    queue: queue_t;
    line: line_t;
    first: index_t;
    count: count_t;
  end;

  engine_t: record
    active: boolean;
    queue: queue_t;
    next: entry_t;
    count: count_t;
  end;

  request_input_t: record
    valid: boolean;
    queue: queue_t;
    sequence: sequence_t;
  end;

  doorbell_input_t: record
    valid: boolean;
    queue: queue_t;
    producer: index_t;
  end;

var
  -- Queue-state macro and the update stage
  table: array [queue_t] of queue_entry_t;
  update: event_t;
  read_data: queue_entry_t;
  read_poisoned: boolean;
  forward_1: forward_t;
  forward_2: forward_t;

  -- Flops beside the pipeline
  wanted: array [queue_t] of boolean;
  wanted_line: array [queue_t] of boolean;
  lines: array [line_t] of line_entry_t;
  candidate: candidate_t;
  hand: line_t;
  parking: array [entry_t] of parking_entry_t;
  engine: engine_t;
  reads: array [slot_t] of read_entry_t;
  cache: array [line_t] of array [bank_t] of descriptor_t;

  -- Inputs
  request_input: request_input_t;
  doorbell_input: doorbell_input_t;

  -- Checker state
  handed: array [queue_t] of index_t;
  posted: array [queue_t] of index_t;
  next_sequence: array [queue_t] of budget_t;
  waiting: array [queue_t] of array [sequence_t] of boolean;
  budget: budget_t;
  post_budget: post_budget_t;
  quiet: boolean;

-- Queues start at different ring positions, queue 0 one before the end of the ring
function start_index(q: queue_t): index_t;
begin
  return (3 * q + 3) % RING_SIZE;
end;

-- Parking table searches, on the flops as they stand

function has_parked(q: queue_t): boolean;
begin
  return exists e: entry_t do parking[e].valid & parking[e].queue = q end;
end;

function head_of(q: queue_t): entry_t;
begin
  for e: entry_t do
    if parking[e].valid & parking[e].queue = q & parking[e].head then
      return e;
    end;
  end;
  error "no head for a parked queue";
  return 0;
end;

function tail_of(q: queue_t): entry_t;
begin
  for e: entry_t do
    if parking[e].valid & parking[e].queue = q & parking[e].tail then
      return e;
    end;
  end;
  error "no tail for a parked queue";
  return 0;
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do !parking[e].valid end;
end;

function free_entry(): entry_t;
begin
  for e: entry_t do
    if !parking[e].valid then
      return e;
    end;
  end;
  error "no free parking entry";
  return 0;
end;

procedure clear_entry(e: entry_t);
begin
  parking[e].valid := false;
  undefine parking[e].queue;
  undefine parking[e].sequence;
  parking[e].head := false;
  parking[e].tail := false;
  parking[e].link_valid := false;
  undefine parking[e].link;
end;

-- Remove a head entry and pass the head to its link
procedure remove_head(e: entry_t);
begin
  assert parking[e].valid & parking[e].head "removal of an entry that is not a head";
  if parking[e].link_valid then
    parking[parking[e].link].head := true;
  end;
  clear_entry(e);
end;

-- Truth of a line's busy bit, from the reorder buffer and the parking table
function owner_busy(l: line_t): boolean;
var
  owner: queue_t;
begin
  if !lines[l].owned then
    return false;
  end;
  owner := lines[l].owner;
  return has_parked(owner)
       | exists s: slot_t do reads[s].state != READ_FREE & reads[s].queue = owner end;
end;

function slot_free(): boolean;
begin
  return exists s: slot_t do reads[s].state = READ_FREE end;
end;

function free_slot(): slot_t;
begin
  for s: slot_t do
    if reads[s].state = READ_FREE then
      return s;
    end;
  end;
  error "no free reorder-buffer slot";
  return 0;
end;

-- Answers, checked against the order of acceptance
procedure answer_none(q: queue_t; sequence: sequence_t);
begin
  assert waiting[q][sequence] "answer to a request that is not waiting";
  waiting[q][sequence] := false;
end;

procedure answer_descriptor(q: queue_t; sequence: sequence_t; var value: queue_entry_t);
var
  bank: bank_t;
  data: descriptor_t;
begin
  assert waiting[q][sequence] "answer to a request that is not waiting";
  for s: sequence_t do
    if s < sequence then
      assert !waiting[q][s] "descriptor handed out ahead of an older request";
    end;
  end;
  assert value.cached > 0 "hand-out without a cached descriptor";
  assert value.line_valid & lines[value.line].owned & lines[value.line].owner = q
    "hand-out from a line that the queue does not own";
  bank := value.consumer % 4;
  data := cache[value.line][bank];
  assert !isundefined(data.queue) "hand-out of a slot that holds no descriptor";
  assert data.queue = q "descriptor of another queue handed out";
  assert data.index = value.consumer "descriptor of another index handed out";
  assert handed[q] = value.consumer "ring index out of order or repeated";
  handed[q] := handed[q] + 1;
  undefine cache[value.line][bank];
  value.consumer := value.consumer + 1;
  value.cached := value.cached - 1;
  waiting[q][sequence] := false;
end;

function posted_beyond(value: queue_entry_t): index_t;
begin
  return value.producer - value.consumer - value.cached;
end;

function read_size(value: queue_entry_t): count_t;
var
  first: index_t;
  beyond: index_t;
begin
  first := value.consumer + value.cached;
  beyond := posted_beyond(value);
  if first % 2 = 1 | beyond = 1 then
    return 1;
  elsif value.cached = 0 & first % 4 = 0 & beyond >= 4 then
    return 4;
  else
    return 2;
  end;
end;

-- Latest descriptor that the driver wrote at the ring position of an index
function host_memory(q: queue_t; i: index_t): descriptor_t;
var
  value: descriptor_t;
  latest: index_t;
begin
  latest := i;
  while latest + RING_SIZE < posted[q] do
    latest := latest + RING_SIZE;
  end;
  value.queue := q;
  value.index := latest;
  return value;
end;

-- Reorder buffer writes the line once all beats are in, before it raises the landing
procedure release(s: slot_t);
var
  q: queue_t;
  l: line_t;
  bank: bank_t;
  index: index_t;
begin
  q := reads[s].queue;
  l := reads[s].line;
  assert lines[l].owned & lines[l].owner = q "release into a line that another queue owns";
  for j: 0..3 do
    if j < reads[s].count then
      index := reads[s].first + j;
      bank := index % 4;
      assert isundefined(cache[l][bank].queue) "release overwrites a cached descriptor";
      cache[l][bank] := host_memory(q, index);
    end;
  end;
  reads[s].state := READ_RELEASED;
end;

function timeout_allowed(e: entry_t): boolean;
begin
  return parking[e].valid & parking[e].head
       & !(engine.active & engine.queue = parking[e].queue);
end;

-- Nothing left that a clock edge could move, once the driver has stopped
function idle(): boolean;
begin
  return !update.valid & !forward_1.valid & !forward_2.valid
       & !request_input.valid & !doorbell_input.valid & !engine.active
       & (forall s: slot_t do reads[s].state = READ_FREE end)
       & !(slot_free() & exists q: queue_t do wanted[q] & (!wanted_line[q] | candidate.valid) end);
end;

function settled(): boolean;
begin
  return !update.valid & !forward_1.valid & !forward_2.valid
       & !request_input.valid & !doorbell_input.valid & !engine.active
       & (forall s: slot_t do reads[s].state = READ_FREE end)
       & (forall q: queue_t do
            !has_parked(q)
            | (table[q].cached = 0 & posted_beyond(table[q]) = 0)
            | ((!table[q].line_valid | !lines[table[q].line].owned | lines[table[q].line].owner != q)
               & forall l: line_t do owner_busy(l) end)
          end);
end;

startstate
begin
  for q: queue_t do
    table[q].producer := start_index(q);
    table[q].consumer := start_index(q);
    table[q].cached := 0;
    table[q].fetching := false;
    table[q].line_valid := false;
    undefine table[q].line;
    wanted[q] := false;
    wanted_line[q] := false;
    handed[q] := start_index(q);
    posted[q] := start_index(q);
    next_sequence[q] := 0;
    for s: sequence_t do
      waiting[q][s] := false;
    end;
  end;
  undefine update;
  update.valid := false;
  undefine read_data;
  read_poisoned := false;
  undefine forward_1;
  forward_1.valid := false;
  undefine forward_2;
  forward_2.valid := false;
  for l: line_t do
    lines[l].owned := false;
    undefine lines[l].owner;
    lines[l].busy := false;
  end;
  candidate.valid := true;
  candidate.line := 0;
  hand := 0;
  for e: entry_t do
    clear_entry(e);
  end;
  undefine engine;
  engine.active := false;
  for s: slot_t do
    undefine reads[s];
    reads[s].state := READ_FREE;
  end;
  undefine cache;
  undefine request_input;
  request_input.valid := false;
  undefine doorbell_input;
  doorbell_input.valid := false;
  budget := REQUEST_LIMIT;
  post_budget := POST_LIMIT;
  quiet := false;
end;

rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- One input a cycle: none, a request, a doorbell or a read's last beat
function request_input_of(input: input_t): boolean;
begin
  return input >= 1 & input <= ASKING_COUNT;
end;

function doorbell_input_of(input: input_t): boolean;
begin
  return input > ASKING_COUNT & input <= ASKING_COUNT + 3 * QUEUE_COUNT;
end;

function input_allowed(input: input_t): boolean;
var
  q: queue_t;
  step: 1..3;
begin
  if input = 0 then
    return true;
  elsif request_input_of(input) then
    q := input - 1;
    return !quiet & !request_input.valid & budget > 0 & next_sequence[q] < REQUEST_LIMIT;
  elsif doorbell_input_of(input) then
    q := (input - ASKING_COUNT - 1) / 3;
    step := (input - ASKING_COUNT - 1) % 3 + 1;
    return !quiet & !doorbell_input.valid
         & posted[q] + step <= handed[q] + RING_SIZE - 1
         & step <= post_budget;
  else
    return reads[input - ASKING_COUNT - 3 * QUEUE_COUNT - 1].state = READ_ISSUED;
  end;
end;

-- One core clock cycle
ruleset input: input_t; expire: 0..ENTRY_COUNT do
  rule "clock"
    input_allowed(input)
    & (expire = ENTRY_COUNT | !quiet & expire < ENTRY_COUNT & timeout_allowed(expire))
    & (!quiet | !idle())
  ==>
  var
    pick: event_t;
    value: queue_entry_t;
    q: queue_t;
    e: entry_t;
    s: slot_t;
    l: line_t;
    parked: boolean;
    appended: boolean;
    appended_behind: entry_t;
    appended_entry: entry_t;
    load_engine: boolean;
    retry_picked: boolean;
    link_valid: boolean;
    link: entry_t;
    first: index_t;
    found: boolean;
    scan: candidate_t;
    step: 1..3;
  begin
    -- Input of this cycle
    if request_input_of(input) then
      q := input - 1;
      request_input.valid := true;
      request_input.queue := q;
      request_input.sequence := next_sequence[q];
      waiting[q][next_sequence[q]] := true;
      next_sequence[q] := next_sequence[q] + 1;
      budget := budget - 1;
    elsif doorbell_input_of(input) then
      q := (input - ASKING_COUNT - 1) / 3;
      step := (input - ASKING_COUNT - 1) % 3 + 1;
      post_budget := post_budget - step;
      posted[q] := posted[q] + step;
      doorbell_input.valid := true;
      doorbell_input.queue := q;
      doorbell_input.producer := posted[q];
    elsif input > 0 then
      release(input - ASKING_COUNT - 3 * QUEUE_COUNT - 1);
    end;

    undefine pick;
    pick.valid := false;
    appended := false;
    undefine appended_behind;
    undefine appended_entry;
    load_engine := false;
    retry_picked := false;
    link_valid := false;
    undefine link;

    -- Clock scan for the next victim
    scan.valid := false;
    undefine scan.line;
    for k: line_t do
      l := (hand + 1 + k) % LINE_COUNT;
      if !scan.valid & (!lines[l].owned | !lines[l].busy) then
        scan.valid := true;
        scan.line := l;
      end;
    end;

    -- Pick the next event, retries first
    if engine.active then
      pick.valid := true;
      pick.kind := EVENT_RETRY;
      pick.queue := engine.queue;
      pick.entry := engine.next;
      retry_picked := true;
      link_valid := parking[engine.next].link_valid;
      if link_valid then
        link := parking[engine.next].link;
      end;
    end;
    if !pick.valid & !engine.active & !(update.valid & update.kind = EVENT_LANDING) then
      for r: slot_t do
        if !pick.valid & reads[r].state = READ_RELEASED then
          pick.valid := true;
          pick.kind := EVENT_LANDING;
          pick.queue := reads[r].queue;
          pick.slot := r;
        end;
      end;
    end;
    if !pick.valid & expire < ENTRY_COUNT then
      pick.valid := true;
      pick.kind := EVENT_TIMEOUT;
      pick.queue := parking[expire].queue;
      pick.entry := expire;
    end;
    if !pick.valid & slot_free() then
      for k: queue_t do
        if !pick.valid & wanted[k] & (!wanted_line[k] | candidate.valid) then
          pick.valid := true;
          pick.kind := EVENT_ISSUE;
          pick.queue := k;
        end;
      end;
    end;
    if !pick.valid & doorbell_input.valid then
      pick.valid := true;
      pick.kind := EVENT_DOORBELL;
      pick.queue := doorbell_input.queue;
      pick.producer := doorbell_input.producer;
    end;
    if !pick.valid & request_input.valid then
      pick.valid := true;
      pick.kind := EVENT_LOOKUP;
      pick.queue := request_input.queue;
      pick.sequence := request_input.sequence;
    end;

    -- Update stage: youngest forwarded value first, then the macro
    if update.valid then
      q := update.queue;
      if forward_1.valid & forward_1.queue = q then
        value := forward_1.value;
      elsif forward_2.valid & forward_2.queue = q then
        value := forward_2.value;
      else
        assert !read_poisoned "update relies on a read of the entry written at the same edge";
        value := read_data;
      end;

      -- Owner check on every event
      if value.line_valid then
        if !(lines[value.line].owned & lines[value.line].owner = q) then
          value.line_valid := false;
          undefine value.line;
          value.cached := 0;
        end;
      end;

      parked := has_parked(q);
      switch update.kind
      case EVENT_LOOKUP:
        if parked | value.cached = 0 then
          if free_entry_exists() then
            e := free_entry();
            if parked then
              appended_behind := tail_of(q);
            end;
            parking[e].valid := true;
            parking[e].queue := q;
            parking[e].sequence := update.sequence;
            parking[e].tail := true;
            parking[e].link_valid := false;
            if parked then
              parking[appended_behind].tail := false;
              parking[appended_behind].link_valid := true;
              parking[appended_behind].link := e;
              parking[e].head := false;
              appended := true;
              appended_entry := e;
            else
              parking[e].head := true;
            end;
          else
            answer_none(q, update.sequence);
          end;
        else
          answer_descriptor(q, update.sequence, value);
        end;

      case EVENT_RETRY:
        e := update.entry;
        assert parking[e].valid & parking[e].queue = q & parking[e].head "retry of an entry that is not the queue's head";
        assert value.cached > 0 "retry without a cached descriptor";
        answer_descriptor(q, parking[e].sequence, value);
        remove_head(e);

      case EVENT_TIMEOUT:
        e := update.entry;
        if parking[e].valid & parking[e].queue = q & parking[e].head
           & !(engine.active & engine.queue = q) then
          answer_none(q, parking[e].sequence);
          remove_head(e);
        end;

      case EVENT_DOORBELL:
        value.producer := update.producer;

      case EVENT_LANDING:
        s := update.slot;
        assert reads[s].state = READ_RELEASED & reads[s].queue = q "landing that no read expects";
        assert value.fetching "landing for a queue without a read";
        assert value.line_valid & value.line = reads[s].line "landing for a line that the queue lost";
        assert value.consumer + value.cached = reads[s].first "landing out of ring order";
        assert value.cached + reads[s].count <= 4 "landing overfills the line";
        value.cached := value.cached + reads[s].count;
        value.fetching := false;
        undefine reads[s];
        reads[s].state := READ_FREE;
        assert !engine.active "landing while retries are under way";
        if parked & value.cached > 0 then
          load_engine := true;
        end;

      case EVENT_ISSUE:
        wanted[q] := false;
        wanted_line[q] := false;
        if !value.fetching & posted_beyond(value) > 0 & value.cached <= 2 & slot_free() then
          found := value.line_valid;
          if !found & candidate.valid then
            l := candidate.line;
            if !lines[l].busy then
              assert !owner_busy(l) "clock scan took a busy line";
              undefine cache[l];
              lines[l].owned := true;
              lines[l].owner := q;
              hand := l;
              value.line_valid := true;
              value.line := l;
              found := true;
            end;
          end;
          if found then
            first := value.consumer + value.cached;
            s := free_slot();
            reads[s].state := READ_ISSUED;
            reads[s].queue := q;
            reads[s].line := value.line;
            reads[s].first := first;
            reads[s].count := read_size(value);
            assert first + reads[s].count <= value.producer "read of a descriptor that is not posted";
            assert first % RING_SIZE + reads[s].count <= RING_SIZE "read crosses the end of the ring";
            value.fetching := true;
          else
            wanted[q] := true;
            wanted_line[q] := true;
          end;
        end;
      end;

      -- Refill wanted, busy bit
      parked := has_parked(q);
      if !value.fetching & posted_beyond(value) > 0 & value.cached <= 2
         & (value.cached <= THRESH | parked) then
        wanted[q] := true;
        wanted_line[q] := !value.line_valid;
      end;
      if value.line_valid then
        lines[value.line].busy := value.fetching | parked;
      end;
    end;

    -- Retry engine, with the link written this cycle forwarded
    if retry_picked then
      engine.count := engine.count - 1;
      if appended & appended_behind = engine.next then
        engine.next := appended_entry;
      elsif link_valid then
        engine.next := link;
      else
        engine.active := false;
      end;
      if engine.count = 0 then
        engine.active := false;
      end;
      if !engine.active then
        undefine engine;
        engine.active := false;
      end;
    end;
    if load_engine then
      engine.active := true;
      engine.queue := q;
      engine.next := head_of(q);
      engine.count := value.cached;
    end;

    -- Clock scan result for the next cycle
    candidate := scan;

    -- Macro read for the picked event, at the edge that writes forward_1
    read_poisoned := false;
    undefine read_data;
    if pick.valid then
      if (update.valid & update.queue = pick.queue) | (forward_1.valid & forward_1.queue = pick.queue) then
        if forward_1.valid & forward_1.queue = pick.queue then
          read_poisoned := true;
        end;
      else
        read_data := table[pick.queue];
      end;
    end;
    if forward_1.valid then
      table[forward_1.queue] := forward_1.value;
    end;

    -- Shift the write registers
    forward_2 := forward_1;
    if update.valid then
      forward_1.valid := true;
      forward_1.queue := q;
      forward_1.value := value;
    else
      undefine forward_1;
      forward_1.valid := false;
    end;

    -- Consume the picked source
    if pick.valid & pick.kind = EVENT_LOOKUP then
      undefine request_input;
      request_input.valid := false;
    end;
    if pick.valid & pick.kind = EVENT_DOORBELL then
      undefine doorbell_input;
      doorbell_input.valid := false;
    end;
    update := pick;
  end;
end;

rule "settled"
  quiet & idle() & settled()
==>
begin
end;
