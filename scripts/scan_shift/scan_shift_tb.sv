// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // design, ports and sizes, written for each netlist
  `include "scan_shift_harness.svh"

  localparam int FLUSH = LONGEST + 16;
  localparam int STREAM = LONGEST + 512;
  localparam int UNKNOWN = -1;

  logic [CHAINS-1:0] sent [STREAM];
  logic [CHAINS-1:0] seen [STREAM];
  logic [CHAINS-1:0] steady;
  int                length [CHAINS];
  int                mismatches [CHAINS];

  // Drive the shift clock
  initial begin
    shift_clock = 1'b0;
    forever #(PERIOD_NS / 2.0) shift_clock = ~shift_clock;
  end

  // Shift one bit into every chain and return what the outputs show after the edge
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] outputs);
    scan_in = bits;
    @(posedge shift_clock);
    @(negedge shift_clock);
    outputs = scan_out;
  endtask

  initial begin
    logic [CHAINS-1:0] outputs;
    int                cycle;

    scan_en = 1'b1;
    scan_in = '0;
    @(negedge shift_clock);
    $display("scan shift: %0d chains, longest listed %0d, period %0d ns", CHAINS, LONGEST, PERIOD_NS);

    // Flush every chain with zeros
    for (cycle = 0; cycle < FLUSH; cycle++) begin
      shift('0, outputs);
    end
    steady = outputs;
    $display("scan shift: flushed with %0d zeros, outputs %b", FLUSH, steady);

    // Send one 1 and time its arrival at each output
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = UNKNOWN;
    end
    for (cycle = 0; cycle < FLUSH; cycle++) begin
      shift(cycle == 0 ? '1 : '0, outputs);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] == UNKNOWN && outputs[c] !== steady[c] && steady[c] !== 1'bx && steady[c] !== 1'bz) begin
          length[c] = cycle + 1;
        end
      end
    end
    $display("scan shift: single one sent through every chain");

    // Shift a random stream and compare it at each output, inverted once a flop
    for (cycle = 0; cycle < STREAM; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[cycle][c] = $urandom_range(1, 0);
      end
      shift(sent[cycle], seen[cycle]);
    end
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      if (length[c] == UNKNOWN) begin
        mismatches[c] = STREAM;
      end else begin
        for (cycle = length[c] - 1; cycle < STREAM; cycle++) begin
          if (seen[cycle][c] !== (sent[cycle - length[c] + 1][c] ^ length[c][0])) begin
            mismatches[c]++;
          end
        end
        if (steady[c] !== length[c][0]) begin
          mismatches[c]++;
        end
      end
      if (length[c] == UNKNOWN) begin
        $display("SCAN chain %0d length none mismatches %0d", c, mismatches[c]);
      end else begin
        $display("SCAN chain %0d length %0d mismatches %0d", c, length[c], mismatches[c]);
      end
    end
    $display("scan shift: %0d random bits compared on each chain", STREAM);
    $finish;
  end

endmodule
