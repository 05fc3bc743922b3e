-- Queue-state pipeline

const
  QUEUE_COUNT: 3;
  LINE_COUNT: 2;
  ENTRY_COUNT: 3;
  SLOT_COUNT: 2;
  RING_SIZE: 4;
  LAST_INDEX: 8;
  REQUEST_LIMIT: 2;
  THRESH: 2;
  POST_LIMIT: 3;
  PRE_POSTED: 2;
  ASKING_COUNT: 2;
  ISSUE_GAP: 3;
  TIMEOUT_LIMIT: 1;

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
  input_t: 0..ASKING_COUNT + 2 * QUEUE_COUNT + SLOT_COUNT + ENTRY_COUNT + 1;
  shared_pick_t: 0..QUEUE_COUNT + 1;
  post_budget_t: 0..POST_LIMIT;
  gap_t: 0..ISSUE_GAP;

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
    parked: boolean;
  end;

  event_kind_t: enum { EVENT_LOOKUP, EVENT_RETRY, EVENT_DOORBELL, EVENT_LANDING, EVENT_ISSUE, EVENT_TIMEOUT,
                       EVENT_DROP };

  -- Event in the update stage, with the parking flops read as it started
  event_t: record
    valid: boolean;
    kind: event_kind_t;
    queue: queue_t;
    sequence: sequence_t;
    entry: entry_t;
    producer: index_t;
    slot: slot_t;
    entry_valid: boolean;
    entry_head: boolean;
    entry_tail: boolean;
    entry_next: entry_t;
    raised: sequence_t;
  end;

  forward_t: record
    valid: boolean;
    queue: queue_t;
    drop: boolean;
    value: queue_entry_t;
  end;

  parking_entry_t: record
    valid: boolean;
    queue: queue_t;
    sequence: sequence_t;
    head: boolean;
    tail: boolean;
    ready: boolean;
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
    owned: boolean;
    owner: queue_t;
  end;

  free_t: record
    valid: boolean;
    entry: entry_t;
  end;

  retry_source_t: record
    valid: boolean;
    entry: entry_t;
    queue: queue_t;
    tail: boolean;
    link: entry_t;
  end;

  timeout_source_t: record
    valid: boolean;
    entry: entry_t;
    queue: queue_t;
    sequence: sequence_t;
  end;

  wanted_write_t: record
    valid: boolean;
    queue: queue_t;
    value: boolean;
  end;

  drop_t: record
    valid: boolean;
    queue: queue_t;
  end;

  read_state_t: enum { READ_FREE, READ_ISSUED, READ_RELEASED, READ_LANDING };

  read_entry_t: record
    state: read_state_t;
    queue: queue_t;
    line: line_t;
    first: index_t;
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

  -- Arbiter state
  drop: drop_t;
  issue_wait: gap_t;

  -- Refill-wanted bits and line table
  wanted: array [queue_t] of boolean;
  wanted_write: wanted_write_t;
  lines: array [line_t] of line_entry_t;
  candidate: candidate_t;
  scan: line_t;

  -- Parking table
  parking: array [entry_t] of parking_entry_t;
  free_low: free_t;
  free_high: free_t;
  park_last: free_t;
  retry: retry_source_t;
  timeout: timeout_source_t;
  park_read_last: boolean;

  -- Reorder buffer and cache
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
  timeout_budget: 0..TIMEOUT_LIMIT;
  quiet: boolean;

-- Queues start at different ring positions, queue 0 one before the end of the ring
function start_index(q: queue_t): index_t;
begin
  return (3 * q + 3) % RING_SIZE;
end;

-- Queue 0 starts with two descriptors posted
function start_producer(q: queue_t): index_t;
begin
  if q = 0 then
    return start_index(q) + PRE_POSTED;
  end;
  return start_index(q);
end;

function has_parked(q: queue_t): boolean;
begin
  return exists e: entry_t do parking[e].valid & parking[e].queue = q end;
end;

procedure clear_entry(e: entry_t);
begin
  parking[e].valid := false;
  undefine parking[e].queue;
  undefine parking[e].sequence;
  parking[e].head := false;
  parking[e].tail := false;
  parking[e].ready := false;
  undefine parking[e].link;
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

-- Refill rule, with the room limit
function read_wanted(value: queue_entry_t): boolean;
begin
  return !value.fetching & posted_beyond(value) > 0 & value.cached <= 2
       & (value.cached <= THRESH | value.parked);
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

