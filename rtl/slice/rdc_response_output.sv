// Slice response output

module rdc_response_output
  import rdc_pkg::STATUS_DESC;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         answer_valid,
  input  logic         answer_port,
  input  logic [31:0]  answer_id,
  input  logic [8:0]   answer_queue,
  input  logic [1:0]   answer_status,
  input  logic [15:0]  answer_index,
  input  logic         answer_from_cache,
  input  logic [127:0] lookup_data,
  output logic [1:0]   answer_room,
  output logic         rsp0_valid,
  output logic [186:0] rsp0_data,
  input  logic         rsp0_credit,
  output logic         rsp1_valid,
  output logic [186:0] rsp1_data,
  input  logic         rsp1_credit,
  input  logic         scan_en
);

  // answer register
  logic        held_valid;
  logic        held_port;
  logic [31:0] held_id;
  logic [8:0]  held_queue;
  logic [1:0]  held_status;
  logic [15:0] held_index;
  logic        held_from_cache;

  logic [1:0]   port_valid;
  logic [186:0] port_data [2];
  logic [1:0]   port_credit;

  // register the answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_port <= 1'b0;
      held_id <= 32'd0;
      held_queue <= 9'd0;
      held_status <= 2'd0;
      held_index <= 16'd0;
      held_from_cache <= 1'b0;
    end else begin
      held_valid <= answer_valid;
      held_port <= answer_port;
      held_id <= answer_id;
      held_queue <= answer_queue;
      held_status <= answer_status;
      held_index <= answer_index;
      held_from_cache <= answer_from_cache;
    end
  end

  // one queue per port
  for (genvar p = 0; p < 2; p++) begin : port
    logic         push;
    logic         pop;
    logic         can_send;
    logic [2:0]   write_pointer;
    logic [2:0]   read_pointer;
    logic [3:0]   count;
    logic [3:0]   count_next;
    logic         incoming;
    logic [7:0]   descriptor_due;
    logic [58:0]  fields [8];
    logic [7:0]   carries_descriptor;
    logic [127:0] descriptor [8];
    logic [127:0] head_descriptor;
    logic [186:0] head;
    logic         output_clock;
    logic [186:0] output_data;

    assign push = held_valid && held_port == 1'(p);
    assign pop = count != 4'd0 && can_send;

    // store the answer fields
    for (genvar e = 0; e < 8; e++) begin : entry
      logic         fields_clock;
      logic         descriptor_clock;
      logic [58:0]  stored_fields;
      logic         stored_flag;
      logic [127:0] stored_descriptor;

      rdc_clock_gate fields_gate (
        .clk         (clk),
        .enable      ((push && write_pointer == 3'(e)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (fields_clock)
      );

      always_ff @(posedge fields_clock) begin
        if (!rst_n) begin
          stored_fields <= 59'd0;
          stored_flag <= 1'b0;
        end else if (held_status == STATUS_DESC) begin
          stored_fields <= {held_index, held_status, held_queue, held_id};
          stored_flag <= held_from_cache;
        end else begin
          stored_fields <= {16'd0, held_status, held_queue, held_id};
          stored_flag <= 1'b0;
        end
      end

      // The descriptor reaches the cache data register one cycle after its answer is stored.
      rdc_clock_gate descriptor_gate (
        .clk         (clk),
        .enable      (descriptor_due[e] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (descriptor_clock)
      );

      always_ff @(posedge descriptor_clock) begin
        if (!rst_n) begin
          stored_descriptor <= 128'd0;
        end else begin
          stored_descriptor <= lookup_data;
        end
      end

      assign fields[e] = stored_fields;
      assign carries_descriptor[e] = stored_flag;
      assign descriptor[e] = stored_descriptor;
    end

    // mark the entry whose descriptor comes next
    always_ff @(posedge clk) begin
      for (int e = 0; e < 8; e++) begin
        if (!rst_n) begin
          descriptor_due[e] <= 1'b0;
        end else begin
          descriptor_due[e] <= push && held_from_cache && held_status == STATUS_DESC && write_pointer == 3'(e);
        end
      end
    end

    // advance the pointers
    assign count_next = count + {3'd0, push} - {3'd0, pop};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        count <= 4'd0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 3'd1;
        end
        count <= count_next;
      end
    end

    // Room counts the stored answers and the one in the answer register. The late answer_valid only selects
    // between the two comparisons.
    assign incoming = answer_valid && answer_port == 1'(p);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        answer_room[p] <= 1'b1;
      end else if (incoming) begin
        answer_room[p] <= count_next <= 4'd2;
      end else begin
        answer_room[p] <= count_next <= 4'd3;
      end
    end

    // build the head response
    always_comb begin
      head_descriptor = descriptor[read_pointer];
      if (descriptor_due[read_pointer]) begin
        head_descriptor = lookup_data;
      end
      if (!carries_descriptor[read_pointer]) begin
        head_descriptor = 128'd0;
      end
    end

    assign head = {fields[read_pointer], head_descriptor};

    // count the credits toward the top
    rdc_credit_counter counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .send      (pop),
      .credit_in (port_credit[p]),
      .can_send  (can_send)
    );

    // slice output register
    rdc_clock_gate output_gate (
      .clk         (clk),
      .enable      (pop | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
      if (!rst_n) begin
        output_data <= 187'd0;
      end else begin
        output_data <= head;
      end
    end

    assign port_data[p] = output_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid[p] <= 1'b0;
      end else begin
        port_valid[p] <= pop;
      end
    end

`ifndef SYNTHESIS
    // Arm the check after a reset
    // Scan shift and power-up leave random state in the registers, so the check judges nothing until the reset
    // has been low for eight edges since both. From a random start the reset register can read low for up to
    // three edges before the reset reaches it, and the shortest reset keeps it low for sixteen.
    bit checks_armed = 1'b0;
    int unsigned reset_low_edges = 0;

    always @(posedge clk) begin
      if (scan_en !== 1'b0) begin
        checks_armed <= 1'b0;
        reset_low_edges <= 0;
      end else if (rst_n === 1'b0) begin
        reset_low_edges <= reset_low_edges + 1;
        if (reset_low_edges >= 7) begin
          checks_armed <= 1'b1;
        end
      end else begin
        reset_low_edges <= 0;
      end
    end

    // Check that the pipeline kept to answer_room. The sampled reset is tested as well, because the registers take
    // their reset values at the edge at which a one-cycle reset ends, and the state sampled there is from before it.
    queue_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
                                            rst_n === 1'b1 |-> count_next <= 4'd8);
`endif
  end

  assign port_credit = {rsp1_credit, rsp0_credit};
  assign rsp0_valid = port_valid[0];
  assign rsp0_data = port_data[0];
  assign rsp1_valid = port_valid[1];
  assign rsp1_data = port_data[1];

endmodule
