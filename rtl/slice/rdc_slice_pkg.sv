// Slice pipeline types

package rdc_slice_pkg;

  // queue-state entry, one row of a queue-state macro
  typedef struct packed {
    logic        fast;
    logic        seen;
    logic [15:0] last_lookup;
    logic        parked;
    logic        line_valid;
    logic [7:0]  line;
    logic        fetching;
    logic [2:0]  cached;
    logic [15:0] consumer;
    logic [15:0] producer;
  } queue_state_t;

  // queue-state event kinds
  typedef enum logic [2:0] {
    EVENT_LOOKUP   = 3'd0,
    EVENT_RETRY    = 3'd1,
    EVENT_DOORBELL = 3'd2,
    EVENT_LANDING  = 3'd3,
    EVENT_ISSUE    = 3'd4,
    EVENT_TIMEOUT  = 3'd5,
    EVENT_DROP     = 3'd6
  } event_kind_t;

endpackage
