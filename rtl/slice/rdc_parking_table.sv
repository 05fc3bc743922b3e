// Parking table

module rdc_parking_table
  import rdc_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  park_timeout,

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
  input  logic        retry_start,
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

  logic         free_low_valid;
  logic [6:0]   free_low;
  logic         free_high_valid;
  logic [6:0]   free_high;
  logic         found_low;
  logic [6:0]   first_low;
  logic         found_high;
  logic [6:0]   first_high;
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
  logic [6:0]   retry_next;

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

  // read the event's entry
  assign entry_valid = valid[event_entry];
  assign entry_head = head[event_entry];
  assign entry_tail = tail[event_entry];
  assign entry_next = next[event_entry];

  // choose the entry for a packet that parks
  always_comb begin
    found_low = 1'b0;
    first_low = 7'd0;
    found_high = 1'b0;
    first_high = 7'd0;
    for (int i = 127; i >= 0; i--) begin
      if (!valid[i]) begin
        found_low = 1'b1;
        first_low = 7'(i);
      end
    end
    for (int i = 0; i < 128; i++) begin
      if (!valid[i]) begin
        found_high = 1'b1;
        first_high = 7'(i);
      end
    end
  end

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

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue[i] <= 9'd0;
        port[i] <= 1'b0;
      end else if (park && park_entry == 7'(i)) begin
        queue[i] <= event_queue;
        port[i] <= event_port;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next[i] <= 7'd0;
      end else if (park && tail_match[i]) begin
        next[i] <= park_entry;
      end
    end
  end

  // Find the next retry. The next entry of a retry that has just started, or is in its update stage, counts as its
  // queue's head already, so that one queue's retries run one per cycle.
  assign removing = event_valid & ((event_kind == EVENT_RETRY) | (event_kind == EVENT_TIMEOUT)) & entry_valid;
  assign retry_next = next[retry_entry];

  always_comb begin
    effective_head = head;
    excluded = '0;
    if (retry_start) begin
      excluded[retry_entry] = 1'b1;
      if (!tail[retry_entry]) begin
        effective_head[retry_next] = 1'b1;
      end
    end
    if (timeout_start) begin
      excluded[timeout_entry] = 1'b1;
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
    retry_found = 1'b0;
    retry_choice = 7'd0;
    for (int i = 127; i >= 0; i--) begin
      if (eligible[i]) begin
        retry_found = 1'b1;
        retry_choice = 7'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
      retry_entry <= 7'd0;
      retry_queue <= 9'd0;
      retry_port <= 1'b0;
    end else begin
      retry_valid <= retry_found;
      retry_entry <= retry_choice;
      retry_queue <= queue[retry_choice];
      retry_port <= port[retry_choice];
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
      write_data <= {22'd0, epoch, event_port, event_id};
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
  // the scan skips it.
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
      if (scan_read) begin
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
      timeout_queue <= queue[scan_check_entry];
      timeout_port <= port[scan_check_entry];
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
