// Testbench runs

  // Queues of some slices, local numbers from first upward
  function automatic void choose_queues(int unsigned first_local, int unsigned per_slice, int unsigned slice_mask);
    active_queues.delete();
    for (int l = 0; l < per_slice; l++)
      for (int s = 0; s < SLICES; s++)
        if (slice_mask[s])
          active_queues.push_back(queue_of(s, first_local + l));
  endfunction

  // Queues of every slice, spread evenly over the local numbers and so over every queue-state macro
  function automatic void choose_spread_queues(int unsigned offset, int unsigned per_slice);
    active_queues.delete();
    for (int l = 0; l < per_slice; l++)
      for (int s = 0; s < SLICES; s++)
        active_queues.push_back(queue_of(s, (offset + l * (512 / per_slice)) % 512));
  endfunction

  function automatic void clear_agents();
    request_fifo[0].delete();
    request_fifo[1].delete();
    doorbell_fifo.delete();
  endfunction

  // Restart the driver's rings from what the block holds
  function automatic void resync_driver();
    for (int q = 0; q < QUEUES; q++)
      driver_producer[q] = model.producer[q];
  endfunction

  // ------------------------------------------------------------------
  // Sustained throughput

  task automatic run_workload(int unsigned thresh);
    string suffix;
    longint requests_start;
    longint beats_start;
    longint part_filled_start;
    longint window_start;
    realtime window_start_time;
    longint lookups;
    longint beats;
    longint part_filled;
    int unsigned window;
    int unsigned lookups_per_kcycle;
    int unsigned beats_per_kcycle;
    suffix = (thresh == 1) ? "_thresh1" : "";
    window = 2048;
    watchdog_cycles = 30000;
    start_block(4, thresh, thresh, 16, 0);
    host.latency_min = 40;
    host.latency_max = 100;
    host.stream = 1;
    host.stream_fill = 16;
    host.interleave = 4;
    pair_posting = 1'b1;
    topup_low = 8;
    workload_locals = 16;
    choose_queues(0, 2 * workload_locals, 8'hFF);

    // Fill every ring and let the first reads land
    phase($sformatf("post 14 descriptors on each of %0d rings of 16", active_queues.size()));
    foreach (active_queues[i])
      ring_doorbell(active_queues[i], 16'd14);
    wait_fetched(active_queues, 16'd4, 6000);

    // Each port visits the slices in turn, four slices apart
    phase($sformatf("both ports at one lookup per cycle, THRESH %0d", thresh));
    doorbell_mode = DOORBELL_TOPUP;
    request_mode = GENERATE_WORKLOAD;
    wait_cycles(500);
    requests_start = accepted_requests[0] + accepted_requests[1];
    beats_start = host.beats_accepted;
    part_filled_start = host.part_filled_beats;
    window_start = cycle;
    window_start_time = $realtime;
    phase($sformatf("steady window of %0d cycles", window));
    wait_cycles(window);
    lookups = accepted_requests[0] + accepted_requests[1] - requests_start;
    beats = host.beats_accepted - beats_start;
    part_filled = host.part_filled_beats - part_filled_start;
    window = int'(cycle - window_start);
    lookups_per_kcycle = int'(lookups * 1000 / window);
    beats_per_kcycle = int'(beats * 1000 / window);
    $display("FIGURE lookups_per_kcycle%s %0d", suffix, lookups_per_kcycle);
    $display("FIGURE cpl_beats_per_kcycle%s %0d", suffix, beats_per_kcycle);
    $display("FIGURE part_filled_beats%s %0d", suffix, part_filled);
    if (thresh != 1) begin
      $display("FIGURE window_start_ns %0d", longint'(window_start_time));
      $display("FIGURE window_end_ns %0d", longint'($realtime));
    end
    if (lookups_per_kcycle < 2000)
      fail($sformatf("%0d lookups per 1000 cycles, the specification asks for 2000", lookups_per_kcycle));
    if (beats_per_kcycle < 1000)
      fail($sformatf("%0d completion beats per 1000 cycles, the specification asks for 1000", beats_per_kcycle));

    // Wind down
    phase("drain");
    drain(6000);
    if (model.total_status[1] + model.total_status[2] + model.total_status[3] != 0)
      fail("NO_DESC responses in the workload");
    if (thresh != 1)
      check_statistics();
  endtask

  // ------------------------------------------------------------------
  // Isolated hits on every slice and both ports

  task automatic run_hit_latency();
    int unsigned queues [$];
    int unsigned id;
    bit [1:0] status;
    longint latency;
    watchdog_cycles = 20000;
    start_block(4, 1, 2, 16, 0);
    host.latency_min = 20;
    host.latency_max = 60;
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < SLICES; s++)
        queues.push_back(queue_of(s, 5 + p));
    phase("fill one ring per slice and port");
    foreach (queues[i])
      ring_doorbell(queues[i], 16'd8);
    wait_fetched(queues, 16'd4, 4000);
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < SLICES; s++) begin
        id = send_request(p, queue_of(s, 5 + p));
        wait_answer(id, 200, status, latency);
        if (status != STATUS_DESC)
          fail($sformatf("hit on slice %0d port %0d answered with status %0d", s, p, status));
        if (latency > largest_hit_latency)
          largest_hit_latency = latency;
        phase($sformatf("hit on slice %0d, port %0d: %0d cycles", s, p, latency));
        wait_cycles(20);
      end
    $display("FIGURE hit_latency_cycles %0d", largest_hit_latency);
    if (largest_hit_latency > 11)
      fail($sformatf("hit latency %0d cycles, the specification allows 11", largest_hit_latency));
    check_thresholds();
    statistics_at_port();
    drain(2000);
    check_statistics();
  endtask

  // Responses count when they transfer on rsp0 or rsp1, and reads when they transfer on fr, not when the slice
  // answers or issues them. Both are held at their ports for longer than a statistics copy can be old.
  task automatic statistics_at_port();
    int unsigned queue;
    int unsigned queues [$];
    int unsigned ids [$];
    bit [1:0] status;
    longint latency;
    phase("case statistics_at_port: three hits held on rsp0 and their refill held on fr for 2 us");
    queue = queue_of(1, 11);
    queues.push_back(queue);
    ring_doorbell(queue, 16'd8);
    wait_fetched(queues, 16'd4, 2000);
    response_mode[0] = READY_HELD;
    host.fetch_ready_percent = 0;
    wait_cycles(4);
    for (int i = 0; i < 3; i++)
      ids.push_back(send_request(0, queue));
    wait_cycles(2 * cycles_per_us + 100);
    if (rsp0_valid !== 1'b1 || fr_valid !== 1'b1)
      fail($sformatf("case statistics_at_port: rsp0_valid %b and fr_valid %b with both held", rsp0_valid, fr_valid));
    check_statistics_in_traffic("with three responses and a read held");

    // Let them go; a read may still return the older copy
    response_mode[0] = READY_ALWAYS;
    host.fetch_ready_percent = 100;
    foreach (ids[i]) begin
      wait_answer(ids[i], 200, status, latency);
      if (status != STATUS_DESC)
        fail($sformatf("held hit %0d answered with status %0d", i, status));
    end
    check_statistics_in_traffic("as they leave");
  endtask

  // Lookups answered, then time for a refill that they start to reach fr
  task automatic lookup_all(int unsigned queues [$], int unsigned rounds, int unsigned settle);
    int unsigned ids [$];
    bit [1:0] status;
    longint latency;
    for (int r = 0; r < rounds; r++)
      foreach (queues[i])
        ids.push_back(send_request(i % 2, queues[i]));
    foreach (ids[i]) begin
      wait_answer(ids[i], 400, status, latency);
      if (status != STATUS_DESC)
        fail($sformatf("threshold case: request %0d answered with status %0d", i, status));
    end
    wait_cycles(settle);
  endtask

  task automatic expect_fetched(int unsigned queues [$], logic [15:0] next_index, string when);
    foreach (queues[i])
      if (model.fetch_next[queues[i]] != next_index)
        fail($sformatf("queue %0d %s: fetched up to index %0d, expected %0d", queues[i], when,
                       model.fetch_next[queues[i]], next_index));
  endtask

  // Refills at THRESH_SLOW 1 and THRESH_FAST 2 on a ring of every slice, with eight descriptors posted
  task automatic check_thresholds();
    int unsigned queues [$];
    phase("refill thresholds: slow 1, fast 2, on a fresh ring of every slice");
    for (int s = 0; s < SLICES; s++)
      queues.push_back(queue_of(s, 9));
    foreach (queues[i])
      ring_doorbell(queues[i], 16'd8);
    wait_fetched(queues, 16'd4, 2000);

    // Two lookups within RATE_GAP leave two cached, at the fast threshold
    lookup_all(queues, 2, 40);
    expect_fetched(queues, 16'd6, "after two close lookups left two cached");
    wait_fetched(queues, 16'd6, 2000);

    // Lookups further apart refill only at one cached
    lookup_all(queues, 1, 40);
    lookup_all(queues, 1, 40);
    expect_fetched(queues, 16'd6, "after slow lookups left two cached");
    lookup_all(queues, 1, 40);
    expect_fetched(queues, 16'd8, "after slow lookups left one cached");
    wait_fetched(queues, 16'd8, 2000);
  endtask

  // ------------------------------------------------------------------
  // Line eviction with every line of a slice owned

  task automatic run_line_eviction();
    int unsigned owners [$];
    int unsigned others [$];
    int unsigned newcomers [$];
    int unsigned newcomer;
    int unsigned refetches;
    int unsigned offset;
    int unsigned position;
    watchdog_cycles = 40000;
    start_block(4, 2, 2, 16, 0);
    model.strict_fetch_order = 1'b0;
    host.latency_min = 10;
    host.latency_max = 80;
    for (int l = 0; l < LINES; l++) begin
      owners.push_back(queue_of(0, l));
      for (int s = 1; s < SLICES; s++)
        others.push_back(queue_of(s, l));
    end

    // Own all 256 lines of every slice, with reads of four on slice 0 and of two elsewhere. On slice 0, 222
    // newcomers take lines first, so that the owners take most lines from them and the scan pointer passes line
    // 221. Slice 0 is rung every fourth doorbell, about as fast as it issues reads.
    phase("own every line of every slice, 222 of slice 0 taken from newcomers");
    for (int l = LINES + 1; l <= LINES + 222; l++)
      newcomers.push_back(queue_of(0, l));
    position = 0;
    foreach (newcomers[i]) begin
      ring_doorbell(newcomers[i], 16'd4);
      for (int k = 0; k < 3; k++)
        ring_doorbell(others[position++], 16'd2);
    end
    foreach (owners[i]) begin
      ring_doorbell(owners[i], 16'd8);
      for (int k = 0; k < 3 && position < others.size(); k++)
        ring_doorbell(others[position++], 16'd2);
    end
    while (position < others.size())
      ring_doorbell(others[position++], 16'd2);
    wait_fetched(owners, 16'd4, 8000);
    wait_fetched(others, 16'd2, 4000);

    // One lookup each leaves every owner at index 1, with three cached on slice 0 and one elsewhere
    phase("leave every owner at an odd index");
    foreach (owners[i])
      void'(send_request(i % 2, owners[i]));
    foreach (others[i])
      void'(send_request(i % 2, others[i]));
    drain(4000);

    // The newcomers that held lines 206 to 221 have lost them. One whose line was taken without a drop event
    // answers with an owner's descriptor.
    phase("case scan_past_line_221: look up the newcomers that held lines 206 to 221");
    for (int i = 206; i < 222; i++)
      void'(send_request(i % 2, newcomers[i]));
    drain(2000);

    // A newcomer on every slice takes a line; every owner of slice 0 is looked up from the cycle after its
    // newcomer's fetch, and the owners of the other slices after them
    newcomer = queue_of(0, LINES);
    refetches = model.total_refetches;
    watched_fetch_queue = newcomer;
    watched_fetch_cycle = -1;
    for (int s = 0; s < SLICES; s++)
      ring_doorbell(queue_of(s, LINES), 16'd8);
    while (watched_fetch_cycle < 0)
      @(posedge clk);
    phase($sformatf("queue %0d took a line; looking up all owners", newcomer));
    offset = random.below(LINES);
    for (int i = 0; i < LINES; i++)
      void'(send_request(i % 2, owners[(offset + i) % LINES]));
    foreach (others[i])
      void'(send_request(i % 2, others[i]));
    drain(6000);
    phase($sformatf("%0d owners fetched again from their consumer index", model.total_refetches - refetches));
    if (model.total_refetches - refetches < SLICES)
      fail($sformatf("%0d owners fetched again, one on each of %0d slices lost its line to a newcomer",
                     model.total_refetches - refetches, SLICES));
    watched_fetch_queue = -1;
    check_statistics();
    idle_line_among_busy(5);
    every_line_taken_once();
    check_statistics();
  endtask

  // Every line of slice 0 owned, with local queue l on line l. The owners of the lines whose index has the given bit
  // set keep their line busy with a parked packet, and the others hold one descriptor each. A read of a queue
  // without a line must then take one of the idle lines.
  task automatic idle_line_among_busy(int unsigned line_bit);
    int unsigned owners [$];
    int unsigned ids [$];
    int unsigned parked;
    int unsigned queue;
    int unsigned newcomer;
    longint rung;
    phase($sformatf("case idle_line_among_busy: lines with bit %0d set busy, the others idle", line_bit));

    // Start again from free lines
    drain(4000);
    core_reset_asserted = 1'b1;
    wait_cycles(16);
    core_reset_asserted = 1'b0;
    wait_core_ready(400);
    apb.write(REGISTER_STATUS, 32'h1);
    enable_block();
    resync_driver();

    // Ring the queues in order, so that each read takes the lowest free line
    for (int l = 0; l < LINES; l++) begin
      queue = queue_of(0, l);
      if (((l >> line_bit) & 1) == 0) begin
        ring_doorbell(queue, 16'd1);
        owners.push_back(queue);
        continue;
      end

      // Wait for parking room for two more packets
      do begin
        parked = 0;
        foreach (ids[i])
          if (!answer_cycle.exists(ids[i]))
            parked++;
        if (parked + 2 > PARKING_ENTRIES && l != LINES - 1)
          @(posedge clk);
      end while (parked + 2 > PARKING_ENTRIES && l != LINES - 1);

      // Two packets park before the read of one, which leaves one parked. The last busy owner parks one packet
      // and its read is held, since the table has room for one only.
      if (l == LINES - 1) begin
        wait_fetched(owners, 16'd1, 4000);
        host.hold_beats = 1'b1;
        ids.push_back(send_request(0, queue));
      end else begin
        ids.push_back(send_request(0, queue));
        ids.push_back(send_request(1, queue));
      end
      while (!accept_cycle_of.exists(ids[ids.size() - 1]) && cycle < watchdog_cycles)
        @(posedge clk);
      wait_cycles(8);
      ring_doorbell(queue, 16'd1);
      owners.push_back(queue);
    end
    while ((doorbell_fifo.size() > 0 || doorbell_valid) && cycle < watchdog_cycles)
      @(posedge clk);
    wait_cycles(200);
    parked = 0;
    foreach (ids[i])
      if (!answer_cycle.exists(ids[i]))
        parked++;
    phase($sformatf("%0d packets parked on busy lines, %0d reads held", parked, host.open_reads));
    if (parked != PARKING_ENTRIES)
      fail($sformatf("case idle_line_among_busy: %0d packets parked, expected %0d", parked, PARKING_ENTRIES));

    // A queue without a line is rung
    newcomer = queue_of(0, LINES);
    watched_fetch_queue = newcomer;
    watched_fetch_cycle = -1;
    ring_doorbell(newcomer, 16'd2);
    rung = cycle;
    while (watched_fetch_cycle < 0 && cycle - rung < 400)
      @(posedge clk);
    if (watched_fetch_cycle < 0)
      fail($sformatf("case idle_line_among_busy: no read of queue %0d within 400 cycles, with %0d idle lines",
                     newcomer, LINES - PARKING_ENTRIES));
    else
      phase($sformatf("queue %0d read after %0d cycles", newcomer, watched_fetch_cycle - rung));
    watched_fetch_queue = -1;
    host.release_all(cycle);
    drain(6000);
  endtask

  // Every line of every slice is taken once from an idle owner that holds two descriptors, by a queue that reads
  // two. Each owner must then fetch again from its consumer index and get its own descriptors.
  task automatic every_line_taken_once();
    int unsigned owners [$];
    int unsigned newcomers [$];
    int unsigned refetches;
    phase("case every_line_taken_once: 256 owners and then 256 newcomers on every slice");

    // Start again from free lines
    drain(4000);
    core_reset_asserted = 1'b1;
    wait_cycles(16);
    core_reset_asserted = 1'b0;
    wait_core_ready(400);
    apb.write(REGISTER_STATUS, 32'h1);
    enable_block();
    resync_driver();

    // Own every line
    for (int l = 0; l < LINES; l++)
      for (int s = 0; s < SLICES; s++) begin
        owners.push_back(queue_of(s, l));
        newcomers.push_back(queue_of(s, LINES + l));
      end
    foreach (owners[i])
      ring_doorbell(owners[i], 16'd2);
    wait_fetched(owners, 16'd2, 8000);

    // Take every line once
    foreach (newcomers[i])
      ring_doorbell(newcomers[i], 16'd2);
    wait_fetched(newcomers, 16'd2, 8000);

    // Look up every owner, half at a time so that the parked ones fit the parking tables
    refetches = model.total_refetches;
    for (int half = 0; half < 2; half++) begin
      for (int i = half * owners.size() / 2; i < (half + 1) * owners.size() / 2; i++)
        void'(send_request(i % 2, owners[i]));
      drain(8000);
    end
    phase($sformatf("%0d owners fetched again from their consumer index", model.total_refetches - refetches));
  endtask

  // ------------------------------------------------------------------
  // Credit loops at the slice boundary

  task automatic run_credits();
    int unsigned burst_queues [$];
    watchdog_cycles = 30000;
    start_block(6, 2, 2, 16, 0);
    host.latency_min = 10;
    host.latency_max = 100;
    host.fetch_ready_percent = 100;
    request_percent[0] = 50;
    request_percent[1] = 50;
    pair_posting = 1'b1;
    topup_low = 32;
    choose_queues(0, 48, 8'h08);
    phase("fill 48 rings of slice 3");
    foreach (active_queues[i])
      ring_doorbell(active_queues[i], 16'd62);
    wait_fetched(active_queues, 16'd4, 6000);

    // Both ports on one slice with the response ports toggling
    phase("both ports on slice 3, responses ready every other cycle");
    response_mode[0] = READY_TOGGLE;
    response_mode[1] = READY_TOGGLE;
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_TOPUP;
    wait_cycles(1500);
    phase($sformatf("at most %0d reads outstanding on one slice", model.peak_slice_reads));
    drain(6000);
    response_mode[0] = READY_ALWAYS;
    response_mode[1] = READY_ALWAYS;
    check_statistics();

    // Every slice on both ports, with the response ports ready one cycle in six
    choose_spread_queues(50, 4);
    phase("fill 4 rings of every slice");
    foreach (active_queues[i])
      ring_doorbell(active_queues[i], 16'd62);
    wait_fetched(active_queues, 16'd4, 6000);
    phase("every slice on both ports, responses ready one cycle in six");
    response_mode[0] = READY_RANDOM;
    response_mode[1] = READY_RANDOM;
    response_percent[0] = 16;
    response_percent[1] = 16;
    request_percent[0] = 60;
    request_percent[1] = 60;
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_TOPUP;
    wait_cycles(700);
    request_mode = GENERATE_NONE;
    response_mode[0] = READY_ALWAYS;
    response_mode[1] = READY_ALWAYS;
    drain(6000);
    check_statistics();

    // Ring twelve fresh queues of one slice at once while both ports look up that slice, so that doorbells wait in
    // its doorbell buffer, and do so on every slice in turn. Every rung ring must be fetched.
    phase("case doorbell_burst_on_busy_slice: twelve doorbells into each slice with both ports on it");
    burst_queues.delete();
    request_percent[0] = 100;
    request_percent[1] = 100;
    for (int s = 0; s < SLICES; s++) begin
      port_queues[0].delete();
      port_queues[1].delete();
      for (int l = 0; l < 4; l++) begin
        port_queues[0].push_back(queue_of(s, (50 + l * 128) % 512));
        port_queues[1].push_back(queue_of(s, (50 + (l ^ 1) * 128) % 512));
      end
      request_mode = GENERATE_LIST;
      wait_cycles(6);
      for (int l = 0; l < 12; l++) begin
        burst_queues.push_back(queue_of(s, 200 + l));
        ring_doorbell(queue_of(s, 200 + l), 16'd4);
      end
      wait_cycles(30);
      request_mode = GENERATE_NONE;
    end
    drain(4000);
    foreach (burst_queues[i])
      if (model.fetch_next[burst_queues[i]] != 16'd4)
        fail($sformatf("queue %0d rung in a burst fetched up to index %0d, expected 4", burst_queues[i],
                       model.fetch_next[burst_queues[i]]));
  endtask

  // ------------------------------------------------------------------
  // Fetch-tag pool

  // Hold every completion until each slice has its reorder buffer full, then let them go. Reads of four
  // descriptors first return their first beats only, and TAGS_OUT must still count them.
  task automatic fill_reorder_buffers(int unsigned first_local, int unsigned per_slice, int unsigned count);
    int unsigned waited;
    int unsigned queues [$];
    logic [31:0] value;
    choose_queues(first_local, per_slice, {SLICES{1'b1}});
    queues = active_queues;
    host.clear_tag_seen();
    host.hold_beats = 1'b1;
    foreach (queues[i])
      ring_doorbell(queues[i], driver_producer[queues[i]] + 16'(count));
    waited = 0;
    while (host.open_reads < SLICES * REORDER_SLOTS && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(100);
    phase($sformatf("%0d reads of %0d outstanding with every completion held", host.open_reads, count));
    for (int s = 0; s < SLICES; s++)
      if (model.slice_reads_open[s] != REORDER_SLOTS)
        fail($sformatf("slice %0d holds %0d reads with every completion held, its reorder buffer has %0d slots", s,
                       model.slice_reads_open[s], REORDER_SLOTS));
    expect_within(REGISTER_TAGS_OUT, SLICES * REORDER_SLOTS, "TAGS_OUT");

    // First beats only, then wait for a statistics copy taken after the last of them
    if (count == 4) begin
      host.hold_second_beats = 1'b1;
      host.release_all(cycle);
      waited = 0;
      while (host.reads_without_beat() > 0 && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      expect_within(REGISTER_STAT_BEAT, model.count_beat, "STAT_BEAT with second beats held");
      wait_cycles(300);
      apb.read(REGISTER_TAGS_OUT, value);
      phase($sformatf("first beats of %0d reads returned, TAGS_OUT reads %0d", host.open_reads, value));
      if (value != host.open_reads - host.stale_reads)
        fail($sformatf("TAGS_OUT reads %0d with %0d reads waiting for their second beat", value, host.open_reads));
      host.hold_second_beats = 1'b0;
    end

    // The reads that had no slot follow as the first ones land
    host.release_all(cycle);
    wait_fetched(queues, 16'(count), 4000);
    phase($sformatf("%0d reads used %0d distinct tags", queues.size(), host.tags_seen()));
    if (host.tags_seen() != TAGS)
      fail($sformatf("%0d reads used %0d distinct tags, the pool has %0d", queues.size(), host.tags_seen(), TAGS));
  endtask

  task automatic run_tag_pool();
    int unsigned base_fetches;
    int unsigned waited;
    int unsigned per_slice;
    watchdog_cycles = 30000;
    start_block(4, 2, 2, 16, 0);
    host.latency_min = 1;
    host.latency_max = 200;
    host.interleave = 8;
    per_slice = (TAGS + 2 * SLICES - 1) / SLICES + 2;

    // More reads than tags, the first ones held until every slot is taken
    phase($sformatf("one-descriptor reads on %0d queues", per_slice * SLICES));
    fill_reorder_buffers(0, per_slice, 1);

    // Mixed reads, out of order, with beats on tags that are not outstanding
    phase("mixed reads, one to four descriptors, out of order, with beats on free tags");
    base_fetches = model.total_fetches;
    host.bogus_percent = 3;
    host.fetch_ready_percent = 80;
    request_percent[0] = 50;
    request_percent[1] = 50;
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_RANDOM;
    waited = 0;
    while (model.total_fetches - base_fetches < 300 && waited < 6000) begin
      wait_cycles(100);
      waited += 100;
    end
    phase($sformatf("%0d reads, %0d part-filled beats, %0d beats on free tags", model.total_fetches - base_fetches,
                    host.part_filled_beats, host.bogus_beats));
    if (model.total_fetches - base_fetches < 300)
      fail($sformatf("only %0d reads in the mixed phase", model.total_fetches - base_fetches));
    drain(6000);
    host.fetch_ready_percent = 100;
    if (host.bogus_beats == 0)
      fail("no beat on a free tag was sent");
    check_statistics();

    // The pool is whole again, with two-beat reads in every slot
    phase("every tag again on fresh queues, four descriptors each");
    fill_reorder_buffers(per_slice, per_slice, 4);
    drain(4000);
    check_statistics();

    // Every two-beat read has landed, whichever slot it took
    phase("case two_beat_read_in_every_slot: look up every queue read four at a time");
    look_up_once(active_queues);
    refill_round_robin();
  endtask

  // Reads wanted while the reorder buffer of slice 0 is full go out in round robin of their local queues, from the
  // queue after the last one served. The last read before the buffer fills is that of local queue 172, so local
  // queues 174, 200 and 171 follow in that order.
  task automatic refill_round_robin();
    int unsigned queues [$];
    int unsigned waiting [$];
    int unsigned served [$];
    int unsigned waited;
    string order;
    phase("case refill_round_robin: three reads wait for a slot of slice 0 after the read of local queue 172");
    host.hold_beats = 1'b1;
    for (int l = 128; l < 159; l++)
      queues.push_back(queue_of(0, l));
    queues.push_back(queue_of(0, 172));
    foreach (queues[i])
      ring_doorbell(queues[i], 16'd1);
    waited = 0;
    while (model.slice_reads_open[0] < REORDER_SLOTS && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!host.reads.exists(host.next_serial - 1) || host.reads[host.next_serial - 1].queue != queue_of(0, 172))
      fail("the reads of local queues 128 to 158 and 172 of slice 0 did not end with that of 172");

    // Three more reads are wanted while every slot is taken
    waiting = '{queue_of(0, 171), queue_of(0, 174), queue_of(0, 200)};
    foreach (waiting[i])
      ring_doorbell(waiting[i], 16'd1);
    wait_cycles(60);
    fetch_order.delete();
    record_fetches = 1'b1;
    host.release_all(cycle);
    wait_fetched(waiting, 16'd1, 2000);
    record_fetches = 1'b0;
    order = "";
    foreach (fetch_order[i]) begin
      served.push_back(fetch_order[i] / SLICES);
      order = {order, (i == 0) ? "" : ", ", $sformatf("%0d", fetch_order[i] / SLICES)};
    end
    phase($sformatf("waiting reads went out for local queues %s", order));
    if (served.size() != 3 || served[0] != 174 || served[1] != 200 || served[2] != 171)
      fail($sformatf("waiting reads went out for local queues %s, round robin from 173 gives 174, 200, 171", order));
  endtask

  // One lookup of each queue, which must hit at the queue's first index
  task automatic look_up_once(int unsigned queues [$]);
    int unsigned ids [$];
    foreach (queues[i])
      ids.push_back(send_request(i % 2, queues[i]));
    drain(4000);
    foreach (ids[i])
      if (answer_cycle.exists(ids[i]) && (answer_status[ids[i]] != STATUS_DESC || answer_index[ids[i]] != 0))
        fail($sformatf("queue %0d: first lookup after its read landed got status %0d index %0d", queues[i],
                       answer_status[ids[i]], answer_index[ids[i]]));
  endtask

  // ------------------------------------------------------------------
  // Parking

  // 130 packets to ten empty rings of every slice: 128 park and 2 are answered NO_DESC_FULL on each
  task automatic fill_parking(int unsigned full_queues [$], ref int unsigned ids [$]);
    int unsigned full_count;
    int unsigned waiting;
    int unsigned entered;
    phase("130 packets to ten empty rings of every slice");
    ids.delete();
    for (int i = 0; i < 130; i++)
      for (int s = 0; s < SLICES; s++)
        ids.push_back(send_request((i + s) % 2, full_queues[10 * s + i / 13]));
    while (!accept_cycle_of.exists(ids[ids.size() - 1]) && cycle < watchdog_cycles)
      @(posedge clk);
    wait_cycles(100);
    for (int s = 0; s < SLICES; s++) begin
      full_count = 0;
      waiting = 0;
      entered = 0;
      foreach (ids[i]) begin
        if (i % SLICES != s)
          continue;
        if (accept_cycle_of.exists(ids[i]))
          entered++;
        if (!answer_cycle.exists(ids[i]))
          waiting++;
        else if (answer_status[ids[i]] == STATUS_NO_DESC_FULL) begin
          full_count++;
          if (hit_latency(ids[i]) > 32)
            fail($sformatf("NO_DESC_FULL after %0d cycles", hit_latency(ids[i])));
        end
        else
          fail($sformatf("packet %0d to an empty ring answered with status %0d", i, answer_status[ids[i]]));
      end
      phase($sformatf("slice %0d: %0d packets entered, %0d answered NO_DESC_FULL, %0d wait", s, entered, full_count,
                      waiting));
      if (full_count != 2 || waiting != PARKING_ENTRIES)
        fail($sformatf("slice %0d: %0d NO_DESC_FULL and %0d parked, expected 2 and %0d", s, full_count, waiting,
                       PARKING_ENTRIES));
    end
  endtask

  task automatic run_parking();
    int unsigned queue;
    int unsigned ids [$];
    int unsigned id;
    int unsigned full_queues [$];
    longint first_accept;
    longint last_accept;
    bit [1:0] status;
    longint latency;
    watchdog_cycles = 50000;
    start_block(4, 2, 2, 16, 0);
    host.latency_min = 20;
    host.latency_max = 80;

    // Eight back-to-back packets to one empty ring
    queue = queue_of(0, 7);
    phase("eight back-to-back packets to an empty ring");
    for (int i = 0; i < 8; i++)
      ids.push_back(send_request(0, queue));
    wait_cycles(60);
    first_accept = accept_cycle_of.exists(ids[0]) ? accept_cycle_of[ids[0]] : -1;
    last_accept = accept_cycle_of.exists(ids[7]) ? accept_cycle_of[ids[7]] : -1;
    if (first_accept < 0 || last_accept - first_accept != 7)
      fail($sformatf("eight packets took %0d cycles to enter, pr0_ready fell", last_accept - first_accept + 1));
    wait_cycles(200);
    foreach (ids[i])
      if (answer_cycle.exists(ids[i]))
        fail($sformatf("packet %0d on an empty ring answered with status %0d", i, answer_status[ids[i]]));

    // Landings of four, two and two
    phase("landing of four");
    ring_doorbell(queue, 16'd4);
    for (int i = 0; i < 4; i++)
      wait_answer(ids[i], 1000, status, latency);
    wait_cycles(200);
    for (int i = 4; i < 8; i++)
      if (answer_cycle.exists(ids[i]))
        fail($sformatf("packet %0d answered before its descriptor was posted", i));
    phase("landings of two");
    ring_doorbell(queue, 16'd6);
    wait_answer(ids[5], 1000, status, latency);
    ring_doorbell(queue, 16'd8);
    wait_answer(ids[7], 1000, status, latency);
    foreach (ids[i])
      if (!answer_cycle.exists(ids[i]) || answer_status[ids[i]] != STATUS_DESC || answer_index[ids[i]] != i)
        fail($sformatf("parked packet %0d: status %0d index %0d", i, answer_status[ids[i]], answer_index[ids[i]]));

    // A read of four lands while a packet is parked; no read may follow into slots still cached
    phase("case landing_with_parked_refill");
    queue = queue_of(4, 11);
    ids.delete();
    ids.push_back(send_request(0, queue));
    wait_cycles(100);
    ring_doorbell(queue, 16'd8);
    wait_answer(ids[0], 1000, status, latency);
    wait_cycles(300);
    for (int i = 1; i < 5; i++)
      ids.push_back(send_request(0, queue));
    for (int i = 1; i < 5; i++)
      wait_answer(ids[i], 1000, status, latency);
    foreach (ids[i])
      if (answer_status[ids[i]] != STATUS_DESC || answer_index[ids[i]] != i)
        fail($sformatf("landing with a parked packet: packet %0d got status %0d index %0d", i, answer_status[ids[i]],
                       answer_index[ids[i]]));

    // Parking table full on every slice, then a core reset with every entry taken, and full again
    for (int s = 0; s < SLICES; s++)
      for (int q = 0; q < 10; q++)
        full_queues.push_back(queue_of(s, 40 + q));
    fill_parking(full_queues, ids);
    phase("core reset with every parking entry taken");
    core_reset_asserted = 1'b1;
    wait_cycles(16);
    core_reset_asserted = 1'b0;
    wait_core_ready(400);
    apb.write(REGISTER_STATUS, 32'h1);
    enable_block();
    fill_parking(full_queues, ids);
    foreach (full_queues[i])
      ring_doorbell(full_queues[i], 16'd14);
    drain(8000);
    foreach (ids[i])
      if (answer_cycle.exists(ids[i]) && answer_status[ids[i]] == STATUS_NO_DESC_TIME)
        fail("parked packet timed out with PARK_TIMEOUT 0");
    hits_beside_parked_heads();
    parked_across_disable();
    parked_reenable_cases();

    // Time-out of a lone parked packet, then a doorbell and a hit. The packets that fill slice 0 time out meanwhile.
    phase("time-out of a lone parked packet");
    apb.write(REGISTER_PARK_TIMEOUT, 32'd1);
    model.set_timeout(1);
    wait_cycles(cycles_per_us + 64);
    queue = queue_of(2, 9);
    id = send_request(1, queue);
    wait_answer(id, 4 * 256, status, latency);
    if (status != STATUS_NO_DESC_TIME)
      fail($sformatf("lone parked packet answered with status %0d", status));
    phase($sformatf("time-out answered after %0d cycles", latency));
    ring_doorbell(queue, 16'd2);
    ids.delete();
    ids.push_back(queue);
    wait_fetched(ids, 16'd2, 2000);
    id = send_request(1, queue);
    wait_answer(id, 200, status, latency);
    if (status != STATUS_DESC || latency > 11)
      fail($sformatf("hit after the time-out: status %0d, %0d cycles", status, latency));
    drain(2000);
    timeout_latest();
    check_statistics();
  endtask

  // Parked requests stay parked while the block is disabled. A lookup of their queue is answered NO_DESC_OFF ahead of
  // them, a read in flight lands and serves them, and after ENABLE a doorbell serves the rest. PARK_TIMEOUT is 0.
  task automatic parked_across_disable();
    int unsigned first_queue;
    int unsigned second_queue;
    int unsigned first_ids [$];
    int unsigned second_ids [$];
    int unsigned off_id;
    bit [1:0] status;
    longint latency;
    phase("case parked_across_disable: two packets parked on slice 1 and three on slice 3, then ENABLE 0");
    first_queue = queue_of(1, 20);
    second_queue = queue_of(3, 21);
    for (int i = 0; i < 2; i++)
      first_ids.push_back(send_request(0, first_queue));
    for (int i = 0; i < 3; i++)
      second_ids.push_back(send_request(1, second_queue));
    wait_cycles(40);

    // A read of two for the second queue waits at the host
    host.hold_beats = 1'b1;
    ring_doorbell(second_queue, 16'd2);
    while (model.fetch_next[second_queue] != 16'd2 && cycle < watchdog_cycles)
      @(posedge clk);
    disable_block();

    // The new lookup is answered at once, ahead of the two parked on the same port
    off_id = send_request(0, first_queue);
    wait_answer(off_id, 200, status, latency);
    if (status != STATUS_NO_DESC_OFF)
      fail($sformatf("lookup of a queue with parked packets while disabled answered with status %0d", status));
    foreach (first_ids[i])
      if (answer_cycle.exists(first_ids[i]))
        fail($sformatf("parked packet %0d answered with status %0d when ENABLE was cleared", i,
                       answer_status[first_ids[i]]));

    // The held read lands while disabled and serves two of the three
    host.release_all(cycle);
    for (int i = 0; i < 2; i++) begin
      wait_answer(second_ids[i], 1000, status, latency);
      if (status != STATUS_DESC || answer_index[second_ids[i]] != i)
        fail($sformatf("parked packet %0d served by a landing while disabled: status %0d index %0d", i, status,
                       answer_index[second_ids[i]]));
    end
    wait_cycles(300);
    if (answer_cycle.exists(second_ids[2]) || answer_cycle.exists(first_ids[0]) || answer_cycle.exists(first_ids[1]))
      fail("a parked packet without a descriptor was answered while the block was disabled");

    // After ENABLE, doorbells serve the rest in acceptance order
    enable_block();
    model.liveness_limit = 1000;
    ring_doorbell(first_queue, 16'd2);
    ring_doorbell(second_queue, 16'd3);
    foreach (first_ids[i]) begin
      wait_answer(first_ids[i], 1000, status, latency);
      if (status != STATUS_DESC || answer_index[first_ids[i]] != i)
        fail($sformatf("packet %0d parked across ENABLE 0: status %0d index %0d", i, status,
                       answer_index[first_ids[i]]));
    end
    wait_answer(second_ids[2], 1000, status, latency);
    if (status != STATUS_DESC || answer_index[second_ids[2]] != 2)
      fail($sformatf("packet 2 parked across ENABLE 0: status %0d index %0d", status, answer_index[second_ids[2]]));
    model.liveness_limit = 0;
    phase($sformatf("NO_DESC_OFF passed two parked packets, %0d passes so far", model.total_passes));
  endtask

  // Edge at or after a cycle at which a packet's lookup would start a period of the time-out
  function automatic longint aligned_edge(longint after);
    longint offset;
    offset = (after + 3 - model.period_origin) % 256;
    if (offset < 0)
      offset += 256;
    return (offset == 0) ? after : after + 256 - offset;
  endfunction

  // Queue a request so that it transfers at a given edge on an idle port
  task automatic request_at(longint edge_cycle, int p, int unsigned queue, output int unsigned id);
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (cycle >= edge_cycle - 1)
        break;
    end
    id = send_request(p, queue);
  endtask

  // Lone packets on every slice, accepted where their lookup starts a period of the time-out
  task automatic lone_time_outs(int unsigned local_queue, output int unsigned ids [SLICES], output longint offsets [SLICES]);
    longint edge_cycle;
    bit [1:0] status;
    longint latency;
    edge_cycle = aligned_edge(cycle + 8);
    for (int s = 0; s < SLICES; s += 2) begin
      request_at(edge_cycle + s / 2, 0, queue_of(s, local_queue), ids[s]);
      if (s + 1 < SLICES)
        ids[s + 1] = send_request(1, queue_of(s + 1, local_queue));
    end
    for (int s = 0; s < SLICES; s++) begin
      wait_answer(ids[s], 256 * (model.park_timeout + 2) + 200, status, latency);
      if (status != STATUS_NO_DESC_TIME)
        fail($sformatf("lone packet on slice %0d answered with status %0d", s, status));
      offsets[s] = answer_cycle[ids[s]] - model.expiry_edge(accept_cycle_of[ids[s]], model.park_timeout);
    end
  endtask

  // On a slice with no other work a time-out answers 8 to 135 cycles after the start of the period that is
  // PARK_TIMEOUT + 1 periods after the one in which the packet parked. Each slice is calibrated with one packet, then
  // brought to the scan phase that answers last by as many lone time-outs as it takes (each holds the scan two cycles),
  // and tried again.
  task automatic timeout_latest();
    int unsigned ids [SLICES];
    longint offsets [SLICES];
    int unsigned dummies [SLICES];
    int unsigned dummy_ids [$];
    longint scan_phase;
    longint wanted;
    longint largest;
    longint smallest;
    bit [1:0] status;
    longint latency;
    phase($sformatf("case timeout_latest: lone packets on every slice with PARK_TIMEOUT %0d", model.park_timeout));
    lone_time_outs(200, ids, offsets);

    // Entry 0 is read 9 cycles before the answer, and two cycles later in every period after that time-out
    for (int s = 0; s < SLICES; s++) begin
      scan_phase = (answer_cycle[ids[s]] - 9 + 2) % 128;
      wanted = (model.period_origin + 124 - scan_phase) % 128;
      if (wanted < 0)
        wanted += 128;
      if (wanted % 2 != 0)
        wanted = (wanted + 1) % 128;
      dummies[s] = int'(wanted / 2);
      phase($sformatf("slice %0d: answered %0d cycles into the period, %0d lone time-outs to move the scan",
                      s, offsets[s], dummies[s]));
    end
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < dummies[s]; i++)
        dummy_ids.push_back(send_request(i % 2, queue_of(s, 201 + i)));
    foreach (dummy_ids[i]) begin
      wait_answer(dummy_ids[i], 256 * (model.park_timeout + 2) + 600, status, latency);
      if (status != STATUS_NO_DESC_TIME)
        fail($sformatf("lone packet %0d answered with status %0d", i, status));
    end
    wait_cycles(40);

    lone_time_outs(264, ids, offsets);
    largest = 0;
    smallest = 256;
    for (int s = 0; s < SLICES; s++) begin
      phase($sformatf("slice %0d: answered %0d cycles into the period", s, offsets[s]));
      if (offsets[s] > largest)
        largest = offsets[s];
      if (offsets[s] < smallest)
        smallest = offsets[s];
    end
    phase($sformatf("answers %0d to %0d cycles into the period, 8 to 135 allowed", smallest, largest));
    $display("FIGURE timeout_offset_largest %0d", largest);
  endtask

  // Hits into one slice from both ports while every parking entry of that slice holds the only packet of an empty
  // ring. No parked packet starts an event before its queue has a landing, so the slice still takes one lookup per
  // cycle. The parked packets are left for the time-out that follows.
  task automatic hits_beside_parked_heads();
    int unsigned hit_queues [$];
    int unsigned parked_ids [$];
    int unsigned hit_ids [$];
    longint first_accept;
    longint last_accept;
    longint span;
    bit [1:0] status;
    longint latency;
    phase("case hits_beside_parked_heads: 128 packets parked on empty rings of slice 0, then 128 hits into it");

    // Four descriptors cached on each of 32 rings
    for (int l = 0; l < 32; l++)
      hit_queues.push_back(queue_of(0, 448 + l));
    foreach (hit_queues[i])
      ring_doorbell(hit_queues[i], 16'd4);
    wait_fetched(hit_queues, 16'd4, 3000);

    // Fill the parking table of slice 0 with heads that wait for a descriptor
    for (int l = 0; l < PARKING_ENTRIES; l++)
      parked_ids.push_back(send_request(l % 2, queue_of(0, 300 + l)));
    while (!accept_cycle_of.exists(parked_ids[PARKING_ENTRIES - 1]) && cycle < watchdog_cycles)
      @(posedge clk);
    wait_cycles(50);
    foreach (parked_ids[i])
      if (answer_cycle.exists(parked_ids[i]))
        fail($sformatf("packet %0d to an empty ring of slice 0 answered with status %0d", i,
                       answer_status[parked_ids[i]]));

    // Four hits on each ring, from both ports at once
    for (int r = 0; r < 4; r++)
      foreach (hit_queues[i])
        hit_ids.push_back(send_request(i % 2, hit_queues[i]));
    foreach (hit_ids[i]) begin
      wait_answer(hit_ids[i], 400, status, latency);
      if (status != STATUS_DESC)
        fail($sformatf("hit %0d beside parked packets answered with status %0d", i, status));
    end
    first_accept = cycle;
    last_accept = 0;
    foreach (hit_ids[i])
      if (accept_cycle_of.exists(hit_ids[i])) begin
        if (accept_cycle_of[hit_ids[i]] < first_accept)
          first_accept = accept_cycle_of[hit_ids[i]];
        if (accept_cycle_of[hit_ids[i]] > last_accept)
          last_accept = accept_cycle_of[hit_ids[i]];
      end
    span = last_accept - first_accept + 1;
    phase($sformatf("%0d hits accepted in %0d cycles", hit_ids.size(), span));
    if (span > hit_ids.size())
      fail($sformatf("%0d hits into one slice took %0d cycles to enter, the slice takes one event per cycle",
                     hit_ids.size(), span));
  endtask

  // ------------------------------------------------------------------
  // Parked requests across ENABLE 0 with PARK_TIMEOUT 0, when their descriptors are posted or land while disabled

  task automatic wait_parked_answers(int unsigned ids [$], int unsigned first_index, string name);
    bit [1:0] status;
    longint latency;
    foreach (ids[i]) begin
      wait_answer(ids[i], 1500, status, latency);
      if (answer_cycle.exists(ids[i])) begin
        if (status != STATUS_DESC || answer_index[ids[i]] != first_index + i)
          fail($sformatf("%s: packet %0d got status %0d index %0d", name, i, status, answer_index[ids[i]]));
        phase($sformatf("%s: packet %0d accepted at %0d answered at %0d", name, i, accept_cycle_of[ids[i]],
                        answer_cycle[ids[i]]));
      end
      else
        phase($sformatf("%s: packet %0d accepted at %0d unanswered at %0d", name, i, accept_cycle_of[ids[i]], cycle));
    end
  endtask

  task automatic run_parked_reenable();
    watchdog_cycles = 20000;
    start_block(4, 2, 2, 16, 0);
    host.latency_min = 20;
    host.latency_max = 80;
    parked_reenable_cases();
  endtask

  task automatic parked_reenable_cases();
    int unsigned queue;
    int unsigned ids [$];
    model.liveness_limit = 1000;

    // Descriptors posted while disabled
    queue = queue_of(1, 30);
    phase("case posted_while_disabled: two packets parked, ENABLE 0, doorbell for two, ENABLE 1");
    for (int i = 0; i < 2; i++)
      ids.push_back(send_request(0, queue));
    wait_cycles(40);
    disable_block();
    ring_doorbell(queue, 16'd2);
    wait_cycles(100);
    enable_block();
    wait_parked_answers(ids, 0, "posted_while_disabled");

    // A read lands while disabled with more descriptors posted than it carries
    queue = queue_of(2, 31);
    ids.delete();
    phase("case landing_while_disabled: three packets parked, a read of one held, four posted, ENABLE 0, landing, ENABLE 1");
    for (int i = 0; i < 3; i++)
      ids.push_back(send_request(1, queue));
    wait_cycles(40);
    host.hold_beats = 1'b1;
    ring_doorbell(queue, 16'd1);
    while (model.fetch_next[queue] != 16'd1 && cycle < watchdog_cycles)
      @(posedge clk);
    ring_doorbell(queue, 16'd4);
    wait_cycles(40);
    disable_block();
    host.release_all(cycle);
    wait_cycles(200);
    enable_block();
    wait_parked_answers(ids, 0, "landing_while_disabled");
    model.liveness_limit = 0;
  endtask

  // ------------------------------------------------------------------
  // Core reset alone

  task automatic run_core_reset();
    logic [31:0] value;
    int unsigned stale;
    int unsigned waited;
    watchdog_cycles = 40000;
    start_block(4, 2, 2, 16, 0);
    host_keeps_reads = 1'b1;
    host.latency_min = 100;
    host.latency_max = 300;
    choose_spread_queues(5, 8);
    request_percent[0] = 60;
    request_percent[1] = 60;
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_RANDOM;
    phase("random traffic");
    wait_cycles(400);

    // Rewrite ENABLE, and reset the core while that transfer is under way
    phase($sformatf("core reset with %0d reads at the host", host.open_reads));
    fork
      apb.write(REGISTER_CTRL, 32'h1);
    join_none
    wait_cycles(40);
    request_mode = GENERATE_NONE;
    doorbell_mode = DOORBELL_NONE;
    core_reset_asserted = 1'b1;
    wait_cycles(4);
    if (!request_valid[0])
      void'(send_request(0, active_queues[0]));
    if (!request_valid[1])
      void'(send_request(1, active_queues[1]));
    if (!doorbell_valid)
      ring_doorbell(active_queues[2], 16'd6);
    apb.write(REGISTER_PREDICT, {8'h0, 8'd20, 6'h0, 2'd2, 6'h0, 2'd2});

    // ENABLE written during the core reset is ignored, and the core is not ready
    apb.write(REGISTER_CTRL, 32'h1);
    apb.read(REGISTER_STATUS, value);
    if (value[STATUS_CORE_READY] || value[STATUS_ENABLED])
      fail($sformatf("STATUS %08h during a core reset", value));
    wait_cycles(20);
    stale = host.open_reads;
    core_reset_asserted = 1'b0;
    wait_core_ready(400);
    phase($sformatf("tables cleared %0d cycles after rst_n rose, %0d reads stale", ready_cycle - release_cycle,
                    stale));

    // Disabled until ENABLE is written again
    apb.read(REGISTER_STATUS, value);
    if (!value[STATUS_CORE_RESET] || value[STATUS_ENABLED])
      fail($sformatf("STATUS %08h after a core reset", value));
    apb.expect_value(REGISTER_CTRL, 32'h0, "CTRL after a core reset");
    phase("packets answered NO_DESC_OFF while stale beats return");
    request_mode = GENERATE_RANDOM;
    wait_cycles(cycles_per_us + 200);
    apb.read(REGISTER_STATUS, value);
    if (value[STATUS_ENABLED])
      fail("the core enabled itself after its reset");
    waited = 0;
    while (host.open_reads > 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    drain(2000);
    if (model.total_status[STATUS_NO_DESC_OFF] == 0)
      fail("no NO_DESC_OFF after the core reset");
    phase($sformatf("%0d stale beats returned", host.stale_beats));
    check_statistics();
    apb.write(REGISTER_STATUS, 32'h1);
    apb.read(REGISTER_STATUS, value);
    if (value[STATUS_CORE_RESET] || !value[STATUS_CORE_READY])
      fail($sformatf("STATUS %08h after clearing CORE_RESET", value));

    // Restart every ring at index 0
    phase("enable again and restart the rings");
    enable_block();
    resync_driver();
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_RANDOM;
    wait_cycles(400);
    drain(6000);
    check_statistics();
  endtask

  // ------------------------------------------------------------------
  // APB reset alone

  logic [31:0] predict_written = 32'h0;
  bit predict_write_done = 1'b0;
  realtime predict_write_end = 0;

  task automatic write_predict(logic [31:0] value);
    predict_write_done = 1'b0;
    apb.write(REGISTER_PREDICT, value);
    predict_write_end = apb.last_completion;
    predict_write_done = 1'b1;
  endtask

  function automatic logic [31:0] random_predict();
    return {8'h0, 8'(random.range(4, 40)), 6'h0, 2'(random.below(3)), 6'h0, 2'(random.below(3))};
  endfunction

  // Reset the APB side at an offset into a PREDICT write; returns when the registers can be read again
  task automatic apb_reset_at(int unsigned offset, bit with_core, bit all_registers);
    logic [31:0] value;
    realtime reset_start;
    bit immediate_read;
    predict_written = random_predict();
    fork
      write_predict(predict_written);
    join_none
    repeat (offset)
      @(posedge apb_pclk);
    if (with_core) begin
      doorbell_mode = DOORBELL_NONE;
      doorbell_fifo.delete();
      core_reset_asserted = 1'b1;
    end
    reset_start = $realtime;
    model.disable_write(cycle);
    apb.reset(4);
    if (with_core)
      fork
        begin
          wait_cycles(16);
          core_reset_asserted = 1'b0;
        end
      join_none
    model.apb_reset(cycle);
    immediate_read = predict_write_done;

    // Access in the first cycle after the reset
    if (immediate_read) begin
      logic [31:0] data;
      bit error;
      apb.transfer(1'b0, REGISTER_CTRL, 32'h0, data, error);
      if (data !== 32'h0 || error)
        fail($sformatf("CTRL reads %08h in the first cycle after the APB reset", data));
    end
    while (!predict_write_done)
      @(posedge apb_pclk);
    // A write that completes at the first edges of the reset is served before it, and the reset then clears it
    if (predict_write_end > apb.reset_release)
      apb.expect_value(REGISTER_PREDICT, predict_written, "PREDICT written across the APB reset");
    else
      apb.expect_value(REGISTER_PREDICT, RESET_PREDICT, "PREDICT after the APB reset");
    check_register_defaults(all_registers);
  endtask

  task automatic run_apb_reset();
    int unsigned fresh;
    int unsigned id;
    bit [1:0] status;
    longint latency;
    watchdog_cycles = 30000;
    start_block(4, 2, 2, 16, 2);
    host.latency_min = 10;
    host.latency_max = 200;
    choose_queues(0, 4, 8'hFF);
    request_percent[0] = 40;
    request_percent[1] = 40;
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_RANDOM;
    wait_cycles(300);
    for (int offset = 0; offset < 5; offset++) begin
      phase($sformatf("APB reset of 4 cycles, %0d APB cycles into a configuration write", offset));
      apb_reset_at(offset, 1'b0, offset % 3 == 0);
      expect_disabled("after the APB reset");

      // A doorbell rung while disabled is served after ENABLE
      fresh = queue_of(offset % SLICES, 100 + offset);
      ring_doorbell(fresh, 16'd2);
      wait_cycles(20);
      configure(4, 2, 2, 16, 2);
      enable_block();
      id = send_request(offset % 2, fresh);
      wait_answer(id, 1000, status, latency);
      if (status != STATUS_DESC)
        fail($sformatf("doorbell rung while disabled: the packet got status %0d", status));
      wait_cycles(50);
    end
    drain(8000);
    check_statistics();
  endtask

  // ------------------------------------------------------------------
  // Resets at their minimum lengths, alone and together

  // Core reset at an offset after an ENABLE write; the write's transfer is under way or done
  task automatic core_reset_at(int unsigned offset);
    logic [31:0] value;
    model.enable_write(cycle);
    apb.write(REGISTER_CTRL, 32'h1);
    wait_cycles(offset);
    doorbell_mode = DOORBELL_NONE;
    doorbell_fifo.delete();
    core_reset_asserted = 1'b1;
    wait_cycles(1);
    if (!doorbell_valid)
      ring_doorbell(active_queues[random.below(active_queues.size())], 16'd2);
    wait_cycles(15);
    core_reset_asserted = 1'b0;
    wait_core_ready(400);

    // The dropped transfer never enables the core
    apb.read(REGISTER_STATUS, value);
    if (!value[STATUS_CORE_RESET] || value[STATUS_ENABLED])
      fail($sformatf("STATUS %08h after a core reset %0d cycles after an ENABLE write", value, offset));
    apb.write(REGISTER_STATUS, 32'h1);
  endtask

  // Enable after a core reset and let traffic build up again
  task automatic restart_after_core_reset(int unsigned traffic);
    wait_core_ready(400);
    enable_block();
    resync_driver();
    doorbell_mode = DOORBELL_RANDOM;
    wait_cycles(traffic);
  endtask

  task automatic run_reset_sweep();
    watchdog_cycles = 40000;
    start_block(4, 2, 2, 16, 0);
    host_keeps_reads = 1'b0;
    host.latency_min = 5;
    host.latency_max = 100;
    choose_queues(0, 4, 8'hFF);
    request_percent[0] = 40;
    request_percent[1] = 40;
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_RANDOM;
    wait_cycles(300);

    // Core reset alone, at offsets across an ENABLE transfer; traffic builds up before every fourth
    phase("core reset of 16 cycles at offsets 0 to 88 after an ENABLE write");
    for (int offset = 0; offset <= 88; offset += 8) begin
      core_reset_at(offset);
      if (offset == 40)
        restart_after_core_reset(150);
    end
    restart_after_core_reset(200);

    // Both together at their minimum lengths
    phase("both resets at their minimum lengths at offsets 0, 2 and 4 into a configuration write");
    for (int offset = 0; offset < 6; offset += 2) begin
      apb_reset_at(offset, 1'b1, offset % 2 == 0);
      wait_core_ready(400);
      configure(4, 2, 2, 16, 0);
      restart_after_core_reset(100);
    end
    drain(6000);
    check_statistics();

    // Traffic again, then a scan shift and both resets
    phase("traffic before a scan shift");
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_RANDOM;
    wait_cycles(200);
    shift_and_restart(100, 4, 2, 2, 16, 0, 200);
  endtask

  // ------------------------------------------------------------------
  // Scan shift in traffic, then both resets

  // Hold the responses and completions for a while, so that the shift finds responses queued and reads in flight,
  // then stop every agent
  task automatic stop_for_shift();
    response_mode[0] = READY_HELD;
    response_mode[1] = READY_HELD;
    host.hold_beats = 1'b1;
    wait_cycles(40);
    request_mode = GENERATE_NONE;
    doorbell_mode = DOORBELL_NONE;
    clear_agents();
    wait_cycles(8);
    phase($sformatf("traffic stopped with %0d reads in flight, %0d requests unanswered, rsp0_valid %b, rsp1_valid %b",
                    host.open_reads, model.outstanding_requests(), rsp0_valid, rsp1_valid));
    if (host.open_reads == 0)
      fail("no read in flight when the shift starts");
    if (rsp0_valid !== 1'b1 && rsp1_valid !== 1'b1)
      fail("no response queued when the shift starts");
  endtask

  // Shift random bits through every chain at 100 MHz. The partners drop what they offer and the host forgets its
  // reads, because the shift loses every transfer under way.
  task automatic scan_shift(int unsigned cycles);
    real functional_period;
    longint target;
    functional_period = period_ns;
    host.core_reset(1'b0);
    for (int p = 0; p < 2; p++)
      request_valid[p] = 1'b0;
    doorbell_valid = 1'b0;
    period_ns = 10.0;
    target = shift_edges + cycles;
    shifting = 1'b1;
    phase($sformatf("scan shift of %0d cycles at 10 ns with random scan_in", cycles));
    wait (shift_edges == target);

    // Leave shift straight into the core reset, so that no functional edge sees chain data
    shifting = 1'b0;
    core_reset_asserted = 1'b1;
    period_ns = functional_period;
  endtask

  // Bring the block up as software does after a reset of both domains
  task automatic bring_up_after_reset(int unsigned log2, int unsigned slow, int unsigned fast, int unsigned gap,
                                      int unsigned timeout);
    logic [31:0] status;
    longint started;
    int unsigned ids [$];
    bit [1:0] answer;
    longint latency;

    // Wait for CORE_READY, then clear CORE_RESET
    started = cycle;
    status = 32'h0;
    while (!status[STATUS_CORE_READY] && cycle - started < 2 * cycles_per_us + 400)
      apb.read(REGISTER_STATUS, status);
    if (!status[STATUS_CORE_READY])
      fail($sformatf("STATUS.CORE_READY still 0 %0d cycles after the resets", cycle - started));
    apb.write(REGISTER_STATUS, 32'h1);
    apb.read(REGISTER_STATUS, status);
    if (status[STATUS_CORE_RESET] || status[STATUS_ENABLED] || !status[STATUS_CORE_READY] || status[31:4] != 0)
      fail($sformatf("STATUS %08h after CORE_RESET was cleared", status));
    apb.expect_value(REGISTER_PREDICT, RESET_PREDICT, "PREDICT after both resets");
    check_register_defaults(1'b1);
    phase($sformatf("core ready, STATUS %08h, registers at their reset values", status));

    // Check that a packet is answered NO_DESC_OFF before ENABLE
    for (int p = 0; p < 2; p++)
      ids.push_back(send_request(p, active_queues[random.below(active_queues.size())]));
    foreach (ids[i]) begin
      wait_answer(ids[i], 400, answer, latency);
      if (answer != STATUS_NO_DESC_OFF)
        fail($sformatf("packet on pr%0d before ENABLE answered with status %0d", i, answer));
    end

    // Configure, enable and post descriptors on every ring from index 0
    configure(log2, slow, fast, gap, timeout);
    enable_block();
    foreach (active_queues[i])
      ring_doorbell(active_queues[i], topup_value(active_queues[i], 1'b1));
  endtask

  // Stop the traffic, shift, reset both domains at once, and check traffic end to end after the bring-up
  task automatic shift_and_restart(int unsigned cycles, int unsigned log2, int unsigned slow, int unsigned fast,
                                   int unsigned gap, int unsigned timeout, int unsigned traffic);
    host_keeps_reads = 1'b0;
    stop_for_shift();
    scan_shift(cycles);

    // Hold rst_n for 20 cycles and apb_presetn for 5 from the end of the shift
    phase("rst_n low for 20 cycles and apb_presetn for 5");
    model.apb_reset(cycle);
    fork
      apb.reset(5);
      begin
        wait_cycles(20);
        core_reset_asserted = 1'b0;
      end
    join
    host.hold_beats = 1'b0;
    response_mode[0] = READY_ALWAYS;
    response_mode[1] = READY_ALWAYS;
    bring_up_after_reset(log2, slow, fast, gap, timeout);

    // Traffic after the shift
    phase($sformatf("traffic for %0d cycles after the shift", traffic));
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_RANDOM;
    wait_cycles(traffic);
    drain(6000);
    check_statistics();
  endtask

  task automatic run_scan_shift();
    watchdog_cycles = 20000;
    start_block(4, 2, 2, 16, 2);
    host.latency_min = 20;
    host.latency_max = 200;
    choose_spread_queues(7, 8);
    request_percent[0] = 60;
    request_percent[1] = 60;
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_RANDOM;
    phase("traffic on both ports");
    wait_cycles(3000);
    shift_and_restart(100, 4, 2, 2, 16, 2, 1500);
  endtask

  // ------------------------------------------------------------------
  // Macro models on their own

  function automatic logic [255:0] pattern(int unsigned kind, int unsigned row);
    return {scramble({32'(kind), 32'(row)}), scramble({32'(kind), 32'(row)} ^ 64'h1),
            scramble({32'(kind), 32'(row)} ^ 64'h2), scramble({32'(kind), 32'(row)} ^ 64'h3)};
  endfunction

  function automatic logic [63:0] word(int unsigned kind, int unsigned row);
    return scramble({32'(kind), 32'(row)} ^ 64'h3);
  endfunction

  task automatic check_single_port(string name, int unsigned rows, int unsigned width, int unsigned kind);
    logic [255:0] expected;
    logic [255:0] data;

    // Write, overwrite with the complement, and read back
    for (int pass = 0; pass < 2; pass++)
      for (int row = 0; row < rows; row++) begin
        @(negedge clk);
        expected = pass == 0 ? pattern(kind, row) : ~pattern(kind, row);
        if (kind == 0) begin
          cache_macro_enable = 1'b1;
          cache_macro_write = 1'b1;
          cache_macro_address = 8'(row);
          cache_macro_write_data = expected[127:0];
        end
        else begin
          reorder_macro_enable = 1'b1;
          reorder_macro_write = 1'b1;
          reorder_macro_address = 6'(row);
          reorder_macro_write_data = expected;
        end
      end
    for (int row = 0; row <= rows; row++) begin
      @(negedge clk);
      if (row > 0) begin
        #(period_ns / 8.0);
        expected = ~pattern(kind, row - 1);
        data = (kind == 0) ? {128'h0, cache_macro_read_data} : reorder_macro_read_data;
        if (kind == 0)
          expected[255:128] = 128'h0;
        if (data !== expected)
          fail($sformatf("%s row %0d reads %h, written %h", name, row - 1, data, expected));
      end
      if (row < rows) begin
        cache_macro_write = 1'b0;
        reorder_macro_write = 1'b0;
        if (kind == 0)
          cache_macro_address = 8'(row);
        else
          reorder_macro_address = 6'(row);
      end
    end

    // Read data holds while the macro is idle
    @(negedge clk);
    cache_macro_enable = 1'b0;
    reorder_macro_enable = 1'b0;
    repeat (3)
      @(negedge clk);
    data = (kind == 0) ? {128'h0, cache_macro_read_data} : reorder_macro_read_data;
    expected = ~pattern(kind, rows - 1);
    if (kind == 0)
      expected[255:128] = 128'h0;
    if (data !== expected)
      fail($sformatf("%s read data changed while idle", name));
    phase($sformatf("%s: %0d rows written, overwritten and read", name, rows));
  endtask

  task automatic check_register_file();
    logic [63:0] expected;
    logic [63:0] mask;

    // Write, overwrite with the complement
    for (int pass = 0; pass < 2; pass++)
      for (int row = 0; row < 128; row++) begin
        @(negedge clk);
        regfile_write_enable = 1'b1;
        regfile_write_address = 7'(row);
        regfile_write_data = pass == 0 ? word(2, row) : ~word(2, row);
        regfile_write_mask = {64{1'b1}};
      end

    // Bit-masked writes to the even rows
    for (int row = 0; row < 128; row += 2) begin
      @(negedge clk);
      regfile_write_address = 7'(row);
      regfile_write_data = word(3, row);
      regfile_write_mask = word(4, row);
    end
    @(negedge clk);
    regfile_write_enable = 1'b0;

    // Read every row while writing another
    for (int row = 0; row <= 128; row++) begin
      @(negedge clk);
      if (row > 0) begin
        #(period_ns / 8.0);
        expected = ~word(2, row - 1);
        if ((row - 1) % 2 == 0) begin
          mask = word(4, row - 1);
          expected = (expected & ~mask) | (word(3, row - 1) & mask);
        end
        if (regfile_read_data !== expected)
          fail($sformatf("register file row %0d reads %h, expected %h", row - 1, regfile_read_data, expected));
      end
      regfile_read_enable = row < 128;
      regfile_read_address = 7'(row);
      regfile_write_enable = row < 128;
      regfile_write_address = 7'((row + 64) % 128);
      regfile_write_data = ~word(2, (row + 64) % 128);
      regfile_write_mask = (((row + 64) % 128) % 2 == 0) ? word(4, (row + 64) % 128) : {64{1'b1}};
      if (((row + 64) % 128) % 2 == 0)
        regfile_write_data = word(3, (row + 64) % 128);
    end

    // Read data holds without a read
    @(negedge clk);
    regfile_read_enable = 1'b0;
    regfile_write_enable = 1'b0;
    expected = regfile_read_data;
    repeat (3)
      @(negedge clk);
    if (regfile_read_data !== expected)
      fail("register file read data changed without a read");

    // Read and write of one row at the same edge
    @(negedge clk);
    regfile_read_enable = 1'b1;
    regfile_read_address = 7'd5;
    regfile_write_enable = 1'b1;
    regfile_write_address = 7'd5;
    regfile_write_data = 64'h0123_4567_89AB_CDEF;
    regfile_write_mask = {64{1'b1}};
    @(negedge clk);
    regfile_read_enable = 1'b0;
    regfile_write_enable = 1'b0;
    #(period_ns / 8.0);
    if (four_state) begin
      if (!$isunknown(regfile_read_data))
        fail($sformatf("register file read of the row written at the same edge gives %h, not X", regfile_read_data));
    end
    else
      phase("same-edge read and write: X is not visible in a two-state simulator, not checked");
    @(negedge clk);
    regfile_read_enable = 1'b1;
    @(negedge clk);
    regfile_read_enable = 1'b0;
    #(period_ns / 8.0);
    if (regfile_read_data !== 64'h0123_4567_89AB_CDEF)
      fail($sformatf("register file row 5 reads %h after the same-edge write", regfile_read_data));
    phase("fakeregfile_128x64: 128 rows written, overwritten, masked and read");
  endtask

  task automatic run_macro_models();
    watchdog_cycles = 10000;
    power_up();
    check_single_port("fakeram_256x128", 256, 128, 0);
    check_single_port("fakeram7_64x256", 64, 256, 1);
    check_register_file();
  endtask

  // ------------------------------------------------------------------
  // Mixed random traffic

  task automatic random_register_access();
    logic [31:0] value;
    int unsigned choice;
    choice = random.below(11);
    case (choice)
      0, 1, 2: check_statistics_in_traffic("in traffic");
      3: begin
        value = random_predict();
        apb.write(REGISTER_PREDICT, value);
        apb.expect_value(REGISTER_PREDICT, value, "PREDICT");
      end
      4: begin
        value = 32'(random.range(1, 3));
        apb.write(REGISTER_PARK_TIMEOUT, value);
        model.set_timeout(value);
        apb.expect_value(REGISTER_PARK_TIMEOUT, value, "PARK_TIMEOUT");
      end
      5: begin
        apb.read(12'h01C, value, 1'b1);
        apb.write(12'h040 + 12'(4 * random.below(16)), random.next(), 1'b1);
        apb.read(12'hFFC, value, 1'b1);
      end
      6: begin
        apb.write(REGISTER_RING_LOG2, random.chance(50) ? 32'd1 : 32'd17, 1'b1);
        apb.expect_value(REGISTER_RING_LOG2, 32'(model.ring_log2), "RING_LOG2 after an out-of-range write");
      end
      7: begin
        apb.read(REGISTER_PREDICT, value);
        apb.write(REGISTER_PREDICT, value | 32'h0000_0003, 1'b1);
        apb.write(REGISTER_PREDICT, value | 32'h0000_0300, 1'b1);
        apb.expect_value(REGISTER_PREDICT, value, "PREDICT after an out-of-range write");
      end
      8: begin
        apb.read(REGISTER_STATUS, value);
        if (!value[STATUS_ENABLED] || !value[STATUS_CORE_READY] || value[31:4] != 0)
          fail($sformatf("STATUS %08h while enabled", value));
        apb.expect_value(REGISTER_RING_BASE_LO, ring_base[31:0], "RING_BASE_LO");
        apb.expect_value(REGISTER_RING_BASE_HI, ring_base[63:32], "RING_BASE_HI");
      end
      9: begin
        apb.write(REGISTER_STAT_DESC, 32'hFFFF_0000);
        apb.write(REGISTER_TAGS_OUT, 32'h1FF);
        check_statistic_in_traffic(0);
        check_statistic_in_traffic(6);
      end
      default: apb.expect_value(REGISTER_CTRL, 32'h1, "CTRL");
    endcase
  endtask

  task automatic run_random();
    longint stop;
    watchdog_cycles = 40000;
    start_block(5, random.below(3), random.below(3), random.range(4, 64), 2);
    host.latency_min = 1;
    host.latency_max = 200;
    host.interleave = 6;
    host.fetch_ready_percent = 70;
    host.beat_valid_percent = 80;
    host.bogus_percent = 1;
    choose_spread_queues(3, 8);
    same_queue_percent = 20;
    request_percent[0] = 50;
    request_percent[1] = 50;
    response_mode[0] = READY_RANDOM;
    response_mode[1] = READY_RANDOM;
    response_percent[0] = 70;
    response_percent[1] = 70;
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_RANDOM;

    // Traffic with register accesses
    phase("mixed traffic with register accesses");
    stop = cycle + 1200;
    while (cycle < stop) begin
      random_register_access();
      wait_cycles(random.range(0, 100));
    end

    // Requests and doorbells for queues beyond the last are dropped without an answer
    phase("requests and doorbells beyond the last queue");
    for (int i = 0; i < 4; i++) begin
      void'(send_request(i % 2, QUEUES + random.below(4096 - QUEUES)));
      ring_doorbell(QUEUES + random.below(4096 - QUEUES), 16'd3);
    end
    wait_cycles(100);

    // Disable in traffic, then enable
    phase("disable in traffic");
    disable_block();
    wait_cycles(cycles_per_us + 200);
    enable_block();
    stop = cycle + 800;
    while (cycle < stop) begin
      random_register_access();
      wait_cycles(random.range(0, 100));
    end
    drain(8000);
    check_statistics();
  endtask
