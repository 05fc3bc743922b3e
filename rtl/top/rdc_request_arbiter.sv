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

  localparam int DEPTH = 4;

  logic [SLICES-1:0]        buffered_valid;
  logic [SLICES-1:0][32:0]  buffered_data;
  logic [SLICES-1:0]        grant;
  logic [32:0]              granted_data;
  logic [2:0]               granted_slice;
  logic [2:0]               places;
  logic                     can_grant;
  logic                     transfer;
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
  logic [27:0]              offset;
  logic                     offset_valid;
  logic [27:0]              offset_value;
  logic [2:0]               offset_count;
  logic [7:0]               offset_tag;

  logic [63:32]             base_upper_next;
  logic [32:4]              lower_sum;
  logic                     address_valid;
  logic [70:0]              address_entry;

  logic [DEPTH-1:0][70:0]   queue_entries;
  logic [1:0]               queue_head;
  logic [1:0]               queue_tail;
  logic [2:0]               queue_count;
  logic                     output_free;
  logic                     bypass;
  logic                     push;
  logic                     pop;
  logic [70:0]              output_entry;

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

  assign follow = !grant_enable & !grant_valid & !offset_valid;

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
  assign can_grant = grant_enable & tag_available & (places != 3'd0);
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

  // Place the descriptor within the queue's ring
  rdc_queue_join #(
    .SLICES (SLICES)
  ) join_queue (
    .slice        (grant_slice),
    .local_queue  (grant_local),
    .queue_number (queue_number)
  );

  assign index_mask = 16'((17'd1 << address_log2) - 17'd1);
  assign offset = (28'(queue_number) << address_log2) | 28'(grant_index & index_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      offset_value <= 28'd0;
      offset_count <= 3'd0;
      offset_tag <= 8'd0;
    end else begin
      offset_valid <= grant_valid;
      offset_value <= offset;
      offset_count <= grant_count;
      offset_tag <= grant_tag;
    end
  end

  // Add the ring base, choosing its upper half by the carry of the lower
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_upper_next <= 32'd0;
    end else begin
      base_upper_next <= address_base[63:32] + 32'd1;
    end
  end

  assign lower_sum = {1'b0, address_base[31:4]} + {1'b0, offset_value};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_entry <= '0;
    end else begin
      address_valid <= offset_valid;
      address_entry <= {offset_count, offset_tag, lower_sum[32] ? base_upper_next : address_base[63:32],
                        lower_sum[31:4]};
    end
  end

  // Queue what fr_ready holds back, and fill the output register
  assign transfer = fr_valid & fr_ready;
  assign output_free = !fr_valid | fr_ready;
  assign bypass = output_free & (queue_count == 3'd0);
  assign pop = output_free & (queue_count != 3'd0);
  assign push = address_valid & !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_entries <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && queue_tail == 2'(i)) begin
          queue_entries[i] <= address_entry;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_head <= queue_head + {1'b0, pop};
      queue_tail <= queue_tail + {1'b0, push};
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
      output_entry <= '0;
    end else if (pop) begin
      fr_valid <= 1'b1;
      output_entry <= queue_entries[queue_head];
    end else if (bypass) begin
      fr_valid <= address_valid;
      output_entry <= address_entry;
    end
  end

  assign fr_data = {21'd0, output_entry, 4'd0};

  // Count the places of the queue and the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places <= 3'(DEPTH + 1);
    end else begin
      places <= places - {2'd0, allocate} + {2'd0, transfer};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_event <= 1'b0;
      fetch_tag <= 8'd0;
    end else begin
      fetch_event <= transfer;
      fetch_tag <= output_entry[67:60];
    end
  end

endmodule
