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
  logic [1:0][63:0]             port_data;
  logic [1:0]                   port_valid;
  logic [1:0][2:0]              port_slice;
  logic [1:0][8:0]              port_local;
  logic [1:0]                   port_in_range;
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
  logic                         pair_free;

  logic [SLICES-1:0]            can_send;
  logic [SLICES-1:0]            first_taken;
  logic [SLICES-1:0]            second_taken;
  logic [1:0]                   taken;
  logic [1:0][19:0]             reserved_unused;

  assign port_valid = {pr1_valid, pr0_valid};
  assign port_data = {pr1_data, pr0_data};

  // Split each queue number at the pins
  for (genvar p = 0; p < 2; p++) begin : port
    rdc_queue_split #(
      .SLICES (SLICES)
    ) split (
      .queue_number (port_data[p][11:0]),
      .slice        (port_slice[p]),
      .local_queue  (port_local[p]),
      .in_range     (port_in_range[p])
    );

    assign reserved_unused[p] = {port_data[p][63:48], port_data[p][15:12]};
    assign incoming_valid[p] = port_valid[p] & ready & port_in_range[p];
    assign incoming_data[p] = {1'(p), port_data[p][47:16], port_local[p]};

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        incoming_target[p][s] = port_slice[p] == 3'(s);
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

  // Refill the pair from the spare pair or the pins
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

  // Hold a pair that arrives while the pair waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 2'b00;
      spare_target <= '0;
      spare_data <= '0;
    end else if (pair_free) begin
      spare_valid <= 2'b00;
    end else if (arrive) begin
      spare_valid <= incoming_valid;
      spare_target <= incoming_target;
      spare_data <= incoming_data;
    end
  end

  assign spare_held = spare_valid != 2'b00;

  // Accept a pair only while the spare pair is sure to be empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ports_open & (pair_free | !(spare_held | arrive));
    end
  end

  assign pr0_ready = ready;
  assign pr1_ready = ready;

endmodule
