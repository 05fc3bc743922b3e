// Queue-state event arbiter

module rdc_event_arbiter
  import rdc_slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              init_done,
  input  logic [1:0]        answer_room,
  input  logic              release_urgent,

  // sources
  input  logic              drop_valid,
  input  logic [8:0]        drop_queue,
  input  logic              request_valid,
  input  logic [41:0]       request_data,
  output logic              request_ready,
  input  logic              doorbell_valid,
  input  logic [24:0]       doorbell_data,
  output logic              doorbell_ready,
  input  logic              landing_valid,
  input  logic [8:0]        landing_queue,
  input  logic [7:0]        landing_line,
  input  logic [2:0]        landing_count,
  output logic              landing_ready,
  input  logic              retry_valid,
  input  logic [6:0]        retry_entry,
  input  logic [8:0]        retry_queue,
  input  logic              retry_port,
  input  logic              timeout_valid,
  input  logic [6:0]        timeout_entry,
  input  logic [8:0]        timeout_queue,
  input  logic              timeout_port,
  output logic              timeout_start,
  input  logic              issue_valid,
  input  logic [8:0]        issue_queue,
  output logic              issue_start,

  // arbitration stage
  output logic              start_valid,
  output logic [8:0]        start_queue,
  output logic              start_park_read,
  output logic [6:0]        start_entry,
  output logic              start_match_update,
  output logic              start_match_write,
  input  logic              write_valid,
  input  logic [8:0]        write_queue,

  // update stage
  output logic              event_valid,
  output event_kind_t       event_kind,
  output logic [8:0]        event_queue,
  output logic [31:0]       event_id,
  output logic              event_port,
  output logic [15:0]       event_producer,
  output logic [2:0]        event_count,
  output logic [7:0]        event_line,
  output logic [6:0]        event_entry
);

  localparam logic [1:0] SHARED_ISSUE = 2'd0;
  localparam logic [1:0] SHARED_DOORBELL = 2'd1;
  localparam logic [1:0] SHARED_LOOKUP = 2'd2;

  logic        open;
  logic        request_port;
  logic        lookup_eligible;
  logic        retry_eligible;
  logic        timeout_eligible;
  logic        doorbell_eligible;
  logic        shared_busy;
  logic [1:0]  shared_last;
  logic        pick_issue;
  logic        pick_doorbell;
  logic        pick_lookup;
  logic        retry_start;
  event_kind_t start_kind;
  logic [8:0]  source_queue [7];
  logic [6:0]  update_match;
  logic [6:0]  write_match;

  // A drop event goes first. It follows a line take by one cycle and always starts at once.
  assign open = init_done & ~drop_valid;

  // check what each source may start
  assign request_port = request_data[41];
  assign lookup_eligible = open & request_valid & answer_room[request_port] & ~release_urgent;
  assign retry_eligible = open & retry_valid & answer_room[retry_port] & ~release_urgent;
  assign timeout_eligible = open & timeout_valid & answer_room[timeout_port];
  assign doorbell_eligible = open & doorbell_valid;

  // rotate among issue, doorbell and lookup
  assign shared_busy = retry_eligible | timeout_eligible | (open & landing_valid);

  always_comb begin
    pick_issue = 1'b0;
    pick_doorbell = 1'b0;
    pick_lookup = 1'b0;
    if (!shared_busy) begin
      case (shared_last)
        SHARED_ISSUE: begin
          if (doorbell_eligible) begin
            pick_doorbell = 1'b1;
          end else if (lookup_eligible) begin
            pick_lookup = 1'b1;
          end else if (issue_valid && open) begin
            pick_issue = 1'b1;
          end
        end
        SHARED_DOORBELL: begin
          if (lookup_eligible) begin
            pick_lookup = 1'b1;
          end else if (issue_valid && open) begin
            pick_issue = 1'b1;
          end else if (doorbell_eligible) begin
            pick_doorbell = 1'b1;
          end
        end
        default: begin
          if (issue_valid && open) begin
            pick_issue = 1'b1;
          end else if (doorbell_eligible) begin
            pick_doorbell = 1'b1;
          end else if (lookup_eligible) begin
            pick_lookup = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_last <= SHARED_LOOKUP;
    end else if (pick_issue) begin
      shared_last <= SHARED_ISSUE;
    end else if (pick_doorbell) begin
      shared_last <= SHARED_DOORBELL;
    end else if (pick_lookup) begin
      shared_last <= SHARED_LOOKUP;
    end
  end

  // take the first ready source
  assign retry_start = retry_eligible;
  assign timeout_start = timeout_eligible & ~retry_eligible;
  assign landing_ready = open & landing_valid & ~retry_eligible & ~timeout_eligible;
  assign issue_start = pick_issue;
  assign request_ready = pick_lookup;
  assign doorbell_ready = pick_doorbell;

  assign start_valid = drop_valid | retry_start | timeout_start | landing_ready | pick_issue | pick_doorbell | pick_lookup;
  assign start_park_read = retry_start | timeout_start;
  assign start_entry = retry_start ? retry_entry : timeout_entry;

  // Compare every source's queue with the two older events ahead of the choice, which keeps the compare off the
  // path from the source checks to the forwarding registers.
  assign source_queue[0] = drop_queue;
  assign source_queue[1] = retry_queue;
  assign source_queue[2] = timeout_queue;
  assign source_queue[3] = landing_queue;
  assign source_queue[4] = issue_queue;
  assign source_queue[5] = doorbell_data[8:0];
  assign source_queue[6] = request_data[8:0];

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      update_match[k] = event_valid & (source_queue[k] == event_queue);
      write_match[k] = write_valid & (source_queue[k] == write_queue);
    end
  end

  always_comb begin
    if (drop_valid) begin
      start_kind = EVENT_DROP;
      start_queue = source_queue[0];
      start_match_update = update_match[0];
      start_match_write = write_match[0];
    end else if (retry_start) begin
      start_kind = EVENT_RETRY;
      start_queue = source_queue[1];
      start_match_update = update_match[1];
      start_match_write = write_match[1];
    end else if (timeout_start) begin
      start_kind = EVENT_TIMEOUT;
      start_queue = source_queue[2];
      start_match_update = update_match[2];
      start_match_write = write_match[2];
    end else if (landing_ready) begin
      start_kind = EVENT_LANDING;
      start_queue = source_queue[3];
      start_match_update = update_match[3];
      start_match_write = write_match[3];
    end else if (pick_issue) begin
      start_kind = EVENT_ISSUE;
      start_queue = source_queue[4];
      start_match_update = update_match[4];
      start_match_write = write_match[4];
    end else if (pick_doorbell) begin
      start_kind = EVENT_DOORBELL;
      start_queue = source_queue[5];
      start_match_update = update_match[5];
      start_match_write = write_match[5];
    end else begin
      start_kind = EVENT_LOOKUP;
      start_queue = source_queue[6];
      start_match_update = update_match[6];
      start_match_write = write_match[6];
    end
  end

  // register the started event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_kind <= EVENT_LOOKUP;
      event_queue <= 9'd0;
      event_id <= 32'd0;
      event_port <= 1'b0;
      event_producer <= 16'd0;
      event_count <= 3'd0;
      event_line <= 8'd0;
      event_entry <= 7'd0;
    end else begin
      event_valid <= start_valid;
      event_kind <= start_kind;
      event_queue <= start_queue;
      event_id <= request_data[40:9];
      event_port <= retry_start ? retry_port : (timeout_start ? timeout_port : request_port);
      event_producer <= doorbell_data[24:9];
      event_count <= landing_count;
      event_line <= landing_line;
      event_entry <= start_entry;
    end
  end

endmodule
