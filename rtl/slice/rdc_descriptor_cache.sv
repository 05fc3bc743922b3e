// Descriptor cache

module rdc_descriptor_cache (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           lookup_valid,
  input  logic [7:0]     lookup_line,
  input  logic [1:0]     lookup_bank,
  output logic [127:0]   lookup_data,
  input  logic [3:0]     fill_enable,
  input  logic [7:0]     fill_line,
  input  logic [4*128-1:0] fill_data,
  output logic [3:0]     fill_grant,
  output logic           release_urgent,
  input  logic           scan_en
);

  logic [3:0]   lookup_hit;
  logic [127:0] bank_data [4];
  logic         lookup_pending;
  logic [1:0]   pending_bank;
  logic         data_clock;
  logic         refused;
  logic [3:0]   wait_cycles;

  // decode the lookup bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lookup_hit[b] = lookup_valid && lookup_bank == 2'(b);
    end
  end

  // grant fills to banks that no lookup uses
  assign fill_grant = fill_enable & ~lookup_hit;

  // cache banks
  for (genvar b = 0; b < 4; b++) begin : bank
    logic       enable;
    logic [7:0] address;

    assign enable = lookup_hit[b] | fill_enable[b];
    assign address = lookup_hit[b] ? lookup_line : fill_line;

    rdc_sram_256x128 memory (
      .clk          (clk),
      .enable       (enable),
      .write_enable (fill_grant[b]),
      .address      (address),
      .write_data   (fill_data[b*128 +: 128]),
      .read_data    (bank_data[b])
    );
  end

  // track the bank being read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
      pending_bank <= 2'd0;
    end else begin
      lookup_pending <= lookup_valid;
      pending_bank <= lookup_bank;
    end
  end

  // capture the bank output
  rdc_clock_gate data_gate (
    .clk         (clk),
    .enable      (lookup_pending | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!rst_n) begin
      lookup_data <= '0;
    end else begin
      lookup_data <= bank_data[pending_bank];
    end
  end

  // count the cycles that a fill has waited
  assign refused = |(fill_enable & lookup_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_cycles <= 4'd0;
      release_urgent <= 1'b0;
    end else begin
      if (!refused) begin
        wait_cycles <= 4'd0;
      end else if (wait_cycles != 4'd8) begin
        wait_cycles <= wait_cycles + 4'd1;
      end
      release_urgent <= refused && wait_cycles >= 4'd7;
    end
  end

endmodule
