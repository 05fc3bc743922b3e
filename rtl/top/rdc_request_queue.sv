// Steering queue of one slice

module rdc_request_queue #(
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             can_send,
  input  logic             first_valid,
  input  logic [WIDTH-1:0] first_data,
  input  logic             second_valid,
  input  logic [WIDTH-1:0] second_data,
  output logic             first_taken,
  output logic             second_taken,
  output logic             send_valid,
  output logic [WIDTH-1:0] send_data
);

  logic [3:0][WIDTH-1:0] entries;
  logic [3:0][WIDTH-1:0] entry_data;
  logic [3:0]            entry_write;
  logic [1:0]            head;
  logic [1:0]            tail;
  logic [1:0]            second_position;
  logic [2:0]            count;
  logic [2:0]            count_next;
  logic [2:0]            space;
  logic                  queued;
  logic                  send_head;
  logic                  send_first;
  logic                  send_second;
  logic                  store_first;
  logic                  store_second;

  // Send the oldest request while a credit is held
  assign send_head = can_send & queued;
  assign send_first = can_send & !queued & first_valid;
  assign send_second = can_send & !queued & !first_valid & second_valid;

  assign send_valid = send_head | send_first | send_second;
  assign send_data = queued ? entries[head] : (first_valid ? first_data : second_data);

  // Store what was not sent, the pr1 request never ahead of the pr0 request
  assign space = 3'd4 - count + {2'd0, send_head};
  assign store_first = first_valid & !send_first & (space != 3'd0);
  assign store_second = second_valid & !send_second & (!first_valid | send_first | store_first)
                        & (space > {2'd0, store_first});

  assign first_taken = send_first | store_first;
  assign second_taken = send_second | store_second;

  // Write up to two entries at the tail
  assign second_position = tail + {1'b0, store_first};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_write[i] = (store_first && tail == 2'(i)) || (store_second && second_position == 2'(i));
      entry_data[i] = (store_first && tail == 2'(i)) ? first_data : second_data;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : entry
    rdc_gated_register #(
      .WIDTH (WIDTH)
    ) store (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (entry_write[i]),
      .d       (entry_data[i]),
      .q       (entries[i])
    );
  end

  // Advance the pointers and the count, and register whether entries are
  // queued, since that bit selects the data sent to the slice
  assign count_next = count + {2'd0, store_first} + {2'd0, store_second} - {2'd0, send_head};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      queued <= 1'b0;
    end else begin
      head <= head + {1'b0, send_head};
      tail <= tail + {1'b0, store_first} + {1'b0, store_second};
      count <= count_next;
      queued <= count_next != 3'd0;
    end
  end

endmodule
