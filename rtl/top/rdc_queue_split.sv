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

  // Fill a table of (value * weight) mod SLICES for a 6-bit value
  function automatic logic [191:0] residue_table(input int weight);
    logic [191:0] table_bits;
    for (int v = 0; v < 64; v++) begin
      table_bits[3*v +: 3] = 3'((v * weight) % SLICES);
    end
    return table_bits;
  endfunction

  // Fill a table of (a + b) mod SLICES for two residues {a, b}
  function automatic logic [191:0] sum_table();
    logic [191:0] table_bits;
    for (int v = 0; v < 64; v++) begin
      table_bits[3*v +: 3] = 3'(((v / 8) + (v % 8)) % SLICES);
    end
    return table_bits;
  endfunction

  // The slice is the residue, taken from tables of the two 6-bit halves,
  // which keeps it a few gates deep where a quotient is an adder deep.
  localparam logic [191:0] LOW_RESIDUE = residue_table(1);
  localparam logic [191:0] HIGH_RESIDUE = residue_table(64 % SLICES);
  localparam logic [191:0] RESIDUE_SUM = sum_table();

  logic [2:0]  low_residue;
  logic [2:0]  high_residue;

  // Find the slice
  assign low_residue = LOW_RESIDUE[3*queue_number[5:0] +: 3];
  assign high_residue = HIGH_RESIDUE[3*queue_number[11:6] +: 3];
  assign slice = RESIDUE_SUM[3*{high_residue, low_residue} +: 3];
  assign in_range = {1'b0, queue_number[11:9]} < 4'(SLICES);

  // Divide by the slice count
  assign local_queue = 9'((28'(queue_number) * 28'(RECIPROCAL)) >> 16);

endmodule
