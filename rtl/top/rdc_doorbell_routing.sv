// Doorbell routing

module rdc_doorbell_routing #(
  parameter int SLICES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ports_open,
  input  logic              discard,

  // doorbell port
  input  logic              db_valid,
  output logic              db_ready,
  input  logic [47:0]       db_data,

  // toward the slices
  output logic [SLICES-1:0] slice_db_valid,
  output logic [24:0]       slice_db_data,
  input  logic [SLICES-1:0] slice_db_credit
);

  // The routed queue number less its slice is an exact multiple of SLICES,
  // so the local queue is its product with the inverse of the odd part
  // modulo 512, after the even part is shifted out. That takes no divider.
  localparam int SHIFT = (SLICES % 8 == 0) ? 3 : (SLICES % 4 == 0) ? 2 : (SLICES % 2 == 0) ? 1 : 0;
  localparam int ODD = SLICES >> SHIFT;

  // Find the inverse of the odd part modulo 512
  function automatic logic [8:0] inverse();
    logic [8:0] found;
    found = 9'd1;
    for (int x = 1; x < 512; x += 2) begin
      if ((ODD * x) % 512 == 1) begin
        found = 9'(x);
      end
    end
    return found;
  endfunction

  localparam logic [8:0] INVERSE = inverse();

  logic              incoming_valid;
  logic [27:0]       incoming_data;

  logic              held_valid;
  logic [27:0]       held_data;
  logic              spare_valid;
  logic [27:0]       spare_data;
  logic              held_free;

  logic [2:0]        held_slice;
  logic [8:0]        held_local_unused;
  logic              held_in_range;
  logic [SLICES-1:0] held_target;

  logic              routed_valid;
  logic [SLICES-1:0] routed_target;
  logic [11:0]       routed_queue;
  logic [2:0]        routed_slice;
  logic [11:0]       routed_multiple;
  logic [8:0]        routed_local;
  logic [15:0]       routed_producer;
  logic              routed_drop;
  logic              routed_free;
  logic [SLICES-1:0] can_send;
  logic [SLICES-1:0] send;
  logic [19:0]       reserved_unused;

  // Ignore the reserved fields
  assign reserved_unused = {db_data[47:32], db_data[15:12]};

  // Take the producer index and queue number from the pins
  assign incoming_valid = db_valid & db_ready;
  assign incoming_data = {db_data[31:16], db_data[11:0]};

  // Find the slice of the held doorbell on its way to the routed register
  rdc_queue_split #(
    .SLICES (SLICES)
  ) split (
    .high_select  (64'd1 << held_data[11:6]),
    .low_select   (64'd1 << held_data[5:0]),
    .slice        (held_slice),
    .local_queue  (held_local_unused),
    .in_range     (held_in_range)
  );

  // Divide the routed queue number on its way to the slices
  assign routed_multiple = routed_queue - 12'(routed_slice);
  assign routed_local = 9'(9'(routed_multiple >> SHIFT) * INVERSE);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      held_target[s] = held_slice == 3'(s);
    end
  end

  // Send the routed doorbell when its slice has a credit, or drop it when it
  // was taken in the discard window or its queue is out of range
  for (genvar s = 0; s < SLICES; s++) begin : slice
    rdc_credit_counter doorbell_credits (
      .clk       (clk),
      .rst_n     (rst_n),
      .send      (send[s]),
      .credit_in (slice_db_credit[s]),
      .can_send  (can_send[s])
    );
  end

  assign send = {SLICES{routed_valid & !routed_drop}} & routed_target & can_send;
  assign routed_free = !routed_valid | routed_drop | (send != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_db_valid <= '0;
      slice_db_data <= '0;
    end else begin
      slice_db_valid <= send;
      slice_db_data <= {routed_producer, routed_local};
    end
  end

  // Move the held doorbell on, split, whenever the routed register frees
  assign held_free = !held_valid | routed_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      routed_valid <= 1'b0;
      routed_target <= '0;
      routed_queue <= 12'd0;
      routed_slice <= 3'd0;
      routed_producer <= 16'd0;
      routed_drop <= 1'b0;
    end else if (routed_free) begin
      routed_valid <= held_valid;
      routed_target <= held_target;
      routed_queue <= held_data[11:0];
      routed_slice <= held_slice;
      routed_producer <= held_data[27:12];
      routed_drop <= discard | !held_in_range;
    end
  end

  // Refill the held doorbell from the spare or the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_data <= '0;
    end else if (held_free && spare_valid) begin
      held_valid <= 1'b1;
      held_data <= spare_data;
    end else if (held_free) begin
      held_valid <= incoming_valid;
      held_data <= incoming_data;
    end
  end

  // Hold a doorbell that arrives while the held one waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else if (held_free) begin
      spare_valid <= 1'b0;
    end else if (incoming_valid) begin
      spare_valid <= 1'b1;
      spare_data <= incoming_data;
    end
  end

  // Accept only while the spare is sure to be empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_ready <= 1'b0;
    end else begin
      db_ready <= ports_open & (held_free | !(spare_valid | incoming_valid));
    end
  end

endmodule
