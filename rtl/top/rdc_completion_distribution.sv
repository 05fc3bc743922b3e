// Completion distribution

module rdc_completion_distribution #(
  parameter int SLICES = 8,
  parameter int PAIRS = (SLICES + 1) / 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ports_open,

  // completion port
  input  logic                    cpl_valid,
  output logic                    cpl_ready,
  input  logic [7:0]              cpl_tag,
  input  logic [255:0]            cpl_data,

  // tag table
  output logic                    lookup_valid,
  output logic [7:0]              lookup_tag,
  output logic [15:0]             lookup_high,
  output logic [15:0]             lookup_low,
  input  logic                    lookup_hit,
  input  logic [2:0]              lookup_slice,
  input  logic [4:0]              lookup_slot,
  input  logic                    lookup_beat,

  // toward the slices, one broadcast register for each pair
  output logic [SLICES-1:0]       slice_cpl_valid,
  output logic [PAIRS-1:0][4:0]   pair_cpl_slot,
  output logic [PAIRS-1:0]        pair_cpl_beat,
  output logic [PAIRS-1:0][255:0] pair_cpl_data,

  // statistics events
  output logic                    beat_event,
  output logic                    bad_tag_event
);

  logic [255:0]      input_data;
  logic [SLICES-1:0] found_valid;
  logic [4:0]        found_slot;
  logic              found_beat;
  logic [255:0]      found_data;

  // Take a beat in every cycle once the slices are ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_ready <= 1'b0;
    end else begin
      cpl_ready <= ports_open;
    end
  end

  // Register the beat, with its tag also as two one-hot halves for the table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_tag <= 8'd0;
      lookup_high <= 16'd0;
      lookup_low <= 16'd0;
      input_data <= '0;
    end else begin
      lookup_valid <= cpl_valid & cpl_ready;
      lookup_tag <= cpl_tag;
      lookup_high <= 16'd1 << cpl_tag[7:4];
      lookup_low <= 16'd1 << cpl_tag[3:0];
      input_data <= cpl_data;
    end
  end

  // Look the tag up and pick the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid <= '0;
      found_slot <= 5'd0;
      found_beat <= 1'b0;
      found_data <= '0;
      beat_event <= 1'b0;
      bad_tag_event <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        found_valid[s] <= lookup_hit & (lookup_slice == 3'(s));
      end
      found_slot <= lookup_slot;
      found_beat <= lookup_beat;
      found_data <= input_data;
      beat_event <= lookup_valid;
      bad_tag_event <= lookup_valid & !lookup_hit;
    end
  end

  // Copy the beat into the broadcast register of each pair
  for (genvar k = 0; k < PAIRS; k++) begin : pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_cpl_slot[k] <= 5'd0;
        pair_cpl_beat[k] <= 1'b0;
        pair_cpl_data[k] <= '0;
      end else begin
        pair_cpl_slot[k] <= found_slot;
        pair_cpl_beat[k] <= found_beat;
        pair_cpl_data[k] <= found_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cpl_valid <= '0;
    end else begin
      slice_cpl_valid <= found_valid;
    end
  end

endmodule
