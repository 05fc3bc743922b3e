// Fetch reorder buffer

module rdc_reorder_buffer (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           cpl_valid,
  input  logic [4:0]     cpl_slot,
  input  logic           cpl_beat,
  input  logic [255:0]   cpl_data,
  output logic           slot_available,
  output logic [4:0]     free_slot,
  input  logic           allocate,
  input  logic [8:0]     allocate_queue,
  input  logic [7:0]     allocate_line,
  input  logic [1:0]     allocate_position,
  input  logic [2:0]     allocate_count,
  output logic [3:0]     fill_enable,
  output logic [7:0]     fill_line,
  output logic [4*128-1:0] fill_data,
  input  logic [3:0]     fill_grant,
  output logic           landing_valid,
  output logic [8:0]     landing_queue,
  output logic [7:0]     landing_line,
  output logic [2:0]     landing_count,
  input  logic           landing_ready,
  input  logic           scan_en
);

  // beat input registers
  logic         beat_valid;
  logic [4:0]   beat_slot;
  logic         beat_number;
  logic [255:0] beat_data;
  logic         beat_clock;

  // free list
  logic [31:0]  free_vector;
  logic [31:0]  released;
  logic [31:0]  free_after_take;
  logic [31:0]  free_after_keep;
  logic [4:0]   first_after_take;
  logic [4:0]   first_after_keep;

  // allocation register
  logic         allocation_valid;
  logic [4:0]   allocation_slot;
  logic [8:0]   allocation_queue;
  logic [7:0]   allocation_line;
  logic [1:0]   allocation_position;
  logic [2:0]   allocation_count;

  // slot metadata
  logic [8:0]   slot_queue [32];
  logic [7:0]   slot_line [32];
  logic [1:0]   slot_position [32];
  logic [2:0]   slot_count [32];
  logic [31:0]  slot_first_beat_seen;
  logic         read_complete;

  // completion queue
  logic [4:0]   completed [32];
  logic [4:0]   completed_write;
  logic [4:0]   completed_read;
  logic [5:0]   completed_count;
  logic         release_start;

  // release state
  logic         release_busy;
  logic [4:0]   release_slot;
  logic [8:0]   release_queue;
  logic [7:0]   release_line;
  logic [1:0]   release_position;
  logic [2:0]   release_count;
  logic [1:0]   rows_left;
  logic         next_row;
  logic         macro_read;
  logic         return_valid;
  logic         return_row;
  logic [255:0] macro_data;
  logic [1:0]   return_base;
  logic [3:0]   field_load;
  logic [3:0]   fill_remaining;
  logic         release_done;

  // landing queue
  logic [8:0]   held_queue [2];
  logic [7:0]   held_line [2];
  logic [2:0]   held_count [2];
  logic         held_write;
  logic         held_read;
  logic [1:0]   held_total;
  logic         landing_taken;

  // register the incoming beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_slot <= 5'd0;
      beat_number <= 1'b0;
    end else begin
      beat_valid <= cpl_valid;
      beat_slot <= cpl_slot;
      beat_number <= cpl_beat;
    end
  end

  rdc_clock_gate beat_gate (
    .clk         (clk),
    .enable      (cpl_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else begin
      beat_data <= cpl_data;
    end
  end

  // Beats own the macro, so a release reads only in a cycle without a beat to write.
  assign macro_read = release_busy && rows_left != 2'd0 && !beat_valid;

  rdc_sram_64x256 memory (
    .clk          (clk),
    .enable       (beat_valid | macro_read),
    .write_enable (beat_valid),
    .address      (beat_valid ? {beat_slot, beat_number} : {release_slot, next_row}),
    .write_data   (beat_data),
    .read_data    (macro_data)
  );

  // free the slot once its last row is read
  always_comb begin
    released = '0;
    if (macro_read && rows_left == 2'd1) begin
      released[release_slot] = 1'b1;
    end
  end

  // Both outcomes of this cycle's allocation are encoded ahead, so allocate only selects between them.
  assign free_after_take = (free_vector & ~(32'd1 << free_slot)) | released;
  assign free_after_keep = free_vector | released;

  always_comb begin
    first_after_take = 5'd0;
    first_after_keep = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (free_after_take[i]) begin
        first_after_take = 5'(i);
      end
      if (free_after_keep[i]) begin
        first_after_keep = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_vector <= '1;
      free_slot <= 5'd0;
      slot_available <= 1'b1;
    end else if (allocate) begin
      free_vector <= free_after_take;
      free_slot <= first_after_take;
      slot_available <= |free_after_take;
    end else begin
      free_vector <= free_after_keep;
      free_slot <= first_after_keep;
      slot_available <= |free_after_keep;
    end
  end

  // register the allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocation_valid <= 1'b0;
      allocation_slot <= 5'd0;
      allocation_queue <= 9'd0;
      allocation_line <= 8'd0;
      allocation_position <= 2'd0;
      allocation_count <= 3'd0;
    end else begin
      allocation_valid <= allocate;
      allocation_slot <= free_slot;
      allocation_queue <= allocate_queue;
      allocation_line <= allocate_line;
      allocation_position <= allocate_position;
      allocation_count <= allocate_count;
    end
  end

  // write the slot metadata
  for (genvar s = 0; s < 32; s++) begin : slot
    logic       metadata_clock;
    logic [8:0] queue;
    logic [7:0] line;
    logic [1:0] position;
    logic [2:0] count;

    rdc_clock_gate metadata_gate (
      .clk         (clk),
      .enable      ((allocation_valid && allocation_slot == 5'(s)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (metadata_clock)
    );

    always_ff @(posedge metadata_clock) begin
      if (!rst_n) begin
        queue <= 9'd0;
        line <= 8'd0;
        position <= 2'd0;
        count <= 3'd0;
      end else begin
        queue <= allocation_queue;
        line <= allocation_line;
        position <= allocation_position;
        count <= allocation_count;
      end
    end

    assign slot_queue[s] = queue;
    assign slot_line[s] = line;
    assign slot_position[s] = position;
    assign slot_count[s] = count;
  end

  // A four-descriptor read completes on its second beat, any other read on its first.
  assign read_complete = beat_valid && (slot_count[beat_slot] != 3'd4 || slot_first_beat_seen[beat_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_first_beat_seen <= '0;
    end else begin
      for (int s = 0; s < 32; s++) begin
        if (beat_valid && beat_slot == 5'(s)) begin
          slot_first_beat_seen[s] <= !read_complete;
        end
      end
    end
  end

  // queue the completed reads
  assign release_start = (!release_busy || release_done) && completed_count != 6'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (!rst_n) begin
        completed[i] <= 5'd0;
      end else if (read_complete && completed_write == 5'(i)) begin
        completed[i] <= beat_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed_write <= 5'd0;
      completed_read <= 5'd0;
      completed_count <= 6'd0;
    end else begin
      if (read_complete) begin
        completed_write <= completed_write + 5'd1;
      end
      if (release_start) begin
        completed_read <= completed_read + 5'd1;
      end
      completed_count <= completed_count + {5'd0, read_complete} - {5'd0, release_start};
    end
  end

  // take the oldest completed read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_slot <= 5'd0;
      release_queue <= 9'd0;
      release_line <= 8'd0;
      release_position <= 2'd0;
      release_count <= 3'd0;
    end else if (release_start) begin
      release_slot <= completed[completed_read];
      release_queue <= slot_queue[completed[completed_read]];
      release_line <= slot_line[completed[completed_read]];
      release_position <= slot_position[completed[completed_read]];
      release_count <= slot_count[completed[completed_read]];
    end
  end

  // step through the rows of the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_busy <= 1'b0;
      rows_left <= 2'd0;
      next_row <= 1'b0;
      return_valid <= 1'b0;
      return_row <= 1'b0;
    end else begin
      if (release_start) begin
        release_busy <= 1'b1;
        rows_left <= (slot_count[completed[completed_read]] == 3'd4) ? 2'd2 : 2'd1;
        next_row <= 1'b0;
      end else if (release_done) begin
        release_busy <= 1'b0;
      end else if (macro_read) begin
        rows_left <= rows_left - 2'd1;
        next_row <= 1'b1;
      end
      return_valid <= macro_read;
      return_row <= next_row;
    end
  end

  // place the returned row in its banks
  assign return_base = release_position + {return_row, 1'b0};

  always_comb begin
    field_load = '0;
    if (return_valid) begin
      field_load[return_base] = 1'b1;
      if (release_count != 3'd1) begin
        field_load[return_base + 2'd1] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : field
    logic         field_clock;
    logic [127:0] value;

    rdc_clock_gate field_gate (
      .clk         (clk),
      .enable      (field_load[b] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (field_clock)
    );

    always_ff @(posedge field_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else if (return_base == 2'(b)) begin
        value <= macro_data[127:0];
      end else begin
        value <= macro_data[255:128];
      end
    end

    assign fill_data[b*128 +: 128] = value;
  end

  assign fill_line = release_line;

  // hold each bank until the cache takes it
  assign fill_remaining = fill_enable & ~fill_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_enable <= 4'd0;
    end else begin
      fill_enable <= fill_remaining | field_load;
    end
  end

  // A read finishes in the cycle after its last grant, so that no grant reaches the landing logic. Two landings
  // are held, so that landing_ready only advances the queue.
  assign release_done = release_busy && rows_left == 2'd0 && !return_valid && fill_enable == 4'd0 && held_total != 2'd2;
  assign landing_taken = landing_valid && landing_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!rst_n) begin
        held_queue[i] <= 9'd0;
        held_line[i] <= 8'd0;
        held_count[i] <= 3'd0;
      end else if (release_done && held_write == 1'(i)) begin
        held_queue[i] <= release_queue;
        held_line[i] <= release_line;
        held_count[i] <= release_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_write <= 1'b0;
      held_read <= 1'b0;
      held_total <= 2'd0;
    end else begin
      if (release_done) begin
        held_write <= !held_write;
      end
      if (landing_taken) begin
        held_read <= !held_read;
      end
      held_total <= held_total + {1'b0, release_done} - {1'b0, landing_taken};
    end
  end

  assign landing_valid = held_total != 2'd0;
  assign landing_queue = held_queue[held_read];
  assign landing_line = held_line[held_read];
  assign landing_count = held_count[held_read];

`ifndef SYNTHESIS
  // Arm the checks after a reset
  // Scan shift and power-up leave random state in the registers, so the checks judge nothing until the reset
  // has been low for eight edges since both. From a random start the reset register can read low for up to
  // three edges before the reset reaches it, and the shortest reset keeps it low for sixteen.
  bit checks_armed = 1'b0;
  int unsigned reset_low_edges = 0;

  always @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      checks_armed <= 1'b0;
      reset_low_edges <= 0;
    end else if (rst_n === 1'b0) begin
      reset_low_edges <= reset_low_edges + 1;
      if (reset_low_edges >= 7) begin
        checks_armed <= 1'b1;
      end
    end else begin
      reset_low_edges <= 0;
    end
  end

  // Check the pipeline's side, judging only state that a reset has already set
  allocate_needs_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
                                        rst_n === 1'b1 && allocate |-> slot_available);
  beat_needs_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
                                    rst_n === 1'b1 && beat_valid |-> !free_vector[beat_slot]);
`endif

endmodule
