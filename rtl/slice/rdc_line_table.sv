// Line table

module rdc_line_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // update stage
  input  logic       event_valid,
  input  logic [8:0] event_queue,
  output logic       line_lost,
  input  logic       line_write,
  input  logic [7:0] line_write_line,
  input  logic       line_write_owned,
  input  logic       line_write_busy,
  input  logic       line_allocate,

  // line candidate for a refill issue
  output logic       candidate_valid,
  output logic       candidate_usable,
  output logic [7:0] candidate_line,

  // drop event toward the arbiter
  output logic       drop_valid,
  output logic [8:0] drop_queue
);

  logic [255:0] owned;
  logic [255:0] busy;
  logic [8:0]   owner [256];
  logic [8:0]   owner_data;
  logic         candidate_owned;
  logic [8:0]   candidate_owner;
  logic [7:0]   scan;
  logic         free_any;
  logic [7:0]   free_line;

  // owned and busy bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= '0;
      busy <= '0;
    end else if (line_write) begin
      owned[line_write_line] <= line_write_owned;
      busy[line_write_line] <= line_write_busy;
    end
  end

  // Load a line's owner only when the line is taken. Each owner register has its own clock gate, which also runs
  // during reset so that the synchronous reset reaches it.
  assign owner_data = rst_n ? event_queue : 9'd0;

  for (genvar l = 0; l < 256; l++) begin : line
    logic       owner_clock;
    logic [8:0] owner_register;

    rdc_clock_gate owner_gate (
      .clk         (clk),
      .enable      (~rst_n | (line_allocate & (candidate_line == 8'(l)))),
      .test_enable (scan_en),
      .gated_clk   (owner_clock)
    );

    always_ff @(posedge owner_clock) begin
      if (!rst_n) begin
        owner_register <= 9'd0;
      end else begin
        owner_register <= owner_data;
      end
    end

    assign owner[l] = owner_register;
  end

  // find the lowest free line
  rdc_find_first #(.INDEX_BITS(8)) free_finder (
    .request (~owned),
    .found   (free_any),
    .index   (free_line)
  );

  // Keep one candidate. With no free line the scan stops at the first line that is not busy and moves on once that
  // line is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= 8'd0;
      candidate_valid <= 1'b0;
      candidate_line <= 8'd0;
      candidate_owned <= 1'b0;
      candidate_owner <= 9'd0;
    end else if (line_allocate) begin
      candidate_valid <= 1'b0;
      if (candidate_owned) begin
        scan <= scan + 8'd1;
      end
    end else if (free_any) begin
      candidate_valid <= 1'b1;
      candidate_line <= free_line;
      candidate_owned <= 1'b0;
      candidate_owner <= 9'd0;
    end else if (!busy[scan]) begin
      candidate_valid <= 1'b1;
      candidate_line <= scan;
      candidate_owned <= 1'b1;
      candidate_owner <= owner[scan];
    end else begin
      candidate_valid <= 1'b0;
      scan <= scan + 8'd1;
    end
  end

  // check the candidate again in the update stage
  assign candidate_usable = candidate_valid & ~busy[candidate_line] & (owned[candidate_line] == candidate_owned);

  // Send a drop event to the former owner of a taken line in the next cycle. The event that is in the update stage
  // meanwhile may be that queue's own, so it is told here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      drop_queue <= 9'd0;
    end else begin
      drop_valid <= line_allocate & candidate_owned;
      drop_queue <= candidate_owner;
    end
  end

  assign line_lost = event_valid & drop_valid & (event_queue == drop_queue);

endmodule
