// Fetch-tag pool

module rdc_tag_pool (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // grant side
  output logic       tag_available,
  output logic [7:0] tag,
  input  logic       allocate,
  input  logic       record_valid,
  input  logic [7:0] record_tag,
  input  logic [2:0] record_slice,
  input  logic [4:0] record_slot,
  input  logic       record_two_beats,
  input  logic       sent_valid,
  input  logic [7:0] sent_tag,

  // completion side
  input  logic       lookup_valid,
  input  logic [7:0] lookup_tag,
  output logic       lookup_hit,
  output logic [2:0] lookup_slice,
  output logic [4:0] lookup_slot,
  output logic       lookup_beat,

  output logic [8:0] tags_out
);

  logic [255:0][7:0] free_list;
  logic [255:0][7:0] free_list_data;
  logic [255:0]      free_list_write;
  logic [7:0]        head;
  logic [7:0]        tail;
  logic [8:0]        stored;
  logic              refill;
  logic              take_stored;
  logic              last_hit;
  logic              push;
  logic [7:0]        push_tag;
  logic              push_stored;

  logic [255:0][8:0] fields;
  logic [255:0]      fields_write;
  logic [255:0]      outstanding;
  logic [255:0]      received;
  logic [8:0]        row_fields;
  logic              row_two_beats;
  logic              row_received;
  logic              last_beat;

  // Read the row of the arriving beat
  assign row_fields = fields[lookup_tag];
  assign row_two_beats = row_fields[0];
  assign row_received = received[lookup_tag];

  assign lookup_hit = lookup_valid & outstanding[lookup_tag];
  assign lookup_slice = row_fields[8:6];
  assign lookup_slot = row_fields[5:1];
  assign lookup_beat = row_received;
  assign last_beat = !row_two_beats | row_received;

  // Free the tag on its last beat, into the list one cycle later
  assign last_hit = lookup_hit & last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_tag <= 8'd0;
    end else begin
      push <= last_hit;
      push_tag <= lookup_tag;
    end
  end

  // Write the row of a granted tag
  for (genvar t = 0; t < 256; t++) begin : row
    assign fields_write[t] = record_valid & (record_tag == 8'(t));

    rdc_gated_register #(
      .WIDTH (9)
    ) row_fields_register (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (fields_write[t]),
      .d       ({record_slice, record_slot, record_two_beats}),
      .q       (fields[t])
    );

    // Track the beats of the read, outstanding from its transfer on fr
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[t] <= 1'b0;
        received[t] <= 1'b0;
      end else if (fields_write[t]) begin
        outstanding[t] <= 1'b0;
        received[t] <= 1'b0;
      end else if (sent_valid && sent_tag == 8'(t)) begin
        outstanding[t] <= 1'b1;
      end else if (lookup_hit && lookup_tag == 8'(t)) begin
        outstanding[t] <= !last_beat;
        received[t] <= !last_beat;
      end
    end

    assign free_list_write[t] = push_stored & (tail == 8'(t));
    assign free_list_data[t] = push_tag;

    rdc_gated_register #(
      .WIDTH       (8),
      .RESET_VALUE (8'(t + 1))
    ) free_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (free_list_write[t]),
      .d       (free_list_data[t]),
      .q       (free_list[t])
    );
  end

  // Keep the next free tag in a register ahead of the list
  assign refill = !tag_available | allocate;
  assign take_stored = refill & (stored != 9'd0);
  assign push_stored = push & !(refill & (stored == 9'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_available <= 1'b1;
      tag <= 8'd0;
    end else if (take_stored) begin
      tag_available <= 1'b1;
      tag <= free_list[head];
    end else if (refill) begin
      tag_available <= push;
      tag <= push_tag;
    end
  end

  // Move the list pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 8'd0;
      tail <= 8'd255;
    end else begin
      head <= head + {7'd0, take_stored};
      tail <= tail + {7'd0, push_stored};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 9'd255;
    end else if (push_stored && !take_stored) begin
      stored <= stored + 9'd1;
    end else if (take_stored && !push_stored) begin
      stored <= stored - 9'd1;
    end
  end

  // Count the tags out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_out <= 9'd0;
    end else if (sent_valid && !push) begin
      tags_out <= tags_out + 9'd1;
    end else if (push && !sent_valid) begin
      tags_out <= tags_out - 9'd1;
    end
  end

endmodule
