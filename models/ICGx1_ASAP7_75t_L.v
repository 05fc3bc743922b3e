// Clock gate cell model

// Latch transparent while CLK is low, holding ENA or SE; GCLK is CLK and the
// latch, as the cell's state table gives.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // Follow the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
