// Reset synchronizer

module rdc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first;
  logic second;

  // Only the first stage sees the asynchronous reset input, and the second
  // stage takes its synchronous reset from the first, so that assertion and
  // release both leave through two flops.
  always_ff @(posedge clk) begin
    if (!reset_in_n) begin
      first <= 1'b0;
    end else begin
      first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!first) begin
      second <= 1'b0;
    end else begin
      second <= 1'b1;
    end
  end

  assign reset_out_n = second;

endmodule
