// Read request arbiter

module rdc_request_arbiter #(
  parameter int SLICES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // from the slices
  input  logic [SLICES-1:0]       slice_fr_valid,
  input  logic [SLICES-1:0][32:0] slice_fr_data,
  output logic [SLICES-1:0]       slice_fr_credit,

  // configuration
  input  logic [63:4]             ring_base,
  input  logic [4:0]              ring_log2,
  input  logic                    enable,

  // tag pool
  input  logic                    tag_available,
  input  logic [7:0]              tag,
  output logic                    allocate,
  output logic                    record_valid,
  output logic [7:0]              record_tag,
  output logic [2:0]              record_slice,
  output logic [4:0]              record_slot,
  output logic                    record_two_beats,

  // fetch request port
  output logic                    fr_valid,
  input  logic                    fr_ready,
  output logic [95:0]             fr_data,

  // the read left on fr, with its tag
  output logic                    fetch_event,
  output logic [7:0]              fetch_tag
);

  localparam int DEPTH = 6;

  logic [SLICES-1:0]        buffered_valid;
  logic [SLICES-1:0][32:0]  buffered_data;
  logic [SLICES-1:0]        grant;
  logic [32:0]              granted_data;
  logic [2:0]               granted_slice;
  logic [3:0]               places;
  logic                     can_grant;
  logic                     grant_enable;
  logic                     follow;
  logic [63:4]              address_base;
  logic [4:0]               address_log2;

  logic                     grant_valid;
  logic [2:0]               grant_slice;
  logic [8:0]               grant_local;
  logic [15:0]              grant_index;
  logic [4:0]               grant_slot;
  logic [2:0]               grant_count;
  logic [7:0]               grant_tag;

  logic [11:0]              queue_number;
  logic [15:0]              index_mask;
  logic                     join_valid;
  logic [11:0]              join_queue;
  logic [15:0]              join_index;
  logic [2:0]               join_count;
  logic [7:0]               join_tag;

  logic                     offset_valid;
  logic [27:0]              offset_value;
  logic [2:0]               offset_count;
  logic [7:0]               offset_tag;

  logic                     sum_valid;
  logic [14:0]              sum_low;
  logic [14:0]              sum_high;
  logic [14:0]              sum_high_carried;
  logic [2:0]               sum_count;
  logic [7:0]               sum_tag;

  logic [16:0]              upper_low_next;
  logic [63:32]             base_upper_next;
  logic [14:0]              high_sum;
  logic                     address_valid;
  logic [70:0]              address_entry;

  logic [DEPTH-1:0][70:0]   queue_entries;
  logic [2:0]               queue_head;
  logic [2:0]               queue_tail;
  logic [2:0]               queue_count;
  logic                     queue_empty;
  logic                     push;
  logic                     pop;
  logic                     ready_sampled;
  logic                     valid_sampled;
  logic                     taken;
  logic                     output_valid;
  logic [70:0]              output_entry;
  logic                     spare_valid;
  logic [70:0]              spare_entry;
  logic [70:0]              head_entry;
  logic                     spare_free;
  logic                     spare_fill;
  logic [70:0]              offered_entry;

  // Buffer each slice's requests
  for (genvar s = 0; s < SLICES; s++) begin : slice
    rdc_credit_buffer #(
      .WIDTH (33)
    ) request_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (slice_fr_valid[s]),
      .in_data   (slice_fr_data[s]),
      .out_valid (buffered_valid[s]),
      .out_data  (buffered_data[s]),
      .out_ready (grant[s] & can_grant),
      .credit    (slice_fr_credit[s])
    );
  end

  // Grant only while the block is enabled, and let the ring's base and size
  // reach the address stages only while they hold no grant. A read request
  // that waits here over a disable and a new configuration then goes out with
  // the configuration of its grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_enable <= 1'b0;
    end else begin
      grant_enable <= enable;
    end
  end

  assign follow = !grant_enable & !grant_valid & !join_valid & !offset_valid & !sum_valid;

  rdc_gated_register #(
    .WIDTH       (65),
    .RESET_VALUE ({5'd8, 60'd0})
  ) ring_register (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (follow),
    .d       ({ring_log2, ring_base}),
    .q       ({address_log2, address_base})
  );

  // Grant one slice per cycle while a tag and an output place are free
  assign can_grant = grant_enable & tag_available & (places != 4'd0);
  assign allocate = can_grant & (buffered_valid != '0);

  rdc_round_robin #(
    .WIDTH (SLICES)
  ) slice_choice (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (buffered_valid),
    .advance (allocate),
    .grant   (grant)
  );

  always_comb begin
    granted_data = '0;
    granted_slice = 3'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        granted_data = granted_data | buffered_data[s];
        granted_slice = granted_slice | 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_slice <= 3'd0;
      grant_local <= 9'd0;
      grant_index <= 16'd0;
      grant_slot <= 5'd0;
      grant_count <= 3'd0;
      grant_tag <= 8'd0;
    end else begin
      grant_valid <= allocate;
      grant_slice <= granted_slice;
      grant_local <= granted_data[8:0];
      grant_index <= granted_data[24:9];
      grant_slot <= granted_data[29:25];
      grant_count <= granted_data[32:30];
      grant_tag <= tag;
    end
  end

  // Record the slot and beat count of the tag
  assign record_valid = grant_valid;
  assign record_tag = grant_tag;
  assign record_slice = grant_slice;
  assign record_slot = grant_slot;
  assign record_two_beats = grant_count == 3'd4;

  // Join the queue number and mask the index within the ring
  rdc_queue_join #(
    .SLICES (SLICES)
  ) join_queue_number (
    .slice        (grant_slice),
    .local_queue  (grant_local),
    .queue_number (queue_number)
  );

  assign index_mask = 16'((17'd1 << address_log2) - 17'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      join_queue <= 12'd0;
      join_index <= 16'd0;
      join_count <= 3'd0;
      join_tag <= 8'd0;
    end else begin
      join_valid <= grant_valid;
      join_queue <= queue_number;
      join_index <= grant_index & index_mask;
      join_count <= grant_count;
      join_tag <= grant_tag;
    end
  end

  // Place the descriptor within the queue's ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      offset_value <= 28'd0;
      offset_count <= 3'd0;
      offset_tag <= 8'd0;
    end else begin
      offset_valid <= join_valid;
      offset_value <= (28'(join_queue) << address_log2) | 28'(join_index);
      offset_count <= join_count;
      offset_tag <= join_tag;
    end
  end

  // Add the offset to bits 31:4 of the ring base in two halves, the upper
  // half with and without the lower half's carry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_low <= 15'd0;
      sum_high <= 15'd0;
      sum_high_carried <= 15'd0;
      sum_count <= 3'd0;
      sum_tag <= 8'd0;
    end else begin
      sum_valid <= offset_valid;
      sum_low <= {1'b0, address_base[17:4]} + {1'b0, offset_value[13:0]};
      sum_high <= {1'b0, address_base[31:18]} + {1'b0, offset_value[27:14]};
      sum_high_carried <= {1'b0, address_base[31:18]} + {1'b0, offset_value[27:14]} + 15'd1;
      sum_count <= offset_count;
      sum_tag <= offset_tag;
    end
  end

  // Add one to bits 63:32 of the ring base in two halves. The result is
  // exact two cycles after the base loads, and the first grant that uses the
  // base reaches the address stage four cycles after that load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_low_next <= 17'd0;
      base_upper_next <= 32'd0;
    end else begin
      upper_low_next <= {1'b0, address_base[47:32]} + 17'd1;
      base_upper_next <= {address_base[63:48] + {15'd0, upper_low_next[16]}, upper_low_next[15:0]};
    end
  end

  // Choose the upper half of the address by the carries
  assign high_sum = sum_low[14] ? sum_high_carried : sum_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_entry <= '0;
    end else begin
      address_valid <= sum_valid;
      address_entry <= {sum_count, sum_tag, high_sum[14] ? base_upper_next : address_base[63:32], high_sum[13:0],
                        sum_low[13:0]};
    end
  end

  // Sample fr_ready and the offered valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= 1'b0;
      valid_sampled <= 1'b0;
    end else begin
      ready_sampled <= fr_ready;
      valid_sampled <= fr_valid;
    end
  end

  // Offer the spare in the cycle after a transfer, while the read that left
  // still sits in the output register. fr_ready then loads only its register,
  // and the queue and places learn of the transfer a cycle late. After a cycle
  // with nothing offered the spare holds a copy of the output register, so the
  // ready register alone selects the port's source.
  assign taken = ready_sampled & valid_sampled;

  assign fr_valid = ready_sampled ? spare_valid : output_valid;
  assign offered_entry = ready_sampled ? spare_entry : output_entry;
  assign fr_data = {21'd0, offered_entry, 4'd0};

  // Keep the offered read in the output register, else take a new one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_entry <= '0;
    end else begin
      output_valid <= fr_valid | address_valid;
      if (taken && spare_valid) begin
        output_entry <= spare_entry;
      end else if (!fr_valid) begin
        output_entry <= address_entry;
      end
    end
  end

  // Fill the spare with the read after the offered one, from the queue first,
  // or copy the new read of the output register
  assign queue_empty = queue_count == 3'd0;
  assign spare_free = taken | !(spare_valid & valid_sampled);
  assign spare_fill = spare_free | !fr_valid;

  // Read the head entry by comparing the pointer with each entry, so that no pointer
  // value past the last entry reads an unknown value
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_head == 3'(i)) begin
        head_entry = queue_entries[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_entry <= '0;
    end else if (spare_fill) begin
      spare_valid <= !queue_empty | address_valid;
      spare_entry <= queue_empty ? address_entry : head_entry;
    end
  end

  // Queue the reads behind the spare
  assign pop = taken & !queue_empty;
  assign push = address_valid & fr_valid & !(spare_free & queue_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_entries <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && queue_tail == 3'(i)) begin
          queue_entries[i] <= address_entry;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (pop) begin
        queue_head <= (queue_head == 3'(DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
      end
      if (push) begin
        queue_tail <= (queue_tail == 3'(DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Count the places of the queue, the spare and the output register. A
  // place comes back a cycle after its transfer, so the eight places cover
  // the eight cycles from a grant to that return.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places <= 4'(DEPTH + 2);
    end else begin
      places <= places - {3'd0, allocate} + {3'd0, taken};
    end
  end

  // Report the transfer with its tag, which the output register still holds
  assign fetch_event = taken;
  assign fetch_tag = output_entry[67:60];

endmodule
