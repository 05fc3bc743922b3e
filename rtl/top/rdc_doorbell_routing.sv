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

  logic              incoming_valid;
  logic [27:0]       incoming_data;

  logic              held_valid;
  logic [27:0]       held_data;
  logic              spare_valid;
  logic [27:0]       spare_data;
  logic              held_free;

  logic [2:0]        held_slice;
  logic [8:0]        held_local;
  logic              held_in_range;
  logic [SLICES-1:0] held_target;
  logic [SLICES-1:0] can_send;
  logic [SLICES-1:0] send;
  logic [19:0]       reserved_unused;

  // Ignore the reserved fields
  assign reserved_unused = {db_data[47:32], db_data[15:12]};

  // Take the producer index and queue number from the pins
  assign incoming_valid = db_valid & db_ready;
  assign incoming_data = {db_data[31:16], db_data[11:0]};

  // Split the queue number of the held doorbell
  rdc_queue_split #(
    .SLICES (SLICES)
  ) split (
    .queue_number (held_data[11:0]),
    .slice        (held_slice),
    .local_queue  (held_local),
    .in_range     (held_in_range)
  );

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      held_target[s] = held_slice == 3'(s);
    end
  end

  // Send the held doorbell when its slice has a credit, or drop it in the
  // discard window or when its queue is out of range
  for (genvar s = 0; s < SLICES; s++) begin : slice
    rdc_credit_counter doorbell_credits (
      .clk       (clk),
      .rst_n     (rst_n),
      .send      (send[s]),
      .credit_in (slice_db_credit[s]),
      .can_send  (can_send[s])
    );
  end

  assign send = {SLICES{held_valid & !discard & held_in_range}} & held_target & can_send;
  assign held_free = !held_valid | discard | !held_in_range | (send != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_db_valid <= '0;
      slice_db_data <= '0;
    end else begin
      slice_db_valid <= send;
      slice_db_data <= {held_data[27:12], held_local};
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
