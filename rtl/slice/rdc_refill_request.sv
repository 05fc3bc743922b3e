// Refill requests

module rdc_refill_request
  import rdc_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [1:0]   thresh_slow,
  input  logic [1:0]   thresh_fast,

  // write stage of every event
  input  logic         update_drop,
  input  logic         write_valid,
  input  logic [8:0]   write_queue,
  input  queue_state_t write_state,

  // issue source
  input  logic         slot_available,
  input  logic         line_available,
  output logic         issue_valid,
  output logic [8:0]   issue_queue,
  input  logic         issue_start,

  // refill issue from the update stage
  input  logic         issue_fire,
  input  logic [8:0]   issue_fire_queue,
  input  logic [7:0]   issue_line,
  input  logic [15:0]  issue_first,
  input  logic [2:0]   issue_count,

  // reorder buffer
  output logic         allocate,
  output logic [8:0]   allocate_queue,
  output logic [7:0]   allocate_line,
  output logic [1:0]   allocate_position,
  output logic [2:0]   allocate_count,
  input  logic [4:0]   free_slot,

  // read request port
  output logic         fr_valid,
  output logic [32:0]  fr_data,
  input  logic         fr_credit
);

  logic [511:0] wanted;
  logic         write_drop;
  logic         write_wanted;
  logic         apply_valid;
  logic [8:0]   apply_queue;
  logic         apply_wanted;
  logic [15:0]  write_first;
  logic [2:0]   write_count;
  logic [8:0]   pointer;
  logic [15:0]  low_after;
  logic [31:0]  group_any;
  logic [31:0]  group_after;
  logic         found_after;
  logic [4:0]   first_after;
  logic         found_any;
  logic [4:0]   first_any;
  logic [4:0]   group;
  logic         group_masked;
  logic [15:0]  group_low;
  logic [15:0]  group_wanted;
  logic         found_queue;
  logic [3:0]   first_queue;
  logic         candidate_valid;
  logic [1:0]   wait_cycles;
  logic         can_send;
  logic [15:0]  allocate_first;

  // Recompute the queue's wanted bit after each event. A queue with parked packets keeps wanting a read while the
  // slice is disabled, since no later event may come to set the bit once it is enabled again. Issues still wait for
  // the enable.
  rdc_refill_size size (
    .state       (write_state),
    .enable      (enable | write_state.parked),
    .thresh_slow (thresh_slow),
    .thresh_fast (thresh_fast),
    .wanted      (write_wanted),
    .first       (write_first),
    .count       (write_count)
  );

  // A drop clears the bit instead, unless the queue has parked packets, since a queue whose line was taken fetches
  // again only on its own next event. Wanting a read at once would take another queue's line and start a chain of
  // drops. A queue with parked packets is busy, so its read takes a line without starting such a chain, and it
  // needs that read, because the event of the queue just before the drop may have parked a packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_drop <= 1'b0;
    end else begin
      write_drop <= update_drop;
    end
  end

  // Register the new bit and write it a cycle later, off the entry's path. Updates stay in event order, so the last
  // event of a queue always decides its bit. A bit cleared a cycle late can start one more refill issue event, which
  // finds the read already out and sends nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
      apply_queue <= 9'd0;
      apply_wanted <= 1'b0;
    end else begin
      apply_valid <= write_valid;
      apply_queue <= write_queue;
      apply_wanted <= write_wanted & (~write_drop | write_state.parked);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wanted <= '0;
    end else if (apply_valid) begin
      wanted[apply_queue] <= apply_wanted;
    end
  end

  // Take wanted queues in round robin, in two steps. The first picks the group of sixteen queues at or after the
  // pointer, and the second the queue within that group.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      low_after[b] = 4'(b) >= pointer[3:0];
    end
    for (int g = 0; g < 32; g++) begin
      group_any[g] = wanted[g*16 +: 16] != 16'd0;
      if (5'(g) > pointer[8:4]) begin
        group_after[g] = group_any[g];
      end else if (5'(g) == pointer[8:4]) begin
        group_after[g] = (wanted[g*16 +: 16] & low_after) != 16'd0;
      end else begin
        group_after[g] = 1'b0;
      end
    end
  end

  rdc_find_first #(.INDEX_BITS(5)) after_finder (
    .request (group_after),
    .found   (found_after),
    .index   (first_after)
  );

  rdc_find_first #(.INDEX_BITS(5)) any_finder (
    .request (group_any),
    .found   (found_any),
    .index   (first_any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= 5'd0;
      group_masked <= 1'b0;
      group_low <= 16'd0;
    end else begin
      group <= found_after ? first_after : first_any;
      group_masked <= found_after & (first_after == pointer[8:4]);
      group_low <= low_after;
    end
  end

  assign group_wanted = wanted[group*16 +: 16] & (group_masked ? group_low : 16'hffff);

  rdc_find_first #(.INDEX_BITS(4)) queue_finder (
    .request (group_wanted),
    .found   (found_queue),
    .index   (first_queue)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      issue_queue <= 9'd0;
    end else begin
      candidate_valid <= found_queue;
      issue_queue <= {group, first_queue};
    end
  end

  // Space refill issues four cycles apart, so that the slot, credit, line candidate and wanted bits that the next
  // issue checks include the previous one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_cycles <= 2'd0;
      pointer <= 9'd0;
    end else if (issue_start) begin
      wait_cycles <= 2'd3;
      pointer <= issue_queue + 9'd1;
    end else if (wait_cycles != 2'd0) begin
      wait_cycles <= wait_cycles - 2'd1;
    end
  end

  assign issue_valid = candidate_valid & enable & slot_available & can_send & line_available & (wait_cycles == 2'd0);

  // hand the issued read to the reorder buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate <= 1'b0;
      allocate_queue <= 9'd0;
      allocate_line <= 8'd0;
      allocate_first <= 16'd0;
      allocate_count <= 3'd0;
    end else begin
      allocate <= issue_fire;
      allocate_queue <= issue_fire_queue;
      allocate_line <= issue_line;
      allocate_first <= issue_first;
      allocate_count <= issue_count;
    end
  end

  assign allocate_position = allocate_first[1:0];

  // load the read request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
      fr_data <= 33'd0;
    end else begin
      fr_valid <= allocate;
      fr_data <= {allocate_count, free_slot, allocate_first, allocate_queue};
    end
  end

  rdc_credit_counter credits (
    .clk       (clk),
    .rst_n     (rst_n),
    .send      (allocate),
    .credit_in (fr_credit),
    .can_send  (can_send)
  );

endmodule
