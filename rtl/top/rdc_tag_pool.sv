// Fetch-tag pool

module rdc_tag_pool (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] row_reset_n,
  input  logic        scan_en,

  // grant side
  output logic        tag_available,
  output logic [7:0]  tag,
  input  logic        allocate,
  input  logic        record_valid,
  input  logic [7:0]  record_tag,
  input  logic [2:0]  record_slice,
  input  logic [4:0]  record_slot,
  input  logic        record_two_beats,
  input  logic        sent_valid,
  input  logic [7:0]  sent_tag,

  // completion side, the tag also as two one-hot halves
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_tag,
  input  logic [15:0] lookup_high,
  input  logic [15:0] lookup_low,
  output logic        lookup_hit,
  output logic [2:0]  lookup_slice,
  output logic [4:0]  lookup_slot,
  output logic        lookup_beat,

  output logic        tag_freed
);

  logic [255:0][7:0] free_list;
  logic [255:0]      free_list_write;
  logic [7:0]        head;
  logic [7:0]        tail;
  logic [8:0]        stored;
  logic [1:0][7:0]   slot_tag;
  logic [1:0]        slot_full;
  logic              offer;
  logic              refill_slot;
  logic              take;
  logic [7:0]        freed_tag;

  logic [255:0][8:0] fields;
  logic [255:0]      fields_write;
  logic [255:0]      sent_write;
  logic [255:0]      row_select;
  logic [255:0]      outstanding;
  logic [255:0]      received;
  logic [255:0]      row_last;
  logic [8:0]        row_fields;
  logic              row_outstanding;
  logic              row_received;
  logic              last_beat;

  // Select the row of the arriving beat from the two halves
  for (genvar t = 0; t < 256; t++) begin : select
    assign row_select[t] = lookup_high[t / 16] & lookup_low[t % 16];
  end

  // Read the row of the arriving beat
  always_comb begin
    row_fields = '0;
    row_outstanding = 1'b0;
    row_received = 1'b0;
    for (int t = 0; t < 256; t++) begin
      row_fields = row_fields | (fields[t] & {9{row_select[t]}});
      row_outstanding = row_outstanding | (outstanding[t] & row_select[t]);
      row_received = row_received | (received[t] & row_select[t]);
    end
  end

  assign lookup_hit = lookup_valid & row_outstanding;
  assign lookup_slice = row_fields[8:6];
  assign lookup_slot = row_fields[5:1];
  assign lookup_beat = row_received;
  assign last_beat = !row_fields[0] | row_received;

  // Free the tag on its last beat, into the list one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_freed <= 1'b0;
      freed_tag <= 8'd0;
    end else begin
      tag_freed <= lookup_hit & last_beat;
      freed_tag <= lookup_tag;
    end
  end

  for (genvar t = 0; t < 256; t++) begin : row
    // Write the row of a granted tag
    assign fields_write[t] = record_valid & (record_tag == 8'(t));
    assign sent_write[t] = sent_valid & (sent_tag == 8'(t));

    rdc_gated_register #(
      .WIDTH (9)
    ) row_fields_register (
      .clk     (clk),
      .rst_n   (row_reset_n[t / 16]),
      .scan_en (scan_en),
      .load    (fields_write[t]),
      .d       ({record_slice, record_slot, record_two_beats}),
      .q       (fields[t])
    );

    // Track the beats of the read, outstanding from its transfer on fr. A
    // beat needs only its own row here, since received is never set without
    // outstanding.
    assign row_last[t] = !fields[t][0] | received[t];

    always_ff @(posedge clk) begin
      if (!row_reset_n[t / 16]) begin
        outstanding[t] <= 1'b0;
        received[t] <= 1'b0;
      end else if (fields_write[t]) begin
        outstanding[t] <= 1'b0;
        received[t] <= 1'b0;
      end else if (sent_write[t]) begin
        outstanding[t] <= 1'b1;
      end else if (lookup_valid && row_select[t]) begin
        outstanding[t] <= outstanding[t] & !row_last[t];
        received[t] <= outstanding[t] & !row_last[t];
      end
    end

    // Keep the free tags in a list
    assign free_list_write[t] = tag_freed & (tail == 8'(t));

    rdc_gated_register #(
      .WIDTH       (8),
      .RESET_VALUE (8'(t))
    ) free_entry (
      .clk     (clk),
      .rst_n   (row_reset_n[t / 16]),
      .scan_en (scan_en),
      .load    (free_list_write[t]),
      .d       (freed_tag),
      .q       (free_list[t])
    );
  end

  // Offer tags from two slots ahead of the list. A slot is refilled only
  // when it was empty at the start of the cycle, so the grant reaches no
  // more than the slot's full bit and the offer, and the two slots still
  // give one tag per cycle.
  assign tag_available = slot_full[offer];
  assign tag = slot_tag[offer];

  assign refill_slot = slot_full[offer] ? !offer : offer;
  assign take = !slot_full[refill_slot] & (stored != 9'd0);

  for (genvar i = 0; i < 2; i++) begin : slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_full[i] <= 1'b0;
        slot_tag[i] <= 8'd0;
      end else if (take && refill_slot == 1'(i)) begin
        slot_full[i] <= 1'b1;
        slot_tag[i] <= free_list[head];
      end else if (allocate && offer == 1'(i)) begin
        slot_full[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= 1'b0;
    end else if (allocate) begin
      offer <= !offer;
    end
  end

  // Move the list pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 8'd0;
      tail <= 8'd0;
    end else begin
      head <= head + {7'd0, take};
      tail <= tail + {7'd0, tag_freed};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 9'd256;
    end else if (tag_freed && !take) begin
      stored <= stored + 9'd1;
    end else if (take && !tag_freed) begin
      stored <= stored - 9'd1;
    end
  end

endmodule