-- Line candidate for the next cycle, from the flops of this one
function next_candidate(): candidate_t;
var
  result: candidate_t;
begin
  undefine result;
  result.valid := false;
  for l: line_t do
    if !result.valid & !lines[l].owned then
      result.valid := true;
      result.line := l;
      result.owned := false;
    end;
  end;
  if !result.valid & !lines[scan].busy then
    result.valid := true;
    result.line := scan;
    result.owned := true;
    result.owner := lines[scan].owner;
  end;
  return result;
end;

function lowest_free(): free_t;
var
  result: free_t;
begin
  undefine result;
  result.valid := false;
  for e: entry_t do
    if !result.valid & !parking[e].valid then
      result.valid := true;
      result.entry := e;
    end;
  end;
  return result;
end;

function highest_free(): free_t;
var
  result: free_t;
begin
  undefine result;
  result.valid := false;
  for e: entry_t do
    if !parking[e].valid then
      result.valid := true;
      result.entry := e;
    end;
  end;
  return result;
end;

function free_usable(candidate: free_t): boolean;
begin
  return candidate.valid & !(park_last.valid & park_last.entry = candidate.entry);
end;

-- One input a cycle: none, a packet, a doorbell of one or two descriptors, a read's last beat, the time-out
-- scan raising an entry, or the cache's release stall
const
  FIRST_DOORBELL: ASKING_COUNT + 1;
  FIRST_BEAT: ASKING_COUNT + 2 * QUEUE_COUNT + 1;
  FIRST_RAISE: ASKING_COUNT + 2 * QUEUE_COUNT + SLOT_COUNT + 1;
  CACHE_STALL: ASKING_COUNT + 2 * QUEUE_COUNT + SLOT_COUNT + ENTRY_COUNT + 1;

function input_allowed(input: input_t): boolean;
var
  q: queue_t;
  step: 1..2;
  e: entry_t;
begin
  if input = 0 then
    return true;
  elsif input < FIRST_DOORBELL then
    q := input - 1;
    return !quiet & !request_input.valid & budget > 0 & next_sequence[q] < REQUEST_LIMIT;
  elsif input < FIRST_BEAT then
    q := (input - FIRST_DOORBELL) / 2;
    step := (input - FIRST_DOORBELL) % 2 + 1;
    return !quiet & !doorbell_input.valid
         & posted[q] + step <= handed[q] + RING_SIZE - 1
         & step <= post_budget;
  elsif input < FIRST_RAISE then
    return reads[input - FIRST_BEAT].state = READ_ISSUED;
  elsif input < CACHE_STALL then
    e := input - FIRST_RAISE;
    return !quiet & timeout_budget > 0 & !timeout.valid & !park_read_last & parking[e].valid & parking[e].head;
  else
    return !drop.valid & (request_input.valid | retry.valid);
  end;
end;

function any_wanted(): boolean;
begin
  return exists q: queue_t do wanted[q] end;
end;

function issue_possible(): boolean;
begin
  return any_wanted() & slot_free() & candidate.valid & issue_wait = 0;
end;

-- Issue, doorbell and lookup share the cycles that the other sources leave, in any order
function shared_open(): boolean;
begin
  return !drop.valid & !retry.valid & !timeout.valid
       & !(exists s: slot_t do reads[s].state = READ_RELEASED end);
end;

function shared_allowed(shared: shared_pick_t): boolean;
var
  issue: boolean;
  doorbell: boolean;
  lookup: boolean;
begin
  if !shared_open() then
    return shared = QUEUE_COUNT + 1;
  end;
  issue := issue_possible();
  doorbell := doorbell_input.valid;
  lookup := request_input.valid;
  if !issue & !doorbell & !lookup then
    return shared = QUEUE_COUNT + 1;
  end;
  if shared < QUEUE_COUNT then
    return issue & wanted[shared];
  elsif shared = QUEUE_COUNT then
    return doorbell;
  else
    return lookup;
  end;
end;

-- Nothing left that a clock edge could move, once the driver has stopped
function idle(): boolean;
var
  next: candidate_t;
