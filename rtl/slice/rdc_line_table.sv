// Line table

module rdc_line_table (
  input  logic       clk,
  input  logic       rst_n,

  // update stage
  input  logic       event_valid,
  input  logic [8:0] event_queue,
  output logic       line_lost,
  input  logic       line_write,
  input  logic [7:0] line_write_line,
  input  logic       line_write_owned,
  input  logic       line_write_busy,
  input  logic       line_allocate,
  input  logic       lost_set,
  input  logic [8:0] lost_set_queue,

  // line candidate for a refill issue
  output logic       candidate_valid,
  output logic       candidate_usable,
  output logic [7:0] candidate_line,
  output logic       candidate_owned,
  output logic [8:0] candidate_owner
);

  logic [255:0] owned;
  logic [255:0] busy;
  logic [8:0]   owner [256];
  logic [511:0] lost;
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

  // owner of each line, loaded when the line is taken
  for (genvar l = 0; l < 256; l++) begin : line
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owner[l] <= 9'd0;
      end else if (line_allocate && line_write_line == 8'(l)) begin
        owner[l] <= event_queue;
      end
    end
  end

  // line-lost bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= '0;
    end else begin
      if (event_valid) begin
        lost[event_queue] <= 1'b0;
      end
      if (lost_set) begin
        lost[lost_set_queue] <= 1'b1;
      end
    end
  end

  assign line_lost = lost[event_queue];

  // find the lowest free line
  always_comb begin
    free_any = 1'b0;
    free_line = 8'd0;
    for (int l = 255; l >= 0; l--) begin
      if (!owned[l]) begin
        free_any = 1'b1;
        free_line = 8'(l);
      end
    end
  end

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

endmodule
