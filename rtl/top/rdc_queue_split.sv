// Queue number split

module rdc_queue_split #(
  parameter int SLICES = 8
) (
  input  logic [63:0] high_select,
  input  logic [63:0] low_select,
  output logic [2:0]  slice,
  output logic [8:0]  local_queue,
  output logic        in_range
);

  // The queue number comes as 64 * high + low, each half one-hot. Each half has a table of its quotient and residue
  // by the slice count, and the two residues give the slice and a carry into the quotient. The quotient's low four
  // bits are added with and without that carry, and its high five bits come from the table with and without the
  // carry out of them, so that only selects follow the late carry.

  // Fill a table of (value * weight) / SLICES, or of (value * weight) mod SLICES, for a 6-bit value
  function automatic logic [63:0][9:0] quotient_table(input int weight, input int add);
    logic [63:0][9:0] table_bits;
    for (int v = 0; v < 64; v++) begin
      table_bits[v] = 10'((v * weight) / SLICES + add);
    end
    return table_bits;
  endfunction

  function automatic logic [63:0][2:0] residue_table(input int weight);
    logic [63:0][2:0] table_bits;
    for (int v = 0; v < 64; v++) begin
      table_bits[v] = 3'((v * weight) % SLICES);
    end
    return table_bits;
  endfunction

  // Fill a table of the carry and residue of a + b for two residues {a, b}
  function automatic logic [63:0][3:0] sum_table();
    logic [63:0][3:0] table_bits;
    for (int v = 0; v < 64; v++) begin
      table_bits[v] = {1'(((v / 8) + (v % 8)) / SLICES), 3'(((v / 8) + (v % 8)) % SLICES)};
    end
    return table_bits;
  endfunction

  localparam logic [63:0][9:0] HIGH_QUOTIENT = quotient_table(64, 0);
  localparam logic [63:0][9:0] HIGH_QUOTIENT_STEP = quotient_table(64, 16);
  localparam logic [63:0][2:0] HIGH_RESIDUE = residue_table(64);
  localparam logic [63:0][9:0] LOW_QUOTIENT = quotient_table(1, 0);
  localparam logic [63:0][2:0] LOW_RESIDUE = residue_table(1);
  localparam logic [63:0][3:0] RESIDUE_SUM = sum_table();

  logic [3:0] high_quotient_low;
  logic [4:0] high_quotient_high;
  logic [4:0] high_quotient_step;
  logic [2:0] high_residue;
  logic [3:0] low_quotient;
  logic [2:0] low_residue;
  logic [3:0] sum;
  logic [4:0] low_bits;
  logic [4:0] low_bits_carried;
  logic [4:0] low_result;

  // Look up both halves as ORs of the selected rows
  always_comb begin
    high_quotient_low = '0;
    high_quotient_high = '0;
    high_quotient_step = '0;
    high_residue = '0;
    low_quotient = '0;
    low_residue = '0;
    for (int v = 0; v < 64; v++) begin
      high_quotient_low = high_quotient_low | ({4{high_select[v]}} & HIGH_QUOTIENT[v][3:0]);
      high_quotient_high = high_quotient_high | ({5{high_select[v]}} & HIGH_QUOTIENT[v][8:4]);
      high_quotient_step = high_quotient_step | ({5{high_select[v]}} & HIGH_QUOTIENT_STEP[v][8:4]);
      high_residue = high_residue | ({3{high_select[v]}} & HIGH_RESIDUE[v]);
      low_quotient = low_quotient | ({4{low_select[v]}} & LOW_QUOTIENT[v][3:0]);
      low_residue = low_residue | ({3{low_select[v]}} & LOW_RESIDUE[v]);
    end
  end

  // Join the residues into the slice and the carry
  always_comb begin
    sum = '0;
    for (int v = 0; v < 64; v++) begin
      sum = sum | ({4{{high_residue, low_residue} == 6'(v)}} & RESIDUE_SUM[v]);
    end
  end

  assign slice = sum[2:0];

  // Add the low quotient bits both ways and select by the carry, modulo 512, which is exact for every queue in range
  assign low_bits = {1'b0, high_quotient_low} + {1'b0, low_quotient};
  assign low_bits_carried = {1'b0, high_quotient_low} + {1'b0, low_quotient} + 5'd1;
  assign low_result = sum[3] ? low_bits_carried : low_bits;
  assign local_queue = {low_result[4] ? high_quotient_step : high_quotient_high, low_result[3:0]};

  // Take queues below 512 * SLICES, whose high half is below 8 * SLICES
  assign in_range = high_select[8*SLICES-1:0] != '0;

endmodule
