// Descriptor cache slice

module rdc_slice
  import rdc_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // configuration
  input  logic         cfg_enable,
  input  logic [1:0]   cfg_thresh_slow,
  input  logic [1:0]   cfg_thresh_fast,
  input  logic [7:0]   cfg_rate_gap,
  input  logic [7:0]   cfg_park_timeout,
  output logic         init_done,

  // lookups and doorbells
  input  logic         req_valid,
  input  logic [41:0]  req_data,
  output logic         req_credit,
  input  logic         db_valid,
  input  logic [24:0]  db_data,
  output logic         db_credit,

  // reads and completions
  output logic         fr_valid,
  output logic [32:0]  fr_data,
  input  logic         fr_credit,
  input  logic         cpl_valid,
  input  logic [4:0]   cpl_slot,
  input  logic         cpl_beat,
  input  logic [255:0] cpl_data,

  // responses
  output logic         rsp0_valid,
  output logic [186:0] rsp0_data,
  input  logic         rsp0_credit,
  output logic         rsp1_valid,
  output logic [186:0] rsp1_data,
  input  logic         rsp1_credit
);

  // configuration registers
  logic        reset_n;
  logic        cleared;
  logic        enable;
  logic [1:0]  thresh_slow;
  logic [1:0]  thresh_fast;
  logic [7:0]  rate_gap;
  logic [7:0]  park_timeout;
  logic [15:0] cycle;

  // input registers and buffers
  logic        request_in_valid;
  logic [41:0] request_in_data;
  logic        doorbell_in_valid;
  logic [24:0] doorbell_in_data;
  logic        request_valid;
  logic [41:0] request_data;
  logic        request_ready;
  logic        doorbell_valid;
  logic [24:0] doorbell_data;
  logic        doorbell_ready;

  // arbitration stage
  logic        start_valid;
  logic [8:0]  start_queue;
  logic        start_match_update;
  logic        start_match_write;
  logic        start_park_read;
  logic [6:0]  start_entry;
  logic        retry_valid;
  logic [6:0]  retry_entry;
  logic [8:0]  retry_queue;
  logic        retry_port;
  logic        timeout_valid;
  logic [6:0]  timeout_entry;
  logic [8:0]  timeout_queue;
  logic        timeout_port;
  logic        timeout_start;
  logic        issue_valid;
  logic [8:0]  issue_queue;
  logic        issue_start;

  // update stage
  logic         event_valid;
  event_kind_t  event_kind;
  logic [8:0]   event_queue;
  logic [31:0]  event_id;
  logic         event_port;
  logic [15:0]  event_producer;
  logic [2:0]   event_count;
  logic [7:0]   event_line;
  logic [6:0]   event_entry;
  queue_state_t update_state;
  queue_state_t result_state;

  // write stage
  logic         write_valid;
  logic [8:0]   write_queue;
  queue_state_t write_state;

  // line table
  logic        line_lost;
  logic        candidate_valid;
  logic        candidate_usable;
  logic [7:0]  candidate_line;
  logic        drop_valid;
  logic [8:0]  drop_queue;
  logic        line_write;
  logic [7:0]  line_write_line;
  logic        line_write_owned;
  logic        line_write_busy;
  logic        line_allocate;

  // parking table
  logic        entry_valid;
  logic        entry_head;
  logic        entry_tail;
  logic        park_available;
  logic [31:0] parked_id;
  logic        park;
  logic        park_head;
  logic        park_ready;
  logic        remove;
  logic        ready_set;
  logic        ready_clear;

  // answers and cache lookups
  logic         answer_valid;
  logic         answer_port;
  logic [31:0]  answer_id;
  logic [8:0]   answer_queue;
  logic [1:0]   answer_status;
  logic [15:0]  answer_index;
  logic         answer_from_cache;
  logic [1:0]   answer_room;
  logic         lookup_valid;
  logic [7:0]   lookup_line;
  logic [1:0]   lookup_bank;
  logic [127:0] lookup_data;

  // refills
  logic         issue_fire;
  logic [7:0]   issue_line;
  logic [15:0]  issue_first;
  logic [2:0]   issue_count;
  logic         slot_available;
  logic [4:0]   free_slot;
  logic         allocate;
  logic [8:0]   allocate_queue;
  logic [7:0]   allocate_line;
  logic [1:0]   allocate_position;
  logic [2:0]   allocate_count;
  logic [3:0]   fill_enable;
  logic [7:0]   fill_line;
  logic [511:0] fill_data;
  logic [3:0]   fill_grant;
  logic         release_urgent;
  logic         landing_valid;
  logic [8:0]   landing_queue;
  logic [7:0]   landing_line;
  logic [2:0]   landing_count;
  logic         landing_ready;

  // Scan chains are stitched after placement.
  assign scan_out = 4'd0;

  // Register the reset at the pin. Every other register of the slice takes its reset from here. The test is on
  // rst_n high, so that an unknown rst_n in simulation holds the slice in reset rather than releasing it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_n <= 1'b1;
    end else begin
      reset_n <= 1'b0;
    end
  end

  // register the configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      thresh_slow <= 2'd0;
      thresh_fast <= 2'd0;
      rate_gap <= 8'd0;
      park_timeout <= 8'd0;
    end else begin
      enable <= cfg_enable;
      thresh_slow <= cfg_thresh_slow;
      thresh_fast <= cfg_thresh_fast;
      rate_gap <= cfg_rate_gap;
      park_timeout <= cfg_park_timeout;
    end
  end

  // count cycles for the predictor
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle <= 16'd0;
    end else begin
      cycle <= cycle + 16'd1;
    end
  end

  // Register the lookup and doorbell ports ahead of their buffers, which fall through while empty, so that a
  // port's only load is its register and the hit path keeps its length.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_in_valid <= 1'b0;
      request_in_data <= 42'd0;
      doorbell_in_valid <= 1'b0;
      doorbell_in_data <= 25'd0;
    end else begin
      request_in_valid <= req_valid;
      request_in_data <= req_data;
      doorbell_in_valid <= db_valid;
      doorbell_in_data <= db_data;
    end
  end

  rdc_credit_buffer #(.WIDTH(42), .FALL_THROUGH(1'b1)) request_buffer (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (request_in_valid),
    .in_data   (request_in_data),
    .out_valid (request_valid),
    .out_data  (request_data),
    .out_ready (request_ready),
    .credit    (req_credit)
  );

  rdc_credit_buffer #(.WIDTH(25), .FALL_THROUGH(1'b1)) doorbell_buffer (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (doorbell_in_valid),
    .in_data   (doorbell_in_data),
    .out_valid (doorbell_valid),
    .out_data  (doorbell_data),
    .out_ready (doorbell_ready),
    .credit    (db_credit)
  );

  // event arbiter
  rdc_event_arbiter arbiter (
    .clk              (clk),
    .rst_n            (reset_n),
    .init_done        (cleared),
    .answer_room      (answer_room),
    .release_urgent   (release_urgent),
    .drop_valid       (drop_valid),
    .drop_queue       (drop_queue),
    .request_valid    (request_valid),
    .request_data     (request_data),
    .request_ready    (request_ready),
    .doorbell_valid   (doorbell_valid),
    .doorbell_data    (doorbell_data),
    .doorbell_ready   (doorbell_ready),
    .landing_valid    (landing_valid),
    .landing_queue    (landing_queue),
    .landing_line     (landing_line),
    .landing_count    (landing_count),
    .landing_ready    (landing_ready),
    .retry_valid      (retry_valid),
    .retry_entry      (retry_entry),
    .retry_queue      (retry_queue),
    .retry_port       (retry_port),
    .timeout_valid    (timeout_valid),
    .timeout_entry    (timeout_entry),
    .timeout_queue    (timeout_queue),
    .timeout_port     (timeout_port),
    .timeout_start    (timeout_start),
    .issue_valid      (issue_valid),
    .issue_queue      (issue_queue),
    .issue_start      (issue_start),
    .start_valid      (start_valid),
    .start_queue      (start_queue),
    .start_park_read  (start_park_read),
    .start_entry      (start_entry),
    .start_match_update (start_match_update),
    .start_match_write  (start_match_write),
    .write_valid      (write_valid),
    .write_queue      (write_queue),
    .event_valid      (event_valid),
    .event_kind       (event_kind),
    .event_queue      (event_queue),
    .event_id         (event_id),
    .event_port       (event_port),
    .event_producer   (event_producer),
    .event_count      (event_count),
    .event_line       (event_line),
    .event_entry      (event_entry)
  );

  // queue-state table
  rdc_queue_state_table queue_state (
    .clk            (clk),
    .rst_n          (reset_n),
    .init_done      (cleared),
    .init_done_port (init_done),
    .start_valid    (start_valid),
    .start_queue    (start_queue),
    .start_match_update (start_match_update),
    .start_match_write  (start_match_write),
    .update_valid   (event_valid),
    .update_queue   (event_queue),
    .update_state   (update_state),
    .result_state   (result_state),
    .write_valid    (write_valid),
    .write_queue    (write_queue),
    .write_state    (write_state)
  );

  // update stage
  rdc_queue_update update (
    .event_valid       (event_valid),
    .event_kind        (event_kind),
    .event_queue       (event_queue),
    .event_id          (event_id),
    .event_port        (event_port),
    .event_producer    (event_producer),
    .event_count       (event_count),
    .state             (update_state),
    .result_state      (result_state),
    .enable            (enable),
    .thresh_slow       (thresh_slow),
    .thresh_fast       (thresh_fast),
    .rate_gap          (rate_gap),
    .cycle             (cycle),
    .line_lost         (line_lost),
    .candidate_usable  (candidate_usable),
    .candidate_line    (candidate_line),
    .line_write        (line_write),
    .line_write_line   (line_write_line),
    .line_write_owned  (line_write_owned),
    .line_write_busy   (line_write_busy),
    .line_allocate     (line_allocate),
    .entry_valid       (entry_valid),
    .entry_head        (entry_head),
    .entry_tail        (entry_tail),
    .park_available    (park_available),
    .parked_id         (parked_id),
    .park              (park),
    .park_head         (park_head),
    .park_ready        (park_ready),
    .remove            (remove),
    .ready_set         (ready_set),
    .ready_clear       (ready_clear),
    .answer_valid      (answer_valid),
    .answer_port       (answer_port),
    .answer_id         (answer_id),
    .answer_queue      (answer_queue),
    .answer_status     (answer_status),
    .answer_index      (answer_index),
    .answer_from_cache (answer_from_cache),
    .lookup_valid      (lookup_valid),
    .lookup_line       (lookup_line),
    .lookup_bank       (lookup_bank),
    .issue_fire        (issue_fire),
    .issue_line        (issue_line),
    .issue_first       (issue_first),
    .issue_count       (issue_count)
  );

