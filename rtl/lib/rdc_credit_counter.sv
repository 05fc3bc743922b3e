// Credit counter

module rdc_credit_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic send,
  input  logic credit_in,
  output logic can_send
);

  logic       credit_returned;
  logic [2:0] credit_count;
  logic [2:0] count_next;

  // register the returned credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= credit_in;
    end
  end

  // count the credits held
  always_comb begin
    count_next = credit_count;
    if (credit_returned && !send) begin
      count_next = credit_count + 3'd1;
    end else if (send && !credit_returned) begin
      count_next = credit_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 3'd4;
    end else begin
      credit_count <= count_next;
    end
  end

  // A returned credit is usable in the cycle it is registered, so that four credits cover the four-cycle loop.
  assign can_send = (credit_count != 3'd0) | credit_returned;

endmodule
