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
  input  logic         tag_freed,

  // crossing to the APB side
  output logic         statistics_request,
  output logic [200:0] statistics_bus,
  input  logic         statistics_acknowledge
);

  // counters in snapshot order
  localparam int COUNTERS = 6;
  localparam int DESCRIPTORS = 0;
  localparam int NO_DESCRIPTORS = 1;
  localparam int FETCHES = 2;
  localparam int BEATS = 3;
  localparam int BAD_TAGS = 4;
  localparam int TIMEOUTS = 5;

  logic [COUNTERS-1:0][1:0]  step;
  logic                      freed_step;
  logic [COUNTERS-1:0][16:0] low_sum;
  logic [COUNTERS-1:0][15:0] low;
  logic [COUNTERS-1:0][15:0] high;
  logic [COUNTERS-1:0]       carry;
  logic [COUNTERS-1:0][31:0] count;
  logic [8:0]                tags_out;
  logic                      acknowledged;
  logic                      loaded;
  logic                      load;

  // Sort the responses by status and register every step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      freed_step <= 1'b0;
    end else begin
      step[DESCRIPTORS] <= {1'b0, response0_event & (response0_status == rdc_pkg::STATUS_DESC)}
                           + {1'b0, response1_event & (response1_status == rdc_pkg::STATUS_DESC)};
      step[NO_DESCRIPTORS] <= {1'b0, response0_event & (response0_status != rdc_pkg::STATUS_DESC)}
                              + {1'b0, response1_event & (response1_status != rdc_pkg::STATUS_DESC)};
      step[FETCHES] <= {1'b0, fetch_event};
      step[BEATS] <= {1'b0, beat_event};
      step[BAD_TAGS] <= {1'b0, bad_tag_event};
      step[TIMEOUTS] <= {1'b0, response0_event & (response0_status == rdc_pkg::STATUS_NO_DESC_TIME)}
                        + {1'b0, response1_event & (response1_status == rdc_pkg::STATUS_NO_DESC_TIME)};
      freed_step <= tag_freed;
    end
  end

  // Count each step into the low half and carry into the high half a cycle later
  for (genvar c = 0; c < COUNTERS; c++) begin : counter
    assign low_sum[c] = {1'b0, low[c]} + {15'd0, step[c]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low[c] <= 16'd0;
        carry[c] <= 1'b0;
        high[c] <= 16'd0;
      end else begin
        low[c] <= low_sum[c][15:0];
        carry[c] <= low_sum[c][16];
        high[c] <= high[c] + {15'd0, carry[c]};
      end
    end

    assign count[c] = {high[c], low[c]};
  end

  // Count the tags sent on fr and not yet freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_out <= 9'd0;
    end else if (step[FETCHES][0] && !freed_step) begin
      tags_out <= tags_out + 9'd1;
    end else if (freed_step && !step[FETCHES][0]) begin
      tags_out <= tags_out - 9'd1;
    end
  end

  // Send a snapshot, then wait for the acknowledge to rise and fall
  rdc_sync acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (statistics_acknowledge),
    .q     (acknowledged)
  );

  // Take the snapshot only while no counter has a carry on its way, since the
  // two halves of a counter disagree until the carry is added.
  assign load = !loaded & !statistics_request & !acknowledged & (carry == '0);

  rdc_gated_register #(
    .WIDTH (201)
  ) snapshot (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load),
    .d       ({tags_out, count}),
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
