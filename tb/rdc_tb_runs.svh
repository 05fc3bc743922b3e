// Testbench runs

  // Queues of some slices, local numbers from first upward
  function automatic void choose_queues(int unsigned first_local, int unsigned per_slice, int unsigned slice_mask);
    active_queues.delete();
    for (int l = 0; l < per_slice; l++)
      for (int s = 0; s < SLICES; s++)
        if (slice_mask[s])
          active_queues.push_back(queue_of(s, first_local + l));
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
    wait_cycles(1000);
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
    start_block(4, 2, 2, 16, 0);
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
        wait_cycles(40);
      end
    $display("FIGURE hit_latency_cycles %0d", largest_hit_latency);
    if (largest_hit_latency > 11)
      fail($sformatf("hit latency %0d cycles, the specification allows 11", largest_hit_latency));
    drain(2000);
    check_statistics();
  endtask

  // ------------------------------------------------------------------
  // Line eviction with every line of a slice owned

  task automatic run_line_eviction();
    int unsigned owners [$];
    int unsigned newcomer;
    int unsigned refetches;
    int unsigned offset;
    watchdog_cycles = 40000;
    start_block(4, 2, 2, 16, 0);
    model.strict_fetch_order = 1'b0;
    host.latency_min = 10;
    host.latency_max = 80;
    for (int l = 0; l < LINES; l++)
      owners.push_back(queue_of(0, l));

    // Own all 256 lines of slice 0
    phase("own every line of slice 0");
    foreach (owners[i])
      ring_doorbell(owners[i], 16'd8);
    wait_fetched(owners, 16'd4, 8000);

    // One lookup each leaves every owner at index 1 with three cached
    phase("leave every owner at an odd index");
    foreach (owners[i])
      void'(send_request(i % 2, owners[i]));
    drain(4000);

    // Newcomers take lines; the owners are looked up from the cycle after each newcomer's fetch
    for (int e = 0; e < 4; e++) begin
      newcomer = queue_of(0, LINES + e);
      refetches = model.total_refetches;
      watched_fetch_queue = newcomer;
      watched_fetch_cycle = -1;
      ring_doorbell(newcomer, 16'd8);
      while (watched_fetch_cycle < 0)
        @(posedge clk);
      phase($sformatf("queue %0d took a line; looking up all owners", newcomer));
      offset = random.below(LINES);
      for (int i = 0; i < LINES; i++)
        void'(send_request(i % 2, owners[(offset + i) % LINES]));
      drain(6000);
      phase($sformatf("%0d owners fetched again from their consumer index", model.total_refetches - refetches));
      if (e == 0 && model.total_refetches == refetches)
        fail("no owner lost its line to the newcomer");
    end
    watched_fetch_queue = -1;
    check_statistics();
  endtask

  // ------------------------------------------------------------------
  // Credit loops at the slice boundary

  task automatic run_credits();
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
    wait_cycles(3000);
    phase($sformatf("at most %0d reads outstanding on one slice", model.peak_slice_reads));
    drain(6000);
    response_mode[0] = READY_ALWAYS;
    response_mode[1] = READY_ALWAYS;
    check_statistics();
  endtask

  // ------------------------------------------------------------------
  // Fetch-tag pool

  task automatic hold_all_tags(int unsigned first_local);
    int unsigned waited;
    choose_queues(first_local, TAGS / SLICES, 8'hFF);
    host.hold_beats = 1'b1;
    foreach (active_queues[i])
      ring_doorbell(active_queues[i], driver_producer[active_queues[i]] + 16'd1);
    waited = 0;
    while (host.open_reads < TAGS && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (host.open_tags() != TAGS)
      fail($sformatf("%0d tags outstanding with every completion held, the pool has %0d", host.open_tags(), TAGS));
    phase($sformatf("%0d reads outstanding on %0d tags", host.open_reads, host.open_tags()));
  endtask

  task automatic run_tag_pool();
    int unsigned base_fetches;
    int unsigned waited;
    watchdog_cycles = 60000;
    start_block(4, 2, 2, 16, 0);
    host.latency_min = 1;
    host.latency_max = 200;
    host.interleave = 8;

    // Every tag at once
    phase("one-descriptor reads on 256 queues with completions held");
    hold_all_tags(0);
    wait_cycles(2 * cycles_per_us + 100);
    apb.expect_value(REGISTER_TAGS_OUT, TAGS, "TAGS_OUT");
    host.release_all(cycle);
    wait_fetched(active_queues, 16'd1, 4000);

    // Mixed reads, out of order, with beats on tags that are not outstanding
    phase("mixed reads, one to four descriptors, out of order");
    base_fetches = model.total_fetches;
    host.fetch_ready_percent = 80;
    request_percent[0] = 50;
    request_percent[1] = 50;
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_RANDOM;
    waited = 0;
    while (model.total_fetches - base_fetches < 600 && waited < 12000) begin
      wait_cycles(100);
      waited += 100;
    end
    phase($sformatf("%0d reads, %0d part-filled beats", model.total_fetches - base_fetches, host.part_filled_beats));
    if (model.total_fetches - base_fetches < 300)
      fail($sformatf("only %0d reads in the mixed phase", model.total_fetches - base_fetches));
    drain(6000);
    host.fetch_ready_percent = 100;
    check_statistics();

    // Beats on free tags while no tag can be granted
    phase("beats on free tags while the block is disabled");
    disable_block();
    wait_cycles(cycles_per_us + 10);
    host.bogus_percent = 30;
    wait_cycles(300);
    host.bogus_percent = 0;
    phase($sformatf("%0d beats on free tags", host.bogus_beats));
    if (host.bogus_beats == 0)
      fail("no beat on a free tag was sent");
    enable_block();
    check_statistics();

    // The pool is whole again
    phase("every tag again on fresh queues");
    host.clear_tag_seen();
    hold_all_tags(32);
    host.release_all(cycle);
    wait_fetched(active_queues, 16'd1, 4000);
    drain(4000);
    check_statistics();
  endtask

  // ------------------------------------------------------------------
  // Parking

  task automatic run_parking();
    int unsigned queue;
    int unsigned ids [$];
    int unsigned id;
    int unsigned full_queues [$];
    int unsigned full_count;
    int unsigned waiting;
    longint first_accept;
    longint last_accept;
    bit [1:0] status;
    longint latency;
    watchdog_cycles = 40000;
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
    wait_cycles(500);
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

    // Time-out of a lone parked packet, then a doorbell and a hit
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
    apb.write(REGISTER_PARK_TIMEOUT, 32'd0);
    model.set_timeout(0);
    drain(2000);
    wait_cycles(cycles_per_us + 64);
    model.quiet_point();

    // Parking table full
    phase("130 packets to ten empty rings of slice 1");
    ids.delete();
    for (int q = 0; q < 10; q++)
      full_queues.push_back(queue_of(1, 10 + q));
    for (int i = 0; i < 130; i++)
      ids.push_back(send_request(i % 2, full_queues[i / 13]));
    wait_cycles(1500);
    full_count = 0;
    waiting = 0;
    foreach (ids[i]) begin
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
    phase($sformatf("%0d answered NO_DESC_FULL, %0d parked", full_count, waiting));
    if (full_count != 2 || waiting != PARKING_ENTRIES)
      fail($sformatf("%0d NO_DESC_FULL and %0d parked, expected 2 and %0d", full_count, waiting, PARKING_ENTRIES));
    foreach (full_queues[i])
      ring_doorbell(full_queues[i], 16'd14);
    drain(6000);
    foreach (ids[i])
      if (answer_cycle.exists(ids[i]) && answer_status[ids[i]] == STATUS_NO_DESC_TIME)
        fail("parked packet timed out with PARK_TIMEOUT 0");
    check_statistics();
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
    choose_queues(0, 8, 8'hFF);
    request_percent[0] = 60;
    request_percent[1] = 60;
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_RANDOM;
    phase("random traffic");
    wait_cycles(1500);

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
    wait_cycles(60);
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
    wait_cycles(2 * cycles_per_us + 200);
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
    model.set_predict(2, 2);
    enable_block();
    resync_driver();
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_RANDOM;
    wait_cycles(1500);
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
    predict_write_end = $realtime;
    predict_write_done = 1'b1;
  endtask

  function automatic logic [31:0] random_predict();
    return {8'h0, 8'(random.range(4, 40)), 6'h0, 2'(random.below(3)), 6'h0, 2'(random.below(3))};
  endfunction

  // Reset the APB side at an offset into a PREDICT write; returns when the registers can be read again
  task automatic apb_reset_at(int unsigned offset, bit with_core);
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
    if (predict_write_end > reset_start) begin
      apb.expect_value(REGISTER_PREDICT, predict_written, "PREDICT written across the APB reset");
      model.set_predict(predict_written[1:0], predict_written[9:8]);
    end
    else
      apb.expect_value(REGISTER_PREDICT, RESET_PREDICT, "PREDICT after the APB reset");
    check_register_defaults(1'b1);
  endtask

  task automatic run_apb_reset();
    int unsigned fresh;
    int unsigned id;
    bit [1:0] status;
    longint latency;
    watchdog_cycles = 60000;
    start_block(4, 2, 2, 16, 2);
    drain_kicks = 1'b1;
    host.latency_min = 10;
    host.latency_max = 200;
    choose_queues(0, 4, 8'hFF);
    request_percent[0] = 40;
    request_percent[1] = 40;
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_RANDOM;
    wait_cycles(600);
    for (int offset = 0; offset < 10; offset++) begin
      phase($sformatf("APB reset %0d APB cycles into a configuration write", offset));
      apb_reset_at(offset, 1'b0);
      expect_disabled("after the APB reset");
      wait_cycles(cycles_per_us);

      // A doorbell rung while disabled is served after ENABLE
      fresh = queue_of(offset % SLICES, 100 + offset);
      ring_doorbell(fresh, 16'd2);
      wait_cycles(50);
      configure(4, 2, 2, 16, 2);
      enable_block();
      id = send_request(offset % 2, fresh);
      wait_answer(id, 1000, status, latency);
      if (status != STATUS_DESC)
        fail($sformatf("doorbell rung while disabled: the packet got status %0d", status));
      wait_cycles(300);
    end
    drain(8000);
    check_statistics();
  endtask

  // ------------------------------------------------------------------
  // Resets at their minimum lengths, alone and together

  task automatic core_reset_at(int unsigned offset);
    predict_written = random_predict();
    write_predict(predict_written);
    model.set_predict(predict_written[1:0], predict_written[9:8]);
    wait_cycles(offset);
    doorbell_mode = DOORBELL_NONE;
    doorbell_fifo.delete();
    core_reset_asserted = 1'b1;
    wait_cycles(1);
    if (!doorbell_valid)
      ring_doorbell(active_queues[random.below(active_queues.size())], 16'd2);
    wait_cycles(15);
    core_reset_asserted = 1'b0;
  endtask

  task automatic restart_after_core_reset();
    wait_core_ready(400);
    enable_block();
    resync_driver();
    doorbell_mode = DOORBELL_RANDOM;
    wait_cycles(150);
  endtask

  task automatic run_reset_sweep();
    watchdog_cycles = 120000;
    start_block(4, 2, 2, 16, 0);
    drain_kicks = 1'b1;
    host_keeps_reads = 1'b0;
    host.latency_min = 5;
    host.latency_max = 100;
    choose_queues(0, 4, 8'hFF);
    request_percent[0] = 40;
    request_percent[1] = 40;
    request_mode = GENERATE_RANDOM;
    doorbell_mode = DOORBELL_RANDOM;
    wait_cycles(400);

    // Core reset alone, at each core cycle after a configuration write
    phase("core reset of 16 cycles at offsets 0 to 47 after a configuration write");
    for (int offset = 0; offset < 48; offset++) begin
      core_reset_at(offset);
      restart_after_core_reset();
    end

    // APB reset alone
    phase("APB reset of 4 cycles at offsets 0 to 7 into a configuration write");
    for (int offset = 0; offset < 8; offset++) begin
      apb_reset_at(offset, 1'b0);
      expect_disabled("after the APB reset");
      configure(4, 2, 2, 16, 0);
      enable_block();
      wait_cycles(150);
    end

    // Both together
    phase("both resets at their minimum lengths at offsets 0 to 7 into a configuration write");
    for (int offset = 0; offset < 8; offset++) begin
      apb_reset_at(offset, 1'b1);
      wait_core_ready(400);
      configure(4, 2, 2, 16, 0);
      restart_after_core_reset();
    end
    drain(6000);
    check_statistics();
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
    choice = random.below(10);
    case (choice)
      0: check_statistic_in_traffic(REGISTER_STAT_DESC, "STAT_DESC");
      1: check_statistic_in_traffic(REGISTER_STAT_FETCH, "STAT_FETCH");
      2: check_statistic_in_traffic(REGISTER_STAT_BEAT, "STAT_BEAT");
      3: begin
        value = random_predict();
        apb.write(REGISTER_PREDICT, value);
        model.set_predict(value[1:0], value[9:8]);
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
        apb.expect_value(REGISTER_RING_BASE_LO, RING_BASE[31:0], "RING_BASE_LO");
        apb.expect_value(REGISTER_RING_BASE_HI, RING_BASE[63:32], "RING_BASE_HI");
      end
      default: apb.expect_value(REGISTER_CTRL, 32'h1, "CTRL");
    endcase
  endtask

  task automatic run_random();
    longint stop;
    watchdog_cycles = 40000;
    start_block(5, random.below(3), random.below(3), random.range(4, 64), 2);
    drain_kicks = 1'b1;
    host.latency_min = 1;
    host.latency_max = 200;
    host.interleave = 6;
    host.fetch_ready_percent = 70;
    host.beat_valid_percent = 80;
    host.bogus_percent = 5;
    choose_queues(0, 8, 8'hFF);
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
    stop = cycle + 5000;
    while (cycle < stop) begin
      random_register_access();
      wait_cycles(random.range(0, 100));
    end

    // Disable in traffic, then enable
    phase("disable in traffic");
    disable_block();
    wait_cycles(cycles_per_us + 500);
    enable_block();
    stop = cycle + 3000;
    while (cycle < stop) begin
      random_register_access();
      wait_cycles(random.range(0, 100));
    end
    drain(8000);
    check_statistics();
  endtask
