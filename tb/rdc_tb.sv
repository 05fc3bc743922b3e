// Prefetch cache testbench

module rdc_tb;
  import rdc_tb_pkg::*;

  // Clocks
  real period_ns = 0.952;
  real apb_period_ns = 10.0;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  // Core ports
  logic rst_n = 1'b0;
  logic db_valid = 1'b0;
  wire db_ready;
  logic [47:0] db_data = 48'h0;
  wire fr_valid;
  logic fr_ready = 1'b0;
  wire [95:0] fr_data;
  logic cpl_valid = 1'b0;
  wire cpl_ready;
  logic [7:0] cpl_tag = 8'h0;
  logic [255:0] cpl_data = 256'h0;
  logic pr0_valid = 1'b0;
  wire pr0_ready;
  logic [63:0] pr0_data = 64'h0;
  logic pr1_valid = 1'b0;
  wire pr1_ready;
  logic [63:0] pr1_data = 64'h0;
  wire rsp0_valid;
  logic rsp0_ready = 1'b0;
  wire [191:0] rsp0_data;
  wire rsp1_valid;
  logic rsp1_ready = 1'b0;
  wire [191:0] rsp1_data;

  // APB and scan ports
  wire apb_presetn;
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  rdc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .db_valid    (db_valid),
    .db_ready    (db_ready),
    .db_data     (db_data),
    .fr_valid    (fr_valid),
    .fr_ready    (fr_ready),
    .fr_data     (fr_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_tag     (cpl_tag),
    .cpl_data    (cpl_data),
    .pr0_valid   (pr0_valid),
    .pr0_ready   (pr0_ready),
    .pr0_data    (pr0_data),
    .pr1_valid   (pr1_valid),
    .pr1_ready   (pr1_ready),
    .pr1_data    (pr1_data),
    .rsp0_valid  (rsp0_valid),
    .rsp0_ready  (rsp0_ready),
    .rsp0_data   (rsp0_data),
    .rsp1_valid  (rsp1_valid),
    .rsp1_ready  (rsp1_ready),
    .rsp1_data   (rsp1_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  rdc_apb_master apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Macro models on their own
  logic cache_macro_enable = 1'b0;
  logic cache_macro_write = 1'b0;
  logic [7:0] cache_macro_address = 8'h0;
  logic [127:0] cache_macro_write_data = 128'h0;
  wire [127:0] cache_macro_read_data;
  logic reorder_macro_enable = 1'b0;
  logic reorder_macro_write = 1'b0;
  logic [5:0] reorder_macro_address = 6'h0;
  logic [255:0] reorder_macro_write_data = 256'h0;
  wire [255:0] reorder_macro_read_data;
  logic regfile_read_enable = 1'b0;
  logic [6:0] regfile_read_address = 7'h0;
  wire [63:0] regfile_read_data;
  logic regfile_write_enable = 1'b0;
  logic [6:0] regfile_write_address = 7'h0;
  logic [63:0] regfile_write_data = 64'h0;
  logic [63:0] regfile_write_mask = 64'h0;

  fakeram_256x128 cache_macro (
    .clk     (clk),
    .ce_in   (cache_macro_enable),
    .we_in   (cache_macro_write),
    .addr_in (cache_macro_address),
    .wd_in   (cache_macro_write_data),
    .rd_out  (cache_macro_read_data)
  );

  fakeram7_64x256 reorder_macro (
    .clk     (clk),
    .ce_in   (reorder_macro_enable),
    .we_in   (reorder_macro_write),
    .addr_in (reorder_macro_address),
    .wd_in   (reorder_macro_write_data),
    .rd_out  (reorder_macro_read_data)
  );

  fakeregfile_128x64 regfile_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (regfile_read_enable),
    .raddr_in  (regfile_read_address),
    .rdata_out (regfile_read_data),
    .wen_in    (regfile_write_enable),
    .waddr_in  (regfile_write_address),
    .wdata_in  (regfile_write_data),
    .wmask_in  (regfile_write_mask)
  );

  // Run state
  string test_name = "";
  int unsigned seed = 1;
  longint cycles_per_us = 1051;
  bit trace = 1'b0;
  longint cycle = 0;
  random_source random;
  reference_model model;
  host_model host;
  bit four_state = 1'b0;

  // Request agents
  localparam int GENERATE_NONE = 0;
  localparam int GENERATE_WORKLOAD = 1;
  localparam int GENERATE_RANDOM = 2;
  localparam int GENERATE_LIST = 3;
  typedef struct {
    int unsigned queue;
    int unsigned id;
  } request_entry;
  request_entry request_fifo [2][$];
  bit request_valid [2];
  bit request_taken [2];
  logic [63:0] request_data [2];
  int unsigned request_id_now [2];
  int unsigned request_percent [2];
  int request_mode = GENERATE_NONE;
  int unsigned next_request_id = 32'h1000_0000;
  int unsigned workload_sequence [2];
  int unsigned workload_locals = 16;
  int unsigned list_position [2];
  int unsigned port_queues [2][$];
  int unsigned active_queues [$];
  int unsigned same_queue_percent = 0;
  int unsigned last_random_queue = 0;
  longint accepted_requests [2];

  // Doorbell agent
  localparam int DOORBELL_NONE = 0;
  localparam int DOORBELL_TOPUP = 1;
  localparam int DOORBELL_RANDOM = 2;
  typedef struct {
    int unsigned queue;
    logic [15:0] producer;
  } doorbell_entry;
  doorbell_entry doorbell_fifo [$];
  bit doorbell_valid = 1'b0;
  bit doorbell_taken = 1'b0;
  logic [47:0] doorbell_data = 48'h0;
  int unsigned doorbell_percent = 100;
  int doorbell_mode = DOORBELL_NONE;
  bit pair_posting = 1'b0;
  int unsigned topup_low = 8;
  int unsigned topup_position = 0;
  logic [15:0] driver_producer [QUEUES];

  // Response ready
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_HELD = 3;
  int response_mode [2];
  int unsigned response_percent [2];
  bit response_ready [2];

  // Answers seen, for directed cases
  bit [1:0] answer_status [int unsigned];
  longint answer_cycle [int unsigned];
  longint accept_cycle_of [int unsigned];
  int unsigned answer_index [int unsigned];

  // Reset state
  bit core_reset_asserted = 1'b1;
  bit host_keeps_reads = 1'b0;
  int unsigned reset_low_samples = 0;
  bit clearing = 1'b1;
  longint release_cycle = 0;
  longint ready_cycle = 0;
  bit slow_clear_reported = 1'b0;
  bit core_ready = 1'b0;

  // Scan shift state
  bit shifting = 1'b0;
  longint shift_edges = 0;

  // Output stability
  bit previous_fr_valid = 1'b0;
  bit previous_fr_ready = 1'b0;
  logic [95:0] previous_fr_data = 96'h0;
  bit previous_rsp_valid [2];
  bit previous_rsp_ready [2];
  logic [191:0] previous_rsp_data [2];

  // Figures
  longint largest_hit_latency = 0;
  longint last_fetch_cycle = 0;
  longint last_beat_cycle = 0;
  longint watched_fetch_queue = -1;
  longint watched_fetch_cycle = -1;
  bit record_fetches = 1'b0;
  int unsigned fetch_order [$];

  // Plusargs, seed and four-state detection
  initial begin
    logic probe;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cycles_per_us = longint'($ceil(1000.0 / period_ns));
    trace = $test$plusargs("trace");
    probe = 1'bx;
    four_state = $isunknown(probe);
    random = new(64'(seed) ^ 64'h0123_4567_89AB_CDEF ^ {32'h0, test_hash(test_name)});
    model = new(cycles_per_us);
    host = new(model, random);
    ring_base = choose_ring_base();
    for (int p = 0; p < 2; p++) begin
      request_valid[p] = 1'b0;
      request_taken[p] = 1'b0;
      request_data[p] = 64'h0;
      request_id_now[p] = 0;
      request_percent[p] = 100;
      workload_sequence[p] = 0;
      list_position[p] = 0;
      accepted_requests[p] = 0;
      response_mode[p] = READY_ALWAYS;
      response_percent[p] = 100;
      response_ready[p] = 1'b0;
      previous_rsp_valid[p] = 1'b0;
      previous_rsp_ready[p] = 1'b0;
      previous_rsp_data[p] = 192'h0;
    end
    for (int q = 0; q < QUEUES; q++)
      driver_producer[q] = 16'h0;
  end

  function automatic int unsigned test_hash(string name);
    int unsigned value;
    value = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++)
      value = (value ^ 32'(name[i])) * 32'h0100_0193;
    return value;
  endfunction

  // Core clock from the first clock's period
  initial begin
    #(0.3);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock at 100 MHz with a seed-dependent phase
  initial begin
    #(1.0 + 0.001 * real'(seed % 997));
    forever #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
  end

  // Sample at the rising edge, before any register takes its new value, and drive at the falling edge
  initial begin
    forever begin
      @(posedge clk);
      sample_outputs();
      @(negedge clk);
      drive_inputs();
    end
  end

  // Progress
  function automatic void phase(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // ------------------------------------------------------------------
  // Drivers

  function automatic void drive_inputs();
    rst_n = !core_reset_asserted;
    scan_en = shifting;
    if (shifting) begin
      drive_shift();
      return;
    end

    // Packet requests
    for (int p = 0; p < 2; p++) begin
      request_entry entry;
      if (request_valid[p] && request_taken[p])
        request_valid[p] = 1'b0;
      request_taken[p] = 1'b0;
      if (!request_valid[p]) begin
        generate_request(p);
        if (request_fifo[p].size() > 0 && random.chance(request_percent[p])) begin
          entry = request_fifo[p].pop_front();
          request_valid[p] = 1'b1;
          request_id_now[p] = entry.id;
          request_data[p] = {16'(random.next()), entry.id, 4'(random.next()), 12'(entry.queue)};
        end
      end
    end
    pr0_valid = request_valid[0];
    pr0_data = request_data[0];
    pr1_valid = request_valid[1];
    pr1_data = request_data[1];

    // Doorbells
    if (doorbell_valid && doorbell_taken)
      doorbell_valid = 1'b0;
    doorbell_taken = 1'b0;
    generate_doorbells();
    if (!doorbell_valid && doorbell_fifo.size() > 0 && random.chance(doorbell_percent)) begin
      doorbell_entry entry;
      entry = doorbell_fifo.pop_front();
      doorbell_valid = 1'b1;
      doorbell_data = {16'(random.next()), entry.producer, 4'(random.next()), 12'(entry.queue)};
    end
    db_valid = doorbell_valid;
    db_data = doorbell_data;

    // Response readiness
    for (int p = 0; p < 2; p++) begin
      case (response_mode[p])
        READY_RANDOM: response_ready[p] = random.chance(response_percent[p]);
        READY_TOGGLE: response_ready[p] = ((cycle + p) % 2) == 0;
        READY_HELD: response_ready[p] = 1'b0;
        default: response_ready[p] = 1'b1;
      endcase
    end
    rsp0_ready = response_ready[0];
    rsp1_ready = response_ready[1];

    // Host
    host.drive(cycle);
    fr_ready = host.fetch_ready;
    cpl_valid = host.beat_valid;
    cpl_tag = host.beat_tag;
    cpl_data = host.beat_data;
  endfunction

  // Drive random bits on every core input and chain in shift, because the blocks around this one shift as well and
  // their outputs toggle. The shift loses whatever the ports show, so the partners keep no record of it.
  function automatic void drive_shift();
    logic [255:0] noise;
    noise = random.wide();
    db_valid = noise[0];
    pr0_valid = noise[1];
    pr1_valid = noise[2];
    cpl_valid = noise[3];
    fr_ready = noise[4];
    rsp0_ready = noise[5];
    rsp1_ready = noise[6];
    cpl_tag = noise[15:8];
    db_data = noise[63:16];
    pr0_data = noise[127:64];
    pr1_data = noise[191:128];
    cpl_data = random.wide();
    for (int i = 0; i < SCAN_CHAINS; i++)
      scan_in[i] = 1'(random.next());
  endfunction

  // Request generators
  function automatic void generate_request(int p);
    request_entry entry;
    int unsigned slice;
    if (request_fifo[p].size() > 0)
      return;
    case (request_mode)
      GENERATE_WORKLOAD: begin
        slice = (workload_sequence[p] + 4 * p) % SLICES;
        entry.queue = queue_of(slice, p * workload_locals + (workload_sequence[p] / SLICES) % workload_locals);
        workload_sequence[p]++;
      end
      GENERATE_RANDOM: begin
        if (active_queues.size() == 0)
          return;
        if (p == 1 && random.chance(same_queue_percent))
          entry.queue = last_random_queue;
        else
          entry.queue = active_queues[random.below(active_queues.size())];
        if (p == 0)
          last_random_queue = entry.queue;
      end
      GENERATE_LIST: begin
        if (port_queues[p].size() == 0)
          return;
        entry.queue = port_queues[p][list_position[p] % port_queues[p].size()];
        list_position[p]++;
      end
      default: return;
    endcase
    entry.id = next_request_id;
    next_request_id++;
    request_fifo[p].push_back(entry);
  endfunction

  // Producer index that keeps the driver's rule
  function automatic logic [15:0] topup_value(int unsigned queue, bit random_amount);
    logic [15:0] limit;
    logic [15:0] room;
    logic [15:0] value;
    limit = model.consumer[queue] + 16'(model.ring_size() - 1);
    room = limit - driver_producer[queue];
    if (room == 0 || room > 16'(model.ring_size() - 1))
      return driver_producer[queue];
    value = random_amount ? driver_producer[queue] + 16'(random.range(1, room)) : limit;
    if (pair_posting)
      value = value & ~16'h1;
    if (16'(value - driver_producer[queue]) > room)
      return driver_producer[queue];
    return value;
  endfunction

  function automatic void ring_doorbell(int unsigned queue, logic [15:0] producer);
    doorbell_entry entry;
    entry.queue = queue;
    entry.producer = producer;
    if (queue < QUEUES)
      driver_producer[queue] = producer;
    doorbell_fifo.push_back(entry);
  endfunction

  // Doorbell generators
  function automatic void generate_doorbells();
    int unsigned queue;
    logic [15:0] value;
    if (doorbell_mode == DOORBELL_NONE || active_queues.size() == 0 || doorbell_fifo.size() >= 4)
      return;
    for (int look = 0; look < 2; look++) begin
      queue = active_queues[topup_position % active_queues.size()];
      topup_position++;
      if (doorbell_mode == DOORBELL_TOPUP) begin
        if (16'(driver_producer[queue] - model.consumer[queue]) <= topup_low) begin
          value = topup_value(queue, 1'b0);
          if (value != driver_producer[queue])
            ring_doorbell(queue, value);
        end
      end
      else if (random.chance(10)) begin
        value = topup_value(queue, 1'b1);
        if (value != driver_producer[queue])
          ring_doorbell(queue, value);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Monitors

  function automatic void sample_outputs();
    bit transfers;
    cycle++;
    current_cycle = cycle;

    // Judge nothing in shift, where the registers hold chain data and what the ports show is lost
    if (scan_en !== 1'b0) begin
      shift_edges++;
      if (trace)
        $display("[%0d] shift edge %0d at %0t", cycle, shift_edges, $time);
      return;
    end
    check_reset_rules();

    // No port transfers at an edge at which rst_n is low, whatever valid and ready show
    transfers = rst_n;

    // Host side first, so that a fetch is judged against doorbells of earlier edges
    if (transfers && fr_valid === 1'b1 && fr_ready) begin
      last_fetch_cycle = cycle;
      host.fetch_accepted(fr_data, cycle);
      if (trace)
        $display("[%0d] fr tag %0d count %0d queue %0d index %0d, %0d open on slice %0d", cycle, fr_data[71:64],
                 fr_data[74:72], host.reads[host.next_serial - 1].queue, host.reads[host.next_serial - 1].first,
                 model.slice_reads_open[host.reads[host.next_serial - 1].queue % SLICES],
                 host.reads[host.next_serial - 1].queue % SLICES);
      if (watched_fetch_queue >= 0 && watched_fetch_cycle < 0 && host.reads.num() > 0) begin
        int unsigned last;
        last = host.next_serial - 1;
        if (host.reads.exists(last) && host.reads[last].queue == watched_fetch_queue)
          watched_fetch_cycle = cycle;
      end
      if (record_fetches && host.reads.exists(host.next_serial - 1))
        fetch_order.push_back(host.reads[host.next_serial - 1].queue);
    end
    if (transfers && cpl_valid && cpl_ready === 1'b1) begin
      last_beat_cycle = cycle;
      if (trace)
        $display("[%0d] cpl tag %0d%s", cycle, cpl_tag, host.beat_bogus ? " on a free tag" : "");
      host.beat_accepted(cycle);
    end

    // Responses
    if (transfers && rsp0_valid === 1'b1 && rsp0_ready)
      take_response(0, rsp0_data);
    if (transfers && rsp1_valid === 1'b1 && rsp1_ready)
      take_response(1, rsp1_data);

    // Requests
    if (transfers && request_valid[0] && pr0_ready === 1'b1)
      take_request(0);
    if (transfers && request_valid[1] && pr1_ready === 1'b1)
      take_request(1);

    // Doorbells
    if (transfers && doorbell_valid && db_ready === 1'b1) begin
      doorbell_taken = 1'b1;
      if (trace)
        $display("[%0d] db queue %0d producer %0d", cycle, doorbell_data[11:0], doorbell_data[31:16]);
      model.doorbell(doorbell_data[11:0], doorbell_data[31:16], cycle);
    end

    model.tick(cycle, rst_n && rsp0_valid === 1'b1 && !rsp0_ready, rst_n && rsp1_valid === 1'b1 && !rsp1_ready);
    check_stability();
  endfunction

  function automatic void take_request(int p);
    if (trace)
      $display("[%0d] pr%0d queue %0d ID %08h", cycle, p, request_data[p][11:0], request_id_now[p]);
    request_taken[p] = 1'b1;
    accepted_requests[p]++;
    accept_cycle_of[request_id_now[p]] = cycle;

    // A request beyond the last queue is dropped and never answered
    if (request_data[p][11:0] < QUEUES)
      model.request(p[0], request_id_now[p], request_data[p][11:0], cycle);
  endfunction

  function automatic void take_response(int p, logic [191:0] data);
    int unsigned id;
    id = data[159:128];
    if (trace)
      $display("[%0d] rsp%0d queue %0d ID %08h status %0d index %0d", cycle, p, data[171:160], id, data[173:172],
               data[191:176]);
    void'(model.response(p[0], data, cycle));
    answer_status[id] = data[173:172];
    answer_cycle[id] = cycle;
    answer_index[id] = data[191:176];
  endfunction

  // Reset and table clear as the ports show them
  function automatic void check_reset_rules();
    if (!rst_n) begin
      reset_low_samples++;
      if (reset_low_samples == 1)
        model.disable_write(cycle);
      if (reset_low_samples >= RESET_QUIET_EDGE)
        check_quiet("during core reset");
      clearing = 1'b1;
      core_ready = 1'b0;
      return;
    end
    if (reset_low_samples > 0) begin
      release_cycle = cycle;
      slow_clear_reported = 1'b0;
      model.core_reset(cycle);
      host.core_reset(host_keeps_reads);
      for (int q = 0; q < QUEUES; q++)
        driver_producer[q] = 16'h0;
    end
    reset_low_samples = 0;
    if (clearing) begin
      if (cpl_ready === 1'b1) begin
        clearing = 1'b0;
        core_ready = 1'b1;
        ready_cycle = cycle;
        if (cycle - release_cycle > 161)
          fail($sformatf("table clear took %0d cycles after rst_n rose", cycle - release_cycle));
      end
      else begin
        check_quiet("while the queue-state tables clear");
        if (cycle - release_cycle > 161 && !slow_clear_reported) begin
          fail($sformatf("cpl_ready still low %0d cycles after rst_n rose", cycle - release_cycle));
          slow_clear_reported = 1'b1;
        end
      end
    end
    else if (cpl_ready !== 1'b1)
      fail("cpl_ready fell after the tables cleared");
  endfunction

  function automatic void check_quiet(string when);
    if (db_ready !== 1'b0 || pr0_ready !== 1'b0 || pr1_ready !== 1'b0 || cpl_ready !== 1'b0)
      fail($sformatf("ready high %s: db %b pr0 %b pr1 %b cpl %b", when, db_ready, pr0_ready, pr1_ready,
                     cpl_ready));
    if (fr_valid !== 1'b0 || rsp0_valid !== 1'b0 || rsp1_valid !== 1'b0)
      fail($sformatf("valid high %s: fr %b rsp0 %b rsp1 %b", when, fr_valid, rsp0_valid, rsp1_valid));
  endfunction

  // Valid stays high with its data until the transfer
  function automatic void check_stability();
    bit rsp_valid_now [2];
    logic [191:0] rsp_data_now [2];
    rsp_valid_now[0] = rsp0_valid === 1'b1;
    rsp_valid_now[1] = rsp1_valid === 1'b1;
    rsp_data_now[0] = rsp0_data;
    rsp_data_now[1] = rsp1_data;
    if (rst_n && !clearing) begin
      if (previous_fr_valid && !previous_fr_ready && (fr_valid !== 1'b1 || fr_data !== previous_fr_data))
        fail("fr_valid fell or fr_data changed before the transfer");
      for (int p = 0; p < 2; p++)
        if (previous_rsp_valid[p] && !previous_rsp_ready[p] &&
            (!rsp_valid_now[p] || rsp_data_now[p] !== previous_rsp_data[p]))
          fail($sformatf("rsp%0d_valid fell or rsp%0d_data changed before the transfer", p, p));
    end
    previous_fr_valid = fr_valid === 1'b1 && rst_n;
    previous_fr_ready = fr_ready;
    previous_fr_data = fr_data;
    for (int p = 0; p < 2; p++) begin
      previous_rsp_valid[p] = rsp_valid_now[p] && rst_n;
      previous_rsp_ready[p] = response_ready[p];
      previous_rsp_data[p] = rsp_data_now[p];
    end
  endfunction

  // ------------------------------------------------------------------
  // Sequencing helpers

  task automatic wait_cycles(int unsigned count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic int unsigned send_request(int p, int unsigned queue);
    request_entry entry;
    entry.queue = queue;
    entry.id = next_request_id;
    next_request_id++;
    request_fifo[p].push_back(entry);
    return entry.id;
  endfunction

  // Cycles from the accepting cycle to the response's first cycle, both counted, with the response port ready
  function automatic longint hit_latency(int unsigned id);
    return answer_cycle[id] - accept_cycle_of[id] + 1;
  endfunction

  // Wait for the answer to one request
  task automatic wait_answer(int unsigned id, int unsigned limit, output bit [1:0] status, output longint latency);
    int unsigned waited;
    waited = 0;
    status = 2'd0;
    latency = -1;
    while (!answer_cycle.exists(id) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!answer_cycle.exists(id)) begin
      fail($sformatf("request ID %08h not answered within %0d cycles", id, limit));
      return;
    end
    status = answer_status[id];
    latency = hit_latency(id);
  endtask

  task automatic wait_core_ready(int unsigned limit);
    int unsigned waited;
    waited = 0;
    while ((!rst_n || clearing) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!rst_n || clearing)
      fail("core did not come out of reset");
  endtask

  // Both resets at their minimum lengths
  task automatic power_up();
    phase("both resets at their minimum lengths");
    core_reset_asserted = 1'b1;
    fork
      apb.reset(4);
      wait_cycles(16);
    join
    core_reset_asserted = 1'b0;
    wait_core_ready(400);
    phase($sformatf("tables cleared %0d cycles after rst_n rose", ready_cycle - release_cycle));
  endtask

  // Ring base from the run's name. About half of the runs put the rings across a 4 GB boundary, so that the
  // fetch address carries into its upper half.
  logic [63:0] ring_base = 64'h0;

  function automatic logic [63:0] choose_ring_base();
    random_source base_random;
    logic [63:0] key;
    logic [31:0] high;
    logic [31:0] low;

    // Form the key first: the simulator of the sign-off drops a string function call inside new()'s argument
    key = 64'(seed) ^ 64'h5851_F42D_4C95_7F2D ^ {32'h0, test_hash(test_name)};
    base_random = new(key);
    high = base_random.next() & 32'h7FFF_FFFF;
    if (base_random.chance(50))
      low = 32'hFFF0_0000 | (base_random.next() & 32'h000F_FFF0);
    else
      low = base_random.next() & 32'hFFFF_FFF0;
    return {high, low};
  endfunction

  task automatic configure(int unsigned log2, int unsigned slow, int unsigned fast, int unsigned gap,
                           int unsigned timeout);
    apb.write(REGISTER_RING_BASE_LO, ring_base[31:0]);
    apb.write(REGISTER_RING_BASE_HI, ring_base[63:32]);
    apb.write(REGISTER_RING_LOG2, 32'(log2));
    apb.write(REGISTER_PREDICT, {8'h0, 8'(gap), 6'h0, 2'(fast), 6'h0, 2'(slow)});
    apb.write(REGISTER_PARK_TIMEOUT, 32'(timeout));
    model.set_ring(ring_base, log2);
    model.set_timeout(timeout);
  endtask

  task automatic enable_block();
    logic [31:0] status;
    longint write_cycle;
    model.enable_write(cycle);
    apb.write(REGISTER_CTRL, 32'h1);
    write_cycle = cycle;
    status = 32'h0;
    while (!status[STATUS_ENABLED] && cycle - write_cycle < 2 * cycles_per_us)
      apb.read(REGISTER_STATUS, status);
    if (!status[STATUS_ENABLED])
      fail("STATUS.ENABLED still 0 2 us after ENABLE was written");
    model.enable_seen(cycle);
    phase($sformatf("enabled, STATUS.ENABLED read 1 after %0d cycles", cycle - write_cycle));
  endtask

  task automatic disable_block();
    logic [31:0] status;
    longint write_cycle;
    model.disable_write(cycle);
    apb.write(REGISTER_CTRL, 32'h0);
    model.disable_done(cycle);
    write_cycle = cycle;
    status = 32'h2;
    while (status[STATUS_ENABLED] && cycle - write_cycle < 2 * cycles_per_us)
      apb.read(REGISTER_STATUS, status);
    if (status[STATUS_ENABLED])
      fail("STATUS.ENABLED still 1 2 us after ENABLE was cleared");
    phase("disabled");
  endtask

  task automatic start_block(int unsigned log2, int unsigned slow, int unsigned fast, int unsigned gap,
                             int unsigned timeout);
    power_up();
    configure(log2, slow, fast, gap, timeout);
    enable_block();
  endtask

  // Stop the generators and wait until every request is answered and every read returned
  task automatic drain(int unsigned limit);
    int unsigned waited;
    request_mode = GENERATE_NONE;
    doorbell_mode = DOORBELL_NONE;
    host.hold_beats = 0;
    host.bogus_percent = 0;
    waited = 0;
    while (waited < limit && (request_fifo[0].size() > 0 || request_fifo[1].size() > 0 || request_valid[0] ||
                              request_valid[1] || doorbell_fifo.size() > 0 || doorbell_valid ||
                              model.outstanding_requests() > 0 || host.open_reads > 0 || host.beat_valid ||
                              cycle - last_fetch_cycle < 64 || cycle - last_beat_cycle < 64)) begin
      @(posedge clk);
      waited++;

      // Post descriptors for queues whose requests wait on an empty ring
      if (waited % 256 == 64)
        foreach (model.requests[id]) begin
          int unsigned queue;
          queue = model.requests[id].queue;
          if (model.requests[id].resolved || doorbell_fifo.size() >= 64)
            continue;
          if (driver_producer[queue] == model.consumer[queue])
            ring_doorbell(queue, topup_value(queue, 1'b0));
        end
    end
    if (model.outstanding_requests() > 0 || host.open_reads > 0) begin
      fail($sformatf("drain: %0d requests unanswered and %0d reads open after %0d cycles",
                     model.outstanding_requests(), host.open_reads, waited));
      foreach (model.requests[id])
        if (!model.requests[id].resolved) begin
          $display("  unanswered request ID %08h queue %0d port %0d accepted at %0d", id,
                   model.requests[id].queue, model.requests[id].port, model.requests[id].accept_cycle);
          break;
        end
    end
    model.quiet_point();
  endtask

  // Statistics once the copies have caught up: every register must reach its count within 2 us of the last event
  task automatic check_statistics();
    logic [11:0] addresses [7];
    int unsigned current [7];
    string names [7];
    logic [31:0] value [7];
    longint started;
    bit matched;
    addresses = '{REGISTER_STAT_DESC, REGISTER_STAT_NO_DESC, REGISTER_STAT_FETCH, REGISTER_STAT_BEAT,
                  REGISTER_STAT_BAD_TAG, REGISTER_STAT_TIMEOUT, REGISTER_TAGS_OUT};
    names = '{"STAT_DESC", "STAT_NO_DESC", "STAT_FETCH", "STAT_BEAT", "STAT_BAD_TAG", "STAT_TIMEOUT", "TAGS_OUT"};
    started = cycle;
    matched = 1'b0;
    while (!matched && cycle - started < 2 * cycles_per_us + 200) begin
      matched = 1'b1;
      for (int i = 0; i < 7; i++) begin
        apb.read(addresses[i], value[i]);
        current = '{model.count_desc, model.count_no_desc, model.count_fetch, model.count_beat, model.count_bad_tag,
                    model.count_timeout, host.open_reads - host.stale_reads};
        if (value[i] > current[i] && i < 6)
          fail($sformatf("%s reads %0d after traffic stopped, the bench counted %0d", names[i], value[i],
                         current[i]));
        if (value[i] != current[i])
          matched = 1'b0;
      end
    end
    for (int i = 0; i < 7; i++)
      if (value[i] != current[i])
        fail($sformatf("%s reads %0d 2 us after traffic stopped, the bench counted %0d", names[i], value[i],
                       current[i]));

    // No configuration transfer is under way and the core is ready
    apb.read(REGISTER_STATUS, value[0]);
    if (value[0][STATUS_BUSY] || !value[0][STATUS_CORE_READY] || value[0][31:4] != 0)
      fail($sformatf("STATUS %08h with the block idle", value[0]));
    phase($sformatf("statistics: %0d descriptors, %0d NO_DESC, %0d fetches, %0d beats, %0d bad tags",
                    model.count_desc, model.count_no_desc, model.count_fetch, model.count_beat,
                    model.count_bad_tag));
  endtask

  // Read a register until it shows a value, for at most 2 us
  task automatic expect_within(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    longint started;
    started = cycle;
    value = ~expected;
    while (value != expected && cycle - started < 2 * cycles_per_us + 200)
      apb.read(address, value);
    if (value != expected)
      fail($sformatf("%s reads %08h after 2 us, expected %08h", name, value, expected));
  endtask

  // A statistics read in traffic must match one snapshot of the counts at the ports
  localparam bit [11:0] STATISTICS_ADDRESSES [7] = '{REGISTER_STAT_DESC, REGISTER_STAT_NO_DESC, REGISTER_STAT_FETCH,
                                                     REGISTER_STAT_BEAT, REGISTER_STAT_BAD_TAG, REGISTER_STAT_TIMEOUT,
                                                     REGISTER_TAGS_OUT};
  localparam string STATISTICS_NAMES [7] = '{"STAT_DESC", "STAT_NO_DESC", "STAT_FETCH", "STAT_BEAT", "STAT_BAD_TAG",
                                             "STAT_TIMEOUT", "TAGS_OUT"};
  int unsigned statistics_reads_in_traffic = 0;

  task automatic check_statistic_in_traffic(int unsigned register_index);
    logic [31:0] value;
    longint started;
    started = cycle;
    apb.read(STATISTICS_ADDRESSES[register_index], value);
    model.check_statistic(register_index, STATISTICS_NAMES[register_index], value, started, cycle);
    statistics_reads_in_traffic++;
  endtask

  // Read every statistics register in turn against the snapshots
  task automatic check_statistics_in_traffic(string when);
    for (int i = 0; i < 7; i++)
      check_statistic_in_traffic(i);
    phase($sformatf("statistics %s: STAT_DESC %0d, STAT_FETCH %0d, TAGS_OUT %0d at the ports now", when,
                    model.count_desc, model.count_fetch, model.count_fetch - model.count_freed));
  endtask

  // Register values after an APB reset
  task automatic check_register_defaults(bit ring_too);
    apb.expect_value(REGISTER_CTRL, 32'h0, "CTRL");
    if (ring_too) begin
      apb.expect_value(REGISTER_RING_BASE_LO, 32'h0, "RING_BASE_LO");
      apb.expect_value(REGISTER_RING_BASE_HI, 32'h0, "RING_BASE_HI");
      apb.expect_value(REGISTER_RING_LOG2, RESET_RING_LOG2, "RING_LOG2");
    end
    apb.expect_value(REGISTER_PARK_TIMEOUT, RESET_PARK_TIMEOUT, "PARK_TIMEOUT");
  endtask

  // Wait until STATUS.ENABLED reads 0
  task automatic expect_disabled(string when);
    logic [31:0] status;
    longint started;
    started = cycle;
    status = 32'h2;
    while (status[STATUS_ENABLED] && cycle - started < 2 * cycles_per_us)
      apb.read(REGISTER_STATUS, status);
    if (status[STATUS_ENABLED])
      fail($sformatf("STATUS.ENABLED still 1 2 us %s", when));
  endtask

  // Wait until the reads of a set of queues have landed
  task automatic wait_fetched(int unsigned queues [$], logic [15:0] last_index, int unsigned limit);
    int unsigned waited;
    bit done;
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      @(posedge clk);
      waited++;
      done = host.open_reads == 0 && doorbell_fifo.size() == 0 && !doorbell_valid;
      foreach (queues[i])
        if (model.fetch_next[queues[i]] != last_index)
          done = 1'b0;
    end
    if (!done)
      fail($sformatf("reads up to index %0d not all returned after %0d cycles", last_index, limit));
    wait_cycles(64);
  endtask

  task automatic finish_run();
    phase($sformatf("%0d requests, %0d fetches, %0d beats, responses DESC %0d FULL %0d TIME %0d OFF %0d",
                    model.total_requests, model.total_fetches, model.total_beats, model.total_status[0],
                    model.total_status[1], model.total_status[2], model.total_status[3]));
    phase($sformatf("%0d NO_DESC passed a parked request, %0d time-outs held to their latest cycle (%0d with the slice idle, latest %0d cycles into the period, smallest margin %0d), %0d statistics reads in traffic",
                    model.total_passes, model.timeouts_checked, model.idle_timeouts_checked,
                    model.largest_idle_offset, model.smallest_timeout_margin, statistics_reads_in_traffic));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // Watchdog
  longint watchdog_cycles = 200000;
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end

  // ------------------------------------------------------------------
  // Runs

  `include "rdc_tb_runs.svh"

  string simulator_kind = "";

  initial begin
    #(0.02);
    simulator_kind = four_state ? "four-state" : "two-state";
    phase($sformatf("seed %0d, clk period %0.3f ns, %0d cycles per us, %s simulator, ring base %016h", seed,
                    period_ns, cycles_per_us, simulator_kind, ring_base));
    case (test_name)
      "workload": run_workload(2);
      "workload_thresh1": run_workload(1);
      "hit_latency": run_hit_latency();
      "line_eviction": run_line_eviction();
      "credits": run_credits();
      "tag_pool": run_tag_pool();
      "parking": run_parking();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "reset_sweep": run_reset_sweep();
      "macro_models": run_macro_models();
      "random": run_random();
      "parked_reenable": run_parked_reenable();
      "scan_shift": run_scan_shift();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
