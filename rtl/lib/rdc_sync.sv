// Two-stage synchronizer

module rdc_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  // Capture the asynchronous input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= RESET_VALUE;
      second <= RESET_VALUE;
    end else begin
      first <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule
