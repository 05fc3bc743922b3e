// Round-robin arbiter

module rdc_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // Pick the lowest request above the last grant, else the lowest of all
  assign masked_request = request & above_last;
  assign masked_grant = masked_request & (~masked_request + WIDTH'(1));
  assign plain_grant = request & (~request + WIDTH'(1));
  assign grant = (masked_request != '0) ? masked_grant : plain_grant;

  // Move the priority past the granted input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (advance) begin
      above_last <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
