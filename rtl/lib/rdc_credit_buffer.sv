// Credit receive buffer

module rdc_credit_buffer #(
  parameter int WIDTH = 8,
  parameter bit FALL_THROUGH = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             credit
);

  logic [WIDTH-1:0] entries [4];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             pop;

  assign pop = out_valid & out_ready;

  // store each arriving entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n) begin
        entries[i] <= '0;
      end else if (in_valid && write_pointer == 2'(i)) begin
        entries[i] <= in_data;
      end
    end
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, in_valid} - {2'd0, pop};
    end
  end

  // Offer an arriving entry at once while the buffer is empty, when the input comes from a register. The entry is
  // still written, and leaves with the read pointer if it is taken.
  if (FALL_THROUGH) begin : through
    assign out_valid = (count != 3'd0) | in_valid;
    assign out_data = (count != 3'd0) ? entries[read_pointer] : in_data;
  end else begin : stored
    assign out_valid = count != 3'd0;
    assign out_data = entries[read_pointer];
  end

  // return one credit per entry that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
