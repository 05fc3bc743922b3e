// Reference model and scoreboard

class reference_model;

  // Configuration that the core holds
  logic [63:0] ring_base;
  int unsigned ring_log2;
  int unsigned park_timeout;
  int unsigned timeout_bound;
  longint timeout_write_cycle;
  longint cycles_per_us;
  bit strict_fetch_order;

  // Enable state as software knows it
  bit may_be_off;
  longint off_from_cycle;
  int unsigned off_epoch;
  int unsigned enable_writes;
  bit discard_doorbells;
  int unsigned epoch;

  // Rings as the driver and host see them
  logic [15:0] producer [QUEUES];
  logic [15:0] consumer [QUEUES];
  logic [15:0] fetch_next [QUEUES];
  int unsigned reads_open [QUEUES];
  int unsigned slice_reads_open [SLICES];
  int unsigned peak_slice_reads;

  // Outstanding requests
  typedef struct {
    int unsigned queue;
    bit port;
    longint accept_cycle;
    int unsigned position;
    bit off_possible;
    int unsigned off_epoch;
    bit must_be_off;
    int unsigned enable_writes;
    bit resolved;
    bit [1:0] status;
    logic [15:0] index;
    longint answer_cycle;
    bit passed_by_no_desc;
    longint servable_cycle;
    bit liveness_reported;
    longint work_before;
    longint fetch_before;
    longint port_before;
    longint own_port_before;
    longint waiting_work;
    longint own_work;
  } request_record;
  request_record requests [int unsigned];
  // Keep the order lists in an associative array, because the simulator of the sign-off (version 5.046)
  // loses entries of a large fixed array of queues
  int unsigned queue_order [int unsigned][$];
  int unsigned next_sequence [QUEUES];
  int unsigned last_desc_sequence [QUEUES][2];
  int unsigned slice_outstanding [SLICES];
  longint slice_full_cycle [SLICES];
  longint settled_answer_cycle [QUEUES];

  // Time-out window: the 256-cycle periods start at period_origin, and other work of a slice and its ports adds to
  // the latest cycle, with the weights that the interface gives
  longint period_origin;
  longint slice_work [SLICES];
  longint slice_fetch_work [SLICES];
  longint slice_responses [SLICES][2];
  int unsigned slice_behind [SLICES];
  int unsigned unanswered [QUEUES];
  longint port_stall_cycles [2];
  longint responses_total [2];
  localparam int WORK_HISTORY = 64;
  longint work_history [SLICES][WORK_HISTORY];
  longint fetch_history [SLICES][WORK_HISTORY];
  longint history_cycle;
  typedef struct {
    int unsigned queue;
    bit port;
    longint accept_cycle;
    longint answer_cycle;
    longint due_cycle;
    int unsigned timeout;
    longint timeout_effect;
    longint work;
    longint port_work;
    longint own_port_work;
    longint fetch_before;
    longint waiting_work;
    bit settled;
    longint previous_answer;
  } timeout_check;
  timeout_check timeout_checks [int unsigned];
  int unsigned timeouts_checked;
  int unsigned idle_timeouts_checked;
  longint largest_idle_offset;
  longint smallest_timeout_margin;

  // Responses of NO_DESC_FULL or NO_DESC_OFF that left ahead of a parked request of their queue and port
  int unsigned total_passes;

  // A request whose descriptor is posted must be answered this many cycles after the block is enabled (0: off)
  int unsigned liveness_limit;
  longint enabled_cycle;

  // Statistics as a snapshot would hold them, one entry per cycle
  localparam int SNAPSHOT_HISTORY = 4096;
  int unsigned snapshot_values [SNAPSHOT_HISTORY][7];
  longint snapshot_cycle [SNAPSHOT_HISTORY];
  longint newest_snapshot;
  int unsigned count_freed;
  longint oldest_allowed_snapshot;

  // Counts since the last core reset, as the statistics registers hold them
  int unsigned count_desc;
  int unsigned count_no_desc;
  int unsigned count_timeout;
  int unsigned count_fetch;
  int unsigned count_beat;
  int unsigned count_bad_tag;

  // Counts over the whole run
  int unsigned total_status [4];
  int unsigned total_requests;
  int unsigned total_fetches;
  int unsigned total_refetches;
  int unsigned total_beats;

  function new(longint cycles_per_us);
    this.cycles_per_us = cycles_per_us;
    ring_base = 64'h0;
    ring_log2 = 8;
    park_timeout = 64;
    timeout_bound = 64 * 256;
    timeout_write_cycle = 0;
    period_origin = 0;
    port_stall_cycles = '{0, 0};
    responses_total = '{0, 0};
    history_cycle = -1;
    timeouts_checked = 0;
    idle_timeouts_checked = 0;
    largest_idle_offset = -1;
    smallest_timeout_margin = -1;
    total_passes = 0;
    liveness_limit = 0;
    enabled_cycle = -1;
    newest_snapshot = -1;
    oldest_allowed_snapshot = -1;
    strict_fetch_order = 1;
    may_be_off = 1;
    off_from_cycle = 0;
    off_epoch = 0;
    enable_writes = 0;
    discard_doorbells = 1;
    epoch = 0;
    peak_slice_reads = 0;
    for (int s = 0; s < 4; s++)
      total_status[s] = 0;
    for (int s = 0; s < SLICES; s++) begin
      slice_work[s] = 0;
      slice_fetch_work[s] = 0;
      slice_responses[s] = '{0, 0};
      for (int h = 0; h < WORK_HISTORY; h++) begin
        work_history[s][h] = 0;
        fetch_history[s][h] = 0;
      end
    end
    total_requests = 0;
    total_fetches = 0;
    total_refetches = 0;
    total_beats = 0;
    clear_rings();
    clear_counts();
  endfunction

  function int unsigned ring_size();
    return 1 << ring_log2;
  endfunction

  // Restart every ring at index 0
  function void clear_rings();
    for (int q = 0; q < QUEUES; q++) begin
      producer[q] = 16'h0;
      consumer[q] = 16'h0;
      fetch_next[q] = 16'h0;
      reads_open[q] = 0;
      next_sequence[q] = 0;
      last_desc_sequence[q][0] = 0;
      last_desc_sequence[q][1] = 0;
      settled_answer_cycle[q] = -1;
      unanswered[q] = 0;
    end
    requests.delete();
    queue_order.delete();
    timeout_checks.delete();
    for (int s = 0; s < SLICES; s++) begin
      slice_outstanding[s] = 0;
      slice_full_cycle[s] = -1;
      slice_reads_open[s] = 0;
      slice_behind[s] = 0;
    end
  endfunction

  function void clear_counts();
    count_desc = 0;
    count_no_desc = 0;
    count_timeout = 0;
    count_fetch = 0;
    count_beat = 0;
    count_bad_tag = 0;
    count_freed = 0;
    newest_snapshot = -1;
    oldest_allowed_snapshot = -1;
  endfunction

  // Configuration writes
  function void set_ring(logic [63:0] base, int unsigned log2);
    ring_base = base;
    ring_log2 = log2;
  endfunction

  function void set_timeout(int unsigned units);
    park_timeout = units;
    timeout_write_cycle = current_cycle;
    if (units != 0 && (timeout_bound == 0 || units * 256 < timeout_bound))
      timeout_bound = units * 256;
  endfunction

  // Forget older time-outs once no request is left
  function void quiet_point();
    if (requests.num() == 0)
      timeout_bound = park_timeout * 256;
  endfunction

  // Enable changes
  function void enable_write(longint cycle);
    enable_writes++;
    off_from_cycle = -1;
    discard_doorbells = 0;
  endfunction

  function void enable_seen(longint cycle);
    may_be_off = 0;
    enabled_cycle = cycle;
  endfunction

  function void disable_write(longint cycle);
    if (!may_be_off)
      off_epoch++;
    may_be_off = 1;
  endfunction

  function void disable_done(longint cycle);
    off_from_cycle = cycle + cycles_per_us;
  endfunction

  function bit surely_off(longint cycle);
    return off_from_cycle >= 0 && cycle >= off_from_cycle;
  endfunction

  // Resets
  function void core_reset(longint cycle);
    period_origin = cycle + PERIOD_ORIGIN_EDGE;
    epoch++;
    clear_rings();
    clear_counts();
    if (!may_be_off)
      off_epoch++;
    may_be_off = 1;
    off_from_cycle = cycle;
    discard_doorbells = 1;
    timeout_bound = park_timeout * 256;
  endfunction

  // An APB reset returns the configuration to reset values and disables the core
  function void apb_reset(longint release_cycle);
    if (!may_be_off)
      off_epoch++;
    may_be_off = 1;
    off_from_cycle = release_cycle + cycles_per_us;
    set_timeout(64);
  endfunction

  // Doorbell accepted at the port
  function void doorbell(int unsigned queue, logic [15:0] value, longint cycle);
    if (queue < QUEUES)
      slice_work[queue % SLICES] += 2;
    if (discard_doorbells || queue >= QUEUES)
      return;
    if (16'(value - consumer[queue]) > 16'(ring_size() - 1))
      fail($sformatf("bench broke the driver rule: queue %0d producer %0d consumer %0d", queue, value,
                     consumer[queue]));
    producer[queue] = value;
  endfunction

  // Packet request accepted at the port
  function void request(bit port, int unsigned id, int unsigned queue, longint cycle);
    request_record record;
    if (requests.exists(id))
      fail($sformatf("bench reused request ID %08h", id));
    record.queue = queue;
    record.port = port;
    record.accept_cycle = cycle;
    next_sequence[queue]++;
    record.position = next_sequence[queue];
    record.off_possible = may_be_off;
    record.off_epoch = off_epoch;
    record.must_be_off = surely_off(cycle);
    record.enable_writes = enable_writes;
    record.resolved = 0;
    record.status = 2'd0;
    record.index = 16'h0;
    record.answer_cycle = -1;
    record.passed_by_no_desc = 0;
    record.servable_cycle = -1;
    record.liveness_reported = 0;

    // Work of the slice that can delay a time-out: from 32 cycles back, plus what is already waiting
    record.work_before = work_at(queue % SLICES, cycle - 32);
    record.fetch_before = fetch_at(queue % SLICES, cycle - 32);
    record.port_before = port_work(queue % SLICES);
    record.own_port_before = own_port_work(queue % SLICES, port);
    record.waiting_work = 2 * slice_outstanding[queue % SLICES] + 128 * slice_behind[queue % SLICES];
    record.own_work = (unanswered[queue] > 0) ? 6 + 128 : 6;
    slice_work[queue % SLICES] += record.own_work;
    if (unanswered[queue] > 0)
      slice_behind[queue % SLICES]++;
    unanswered[queue]++;
    requests[id] = record;
    queue_order[queue].push_back(id);
    slice_outstanding[queue % SLICES]++;
    total_requests++;
  endfunction

  // Weighted work of a slice as it stood at a recent cycle
  function longint work_at(int unsigned slice, longint cycle);
    if (history_cycle < 0 || cycle > history_cycle)
      return slice_work[slice];
    if (cycle <= history_cycle - WORK_HISTORY)
      return 0;
    return work_history[slice][cycle % WORK_HISTORY];
  endfunction

  function longint fetch_at(int unsigned slice, longint cycle);
    if (history_cycle < 0 || cycle > history_cycle)
      return slice_fetch_work[slice];
    if (cycle <= history_cycle - WORK_HISTORY)
      return 0;
    return fetch_history[slice][cycle % WORK_HISTORY];
  endfunction

  // Port cycles that can hold a slice's answers: a response not taken, or one of another slice taken
  function longint port_work(int unsigned slice);
    return port_stall_cycles[0] + port_stall_cycles[1] + responses_total[0] + responses_total[1] -
           slice_responses[slice][0] - slice_responses[slice][1];
  endfunction

  // The same on the request's own port alone, which is all that holds a slice's only answer
  function longint own_port_work(int unsigned slice, bit port);
    return port_stall_cycles[port] + responses_total[port] - slice_responses[slice][port];
  endfunction

  // Edge that starts the period in which a packet accepted at this edge expires, when its lookup is not delayed
  function longint expiry_edge(longint accept_cycle, int unsigned timeout);
    longint parked;
    parked = accept_cycle + 3 - period_origin;
    if (parked < 0)
      parked = 0;
    return period_origin + 256 * (parked / 256 + timeout + 1);
  endfunction

  // Note each cycle in which a slice's parking table could be full, the slices' work and the ports' stalls
  function void tick(longint cycle, bit stall0, bit stall1);
    for (int s = 0; s < SLICES; s++) begin
      if (slice_outstanding[s] > PARKING_ENTRIES)
        slice_full_cycle[s] = cycle;
      work_history[s][cycle % WORK_HISTORY] = slice_work[s];
      fetch_history[s][cycle % WORK_HISTORY] = slice_fetch_work[s];
    end
    history_cycle = cycle;
    port_stall_cycles[0] += stall0;
    port_stall_cycles[1] += stall1;
    record_snapshot(cycle);
    if (liveness_limit != 0)
      check_liveness(cycle);
    run_timeout_checks(cycle);
  endfunction

  // Response accepted at the port; returns the request's accept cycle, or -1
  function longint response(bit port, logic [191:0] data, longint cycle);
    logic [127:0] descriptor;
    int unsigned id;
    int unsigned queue;
    bit [1:0] status;
    logic [15:0] index;
    request_record record;
    descriptor = data[127:0];
    id = data[159:128];
    queue = data[171:160];
    status = data[173:172];
    index = data[191:176];
    if (data[175:174] != 2'b00)
      fail($sformatf("rsp%0d bits 175:174 are %b", port, data[175:174]));
    if (!requests.exists(id)) begin
      fail($sformatf("rsp%0d carries request ID %08h, which is not outstanding", port, id));
      return -1;
    end
    record = requests[id];
    if (record.resolved) begin
      fail($sformatf("rsp%0d answers request ID %08h a second time", port, id));
      return -1;
    end
    if (record.port != port)
      fail($sformatf("request ID %08h arrived on pr%0d and is answered on rsp%0d", id, record.port, port));
    if (record.queue != queue) begin
      fail($sformatf("request ID %08h of queue %0d answered with queue %0d", id, record.queue, queue));
      queue = record.queue;
    end
    slice_responses[queue % SLICES][port]++;
    responses_total[port]++;

    // Order on one port: only NO_DESC_FULL and NO_DESC_OFF may leave ahead of an earlier request of the queue, which
    // must then be parked and leave with a descriptor or NO_DESC_TIME
    check_order(id, record, status);
    if (record.passed_by_no_desc && (status == STATUS_NO_DESC_FULL || status == STATUS_NO_DESC_OFF))
      fail($sformatf("queue %0d request ID %08h answered with status %0d after a later request had passed it, so it was parked",
                     queue, id, status));

    // Descriptor responses
    if (status == STATUS_DESC) begin
      if (descriptor !== descriptor_value(epoch, queue, index))
        fail($sformatf("queue %0d index %0d: descriptor %032h, host wrote %032h", queue, index, descriptor,
                       descriptor_value(epoch, queue, index)));
      if (16'(index - consumer[queue]) >= 16'(producer[queue] - consumer[queue]))
        fail($sformatf("queue %0d index %0d handed out, posted are %0d to %0d", queue, index, consumer[queue],
                       16'(producer[queue] - 1)));
      if (record.position <= last_desc_sequence[queue][port])
        fail($sformatf("queue %0d: rsp%0d descriptor responses leave out of acceptance order", queue, port));
      last_desc_sequence[queue][port] = record.position;
      if (record.must_be_off && record.enable_writes == enable_writes)
        fail($sformatf("queue %0d request ID %08h got a descriptor while the block was disabled", queue, id));
      count_desc++;
    end

    // NO_DESC responses
    if (status != STATUS_DESC) begin
      if (descriptor != 128'h0 || index != 16'h0)
        fail($sformatf("rsp%0d NO_DESC for request ID %08h carries a descriptor or index", port, id));
      if (status == STATUS_NO_DESC_FULL && slice_full_cycle[queue % SLICES] < record.accept_cycle)
        fail($sformatf("queue %0d NO_DESC_FULL with at most %0d requests outstanding on slice %0d (%0d now)", queue,
                       PARKING_ENTRIES, queue % SLICES, slice_outstanding[queue % SLICES]));
      if (status == STATUS_NO_DESC_TIME && (timeout_bound == 0 ||
          cycle < expiry_edge(record.accept_cycle, timeout_bound / 256) + 8))
        fail($sformatf("queue %0d NO_DESC_TIME %0d cycles after acceptance at %0d, the earliest is %0d (time-out %0d cycles)",
                       queue, cycle - record.accept_cycle, record.accept_cycle,
                       expiry_edge(record.accept_cycle, timeout_bound / 256) + 8 - record.accept_cycle, timeout_bound));
      if (status == STATUS_NO_DESC_TIME)
        defer_timeout_check(id, record, cycle);
      if (status == STATUS_NO_DESC_OFF && !(record.off_possible || may_be_off || record.off_epoch != off_epoch))
        fail($sformatf("queue %0d NO_DESC_OFF while the block was enabled", queue));
      if (status != STATUS_NO_DESC_OFF && record.must_be_off && record.enable_writes == enable_writes)
        fail($sformatf("queue %0d status %0d while the block was disabled", queue, status));
      count_no_desc++;
      if (status == STATUS_NO_DESC_TIME)
        count_timeout++;
    end

    total_status[status]++;
    record.resolved = 1;
    record.status = status;
    record.index = index;
    record.answer_cycle = cycle;
    if (unanswered[queue] > 1)
      slice_behind[queue % SLICES]--;
    unanswered[queue]--;
    requests[id] = record;
    slice_outstanding[queue % SLICES]--;
    settle_queue(queue);
    return record.accept_cycle;
  endfunction

  // Retire answered requests in acceptance order; descriptor indices must follow one another
  function void settle_queue(int unsigned queue);
    int unsigned id;
    while (order_size(queue) > 0) begin
      id = queue_order[queue][0];
      if (!requests[id].resolved)
        break;
      if (requests[id].status == STATUS_DESC) begin
        if (requests[id].index != consumer[queue])
          fail($sformatf("queue %0d: request ID %08h got index %0d, next in ring order is %0d", queue, id,
                         requests[id].index, consumer[queue]));
        consumer[queue] = requests[id].index + 16'd1;
      end
      if (timeout_checks.exists(id)) begin
        timeout_checks[id].settled = 1;
        timeout_checks[id].previous_answer = settled_answer_cycle[queue];
      end
      if (requests[id].answer_cycle > settled_answer_cycle[queue])
        settled_answer_cycle[queue] = requests[id].answer_cycle;
      requests.delete(id);
      void'(queue_order[queue].pop_front());
    end
  endfunction

  // A response leaves after every earlier request of its queue on its port, unless it is NO_DESC_FULL or NO_DESC_OFF
  function void check_order(int unsigned id, request_record record, bit [1:0] status);
    int unsigned earlier;
    foreach (queue_order[record.queue][i]) begin
      earlier = queue_order[record.queue][i];
      if (earlier == id)
        break;
      if (requests[earlier].resolved || requests[earlier].port != record.port)
        continue;
      if (status == STATUS_DESC || status == STATUS_NO_DESC_TIME)
        fail($sformatf("queue %0d: rsp%0d status %0d for request ID %08h leaves ahead of request ID %08h, accepted earlier",
                       record.queue, record.port, status, id, earlier));
      else if (!requests[earlier].passed_by_no_desc) begin
        requests[earlier].passed_by_no_desc = 1;
        total_passes++;
      end
    end
  endfunction

  // Keep a NO_DESC_TIME for its latest-cycle check until the work that may have delayed it has shown at the ports
  function void defer_timeout_check(int unsigned id, request_record record, longint cycle);
    timeout_check entry;
    if (park_timeout == 0) begin
      fail($sformatf("queue %0d NO_DESC_TIME with PARK_TIMEOUT 0", record.queue));
      return;
    end
    entry.queue = record.queue;
    entry.port = record.port;
    entry.accept_cycle = record.accept_cycle;
    entry.answer_cycle = cycle;
    entry.due_cycle = cycle + 128;
    entry.timeout = park_timeout;
    entry.timeout_effect = timeout_write_cycle + cycles_per_us;
    entry.work = work_at(record.queue % SLICES, cycle) - record.work_before - record.own_work;
    entry.port_work = port_work(record.queue % SLICES) - record.port_before;
    entry.own_port_work = own_port_work(record.queue % SLICES, record.port) - record.own_port_before;
    entry.fetch_before = record.fetch_before;
    entry.waiting_work = record.waiting_work;
    entry.settled = 0;
    entry.previous_answer = -1;
    timeout_checks[id] = entry;
  endfunction

  // The latest cycle of a NO_DESC_TIME: the latest of acceptance plus (T + 1) x 256, the response ahead of it in its
  // queue and the effect of the last PARK_TIMEOUT write, plus 138, plus the work of the slice and its ports
  function void run_timeout_checks(longint cycle);
    int unsigned done [$];
    timeout_check entry;
    longint start;
    longint delay;
    longint latest;
    longint expiry;
    longint work;
    foreach (timeout_checks[id]) begin
      entry = timeout_checks[id];
      if (cycle < entry.due_cycle || !entry.settled)
        continue;
      done.push_back(id);
      start = entry.accept_cycle + 256 * (entry.timeout + 1);
      if (entry.previous_answer > start)
        start = entry.previous_answer;
      if (entry.timeout_effect > start)
        start = entry.timeout_effect;
      work = entry.work + slice_fetch_work[entry.queue % SLICES] - entry.fetch_before + entry.waiting_work;
      delay = work + entry.port_work;
      latest = start + 138 + delay;
      timeouts_checked++;
      if (smallest_timeout_margin < 0 || latest - entry.answer_cycle < smallest_timeout_margin)
        smallest_timeout_margin = latest - entry.answer_cycle;
      if (entry.answer_cycle > latest)
        fail($sformatf("queue %0d request ID %08h accepted at %0d: NO_DESC_TIME at %0d, the latest is %0d (start %0d, work %0d)",
                       entry.queue, id, entry.accept_cycle, entry.answer_cycle, latest, start, delay));

      // With no other work of the slice, within 135 cycles of the start of the period in which it expires, and one
      // more for each cycle that its port holds a response or takes one of another slice
      if (work == 0 && start == entry.accept_cycle + 256 * (entry.timeout + 1)) begin
        expiry = expiry_edge(entry.accept_cycle, entry.timeout);
        if (entry.answer_cycle > expiry + 135 + entry.own_port_work)
          fail($sformatf("queue %0d request ID %08h on a slice without other work: NO_DESC_TIME %0d cycles after its period began, at most %0d",
                         entry.queue, id, entry.answer_cycle - expiry, 135 + entry.own_port_work));
        if (entry.answer_cycle - expiry - entry.own_port_work > largest_idle_offset)
          largest_idle_offset = entry.answer_cycle - expiry - entry.own_port_work;
        idle_timeouts_checked++;
      end
    end
    foreach (done[i])
      timeout_checks.delete(done[i]);
  endfunction

  // Every request whose descriptor is posted is answered within the limit once the block is enabled
  function void check_liveness(longint cycle);
    int unsigned ahead;
    int unsigned id;
    if (may_be_off || enabled_cycle < 0)
      return;
    foreach (queue_order[queue]) begin
      ahead = 0;
      foreach (queue_order[queue][i]) begin
        id = queue_order[queue][i];
        if (requests[id].resolved)
          continue;
        if (16'(producer[queue] - consumer[queue]) > ahead) begin
          if (requests[id].servable_cycle < enabled_cycle)
            requests[id].servable_cycle = (cycle > enabled_cycle) ? cycle : enabled_cycle;
          if (!requests[id].liveness_reported && cycle - requests[id].servable_cycle > liveness_limit) begin
            requests[id].liveness_reported = 1;
            fail($sformatf("queue %0d request ID %08h accepted at %0d: descriptor %0d posted and the block enabled since %0d, no answer after %0d cycles",
                           queue, id, requests[id].accept_cycle, 16'(consumer[queue] + ahead), requests[id].servable_cycle,
                           cycle - requests[id].servable_cycle));
          end
        end
        ahead++;
      end
    end
  endfunction

  // Counts as a snapshot at this edge holds them: responses and read requests from 3 edges before, beats from 4
  function void record_snapshot(longint cycle);
    int unsigned slot;
    slot = int'(cycle % SNAPSHOT_HISTORY);
    snapshot_cycle[slot] = cycle;
    snapshot_values[slot] = '{count_desc, count_no_desc, count_fetch, count_beat, count_bad_tag, count_timeout,
                              count_freed};
    if (newest_snapshot < 0)
      oldest_allowed_snapshot = cycle;
    newest_snapshot = cycle;
  endfunction

  function bit snapshot_known(longint edge_cycle);
    return edge_cycle >= oldest_allowed_snapshot && edge_cycle <= newest_snapshot && edge_cycle > newest_snapshot - SNAPSHOT_HISTORY &&
           snapshot_cycle[int'(edge_cycle % SNAPSHOT_HISTORY)] == edge_cycle;
  endfunction

  // Register value of a snapshot taken at an edge, or -1 when the bench no longer holds that edge
  function longint snapshot_value(int unsigned register_index, longint edge_cycle);
    int unsigned late;
    int unsigned early;
    if (!snapshot_known(edge_cycle - 4) || !snapshot_known(edge_cycle - 3))
      return -1;
    late = int'((edge_cycle - 3) % SNAPSHOT_HISTORY);
    early = int'((edge_cycle - 4) % SNAPSHOT_HISTORY);
    case (register_index)
      3, 4: return snapshot_values[early][register_index];
      6: return snapshot_values[late][2] - snapshot_values[early][6];
      default: return snapshot_values[late][register_index];
    endcase
  endfunction

  // A statistics read returns one snapshot no more than 2 us older than the read, and none older than the one that an
  // earlier read returned. Registers in snapshot order: STAT_DESC, STAT_NO_DESC, STAT_FETCH, STAT_BEAT, STAT_BAD_TAG,
  // STAT_TIMEOUT, TAGS_OUT.
  function void check_statistic(int unsigned register_index, string name, logic [31:0] value, longint read_start,
                                longint read_end);
    longint first;
    longint found;
    longint snapshot;
    first = read_start - 2 * cycles_per_us;
    if (first < oldest_allowed_snapshot + 4)
      first = oldest_allowed_snapshot + 4;
    found = -1;
    for (longint edge_cycle = first; edge_cycle <= read_end && found < 0; edge_cycle++) begin
      snapshot = snapshot_value(register_index, edge_cycle);
      if (snapshot >= 0 && 32'(snapshot) == value)
        found = edge_cycle;
    end
    if (found < 0) begin
      fail($sformatf("%s reads %0d at %0d to %0d; snapshots from %0d on hold %0d to %0d", name, value, read_start,
                     read_end, first, snapshot_value(register_index, first), snapshot_value(register_index, read_end)));
      return;
    end
    oldest_allowed_snapshot = found - 4;
  endfunction

  function int unsigned order_size(int unsigned queue);
    if (!queue_order.exists(queue))
      return 0;
    return queue_order[queue].size();
  endfunction

  // Fetch request accepted at the port; gives the queue and first index that the host reads
  function bit fetch(logic [63:0] address, int unsigned count, longint cycle, output int unsigned queue,
                     output logic [15:0] first);
    int unsigned size;
    logic [63:0] offset;
    int unsigned slot;
    logic [15:0] posted;
    int unsigned outstanding;
    size = ring_size();
    queue = 0;
    first = 16'h0;
    count_fetch++;
    total_fetches++;
    if (surely_off(cycle))
      fail($sformatf("fetch at %016h while the block is disabled", address));
    if (count != 1 && count != 2 && count != 4) begin
      fail($sformatf("fetch of %0d descriptors", count));
      return 0;
    end
    if (address < ring_base || address[3:0] != 4'h0) begin
      fail($sformatf("fetch address %016h is not a descriptor of any ring (base %016h)", address, ring_base));
      return 0;
    end
    offset = (address - ring_base) >> 4;
    queue = int'(offset / size);
    slot = int'(offset % size);
    if (queue >= QUEUES) begin
      fail($sformatf("fetch address %016h lies beyond the last ring", address));
      queue = 0;
      return 0;
    end
    if (slot + count > size)
      fail($sformatf("queue %0d: fetch of %0d at slot %0d crosses the end of the ring", queue, count, slot));
    slice_fetch_work[queue % SLICES] += 4;

    // Place the read in the posted window
    posted = producer[queue] - consumer[queue];
    first = producer[queue] - 16'd1 - 16'((16'(producer[queue] - 16'd1) - 16'(slot)) % size);
    if (posted == 0 || 16'(first - consumer[queue]) >= posted)
      fail($sformatf("queue %0d: fetch at slot %0d, posted are %0d to %0d", queue, slot, consumer[queue],
                     16'(producer[queue] - 1)));
    else if (16'(first + count - 1 - consumer[queue]) >= posted)
      fail($sformatf("queue %0d: fetch of %0d at index %0d reads past producer index %0d", queue, count, first,
                     producer[queue]));
    if (count == 2 && first[0])
      fail($sformatf("queue %0d: two-descriptor read at odd index %0d", queue, first));
    if (count == 4 && first[1:0] != 2'b00)
      fail($sformatf("queue %0d: four-descriptor read at index %0d", queue, first));
    if (reads_open[queue] != 0)
      fail($sformatf("queue %0d: fetch at index %0d while its previous read is outstanding", queue, first));

    // Continue where the last read ended, or restart from the consumer after an eviction
    if (first != fetch_next[queue]) begin
      if (strict_fetch_order)
        fail($sformatf("queue %0d: fetch at index %0d, the last read ended at %0d", queue, first,
                       fetch_next[queue]));
      else if (16'(first - consumer[queue]) > 16'(fetch_next[queue] - consumer[queue]))
        fail($sformatf("queue %0d: fetch at index %0d skips from %0d", queue, first, fetch_next[queue]));
      total_refetches++;
    end

    // Read size rules
    outstanding = order_size(queue);
    if (count == 4 && 16'(first - consumer[queue]) > outstanding)
      fail($sformatf("queue %0d: four-descriptor read at %0d while descriptors from %0d may be cached", queue,
                     first, consumer[queue]));
    if (16'(first - consumer[queue]) > outstanding + 2)
      fail($sformatf("queue %0d: read at %0d while at least %0d descriptors from %0d are cached", queue, first,
                     16'(first - consumer[queue]) - outstanding, consumer[queue]));
    fetch_next[queue] = first + 16'(count);
    reads_open[queue]++;
    slice_reads_open[queue % SLICES]++;
    if (slice_reads_open[queue % SLICES] > peak_slice_reads)
      peak_slice_reads = slice_reads_open[queue % SLICES];
    if (slice_reads_open[queue % SLICES] > REORDER_SLOTS)
      fail($sformatf("slice %0d has %0d reads outstanding", queue % SLICES, slice_reads_open[queue % SLICES]));
    return 1;
  endfunction

  // Last beat of a read delivered
  function void read_done(int unsigned queue);
    count_freed++;
    slice_work[queue % SLICES] += 8;
    if (reads_open[queue] > 0)
      reads_open[queue]--;
    if (slice_reads_open[queue % SLICES] > 0)
      slice_reads_open[queue % SLICES]--;
  endfunction

  function int unsigned outstanding_requests();
    return requests.num();
  endfunction

  function int unsigned posted_unconsumed(int unsigned queue);
    return 16'(producer[queue] - consumer[queue]);
  endfunction

endclass
