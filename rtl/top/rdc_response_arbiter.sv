// Response arbiter of one port

module rdc_response_arbiter #(
  parameter int SLICES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // from the slices
  input  logic [SLICES-1:0]        slice_rsp_valid,
  input  logic [SLICES-1:0][186:0] slice_rsp_data,
  output logic [SLICES-1:0]        slice_rsp_credit,

  // response port
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [191:0]             rsp_data,

  // statistics event
  output logic                     response_event,
  output logic [1:0]               response_status
);

  localparam int UPPER = SLICES - 4;

  logic [SLICES-1:0]        buffered_valid;
  logic [SLICES-1:0][186:0] buffered_data;
  logic [SLICES-1:0]        pop;
  logic [3:0]               lower_grant;
  logic [UPPER-1:0]         upper_grant;
  logic [1:0]               node_request;
  logic [1:0]               node_grant;
  logic [SLICES-1:0]        choice;
  logic                     take;

  logic [SLICES-1:0][11:0]  queue_number;
  logic [SLICES-1:0][189:0] converted;
  logic [189:0]             incoming;

  logic [189:0]             output_entry;
  logic                     spare_valid;
  logic [189:0]             spare_entry;
  logic                     output_free;

  // Buffer each slice's responses
  for (genvar s = 0; s < SLICES; s++) begin : slice
    rdc_credit_buffer #(
      .WIDTH (187)
    ) response_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (slice_rsp_valid[s]),
      .in_data   (slice_rsp_data[s]),
      .out_valid (buffered_valid[s]),
      .out_data  (buffered_data[s]),
      .out_ready (pop[s]),
      .credit    (slice_rsp_credit[s])
    );
  end

  // Choose within each node and between the nodes
  assign take = !spare_valid & (buffered_valid != '0);
  assign node_request = {buffered_valid[SLICES-1:4] != '0, buffered_valid[3:0] != '0};

  rdc_round_robin #(
    .WIDTH (4)
  ) lower_node (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (buffered_valid[3:0]),
    .advance (take & node_grant[0]),
    .grant   (lower_grant)
  );

  rdc_round_robin #(
    .WIDTH (UPPER)
  ) upper_node (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (buffered_valid[SLICES-1:4]),
    .advance (take & node_grant[1]),
    .grant   (upper_grant)
  );

  rdc_round_robin #(
    .WIDTH (2)
  ) root_choice (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (node_request),
    .advance (take),
    .grant   (node_grant)
  );

  assign choice = {upper_grant & {UPPER{node_grant[1]}}, lower_grant & {4{node_grant[0]}}};
  assign pop = choice & {SLICES{take}};

  // Turn each buffer's local queue into the queue number ahead of the choice
  for (genvar s = 0; s < SLICES; s++) begin : convert
    rdc_queue_join #(
      .SLICES (SLICES)
    ) join_queue (
      .slice        (3'(s)),
      .local_queue  (buffered_data[s][168:160]),
      .queue_number (queue_number[s])
    );

    assign converted[s] = {buffered_data[s][186:171], buffered_data[s][170:169], queue_number[s],
                           buffered_data[s][159:0]};
  end

  always_comb begin
    incoming = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (choice[s]) begin
        incoming = incoming | converted[s];
      end
    end
  end

  // Load the root, or its spare while rsp_ready holds the root
  assign output_free = !rsp_valid | rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      output_entry <= '0;
    end else if (output_free && spare_valid) begin
      rsp_valid <= 1'b1;
      output_entry <= spare_entry;
    end else if (output_free) begin
      rsp_valid <= take;
      output_entry <= incoming;
    end
  end

  // The spare loads whenever it is empty, so that rsp_ready reaches only
  // the root's own load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_entry <= '0;
    end else begin
      spare_valid <= !output_free & (spare_valid | take);
      if (!spare_valid) begin
        spare_entry <= incoming;
      end
    end
  end

  assign rsp_data = {output_entry[189:174], 2'd0, output_entry[173:0]};

  // Report each transfer with its status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_event <= 1'b0;
      response_status <= 2'd0;
    end else begin
      response_event <= rsp_valid & rsp_ready;
      response_status <= output_entry[173:172];
    end
  end

endmodule
