// Request steering

module rdc_request_steering #(
  parameter int SLICES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ports_open,

  // packet ports
  input  logic                 pr0_valid,
  output logic                 pr0_ready,
  input  logic [63:0]          pr0_data,
  input  logic                 pr1_valid,
  output logic                 pr1_ready,
  input  logic [63:0]          pr1_data,

  // toward the slices
  output logic [SLICES-1:0]    slice_req_valid,
  output logic [SLICES-1:0][41:0] slice_req_data,
  input  logic [SLICES-1:0]    slice_req_credit
);

  logic                         ready;
  logic [1:0][159:0]            port_request;
  logic [1:0]                   port_valid;
  logic [1:0][19:0]             reserved_unused;

  logic [1:0]                   held_valid;
  logic [1:0][159:0]            held_request;
  logic                         held_moves;
  logic                         held_next;

  logic [1:0][2:0]              held_slice;
  logic [1:0][8:0]              held_local;
  logic [1:0]                   held_in_range;
  logic [1:0]                   incoming_valid;
  logic [1:0][SLICES-1:0]       incoming_target;
  logic [1:0][41:0]             incoming_data;
  logic                         arrive;

  logic [1:0]                   pair_valid;
  logic [1:0][SLICES-1:0]       pair_target;
  logic [1:0][41:0]             pair_data;
  logic [1:0]                   spare_valid;
  logic [1:0][SLICES-1:0]       spare_target;
  logic [1:0][41:0]             spare_data;
  logic                         spare_held;
  logic                         spare_next;
  logic                         pair_free;

  logic [SLICES-1:0]            can_send;
  logic [SLICES-1:0]            first_taken;
  logic [SLICES-1:0]            second_taken;
  logic [1:0]                   taken;

  // Keep the request ID of each port and its queue number as two one-hot halves
  assign port_valid = {pr1_valid, pr0_valid};
  assign port_request[0] = {pr0_data[47:16], 64'd1 << pr0_data[11:6], 64'd1 << pr0_data[5:0]};
  assign port_request[1] = {pr1_data[47:16], 64'd1 << pr1_data[11:6], 64'd1 << pr1_data[5:0]};
  assign reserved_unused[0] = {pr0_data[63:48], pr0_data[15:12]};
  assign reserved_unused[1] = {pr1_data[63:48], pr1_data[15:12]};

  // Register the packet ports. While ready is high the held pair is empty or leaves in this cycle, so the
  // registers load from the pins without looking further.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 2'b00;
      held_request <= '0;
    end else if (ready) begin
      held_valid <= port_valid;
      held_request <= port_request;
    end else if (held_moves) begin
      held_valid <= 2'b00;
    end
  end

  // Split each held queue number
  for (genvar p = 0; p < 2; p++) begin : port
    rdc_queue_split #(
      .SLICES (SLICES)
    ) split (
      .high_select  (held_request[p][127:64]),
      .low_select   (held_request[p][63:0]),
      .slice        (held_slice[p]),
      .local_queue  (held_local[p]),
      .in_range     (held_in_range[p])
    );

    assign incoming_valid[p] = held_valid[p] & held_in_range[p];
    assign incoming_data[p] = {1'(p), held_request[p][159:128], held_local[p]};

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        incoming_target[p][s] = held_slice[p] == 3'(s);
      end
    end
  end

  assign arrive = incoming_valid != 2'b00;

  // Steer the pair into the slices' queues
  for (genvar s = 0; s < SLICES; s++) begin : slice
    rdc_credit_counter request_credits (
      .clk       (clk),
      .rst_n     (rst_n),
      .send      (slice_req_valid[s]),
      .credit_in (slice_req_credit[s]),
      .can_send  (can_send[s])
    );

    rdc_request_queue #(
      .WIDTH (42)
    ) steering_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .can_send     (can_send[s]),
      .first_valid  (pair_valid[0] & pair_target[0][s]),
      .first_data   (pair_data[0]),
      .second_valid (pair_valid[1] & pair_target[1][s]),
      .second_data  (pair_data[1]),
      .first_taken  (first_taken[s]),
      .second_taken (second_taken[s]),
      .send_valid   (slice_req_valid[s]),
      .send_data    (slice_req_data[s])
    );
  end

  assign taken[0] = first_taken != '0;
  assign taken[1] = second_taken != '0;
  assign pair_free = (pair_valid & ~taken) == 2'b00;

  // Refill the pair from the spare pair or the held pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 2'b00;
      pair_target <= '0;
      pair_data <= '0;
    end else if (pair_free && spare_held) begin
      pair_valid <= spare_valid;
      pair_target <= spare_target;
      pair_data <= spare_data;
    end else if (pair_free) begin
      pair_valid <= incoming_valid;
      pair_target <= incoming_target;
      pair_data <= incoming_data;
    end else begin
      pair_valid <= pair_valid & ~taken;
    end
  end

  // Hold the held pair as the spare while the pair waits, also as the spare moves up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 2'b00;
      spare_target <= '0;
      spare_data <= '0;
    end else if (pair_free == spare_held) begin
      spare_valid <= incoming_valid;
      spare_target <= incoming_target;
      spare_data <= incoming_data;
    end else if (pair_free) begin
      spare_valid <= 2'b00;
    end
  end

  assign spare_held = spare_valid != 2'b00;
  assign spare_next = spare_held ? (!pair_free | arrive) : (!pair_free & arrive);

  // The held pair leaves into the pair or the spare pair unless both stay full
  assign held_moves = pair_free | !spare_held;
  assign held_next = ready ? port_valid != 2'b00 : (held_valid != 2'b00) & !held_moves;

  // Accept a pair only while the held pair is sure to leave in the next cycle. With the held pair, the spare pair
  // and the pair, the ports keep one pair per cycle although ready is a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ports_open & !(held_next & spare_next);
    end
  end

  assign pr0_ready = ready;
  assign pr1_ready = ready;

endmodule