begin
  next := next_candidate();
  return !update.valid & !forward_1.valid & !forward_2.valid
       & !request_input.valid & !doorbell_input.valid & !drop.valid & !wanted_write.valid
       & !timeout.valid & !retry.valid & issue_wait = 0 & !park_last.valid & !park_read_last
       & !(exists e: entry_t do parking[e].valid & parking[e].ready & parking[e].head end)
       & (forall s: slot_t do reads[s].state = READ_FREE end)
       & !issue_possible()
       & (candidate.valid | forall l: line_t do lines[l].owned & lines[l].busy end)
       & candidate = next
       & free_low = lowest_free() & free_high = highest_free();
end;

function settled(): boolean;
begin
  return (forall q: queue_t do
            !has_parked(q)
            | (table[q].cached = 0 & posted_beyond(table[q]) = 0)
            | (wanted[q] & forall l: line_t do owner_busy(l) end)
          end);
end;

startstate
begin
  for q: queue_t do
    table[q].producer := start_producer(q);
    table[q].consumer := start_index(q);
    table[q].cached := 0;
    table[q].fetching := false;
    table[q].line_valid := false;
    undefine table[q].line;
    table[q].parked := false;
    wanted[q] := false;
    handed[q] := start_index(q);
    posted[q] := start_producer(q);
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
  undefine drop;
  drop.valid := false;
  issue_wait := 0;
  undefine wanted_write;
  wanted_write.valid := false;
  for l: line_t do
    lines[l].owned := false;
    undefine lines[l].owner;
    lines[l].busy := false;
  end;
  undefine candidate;
  candidate.valid := false;
  scan := 0;
  for e: entry_t do
    clear_entry(e);
  end;
  undefine free_low;
  free_low.valid := false;
  undefine free_high;
  free_high.valid := false;
  undefine park_last;
  park_last.valid := false;
  undefine retry;
  retry.valid := false;
  undefine timeout;
  timeout.valid := false;
  park_read_last := false;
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
  timeout_budget := TIMEOUT_LIMIT;
  quiet := false;
end;

rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- One core clock cycle
ruleset input: input_t; shared: shared_pick_t do
  rule "clock"
    input_allowed(input)
    & shared_allowed(shared)
    & (!quiet | !idle())
  ==>
  var
    urgent: boolean;
    raise: 0..ENTRY_COUNT;
    q: queue_t;
    step: 1..2;
    pick: event_t;
    open: boolean;
    landing_found: boolean;
    landing_slot: slot_t;
    retry_eligible: boolean;
    timeout_eligible: boolean;
    lookup_eligible: boolean;
    doorbell_eligible: boolean;
    issue_eligible: boolean;
    shared_busy: boolean;
    pick_issue: boolean;
    pick_doorbell: boolean;
    pick_lookup: boolean;
    start_park_read: boolean;
    before: array [entry_t] of parking_entry_t;
    before_lines: array [line_t] of line_entry_t;
    value: queue_entry_t;
    e: entry_t;
    s: slot_t;
    l: line_t;
    park: boolean;
    park_entry: entry_t;
    tail_found: boolean;
    tail_entry: entry_t;
    remove: boolean;
    removing: boolean;
    line_allocate: boolean;
    usable: boolean;
    hit: boolean;
    effective_head: array [entry_t] of boolean;
    excluded: array [entry_t] of boolean;
    next_retry: retry_source_t;
  begin
    urgent := input = CACHE_STALL;
    raise := ENTRY_COUNT;
    if input >= FIRST_RAISE & input < CACHE_STALL then
      raise := input - FIRST_RAISE;
    end;

    -- Input of this cycle
    if input > 0 & input < FIRST_DOORBELL then
      q := input - 1;
      request_input.valid := true;
      request_input.queue := q;
      request_input.sequence := next_sequence[q];
      waiting[q][next_sequence[q]] := true;
      next_sequence[q] := next_sequence[q] + 1;
      budget := budget - 1;
    elsif input >= FIRST_DOORBELL & input < FIRST_BEAT then
      q := (input - FIRST_DOORBELL) / 2;
      step := (input - FIRST_DOORBELL) % 2 + 1;
      post_budget := post_budget - step;
      posted[q] := posted[q] + step;
      doorbell_input.valid := true;
      doorbell_input.queue := q;
      doorbell_input.producer := posted[q];
    elsif input >= FIRST_BEAT & input < FIRST_RAISE then
      release(input - FIRST_BEAT);
    end;

    -- Keep the flops as they stand at the start of the cycle
    before := parking;
    before_lines := lines;

    -- Arbiter: drop, retry, time-out, landing, then issue, doorbell and lookup in turn
    undefine pick;
    pick.valid := false;
    open := !drop.valid;
    landing_found := false;
    undefine landing_slot;
    for r: slot_t do
      if !landing_found & reads[r].state = READ_RELEASED then
        landing_found := true;
        landing_slot := r;
      end;
    end;
    retry_eligible := open & retry.valid & !urgent;
    timeout_eligible := open & timeout.valid;
    lookup_eligible := open & request_input.valid & !urgent;
    doorbell_eligible := open & doorbell_input.valid;
    issue_eligible := open & issue_possible();
    shared_busy := retry_eligible | timeout_eligible | (open & landing_found);
    pick_issue := false;
    pick_doorbell := false;
    pick_lookup := false;
    if !shared_busy then
      if shared < QUEUE_COUNT then
        pick_issue := issue_eligible;
      elsif shared = QUEUE_COUNT then
        pick_doorbell := doorbell_eligible;
      else
        pick_lookup := lookup_eligible;
      end;
    end;
    start_park_read := false;
    if drop.valid then
      pick.valid := true;
      pick.kind := EVENT_DROP;
      pick.queue := drop.queue;
    elsif retry_eligible then
      pick.valid := true;
      pick.kind := EVENT_RETRY;
      pick.queue := retry.queue;
      pick.entry := retry.entry;
      start_park_read := true;
    elsif timeout_eligible then
      pick.valid := true;
      pick.kind := EVENT_TIMEOUT;
      pick.queue := timeout.queue;
      pick.entry := timeout.entry;
      pick.raised := timeout.sequence;
      start_park_read := true;
    elsif open & landing_found then
      pick.valid := true;
      pick.kind := EVENT_LANDING;
      pick.queue := reads[landing_slot].queue;
      pick.slot := landing_slot;
    elsif pick_issue then
      pick.valid := true;
      pick.kind := EVENT_ISSUE;
      pick.queue := shared;
    elsif pick_doorbell then
      pick.valid := true;
      pick.kind := EVENT_DOORBELL;
      pick.queue := doorbell_input.queue;
      pick.producer := doorbell_input.producer;
    elsif pick_lookup then
      pick.valid := true;
      pick.kind := EVENT_LOOKUP;
      pick.queue := request_input.queue;
      pick.sequence := request_input.sequence;
    end;

    -- Update stage: youngest forwarded value first, then the macro
    park := false;
    undefine park_entry;
    remove := false;
    removing := false;
    line_allocate := false;
    undefine value;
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

      -- Owner check: the drop event, and the one event between the take and the drop
      if update.kind = EVENT_DROP | drop.valid & drop.queue = q then
        value.cached := 0;
        value.line_valid := false;
        undefine value.line;
      end;

      -- A stale line pointer must never reach the cache
      if value.line_valid then
        assert lines[value.line].owned & lines[value.line].owner = q "queue holds a line that it does not own";
      end;

      removing := (update.kind = EVENT_RETRY | update.kind = EVENT_TIMEOUT) & update.entry_valid;
      switch update.kind
      case EVENT_LOOKUP:
        if value.cached = 0 | value.parked then
          if free_usable(free_low) | free_usable(free_high) then
            park := true;
            if free_usable(free_low) then
              park_entry := free_low.entry;
            else
              park_entry := free_high.entry;
            end;
            assert !parking[park_entry].valid "park into an entry in use";
            tail_found := false;
            undefine tail_entry;
            for k: entry_t do
              if parking[k].valid & parking[k].queue = q & parking[k].tail then
                assert !tail_found "two tails for one queue";
                tail_found := true;
                tail_entry := k;
              end;
            end;
            assert tail_found = value.parked "parked flag and parking table disagree";
            if tail_found then
              parking[tail_entry].tail := false;
              parking[tail_entry].link := park_entry;
            end;
            parking[park_entry].valid := true;
            parking[park_entry].queue := q;
            parking[park_entry].sequence := update.sequence;
            parking[park_entry].head := !value.parked;
            parking[park_entry].tail := true;
            parking[park_entry].ready := value.cached != 0;
            value.parked := true;
          else
            assert !(exists k: entry_t do !parking[k].valid end) "NO_DESC_FULL with a free parking entry";
            answer_none(q, update.sequence);
          end;
        else
          answer_descriptor(q, update.sequence, value);
        end;

      case EVENT_RETRY:
        e := update.entry;
        hit := update.entry_valid & update.entry_head & value.cached != 0;
        if hit then
          assert parking[e].valid & parking[e].queue = q "retry answers another queue's packet";
          answer_descriptor(q, parking[e].sequence, value);
          remove := true;
        end;
        if value.cached = 0 then
          for k: entry_t do
            if parking[k].valid & parking[k].queue = q then
              parking[k].ready := false;
            end;
          end;
        end;

      case EVENT_TIMEOUT:
        e := update.entry;
        if update.entry_valid & update.entry_head then
          assert parking[e].valid & parking[e].queue = q "time-out answers another queue's packet";
          assert parking[e].sequence = update.raised "time-out answers a packet that did not expire";
          answer_none(q, parking[e].sequence);
          remove := true;
        end;

      case EVENT_DOORBELL:
        value.producer := update.producer;

      case EVENT_LANDING:
        s := update.slot;
        assert reads[s].state = READ_LANDING & reads[s].queue = q "landing that no read expects";
        assert value.fetching "landing for a queue without a read";
        assert value.line_valid & value.line = reads[s].line "landing for a line that the queue lost";
        assert value.consumer + value.cached = reads[s].first "landing out of ring order";
        assert value.cached + reads[s].count <= 4 "landing overfills the line";
        value.cached := value.cached + reads[s].count;
        value.fetching := false;
        undefine reads[s];
        reads[s].state := READ_FREE;
        if value.parked then
          for k: entry_t do
            if parking[k].valid & parking[k].queue = q then
              parking[k].ready := true;
            end;
          end;
        end;

      case EVENT_ISSUE:
        usable := candidate.valid & !lines[candidate.line].busy & lines[candidate.line].owned = candidate.owned;
        if read_wanted(value) & (value.line_valid | usable) then
          assert slot_free() "issue without a free reorder-buffer slot";
          if !value.line_valid then
            l := candidate.line;
            if candidate.owned then
              assert !owner_busy(l) "clock scan took a busy line";
              assert candidate.owner != q "queue takes its own line";
              drop.valid := true;
              drop.queue := candidate.owner;
            end;
            undefine cache[l];
            lines[l].owned := true;
            lines[l].owner := q;
            value.line_valid := true;
            value.line := l;
            line_allocate := true;
          end;
          s := free_slot();
          reads[s].state := READ_ISSUED;
          reads[s].queue := q;
          reads[s].line := value.line;
          reads[s].first := value.consumer + value.cached;
          reads[s].count := read_size(value);
          assert reads[s].first + reads[s].count <= value.producer "read of a descriptor that is not posted";
          assert reads[s].first % RING_SIZE + reads[s].count <= RING_SIZE "read crosses the end of the ring";
          value.fetching := true;
        end;

      case EVENT_DROP:
      end;

      -- Remove an answered packet and pass the head on
      if remove then
        e := update.entry;
        if !update.entry_tail then
          parking[update.entry_next].head := true;
        end;
        value.parked := !update.entry_tail;
        clear_entry(e);
      end;

      -- Give back a line that holds nothing and waits for nothing, else write its busy bit
      if value.line_valid then
        if value.cached = 0 & !value.fetching & !value.parked then
          lines[value.line].owned := false;
          undefine lines[value.line].owner;
          lines[value.line].busy := false;
          value.line_valid := false;
          undefine value.line;
        else
          lines[value.line].busy := value.fetching | value.parked;
        end;
      end;
    end;

    -- Drop register: set by a take, cleared as the drop starts
    if pick.valid & pick.kind = EVENT_DROP & !line_allocate then
      undefine drop;
      drop.valid := false;
    end;

    -- Parking flops of a retry or time-out as it starts, with the update stage's change forwarded
    if start_park_read then
      e := pick.entry;
      if park & before[e].valid & before[e].queue = q & before[e].tail then
        pick.entry_tail := false;
        pick.entry_next := park_entry;
      else
        pick.entry_tail := before[e].tail;
        if !before[e].tail & before[e].valid then
          pick.entry_next := before[e].link;
        end;
      end;
      pick.entry_valid := before[e].valid & !(remove & update.entry = e);
      pick.entry_head := before[e].head
                       | (remove & !update.entry_tail & update.entry_next = e);
    end;

    -- Next retry source, from the flops at the start of the cycle; the registered retry counts as started even
    -- when the arbiter holds it back, so the entry behind it may start a retry that finds it isn't the head
    for k: entry_t do
      effective_head[k] := before[k].head;
      excluded[k] := false;
    end;
    if retry.valid then
      excluded[retry.entry] := true;
      if !retry.tail then
        effective_head[retry.link] := true;
      end;
    end;
    if removing then
      excluded[update.entry] := true;
      if !update.entry_tail then
        effective_head[update.entry_next] := true;
      end;
    end;
    undefine next_retry;
    next_retry.valid := false;
    for k: entry_t do
      if !next_retry.valid & before[k].valid & before[k].ready & effective_head[k] & !excluded[k] then
        next_retry.valid := true;
        next_retry.entry := k;
        next_retry.queue := before[k].queue;
        next_retry.tail := before[k].tail;
        if !before[k].tail then
          next_retry.link := before[k].link;
        end;
      end;
    end;
    retry := next_retry;

    -- Time-out source: held until it starts or its packet leaves
    if raise < ENTRY_COUNT then
      timeout_budget := timeout_budget - 1;
      timeout.valid := true;
      timeout.entry := raise;
      timeout.queue := before[raise].queue;
      timeout.sequence := before[raise].sequence;
    elsif pick.valid & pick.kind = EVENT_TIMEOUT | remove & timeout.valid & update.entry = timeout.entry then
      undefine timeout;
      timeout.valid := false;
    end;

    -- Free entry candidates, and the entry that this update took
    free_low.valid := false;
    undefine free_low.entry;
    for k: entry_t do
      if !free_low.valid & !before[k].valid then
        free_low.valid := true;
        free_low.entry := k;
      end;
    end;
    free_high.valid := false;
    undefine free_high.entry;
    for k: entry_t do
      if !before[k].valid then
        free_high.valid := true;
        free_high.entry := k;
      end;
    end;
    if park then
      park_last.valid := true;
      park_last.entry := park_entry;
    else
      undefine park_last;
      park_last.valid := false;
    end;

    -- Line candidate, from the flops at the start of the cycle
    if line_allocate then
      if candidate.owned then
        scan := (scan + 1) % LINE_COUNT;
      end;
      undefine candidate;
      candidate.valid := false;
    else
      undefine candidate;
      candidate.valid := false;
      for k: line_t do
        if !candidate.valid & !before_lines[k].owned then
          candidate.valid := true;
          candidate.line := k;
          candidate.owned := false;
        end;
      end;
      if !candidate.valid then
        if !before_lines[scan].busy then
          candidate.valid := true;
          candidate.line := scan;
          candidate.owned := true;
          candidate.owner := before_lines[scan].owner;
        else
          scan := (scan + 1) % LINE_COUNT;
        end;
      end;
    end;

    -- Write stage: the macro write and the refill-wanted bit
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
    if wanted_write.valid then
      wanted[wanted_write.queue] := wanted_write.value;
    end;
    if forward_1.valid then
      table[forward_1.queue] := forward_1.value;
      wanted_write.valid := true;
      wanted_write.queue := forward_1.queue;
      wanted_write.value := (!forward_1.drop | forward_1.value.parked) & read_wanted(forward_1.value);
    else
      undefine wanted_write;
      wanted_write.valid := false;
    end;
    forward_2 := forward_1;
    if update.valid then
      forward_1.valid := true;
      forward_1.queue := q;
      forward_1.drop := update.kind = EVENT_DROP;
      forward_1.value := value;
    else
      undefine forward_1;
      forward_1.valid := false;
    end;

    -- Arbiter registers and the consumed input
    if pick.valid & pick.kind = EVENT_ISSUE then
      issue_wait := ISSUE_GAP;
    elsif issue_wait > 0 then
      issue_wait := issue_wait - 1;
    end;
    if pick.valid & pick.kind = EVENT_LANDING then
      reads[pick.slot].state := READ_LANDING;
    end;
    if pick.valid & pick.kind = EVENT_LOOKUP then
      undefine request_input;
      request_input.valid := false;
    end;
    if pick.valid & pick.kind = EVENT_DOORBELL then
      undefine doorbell_input;
      doorbell_input.valid := false;
    end;
    park_read_last := start_park_read;
    update := pick;
  end;
end;

rule "settled"
  quiet & idle() & settled()
==>
begin
end;
