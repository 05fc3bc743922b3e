// Testbench package

package rdc_tb_pkg;

  // Block size at the default slice count
  localparam int SLICES = 7;
  localparam int QUEUES = 512 * SLICES;
  localparam int LINES = 256;
  localparam int TAGS = 256;
  localparam int REORDER_SLOTS = 32;
  localparam int PARKING_ENTRIES = 128;

  // The slices count parking time in periods of 256 cycles, the first beginning this many edges after the first edge
  // that samples rst_n high
  localparam int PERIOD_ORIGIN_EDGE = 3;
  localparam int SCAN_CHAINS = 4 * SLICES + 9;

  // Edges of a core reset, counted from the first at which rst_n is low, from which each level's valids, readies
  // and credits are low
  localparam int RESET_QUIET_EDGE = 5;
  localparam int SLICE_RESET_QUIET_EDGE = 3;

  // Response status
  localparam bit [1:0] STATUS_DESC = 2'd0;
  localparam bit [1:0] STATUS_NO_DESC_FULL = 2'd1;
  localparam bit [1:0] STATUS_NO_DESC_TIME = 2'd2;
  localparam bit [1:0] STATUS_NO_DESC_OFF = 2'd3;

  // Register offsets
  localparam bit [11:0] REGISTER_CTRL = 12'h000;
  localparam bit [11:0] REGISTER_STATUS = 12'h004;
  localparam bit [11:0] REGISTER_RING_BASE_LO = 12'h008;
  localparam bit [11:0] REGISTER_RING_BASE_HI = 12'h00C;
  localparam bit [11:0] REGISTER_RING_LOG2 = 12'h010;
  localparam bit [11:0] REGISTER_PREDICT = 12'h014;
  localparam bit [11:0] REGISTER_PARK_TIMEOUT = 12'h018;
  localparam bit [11:0] REGISTER_STAT_DESC = 12'h020;
  localparam bit [11:0] REGISTER_STAT_NO_DESC = 12'h024;
  localparam bit [11:0] REGISTER_STAT_FETCH = 12'h028;
  localparam bit [11:0] REGISTER_STAT_BEAT = 12'h02C;
  localparam bit [11:0] REGISTER_STAT_BAD_TAG = 12'h030;
  localparam bit [11:0] REGISTER_STAT_TIMEOUT = 12'h034;
  localparam bit [11:0] REGISTER_TAGS_OUT = 12'h038;

  // Register reset values
  localparam bit [31:0] RESET_RING_LOG2 = 32'd8;
  localparam bit [31:0] RESET_PREDICT = 32'h0010_0201;
  localparam bit [31:0] RESET_PARK_TIMEOUT = 32'd64;

  // STATUS fields
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_ENABLED = 1;
  localparam int STATUS_CORE_READY = 2;
  localparam int STATUS_BUSY = 3;

  // Bench-wide error count and time
  int unsigned error_count = 0;
  longint current_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 50)
      $display("BENCH FAIL cycle %0d: %s", current_cycle, message);
  endfunction

  // Mix 64 bits
  function automatic logic [63:0] scramble(logic [63:0] value);
    logic [63:0] mixed;
    mixed = value + 64'h9E37_79B9_7F4A_7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  // Descriptor that the driver wrote at ring index of a queue
  function automatic logic [127:0] descriptor_value(int unsigned epoch, int unsigned queue, logic [15:0] index);
    logic [63:0] key;
    logic [63:0] upper;
    logic [63:0] lower;
    key = {16'(epoch), 16'h5AC3, 16'(queue), index};
    upper = scramble(key);
    lower = scramble(key ^ 64'hA076_1D64_78BD_642F);
    return {upper, lower[63:32], 4'(epoch), 12'(queue), index};
  endfunction

  // Queue number from slice and local queue
  function automatic int unsigned queue_of(int unsigned slice, int unsigned local_queue);
    return local_queue * SLICES + slice;
  endfunction

  // Repeatable random numbers, the same in every simulator
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = scramble(seed);
      if (state == 0)
        state = 64'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] wide();
      return {next(), next(), next(), next(), next(), next(), next(), next()};
    endfunction
  endclass

  `include "rdc_reference_model.svh"
  `include "rdc_host_model.svh"

endpackage
