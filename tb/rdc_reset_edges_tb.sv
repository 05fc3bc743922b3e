// Reset edge testbench

module rdc_reset_edges_tb;
  import rdc_tb_pkg::SCAN_CHAINS;
  import rdc_tb_pkg::RESET_QUIET_EDGE;
  import rdc_tb_pkg::SLICE_RESET_QUIET_EDGE;

  localparam int RESET_CYCLES = 16;
  localparam int SLICE_OUTPUTS = 6;
  localparam int TOP_OUTPUTS = 7;

  real period_ns = 0.952;
  int unsigned slice_edge = SLICE_RESET_QUIET_EDGE;
  int unsigned top_edge = RESET_QUIET_EDGE;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  int unsigned edge_number = 0;
  int unsigned errors = 0;

  // Slice inputs
  logic cfg_enable;
  logic [1:0] cfg_thresh_slow;
  logic [1:0] cfg_thresh_fast;
  logic [7:0] cfg_rate_gap;
  logic [7:0] cfg_park_timeout;
  logic req_valid;
  logic [41:0] req_data;
  logic slice_db_valid;
  logic [24:0] slice_db_data;
  logic fr_credit;
  logic slice_cpl_valid;
  logic [4:0] cpl_slot;
  logic cpl_beat;
  logic rsp0_credit;
  logic rsp1_credit;

  // Slice outputs
  wire [3:0] slice_scan_out;
  wire init_done;
  wire req_credit;
  wire db_credit;
  wire slice_fr_valid;
  wire [32:0] slice_fr_data;
  wire slice_rsp0_valid;
  wire [186:0] slice_rsp0_data;
  wire slice_rsp1_valid;
  wire [186:0] slice_rsp1_data;

  // Top inputs
  logic db_valid;
  logic [47:0] db_data;
  logic fr_ready;
  logic cpl_valid;
  logic [7:0] cpl_tag;
  logic [255:0] cpl_data;
  logic pr0_valid;
  logic [63:0] pr0_data;
  logic pr1_valid;
  logic [63:0] pr1_data;
  logic rsp0_ready;
  logic rsp1_ready;

  // Top outputs
  wire db_ready;
  wire fr_valid;
  wire [95:0] fr_data;
  wire cpl_ready;
  wire pr0_ready;
  wire pr1_ready;
  wire rsp0_valid;
  wire [191:0] rsp0_data;
  wire rsp1_valid;
  wire [191:0] rsp1_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [SCAN_CHAINS-1:0] scan_out;

  rdc_slice slice (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (4'h0),
    .scan_out         (slice_scan_out),
    .cfg_enable       (cfg_enable),
    .cfg_thresh_slow  (cfg_thresh_slow),
    .cfg_thresh_fast  (cfg_thresh_fast),
    .cfg_rate_gap     (cfg_rate_gap),
    .cfg_park_timeout (cfg_park_timeout),
    .init_done        (init_done),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_credit       (req_credit),
    .db_valid         (slice_db_valid),
    .db_data          (slice_db_data),
    .db_credit        (db_credit),
    .fr_valid         (slice_fr_valid),
    .fr_data          (slice_fr_data),
    .fr_credit        (fr_credit),
    .cpl_valid        (slice_cpl_valid),
    .cpl_slot         (cpl_slot),
    .cpl_beat         (cpl_beat),
    .cpl_data         (cpl_data),
    .rsp0_valid       (slice_rsp0_valid),
    .rsp0_data        (slice_rsp0_data),
    .rsp0_credit      (rsp0_credit),
    .rsp1_valid       (slice_rsp1_valid),
    .rsp1_data        (slice_rsp1_data),
    .rsp1_credit      (rsp1_credit)
  );

  rdc_top top (
    .clk         (clk),
    .rst_n       (rst_n),
    .db_valid    (db_valid),
    .db_ready    (db_ready),
    .db_data     (db_data),
    .fr_valid    (fr_valid),
    .fr_ready    (fr_ready),
    .fr_data     (fr_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_tag     (cpl_tag),
    .cpl_data    (cpl_data),
    .pr0_valid   (pr0_valid),
    .pr0_ready   (pr0_ready),
    .pr0_data    (pr0_data),
    .pr1_valid   (pr1_valid),
    .pr1_ready   (pr1_ready),
    .pr1_data    (pr1_data),
    .rsp0_valid  (rsp0_valid),
    .rsp0_ready  (rsp0_ready),
    .rsp0_data   (rsp0_data),
    .rsp1_valid  (rsp1_valid),
    .rsp1_ready  (rsp1_ready),
    .rsp1_data   (rsp1_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     ({SCAN_CHAINS{1'b0}}),
    .scan_out    (scan_out)
  );

  wire [SLICE_OUTPUTS-1:0] slice_outputs = {init_done, req_credit, db_credit, slice_fr_valid, slice_rsp0_valid,
                                            slice_rsp1_valid};
  wire [TOP_OUTPUTS-1:0] top_outputs = {db_ready, cpl_ready, pr0_ready, pr1_ready, fr_valid, rsp0_valid,
                                        rsp1_valid};
  string slice_names [SLICE_OUTPUTS] = '{"init_done", "req_credit", "db_credit", "fr_valid", "rsp0_valid",
                                         "rsp1_valid"};
  string top_names [TOP_OUTPUTS] = '{"db_ready", "cpl_ready", "pr0_ready", "pr1_ready", "fr_valid", "rsp0_valid",
                                     "rsp1_valid"};
  int unsigned slice_last_high [SLICE_OUTPUTS];
  int unsigned top_last_high [TOP_OUTPUTS];

  // Fill every input with noise, so that only the reset can quiet the outputs
  function automatic void drive_noise();
    cfg_enable = 1'($urandom);
    cfg_thresh_slow = 2'($urandom);
    cfg_thresh_fast = 2'($urandom);
    cfg_rate_gap = 8'($urandom);
    cfg_park_timeout = 8'($urandom);
    req_valid = 1'($urandom);
    req_data = {10'($urandom), $urandom};
    slice_db_valid = 1'($urandom);
    slice_db_data = 25'($urandom);
    fr_credit = 1'($urandom);
    slice_cpl_valid = 1'($urandom);
    cpl_slot = 5'($urandom);
    cpl_beat = 1'($urandom);
    rsp0_credit = 1'($urandom);
    rsp1_credit = 1'($urandom);
    db_valid = 1'($urandom);
    db_data = {16'($urandom), $urandom};
    fr_ready = 1'($urandom);
    cpl_valid = 1'($urandom);
    cpl_tag = 8'($urandom);
    for (int w = 0; w < 8; w++)
      cpl_data[32 * w +: 32] = $urandom;
    pr0_valid = 1'($urandom);
    pr0_data = {$urandom, $urandom};
    pr1_valid = 1'($urandom);
    pr1_data = {$urandom, $urandom};
    rsp0_ready = 1'($urandom);
    rsp1_ready = 1'($urandom);
  endfunction

  // Record an output that is high or unknown where the next edge samples it
  function automatic void sample();
    for (int i = 0; i < SLICE_OUTPUTS; i++)
      if (slice_outputs[SLICE_OUTPUTS-1-i] !== 1'b0)
        slice_last_high[i] = edge_number;
    for (int i = 0; i < TOP_OUTPUTS; i++)
      if (top_outputs[TOP_OUTPUTS-1-i] !== 1'b0)
        top_last_high[i] = edge_number;
  endfunction

  // Compare one level with the edge that the interface states
  function automatic void judge(string level, int unsigned stated, int unsigned count, string names [],
                                int unsigned last_high []);
    int unsigned latest;
    latest = 0;
    for (int i = 0; i < count; i++) begin
      if (last_high[i] > 0)
        $display("reset edges: %s %s last high at edge %0d", level, names[i], last_high[i]);
      if (last_high[i] > latest)
        latest = last_high[i];
    end
    $display("reset edges: %s outputs low from edge %0d, stated %0d", level, latest + 1, stated);
    if (latest >= stated) begin
      $display("RESET_EDGES FAIL %s: an output is still high at edge %0d, stated low from edge %0d", level, latest,
               stated);
      errors++;
    end
  endfunction

  // Plusargs and first inputs
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    void'($value$plusargs("slice_edge=%d", slice_edge));
    void'($value$plusargs("top_edge=%d", top_edge));
    for (int i = 0; i < SLICE_OUTPUTS; i++)
      slice_last_high[i] = 0;
    for (int i = 0; i < TOP_OUTPUTS; i++)
      top_last_high[i] = 0;
    drive_noise();
  end

  // Clocks
  initial begin
    #(period_ns / 2.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(1.3);
    forever #(5.0) apb_pclk = ~apb_pclk;
  end

  // Release the APB reset after its minimum length
  initial begin
    repeat (4)
      @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  end

  // Hold rst_n low for its minimum length from the start. Edge 1 is the first rising edge of clk, at which rst_n
  // is already low. Outputs are sampled between the falling edge and each rising edge.
  initial begin
    #(period_ns / 4.0);
    $display("reset edges: rst_n low for %0d edges from a start state that the simulator chose", RESET_CYCLES);
    for (int e = 1; e <= RESET_CYCLES; e++) begin
      edge_number = e;
      sample();
      @(negedge clk);
      drive_noise();
      #(period_ns / 8.0);
    end
    judge("rdc_slice", slice_edge, SLICE_OUTPUTS, slice_names, slice_last_high);
    judge("rdc_top", top_edge, TOP_OUTPUTS, top_names, top_last_high);
    if (errors == 0)
      $display("RESET_EDGES PASS");
    $finish;
  end

endmodule
