// Parking table

module rdc_parking_table
  import rdc_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  park_timeout,
  input  logic [1:0]  answer_room,

  // sources toward the arbiter
  output logic        retry_valid,
  output logic [6:0]  retry_entry,
  output logic [8:0]  retry_queue,
  output logic        retry_port,
  output logic        timeout_valid,
  output logic [6:0]  timeout_entry,
  output logic [8:0]  timeout_queue,
  output logic        timeout_port,

  // arbitration stage
  input  logic        timeout_start,
  input  logic        start_park_read,
  input  logic [6:0]  start_entry,

  // update stage
  input  logic        event_valid,
  input  event_kind_t event_kind,
  input  logic [8:0]  event_queue,
  input  logic [31:0] event_id,
  input  logic        event_port,
  input  logic [6:0]  event_entry,
  output logic        entry_valid,
  output logic        entry_head,
  output logic        entry_tail,
  output logic        park_available,
  output logic [31:0] parked_id,
  input  logic        park,
  input  logic        park_head,
  input  logic        park_ready,
  input  logic        remove,
  input  logic        ready_set,
  input  logic        ready_clear
);

  logic [127:0] valid;
  logic [127:0] head;
  logic [127:0] tail;
  logic [127:0] ready;
  logic [127:0] port;
  logic [8:0]   queue [128];
  logic [6:0]   next [128];
  logic [127:0] queue_match;
  logic [127:0] tail_match;
  logic [6:0]   entry_next;
  logic         start_behind;
  logic [8:0]   queue_data;
  logic         port_data;
  logic [6:0]   next_data;

  logic         free_low_valid;
  logic [6:0]   free_low;
  logic         free_high_valid;
  logic [6:0]   free_high;
  logic         found_low;
  logic [6:0]   first_low;
  logic         found_high;
  logic [6:0]   first_high;
  logic [127:0] free_reversed;
  logic [6:0]   last_free;
  logic         park_last;
  logic [6:0]   park_last_entry;
  logic         low_usable;
  logic         high_usable;
  logic [6:0]   park_entry;

  logic         removing;
  logic [127:0] effective_head;
  logic [127:0] excluded;
  logic [127:0] eligible;
  logic         retry_found;
  logic [6:0]   retry_choice;
  logic [2303:0] retry_fields;
  logic [17:0]  retry_chosen;
  logic         retry_tail;
  logic         retry_guess;
  logic [6:0]   retry_link;

  logic         write_valid;
  logic [6:0]   write_entry;
  logic [63:0]  write_data;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [63:0]  read_data;

  logic [7:0]   divider;
  logic [8:0]   epoch;
  logic [6:0]   scan;
  logic         scan_read;
  logic         scan_check;
  logic [6:0]   scan_check_entry;
  logic [8:0]   age;
  logic         raise;

  // match the event's queue
  for (genvar i = 0; i < 128; i++) begin : match
    assign queue_match[i] = valid[i] & (queue[i] == event_queue);
  end

  assign tail_match = queue_match & tail;

  // Read the link and tail bit of a retry or time-out as it starts. A packet that parks behind that entry in the
  // same cycle changes both, so it is forwarded.
  assign start_behind = park & tail_match[start_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_tail <= 1'b0;
      entry_next <= 7'd0;
    end else if (start_behind) begin
      entry_tail <= 1'b0;
      entry_next <= park_entry;
    end else begin
      entry_tail <= tail[start_entry];
      entry_next <= next[start_entry];
    end
  end

  // Read the valid and head bits as the event starts, with the change that the event in the update stage makes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_head <= 1'b0;
    end else begin
      entry_valid <= valid[start_entry] & ~(remove & (event_entry == start_entry));
      entry_head <= head[start_entry] | (remove & ~entry_tail & (entry_next == start_entry));
    end
  end

  // choose the entry for a packet that parks
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      free_reversed[i] = ~valid[127-i];
    end
  end

  rdc_find_first #(.INDEX_BITS(7)) low_finder (
    .request (~valid),
    .found   (found_low),
    .index   (first_low)
  );

  rdc_find_first #(.INDEX_BITS(7)) high_finder (
    .request (free_reversed),
    .found   (found_high),
    .index   (last_free)
  );

  assign first_high = 7'd127 - last_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_low_valid <= 1'b0;
      free_low <= 7'd0;
      free_high_valid <= 1'b0;
      free_high <= 7'd0;
      park_last <= 1'b0;
      park_last_entry <= 7'd0;
    end else begin
      free_low_valid <= found_low;
      free_low <= first_low;
      free_high_valid <= found_high;
      free_high <= first_high;
      park_last <= park;
      park_last_entry <= park_entry;
    end
  end

  // The free candidates were found before the previous event wrote its entry, so that entry is skipped.
  assign low_usable = free_low_valid & ~(park_last & (free_low == park_last_entry));
  assign high_usable = free_high_valid & ~(park_last & (free_high == park_last_entry));
  assign park_available = low_usable | high_usable;
  assign park_entry = low_usable ? free_low : free_high;

  // Load the queue, port and link registers through clock gates, since each loads only when a packet parks. The
  // gates also run during reset so that the synchronous reset reaches the registers.
  assign queue_data = rst_n ? event_queue : 9'd0;
  assign port_data = rst_n & event_port;
  assign next_data = rst_n ? park_entry : 7'd0;

  // entry flops
  for (genvar i = 0; i < 128; i++) begin : entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
        head[i] <= 1'b0;
        tail[i] <= 1'b0;
        ready[i] <= 1'b0;
      end else begin
        if (park && park_entry == 7'(i)) begin
          valid[i] <= 1'b1;
          head[i] <= park_head;
          tail[i] <= 1'b1;
          ready[i] <= park_ready;
        end
        if (park && tail_match[i]) begin
          tail[i] <= 1'b0;
        end
        if (remove && event_entry == 7'(i)) begin
          valid[i] <= 1'b0;
          head[i] <= 1'b0;
          tail[i] <= 1'b0;
          ready[i] <= 1'b0;
        end
        if (remove && !entry_tail && entry_next == 7'(i)) begin
          head[i] <= 1'b1;
        end
        if (ready_set && queue_match[i]) begin
          ready[i] <= 1'b1;
        end
        if (ready_clear && queue_match[i]) begin
          ready[i] <= 1'b0;
        end
      end
    end

    logic       entry_clock;
    logic       link_clock;
    logic [8:0] queue_register;
    logic       port_register;
    logic [6:0] next_register;

    rdc_clock_gate entry_gate (
      .clk         (clk),
      .enable      (~rst_n | (park & (park_entry == 7'(i)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        queue_register <= 9'd0;
        port_register <= 1'b0;
      end else begin
        queue_register <= queue_data;
        port_register <= port_data;
      end
    end

    assign queue[i] = queue_register;
    assign port[i] = port_register;

    rdc_clock_gate link_gate (
      .clk         (clk),
      .enable      (~rst_n | (park & tail_match[i])),
      .test_enable (scan_en),
      .gated_clk   (link_clock)
    );

    always_ff @(posedge link_clock) begin
      if (!rst_n) begin
        next_register <= 7'd0;
      end else begin
        next_register <= next_data;
      end
    end

    assign next[i] = next_register;
  end

  // Find the next retry. The next entry of the registered retry, or of a retry or time-out in the update stage,
  // counts as its queue's head already, so that one queue's retries start one per cycle. The link of the registered
  // retry was registered with it. A packet that parks behind it meanwhile changes a tail bit of 1, which only
  // leaves that link unused.
  assign removing = event_valid & ((event_kind == EVENT_RETRY) | (event_kind == EVENT_TIMEOUT)) & entry_valid;

  // Take the registered retry as started when its port has answer room, without waiting for the arbiter. A wrong
  // guess only lets the next entry start a retry that is not head at its update stage and does nothing.
  assign retry_guess = retry_valid & answer_room[retry_port];

  always_comb begin
    effective_head = head;
    excluded = '0;
    if (retry_guess) begin
      excluded[retry_entry] = 1'b1;
      if (!retry_tail) begin
        effective_head[retry_link] = 1'b1;
      end
    end
    if (removing) begin
      excluded[event_entry] = 1'b1;
      if (!entry_tail) begin
        effective_head[entry_next] = 1'b1;
      end
    end
  end

  assign eligible = valid & ready & effective_head & ~excluded;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      retry_fields[i*18 +: 18] = {queue[i], port[i], tail[i], next[i]};
    end
  end

  rdc_select_first #(.INDEX_BITS(7), .DATA_BITS(18)) retry_finder (
    .request (eligible),
    .data    (retry_fields),
    .found   (retry_found),
    .index   (retry_choice),
    .chosen  (retry_chosen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
      retry_entry <= 7'd0;
      retry_queue <= 9'd0;
      retry_port <= 1'b0;
      retry_tail <= 1'b1;
      retry_link <= 7'd0;
    end else begin
      retry_valid <= retry_found;
      retry_entry <= retry_choice;
      retry_queue <= retry_chosen[17:9];
      retry_port <= retry_chosen[8];
      retry_tail <= retry_chosen[7];
      retry_link <= retry_chosen[6:0];
    end
  end

  // write a parked packet one cycle after its update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_entry <= 7'd0;
      write_data <= 64'd0;
    end else begin
      write_valid <= park;
      write_entry <= park_entry;
      write_data <= {13'd0, event_queue, epoch, event_port, event_id};
    end
  end

  // count epochs of 256 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider <= 8'd0;
      epoch <= 9'd0;
    end else begin
      divider <= divider + 8'd1;
      if (divider == 8'd255) begin
        epoch <= epoch + 9'd1;
      end
    end
  end

  // check the entry that the scan read in the previous cycle
  assign age = epoch - read_data[41:33];
  assign raise = scan_check & valid[scan_check_entry] & head[scan_check_entry] & (park_timeout != 8'd0) & (age > {1'b0, park_timeout}) & ~(write_valid & (write_entry == scan_check_entry));

  // Scan the parking macro when no retry or time-out reads it. A row that is written at this edge would read X, so
  // the scan skips it. After a time-out the scan goes to the packet behind, which has often waited as long.
  assign scan_read = ~start_park_read & ~timeout_valid & ~raise & ~(write_valid & (write_entry == scan));
  assign read_enable = start_park_read | scan_read;
  assign read_address = start_park_read ? start_entry : scan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= 7'd0;
      scan_check <= 1'b0;
      scan_check_entry <= 7'd0;
    end else begin
      scan_check <= scan_read;
      scan_check_entry <= scan;
      if (remove && event_kind == EVENT_TIMEOUT && !entry_tail) begin
        scan <= entry_next;
      end else if (scan_read) begin
        scan <= scan + 7'd1;
      end
    end
  end

  // hold a time-out until it starts or its packet leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_valid <= 1'b0;
      timeout_entry <= 7'd0;
      timeout_queue <= 9'd0;
      timeout_port <= 1'b0;
    end else if (raise) begin
      timeout_valid <= 1'b1;
      timeout_entry <= scan_check_entry;
      timeout_queue <= read_data[50:42];
      timeout_port <= read_data[32];
    end else if (timeout_start || (remove && event_entry == timeout_entry)) begin
      timeout_valid <= 1'b0;
    end
  end

  // parked requests
  rdc_regfile_128x64 macro (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_entry),
    .write_data    (write_data)
  );

  assign parked_id = read_data[31:0];

endmodule
