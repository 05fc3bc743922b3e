// Queue number split

module rdc_queue_split #(
  parameter int SLICES = 8
) (
  input  logic [11:0] queue_number,
  output logic [2:0]  slice,
  output logic [8:0]  local_queue,
  output logic        in_range
);

  // The reciprocal is exact enough for every 12-bit queue number and 5 to 8
  // slices, so the quotient needs no divider.
  localparam int RECIPROCAL = (65536 + SLICES - 1) / SLICES;

  logic [11:0] quotient;

  // Divide by the slice count
  assign quotient = 12'((28'(queue_number) * 28'(RECIPROCAL)) >> 16);
  assign slice = 3'(queue_number - 12'(quotient * 12'(SLICES)));
  assign local_queue = quotient[8:0];
  assign in_range = quotient < 12'd512;

endmodule