`ifndef SYNTHESIS
  // Arm the checks after a reset
  // Scan shift and power-up leave random state in the registers, so the checks judge nothing until the reset
  // has been low for eight edges since both. From a random start the reset register can read low for up to
  // three edges before the reset reaches it, and the shortest reset keeps it low for sixteen.
  bit checks_armed = 1'b0;
  int unsigned reset_low_edges = 0;

  always @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      checks_armed <= 1'b0;
      reset_low_edges <= 0;
    end else if (reset_n === 1'b0) begin
      reset_low_edges <= reset_low_edges + 1;
      if (reset_low_edges >= 7) begin
        checks_armed <= 1'b1;
      end
    end else begin
      reset_low_edges <= 0;
    end
  end

  // check that a landing fills its own queue's line
  always_ff @(posedge clk) begin
    if (checks_armed && scan_en === 1'b0 && reset_n && event_valid && event_kind == EVENT_LANDING) begin
      assert (update_state.line_valid && !line_lost && update_state.line == event_line);
    end
  end
`endif

  // line table
  rdc_line_table lines (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .event_valid      (event_valid),
    .event_queue      (event_queue),
    .line_lost        (line_lost),
    .line_write       (line_write),
    .line_write_line  (line_write_line),
    .line_write_owned (line_write_owned),
    .line_write_busy  (line_write_busy),
    .line_allocate    (line_allocate),
    .candidate_valid  (candidate_valid),
    .candidate_usable (candidate_usable),
    .candidate_line   (candidate_line),
    .drop_valid       (drop_valid),
    .drop_queue       (drop_queue)
  );

  // parking table
  rdc_parking_table parking (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .park_timeout    (park_timeout),
    .answer_room     (answer_room),
    .retry_valid     (retry_valid),
    .retry_entry     (retry_entry),
    .retry_queue     (retry_queue),
    .retry_port      (retry_port),
    .timeout_valid   (timeout_valid),
    .timeout_entry   (timeout_entry),
    .timeout_queue   (timeout_queue),
    .timeout_port    (timeout_port),
    .timeout_start   (timeout_start),
    .start_park_read (start_park_read),
    .start_entry     (start_entry),
    .event_valid     (event_valid),
    .event_kind      (event_kind),
    .event_queue     (event_queue),
    .event_id        (event_id),
    .event_port      (event_port),
    .event_entry     (event_entry),
    .entry_valid     (entry_valid),
    .entry_head      (entry_head),
    .entry_tail      (entry_tail),
    .park_available  (park_available),
    .parked_id       (parked_id),
    .park            (park),
    .park_head       (park_head),
    .park_ready      (park_ready),
    .remove          (remove),
    .ready_set       (ready_set),
    .ready_clear     (ready_clear)
  );

  // refill requests and the read request port
  rdc_refill_request refills (
    .clk               (clk),
    .rst_n             (reset_n),
    .enable            (enable),
    .thresh_slow       (thresh_slow),
    .thresh_fast       (thresh_fast),
    .update_drop       (event_valid & (event_kind == EVENT_DROP)),
    .write_valid       (write_valid),
    .write_queue       (write_queue),
    .write_state       (write_state),
    .slot_available    (slot_available),
    .line_available    (candidate_valid),
    .issue_valid       (issue_valid),
    .issue_queue       (issue_queue),
    .issue_start       (issue_start),
    .issue_fire        (issue_fire),
    .issue_fire_queue  (event_queue),
    .issue_line        (issue_line),
    .issue_first       (issue_first),
    .issue_count       (issue_count),
    .allocate          (allocate),
    .allocate_queue    (allocate_queue),
    .allocate_line     (allocate_line),
    .allocate_position (allocate_position),
    .allocate_count    (allocate_count),
    .free_slot         (free_slot),
    .fr_valid          (fr_valid),
    .fr_data           (fr_data),
    .fr_credit         (fr_credit)
  );

  // reorder buffer
  rdc_reorder_buffer reorder (
    .clk               (clk),
    .rst_n             (reset_n),
    .cpl_valid         (cpl_valid),
    .cpl_slot          (cpl_slot),
    .cpl_beat          (cpl_beat),
    .cpl_data          (cpl_data),
    .slot_available    (slot_available),
    .free_slot         (free_slot),
    .allocate          (allocate),
    .allocate_queue    (allocate_queue),
    .allocate_line     (allocate_line),
    .allocate_position (allocate_position),
    .allocate_count    (allocate_count),
    .fill_enable       (fill_enable),
    .fill_line         (fill_line),
    .fill_data         (fill_data),
    .fill_grant        (fill_grant),
    .landing_valid     (landing_valid),
    .landing_queue     (landing_queue),
    .landing_line      (landing_line),
    .landing_count     (landing_count),
    .landing_ready     (landing_ready),
    .scan_en           (scan_en)
  );

  // descriptor cache
  rdc_descriptor_cache cache (
    .clk            (clk),
    .rst_n          (reset_n),
    .lookup_valid   (lookup_valid),
    .lookup_line    (lookup_line),
    .lookup_bank    (lookup_bank),
    .lookup_data    (lookup_data),
    .fill_enable    (fill_enable),
    .fill_line      (fill_line),
    .fill_data      (fill_data),
    .fill_grant     (fill_grant),
    .release_urgent (release_urgent),
    .scan_en        (scan_en)
  );

  // response outputs
  rdc_response_output responses (
    .clk               (clk),
    .rst_n             (reset_n),
    .answer_valid      (answer_valid),
    .answer_port       (answer_port),
    .answer_id         (answer_id),
    .answer_queue      (answer_queue),
    .answer_status     (answer_status),
    .answer_index      (answer_index),
    .answer_from_cache (answer_from_cache),
    .lookup_data       (lookup_data),
    .answer_room       (answer_room),
    .rsp0_valid        (rsp0_valid),
    .rsp0_data         (rsp0_data),
    .rsp0_credit       (rsp0_credit),
    .rsp1_valid        (rsp1_valid),
    .rsp1_data         (rsp1_data),
    .rsp1_credit       (rsp1_credit),
    .scan_en           (scan_en)
  );

endmodule
