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
  logic [WIDTH-1:0] above_grant;
  logic             masked_seen;
  logic             plain_seen;
  logic             grant_seen;

  // Pick the lowest request above the last grant, else the lowest of all.
  // The searches are written bit by bit, which synthesis builds as prefix
  // trees rather than the carry chain of an increment.
  assign masked_request = request & above_last;

  always_comb begin
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      masked_grant[i] = masked_request[i] & !masked_seen;
      masked_seen = masked_seen | masked_request[i];
      plain_grant[i] = request[i] & !plain_seen;
      plain_seen = plain_seen | request[i];
    end
  end

  assign grant = masked_seen ? masked_grant : plain_grant;

  // Move the priority past the granted input
  always_comb begin
    grant_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      above_grant[i] = grant_seen;
      grant_seen = grant_seen | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (advance) begin
      above_last <= above_grant;
    end
  end

endmodule
