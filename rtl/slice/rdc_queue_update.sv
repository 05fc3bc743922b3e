// Queue-state update stage

module rdc_queue_update
  import rdc_pkg::*;
  import rdc_slice_pkg::*;
(
  // event and entry
  input  logic         event_valid,
  input  event_kind_t  event_kind,
  input  logic [8:0]   event_queue,
  input  logic [31:0]  event_id,
  input  logic         event_port,
  input  logic [15:0]  event_producer,
  input  logic [2:0]   event_count,
  input  queue_state_t state,
  output queue_state_t result_state,

  // configuration and time
  input  logic         enable,
  input  logic [1:0]   thresh_slow,
  input  logic [1:0]   thresh_fast,
  input  logic [7:0]   rate_gap,
  input  logic [15:0]  cycle,

  // line table
  input  logic         line_lost,
  input  logic         candidate_usable,
  input  logic [7:0]   candidate_line,
  output logic         line_write,
  output logic [7:0]   line_write_line,
  output logic         line_write_owned,
  output logic         line_write_busy,
  output logic         line_allocate,

  // parking table
  input  logic         entry_valid,
  input  logic         entry_head,
  input  logic         entry_tail,
  input  logic         park_available,
  input  logic [31:0]  parked_id,
  output logic         park,
  output logic         park_head,
  output logic         park_ready,
  output logic         remove,
  output logic         ready_set,
  output logic         ready_clear,

  // answer and cache lookup
  output logic         answer_valid,
  output logic         answer_port,
  output logic [31:0]  answer_id,
  output logic [8:0]   answer_queue,
  output logic [1:0]   answer_status,
  output logic [15:0]  answer_index,
  output logic         answer_from_cache,
  output logic         lookup_valid,
  output logic [7:0]   lookup_line,
  output logic [1:0]   lookup_bank,

  // refill issue
  output logic         issue_fire,
  output logic [7:0]   issue_line,
  output logic [15:0]  issue_first,
  output logic [2:0]   issue_count
);

  queue_state_t checked;
  queue_state_t updated;
  logic         is_lookup;
  logic         is_retry;
  logic         is_doorbell;
  logic         is_landing;
  logic         is_issue;
  logic         is_timeout;
  logic         is_drop;
  logic         has_cached;
  logic         must_park;
  logic         lookup_hit;
  logic         lookup_park;
  logic         lookup_full;
  logic         lookup_off;
  logic         retry_hit;
  logic         timeout_fire;
  logic         hit;
  logic         refill_wanted;
  logic [15:0]  refill_first;
  logic [2:0]   refill_count;
  logic         need_line;
  logic [15:0]  gap;
  logic [15:0]  consumer_next;
  logic [2:0]   cached_less;
  logic [2:0]   cached_more;
  logic         release_line;

  // decode the event
  assign is_lookup = event_valid & (event_kind == EVENT_LOOKUP);
  assign is_retry = event_valid & (event_kind == EVENT_RETRY);
  assign is_doorbell = event_valid & (event_kind == EVENT_DOORBELL);
  assign is_landing = event_valid & (event_kind == EVENT_LANDING);
  assign is_issue = event_valid & (event_kind == EVENT_ISSUE);
  assign is_timeout = event_valid & (event_kind == EVENT_TIMEOUT);
  assign is_drop = event_valid & (event_kind == EVENT_DROP);

  // drop a line that was taken from the queue
  always_comb begin
    checked = state;
    if (line_lost || is_drop) begin
      checked.cached = 3'd0;
      checked.line_valid = 1'b0;
    end
  end

  // decide the lookup and the retry
  assign has_cached = checked.cached != 3'd0;
  assign must_park = ~has_cached | checked.parked;
  assign lookup_hit = is_lookup & enable & ~must_park;
  assign lookup_park = is_lookup & enable & must_park & park_available;
  assign lookup_full = is_lookup & enable & must_park & ~park_available;
  assign lookup_off = is_lookup & ~enable;
  assign retry_hit = is_retry & entry_valid & entry_head & has_cached;
  assign timeout_fire = is_timeout & entry_valid & entry_head;
  assign hit = lookup_hit | retry_hit;

  // size a refill from the checked entry
  rdc_refill_size size (
    .state       (checked),
    .enable      (enable),
    .thresh_slow (thresh_slow),
    .thresh_fast (thresh_fast),
    .wanted      (refill_wanted),
    .first       (refill_first),
    .count       (refill_count)
  );

  assign need_line = ~checked.line_valid;
  assign issue_fire = is_issue & refill_wanted & (~need_line | candidate_usable);
  assign issue_line = need_line ? candidate_line : checked.line;
  assign issue_first = refill_first;
  assign issue_count = refill_count;

  // compute the new entry
  assign gap = cycle - checked.last_lookup;
  assign consumer_next = state.consumer + 16'd1;
  assign cached_less = state.cached - 3'd1;
  assign cached_more = checked.cached + event_count;

  always_comb begin
    updated = checked;
    if (hit) begin
      updated.consumer = consumer_next;
      updated.cached = cached_less;
    end
    if (is_landing) begin
      updated.cached = cached_more;
      updated.fetching = 1'b0;
    end
    if (is_doorbell) begin
      updated.producer = event_producer;
    end
    if (issue_fire) begin
      updated.fetching = 1'b1;
      updated.line = issue_line;
      updated.line_valid = 1'b1;
    end
    if (lookup_park) begin
      updated.parked = 1'b1;
    end
    if (retry_hit || timeout_fire) begin
      updated.parked = ~entry_tail;
    end
    if (is_lookup && enable) begin
      updated.fast = checked.seen & (gap[15:8] == 8'd0) & (gap[7:0] <= rate_gap);
      updated.last_lookup = cycle;
      updated.seen = 1'b1;
    end
  end

  // give back a line that holds nothing and waits for nothing
  assign release_line = updated.line_valid & (updated.cached == 3'd0) & ~updated.fetching & ~updated.parked;

  always_comb begin
    result_state = updated;
    if (release_line) begin
      result_state.line_valid = 1'b0;
    end
  end

  // write the line table
  assign line_write = event_valid & updated.line_valid;
  assign line_write_line = updated.line;
  assign line_write_owned = ~release_line;
  assign line_write_busy = ~release_line & (updated.fetching | updated.parked);
  assign line_allocate = issue_fire & need_line;

  // change the parking table
  assign park = lookup_park;
  assign park_head = ~checked.parked;
  assign park_ready = has_cached;
  assign remove = retry_hit | timeout_fire;
  assign ready_set = is_landing & checked.parked;
  assign ready_clear = is_retry & ~has_cached;

  // answer the packet
  assign answer_valid = hit | lookup_full | lookup_off | timeout_fire;
  assign answer_port = event_port;
  assign answer_id = is_lookup ? event_id : parked_id;
  assign answer_queue = event_queue;
  assign answer_index = hit ? checked.consumer : 16'd0;
  assign answer_from_cache = hit;

  always_comb begin
    if (timeout_fire) begin
      answer_status = STATUS_NO_DESC_TIME;
    end else if (lookup_off) begin
      answer_status = STATUS_NO_DESC_OFF;
    end else if (lookup_full) begin
      answer_status = STATUS_NO_DESC_FULL;
    end else begin
      answer_status = STATUS_DESC;
    end
  end

  // Read the cache for every lookup and retry, hit or not. The read needs no decision on the entry, so the bank
  // address leaves early in the update stage, and only a hit takes the data.
  assign lookup_valid = (is_lookup & enable) | is_retry;
  assign lookup_line = checked.line;
  assign lookup_bank = checked.consumer[1:0];

endmodule
