// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset lengths of the interface's reset table
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam real CORE_PERIOD_NS = 0.952;
  localparam real APB_PERIOD_NS = 10.0;

  // Idle time watched after each release, past the 160-cycle table clear
  localparam int CORE_IDLE_CYCLES = 1000;
  localparam int APB_IDLE_CYCLES = 100;
  localparam int CORE_CONTROLS = 7;
  localparam int APB_CONTROLS = 2;

  logic         clk;
  logic         rst_n;
  logic         db_valid;
  logic         db_ready;
  logic [47:0]  db_data;
  logic         fr_valid;
  logic         fr_ready;
  logic [95:0]  fr_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [7:0]   cpl_tag;
  logic [255:0] cpl_data;
  logic         pr0_valid;
  logic         pr0_ready;
  logic [63:0]  pr0_data;
  logic         pr1_valid;
  logic         pr1_ready;
  logic [63:0]  pr1_data;
  logic         rsp0_valid;
  logic         rsp0_ready;
  logic [191:0] rsp0_data;
  logic         rsp1_valid;
  logic         rsp1_ready;
  logic [191:0] rsp1_data;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;

  // The scan ports' width follows the slice count, and the chains are left idle.
  rdc_top dut (.*, .scan_in('0), .scan_out());

  wire [CORE_CONTROLS-1:0] core_controls = {db_ready, fr_valid, cpl_ready, pr0_ready, pr1_ready, rsp0_valid, rsp1_valid};
  wire [APB_CONTROLS-1:0]  apb_controls = {apb_pready, apb_pslverr};
  string core_names [CORE_CONTROLS] = '{"db_ready", "fr_valid", "cpl_ready", "pr0_ready", "pr1_ready", "rsp0_valid",
                                        "rsp1_valid"};
  string apb_names [APB_CONTROLS] = '{"apb_pready", "apb_pslverr"};

  int core_unknown [CORE_CONTROLS];
  int apb_unknown [APB_CONTROLS];
  bit core_done;
  bit apb_done;

  // Run both clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // Hold every input idle
  // The design's assertions stay off until the core reset has reached its minimum length, because until then the
  // registers that it has not yet reached run on unknown state.
  initial begin
    $assertoff(0, dut);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    db_valid = 1'b0;
    db_data = '0;
    fr_ready = 1'b1;
    cpl_valid = 1'b0;
    cpl_tag = '0;
    cpl_data = '0;
    pr0_valid = 1'b0;
    pr0_data = '0;
    pr1_valid = 1'b0;
    pr1_data = '0;
    rsp0_ready = 1'b1;
    rsp1_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    $display("reset x: all registers start unknown, both resets asserted");
  end

  // Release the core reset after its minimum length, then watch the core's controls
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $asserton(0, dut);
    $display("reset x: rst_n released after %0d clk cycles at %0.3f ns", CORE_RESET_CYCLES, $realtime);
    for (int cycle = 0; cycle < CORE_IDLE_CYCLES; cycle++) begin
      for (int i = 0; i < CORE_CONTROLS; i++) begin
        if ($isunknown(core_controls[CORE_CONTROLS-1-i])) begin
          if (core_unknown[i] == 0) begin
            $display("reset x: %s unknown at %0.3f ns, clk cycle %0d after release", core_names[i], $realtime, cycle);
          end
          core_unknown[i]++;
        end
      end
      @(negedge clk);
    end
    core_done = 1'b1;
  end

  // Release the APB reset after its minimum length, then watch the APB controls
  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    $display("reset x: apb_presetn released after %0d apb_pclk cycles at %0.3f ns", APB_RESET_CYCLES, $realtime);
    for (int cycle = 0; cycle < APB_IDLE_CYCLES; cycle++) begin
      for (int i = 0; i < APB_CONTROLS; i++) begin
        if ($isunknown(apb_controls[APB_CONTROLS-1-i])) begin
          if (apb_unknown[i] == 0) begin
            $display("reset x: %s unknown at %0.3f ns, apb_pclk cycle %0d after release", apb_names[i], $realtime,
                     cycle);
          end
          apb_unknown[i]++;
        end
      end
      @(negedge apb_pclk);
    end
    apb_done = 1'b1;
  end

  // Report each control output
  initial begin
    int failed;
    wait (core_done && apb_done);
    failed = 0;
    for (int i = 0; i < CORE_CONTROLS; i++) begin
      $display("RESET_X %s unknown in %0d of %0d clk cycles", core_names[i], core_unknown[i], CORE_IDLE_CYCLES);
      failed += core_unknown[i] != 0;
    end
    for (int i = 0; i < APB_CONTROLS; i++) begin
      $display("RESET_X %s unknown in %0d of %0d apb_pclk cycles", apb_names[i], apb_unknown[i], APB_IDLE_CYCLES);
      failed += apb_unknown[i] != 0;
    end
    if (failed != 0) begin
      $error("reset x: %0d control outputs were unknown after reset", failed);
      $display("RESET_X FAIL");
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
