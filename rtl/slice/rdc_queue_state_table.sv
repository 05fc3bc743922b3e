// Queue-state table

module rdc_queue_state_table
  import rdc_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         init_done,
  output logic         init_done_port,

  // arbitration stage
  input  logic         start_valid,
  input  logic [8:0]   start_queue,
  input  logic         start_match_update,
  input  logic         start_match_write,

  // update stage
  input  logic         update_valid,
  input  logic [8:0]   update_queue,
  output queue_state_t update_state,
  input  queue_state_t result_state,

  // write stage
  output logic         write_valid,
  output logic [8:0]   write_queue,
  output queue_state_t write_state
);

  logic [6:0]   clear_row;
  logic         forward_write;
  logic         forward_previous;
  queue_state_t previous_state;
  logic [63:0]  read_data [4];
  logic [1:0]   read_macro;
  queue_state_t macro_state;

  // clear every row after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= 7'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        init_done <= 1'b1;
      end
    end
  end

  // keep a copy for the slice port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_port <= 1'b0;
    end else begin
      init_done_port <= init_done;
    end
  end

  // four macros, local queue bits 8:7 select one
  for (genvar m = 0; m < 4; m++) begin : bank
    logic       read_enable;
    logic       write_enable;
    logic [6:0] write_address;
    logic [63:0] write_data;

    assign read_enable = start_valid & (start_queue[8:7] == 2'(m));
    assign write_enable = init_done ? (write_valid & (write_queue[8:7] == 2'(m))) : 1'b1;
    assign write_address = init_done ? write_queue[6:0] : clear_row;
    assign write_data = init_done ? write_state : 64'd0;

    rdc_regfile_128x64 macro (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (start_queue[6:0]),
      .read_data     (read_data[m]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // compare with the two older events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_write <= 1'b0;
      forward_previous <= 1'b0;
      read_macro <= 2'd0;
    end else begin
      forward_write <= start_match_update;
      forward_previous <= start_match_write;
      read_macro <= start_queue[8:7];
    end
  end

  // Take the newest copy of the entry. The previous write is forwarded because the macro reads X when its row is
  // written at the same edge.
  assign macro_state = read_data[read_macro];

  always_comb begin
    if (forward_write) begin
      update_state = write_state;
    end else if (forward_previous) begin
      update_state = previous_state;
    end else begin
      update_state = macro_state;
    end
  end

  // hold the result for the macro write and the forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_queue <= 9'd0;
      write_state <= '0;
      previous_state <= '0;
    end else begin
      write_valid <= update_valid;
      write_queue <= update_queue;
      write_state <= result_state;
      previous_state <= write_state;
    end
  end

endmodule
