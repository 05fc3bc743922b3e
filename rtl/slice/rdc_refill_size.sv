// Refill size

module rdc_refill_size
  import rdc_slice_pkg::*;
(
  input  queue_state_t state,
  input  logic         enable,
  input  logic [1:0]   thresh_slow,
  input  logic [1:0]   thresh_fast,
  output logic         wanted,
  output logic [15:0]  first,
  output logic [2:0]   count
);

  logic [15:0] posted;
  logic [15:0] not_cached;
  logic        one_left;
  logic        four_left;
  logic        any_left;
  logic [1:0]  threshold;
  logic        below;
  logic        room;

  // count what is posted beyond the line
  assign posted = state.producer - state.consumer;
  assign not_cached = posted - {13'd0, state.cached};
  assign one_left = not_cached == 16'd1;
  assign four_left = not_cached[15:2] != 14'd0;
  assign any_left = not_cached != 16'd0;
  assign first = state.consumer + {13'd0, state.cached};

  // size the read
  always_comb begin
    if (first[0] || one_left) begin
      count = 3'd1;
    end else if (state.cached == 3'd0 && first[1:0] == 2'd0 && four_left) begin
      count = 3'd4;
    end else begin
      count = 3'd2;
    end
  end

  // Check the threshold. Parked packets lift only the threshold, and a cached count of at most two keeps every read
  // inside the line's free banks.
  assign threshold = state.fast ? thresh_fast : thresh_slow;
  assign below = state.cached <= {1'b0, threshold};
  assign room = state.cached <= 3'd2;

  assign wanted = enable & ~state.fetching & any_left & room & (below | state.parked);

endmodule
