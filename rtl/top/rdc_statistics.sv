// Statistics counters

module rdc_statistics (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // events
  input  logic         response0_event,
  input  logic [1:0]   response0_status,
  input  logic         response1_event,
  input  logic [1:0]   response1_status,
  input  logic         fetch_event,
  input  logic         beat_event,
  input  logic         bad_tag_event,
  input  logic [8:0]   tags_out,

  // crossing to the APB side
  output logic         statistics_request,
  output logic [200:0] statistics_bus,
  input  logic         statistics_acknowledge
);

  logic [31:0] descriptor_count;
  logic [31:0] no_descriptor_count;
  logic [31:0] fetch_count;
  logic [31:0] beat_count;
  logic [31:0] bad_tag_count;
  logic [31:0] timeout_count;
  logic [1:0]  descriptors;
  logic [1:0]  no_descriptors;
  logic [1:0]  timeouts;
  logic        acknowledged;
  logic        loaded;
  logic        load;

  // Sort the responses by status
  assign descriptors = {1'b0, response0_event & (response0_status == rdc_pkg::STATUS_DESC)}
                       + {1'b0, response1_event & (response1_status == rdc_pkg::STATUS_DESC)};
  assign no_descriptors = {1'b0, response0_event & (response0_status != rdc_pkg::STATUS_DESC)}
                          + {1'b0, response1_event & (response1_status != rdc_pkg::STATUS_DESC)};
  assign timeouts = {1'b0, response0_event & (response0_status == rdc_pkg::STATUS_NO_DESC_TIME)}
                    + {1'b0, response1_event & (response1_status == rdc_pkg::STATUS_NO_DESC_TIME)};

  // Count the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_count <= 32'd0;
      no_descriptor_count <= 32'd0;
      fetch_count <= 32'd0;
      beat_count <= 32'd0;
      bad_tag_count <= 32'd0;
      timeout_count <= 32'd0;
    end else begin
      descriptor_count <= descriptor_count + 32'(descriptors);
      no_descriptor_count <= no_descriptor_count + 32'(no_descriptors);
      fetch_count <= fetch_count + 32'(fetch_event);
      beat_count <= beat_count + 32'(beat_event);
      bad_tag_count <= bad_tag_count + 32'(bad_tag_event);
      timeout_count <= timeout_count + 32'(timeouts);
    end
  end

  // Send a snapshot, then wait for the acknowledge to rise and fall
  rdc_sync acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (statistics_acknowledge),
    .q     (acknowledged)
  );

  assign load = !loaded & !statistics_request & !acknowledged;

  rdc_gated_register #(
    .WIDTH (201)
  ) snapshot (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load),
    .d       ({tags_out, timeout_count, bad_tag_count, beat_count, fetch_count, no_descriptor_count,
               descriptor_count}),
    .q       (statistics_bus)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      statistics_request <= 1'b0;
    end else if (statistics_request && acknowledged) begin
      loaded <= 1'b0;
      statistics_request <= 1'b0;
    end else if (loaded) begin
      statistics_request <= 1'b1;
    end else if (load) begin
      loaded <= 1'b1;
    end
  end

endmodule
