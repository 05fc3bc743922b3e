// APB master

module rdc_apb_master
  import rdc_tb_pkg::*;
(
  input  logic        pclk,
  output logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Transfers wait in a queue for the one process that runs them
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_request;
  transfer_request pending [$];
  logic [31:0] result_data [int unsigned];
  bit result_error [int unsigned];
  realtime result_time [int unsigned];
  realtime last_completion = 0;
  realtime reset_release = 0;
  int unsigned issued = 0;
  int unsigned completed = 0;
  int unsigned reset_edges = 0;

  initial begin
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h0;
    pwdata = 32'h0;
  end

  // Count edges that sample the reset
  always @(posedge pclk)
    reset_edges <= presetn ? 0 : reset_edges + 1;

  // Run queued transfers back to back; a transfer queued by a falling edge has its setup phase at the next
  // rising edge
  initial begin
    transfer_request request;
    int unsigned wait_states;
    int unsigned waits_after_reset;
    bit reset_seen;
    forever begin
      @(negedge pclk);
      #0.1;
      if (pending.size() == 0) begin
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        continue;
      end
      request = pending.pop_front();

      // Setup phase
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request.write;
      paddr = request.address;
      pwdata = request.write ? request.data : 32'h0;
      @(posedge pclk);
      reset_seen = !presetn || reset_edges != 0;

      // Access phase, with one wait state unless a reset intervenes
      @(negedge pclk);
      penable = 1'b1;
      wait_states = 0;
      waits_after_reset = 0;
      forever begin
        @(posedge pclk);
        reset_seen |= !presetn;
        if (!presetn && reset_edges >= 3 && pready)
          fail($sformatf("apb_pready high during APB reset, address %03h", request.address));
        if (pready)
          break;
        wait_states++;

        // A transfer pending at the end of a reset completes with up to three wait states
        if (reset_seen && presetn) begin
          waits_after_reset++;
          if (waits_after_reset == 4)
            fail($sformatf("APB transfer to %03h pending at the end of the reset waits more than 3 cycles",
                           request.address));
        end
        if (wait_states > 2000) begin
          fail($sformatf("APB transfer to %03h never completes", request.address));
          break;
        end
      end
      result_data[completed] = prdata;
      result_error[completed] = pslverr;
      result_time[completed] = $realtime;
      if (!reset_seen && wait_states != 1)
        fail($sformatf("APB transfer to %03h took %0d wait states", request.address, wait_states));
      completed++;
    end
  end

  // Hold the reset for a number of cycles, then release it at a falling edge
  task automatic reset(input int unsigned cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles)
      @(negedge pclk);
    presetn = 1'b1;
    reset_release = $realtime;
  endtask

  // Queue one transfer and wait for it
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    transfer_request request;
    int unsigned ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    ticket = issued;
    issued++;
    pending.push_back(request);
    while (completed <= ticket) begin
      @(negedge pclk);
      #0.05;
    end
    read_data = result_data[ticket];
    error = result_error[ticket];
    last_completion = result_time[ticket];
    result_data.delete(ticket);
    result_error.delete(ticket);
    result_time.delete(ticket);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] read_data;
    bit error;
    transfer(1'b1, address, data, read_data, error);
    if (error != expect_error)
      fail($sformatf("APB write %08h to %03h: pslverr %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    transfer(1'b0, address, 32'h0, data, error);
    if (error != expect_error)
      fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  // Read and compare
  task automatic expect_value(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

endmodule
