// 256x128 SRAM model

module fakeram_256x128 (
  input  logic         clk,
  output logic [127:0] rd_out,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in
);

  logic [127:0] memory [256];

  // write replaces the word, read holds until the next access
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
