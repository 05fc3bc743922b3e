// Queue number join

module rdc_queue_join #(
  parameter int SLICES = 8
) (
  input  logic [2:0]  slice,
  input  logic [8:0]  local_queue,
  output logic [11:0] queue_number
);

  // Multiply by the slice count
  assign queue_number = 12'(local_queue) * 12'(SLICES) + 12'(slice);

endmodule
