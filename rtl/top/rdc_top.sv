// RDC top

module rdc_top #(
  parameter int SLICES = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // doorbells
  input  logic                    db_valid,
  output logic                    db_ready,
  input  logic [47:0]             db_data,

  // fetch requests
  output logic                    fr_valid,
  input  logic                    fr_ready,
  output logic [95:0]             fr_data,

  // completions
  input  logic                    cpl_valid,
  output logic                    cpl_ready,
  input  logic [7:0]              cpl_tag,
  input  logic [255:0]            cpl_data,

  // packet requests
  input  logic                    pr0_valid,
  output logic                    pr0_ready,
  input  logic [63:0]             pr0_data,
  input  logic                    pr1_valid,
  output logic                    pr1_ready,
  input  logic [63:0]             pr1_data,

  // responses
  output logic                    rsp0_valid,
  input  logic                    rsp0_ready,
  output logic [191:0]            rsp0_data,
  output logic                    rsp1_valid,
  input  logic                    rsp1_ready,
  output logic [191:0]            rsp1_data,

  // APB
  input  logic                    apb_pclk,
  input  logic                    apb_presetn,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // scan
  input  logic                    scan_en,
  input  logic [4*SLICES+8:0]     scan_in,
  output logic [4*SLICES+8:0]     scan_out
);

  localparam int PAIRS = (SLICES + 1) / 2;

  // unit reset registers
  localparam int UNITS = 8;
  localparam int STEERING = 0;
  localparam int DOORBELL = 1;
  localparam int ARBITER = 2;
  localparam int TAG_POOL = 3;
  localparam int COMPLETION = 4;
  localparam int RESPONSE0 = 5;
  localparam int RESPONSE1 = 6;
  localparam int STATISTICS = 7;

  logic [UNITS-1:0]              unit_reset_n;
  logic [15:0]                   tag_row_reset_n;
  logic [SLICES-1:0]             slice_reset_n;
  logic [SLICES-1:0]             init_done;
  logic                          ports_open;
  logic                          discard;

  logic [63:4]                   ring_base;
  logic [4:0]                    ring_log2;
  logic                          enable;
  logic [SLICES-1:0]             slice_enable;
  logic [SLICES-1:0][1:0]        slice_thresh_slow;
  logic [SLICES-1:0][1:0]        slice_thresh_fast;
  logic [SLICES-1:0][7:0]        slice_rate_gap;
  logic [SLICES-1:0][7:0]        slice_park_timeout;

  logic                          config_request;
  logic [85:0]                   config_bus;
  logic                          config_acknowledge;
  logic                          core_up;
  logic                          core_running;
  logic                          reset_noticed;
  logic                          statistics_request;
  logic [200:0]                  statistics_bus;
  logic                          statistics_acknowledge;

  logic [SLICES-1:0]             slice_req_valid;
  logic [SLICES-1:0][41:0]       slice_req_data;
  logic [SLICES-1:0]             slice_req_credit;
  logic [SLICES-1:0]             slice_db_valid;
  logic [24:0]                   slice_db_data;
  logic [SLICES-1:0]             slice_db_credit;
  logic [SLICES-1:0]             slice_fr_valid;
  logic [SLICES-1:0][32:0]       slice_fr_data;
  logic [SLICES-1:0]             slice_fr_credit;
  logic [SLICES-1:0]             slice_cpl_valid;
  logic [PAIRS-1:0][4:0]         pair_cpl_slot;
  logic [PAIRS-1:0]              pair_cpl_beat;
  logic [PAIRS-1:0][255:0]       pair_cpl_data;
  logic [SLICES-1:0]             slice_rsp0_valid;
  logic [SLICES-1:0][186:0]      slice_rsp0_data;
  logic [SLICES-1:0]             slice_rsp0_credit;
  logic [SLICES-1:0]             slice_rsp1_valid;
  logic [SLICES-1:0][186:0]      slice_rsp1_data;
  logic [SLICES-1:0]             slice_rsp1_credit;
  logic [SLICES-1:0][3:0]        slice_scan_out;

  logic                          tag_available;
  logic [7:0]                    tag;
  logic                          allocate;
  logic                          record_valid;
  logic [7:0]                    record_tag;
  logic [2:0]                    record_slice;
  logic [4:0]                    record_slot;
  logic                          record_two_beats;
  logic                          lookup_valid;
  logic [7:0]                    lookup_tag;
  logic [15:0]                   lookup_high;
  logic [15:0]                   lookup_low;
  logic                          lookup_hit;
  logic [2:0]                    lookup_slice;
  logic [4:0]                    lookup_slot;
  logic                          lookup_beat;
  logic                          tag_freed;

  logic                          response0_event;
  logic [1:0]                    response0_status;
  logic                          response1_event;
  logic [1:0]                    response1_status;
  logic                          fetch_event;
  logic [7:0]                    fetch_tag;
  logic                          beat_event;
  logic                          bad_tag_event;
  logic [8:0]                    top_scan_in_unused;

  // Reset, configuration and core state
  rdc_core_control #(
    .SLICES (SLICES),
    .UNITS  (UNITS)
  ) core_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .unit_reset_n       (unit_reset_n),
    .tag_row_reset_n    (tag_row_reset_n),
    .slice_reset_n      (slice_reset_n),
    .init_done          (init_done),
    .ports_open         (ports_open),
    .discard            (discard),
    .ring_base          (ring_base),
    .ring_log2          (ring_log2),
    .enable             (enable),
    .slice_enable       (slice_enable),
    .slice_thresh_slow  (slice_thresh_slow),
    .slice_thresh_fast  (slice_thresh_fast),
    .slice_rate_gap     (slice_rate_gap),
    .slice_park_timeout (slice_park_timeout),
    .config_request     (config_request),
    .config_bus         (config_bus),
    .config_acknowledge (config_acknowledge),
    .reset_noticed      (reset_noticed),
    .core_up            (core_up),
    .core_running       (core_running)
  );

  // Packet requests toward the slices
  rdc_request_steering #(
    .SLICES (SLICES)
  ) request_steering (
    .clk              (clk),
    .rst_n            (unit_reset_n[STEERING]),
    .scan_en          (scan_en),
    .ports_open       (ports_open),
    .pr0_valid        (pr0_valid),
    .pr0_ready        (pr0_ready),
    .pr0_data         (pr0_data),
    .pr1_valid        (pr1_valid),
    .pr1_ready        (pr1_ready),
    .pr1_data         (pr1_data),
    .slice_req_valid  (slice_req_valid),
    .slice_req_data   (slice_req_data),
    .slice_req_credit (slice_req_credit)
  );

  // Doorbells toward the slices
  rdc_doorbell_routing #(
    .SLICES (SLICES)
  ) doorbell_routing (
    .clk             (clk),
    .rst_n           (unit_reset_n[DOORBELL]),
    .ports_open      (ports_open),
    .discard         (discard),
    .db_valid        (db_valid),
    .db_ready        (db_ready),
    .db_data         (db_data),
    .slice_db_valid  (slice_db_valid),
    .slice_db_data   (slice_db_data),
    .slice_db_credit (slice_db_credit)
  );

  // Read requests toward host memory
  rdc_request_arbiter #(
    .SLICES (SLICES)
  ) request_arbiter (
    .clk              (clk),
    .rst_n            (unit_reset_n[ARBITER]),
    .scan_en          (scan_en),
    .slice_fr_valid   (slice_fr_valid),
    .slice_fr_data    (slice_fr_data),
    .slice_fr_credit  (slice_fr_credit),
    .ring_base        (ring_base),
    .ring_log2        (ring_log2),
    .enable           (enable),
    .tag_available    (tag_available),
    .tag              (tag),
    .allocate         (allocate),
    .record_valid     (record_valid),
    .record_tag       (record_tag),
    .record_slice     (record_slice),
    .record_slot      (record_slot),
    .record_two_beats (record_two_beats),
    .fr_valid         (fr_valid),
    .fr_ready         (fr_ready),
    .fr_data          (fr_data),
    .fetch_event      (fetch_event),
    .fetch_tag        (fetch_tag)
  );

  rdc_tag_pool tag_pool (
    .clk              (clk),
    .rst_n            (unit_reset_n[TAG_POOL]),
    .row_reset_n      (tag_row_reset_n),
    .scan_en          (scan_en),
    .tag_available    (tag_available),
    .tag              (tag),
    .allocate         (allocate),
    .record_valid     (record_valid),
    .record_tag       (record_tag),
    .record_slice     (record_slice),
    .record_slot      (record_slot),
    .record_two_beats (record_two_beats),
    .sent_valid       (fetch_event),
    .sent_tag         (fetch_tag),
    .lookup_valid     (lookup_valid),
    .lookup_tag       (lookup_tag),
    .lookup_high      (lookup_high),
    .lookup_low       (lookup_low),
    .lookup_hit       (lookup_hit),
    .lookup_slice     (lookup_slice),
    .lookup_slot      (lookup_slot),
    .lookup_beat      (lookup_beat),
    .tag_freed        (tag_freed)
  );

  // Completion beats toward the slices
  rdc_completion_distribution #(
    .SLICES (SLICES)
  ) completion_distribution (
    .clk             (clk),
    .rst_n           (unit_reset_n[COMPLETION]),
    .ports_open      (ports_open),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_tag         (cpl_tag),
    .cpl_data        (cpl_data),
    .lookup_valid    (lookup_valid),
    .lookup_tag      (lookup_tag),
    .lookup_high     (lookup_high),
    .lookup_low      (lookup_low),
    .lookup_hit      (lookup_hit),
    .lookup_slice    (lookup_slice),
    .lookup_slot     (lookup_slot),
    .lookup_beat     (lookup_beat),
    .slice_cpl_valid (slice_cpl_valid),
    .pair_cpl_slot   (pair_cpl_slot),
    .pair_cpl_beat   (pair_cpl_beat),
    .pair_cpl_data   (pair_cpl_data),
    .beat_event      (beat_event),
    .bad_tag_event   (bad_tag_event)
  );

  // Responses from the slices
  rdc_response_arbiter #(
    .SLICES (SLICES)
  ) response_arbiter0 (
    .clk              (clk),
    .rst_n            (unit_reset_n[RESPONSE0]),
    .slice_rsp_valid  (slice_rsp0_valid),
    .slice_rsp_data   (slice_rsp0_data),
    .slice_rsp_credit (slice_rsp0_credit),
    .rsp_valid        (rsp0_valid),
    .rsp_ready        (rsp0_ready),
    .rsp_data         (rsp0_data),
    .response_event   (response0_event),
    .response_status  (response0_status)
  );

  rdc_response_arbiter #(
    .SLICES (SLICES)
  ) response_arbiter1 (
    .clk              (clk),
    .rst_n            (unit_reset_n[RESPONSE1]),
    .slice_rsp_valid  (slice_rsp1_valid),
    .slice_rsp_data   (slice_rsp1_data),
    .slice_rsp_credit (slice_rsp1_credit),
    .rsp_valid        (rsp1_valid),
    .rsp_ready        (rsp1_ready),
    .rsp_data         (rsp1_data),
    .response_event   (response1_event),
    .response_status  (response1_status)
  );

  // Statistics and the APB side
  rdc_statistics statistics (
    .clk                    (clk),
    .rst_n                  (unit_reset_n[STATISTICS]),
    .scan_en                (scan_en),
    .response0_event        (response0_event),
    .response0_status       (response0_status),
    .response1_event        (response1_event),
    .response1_status       (response1_status),
    .fetch_event            (fetch_event),
    .beat_event             (beat_event),
    .bad_tag_event          (bad_tag_event),
    .tag_freed              (tag_freed),
    .statistics_request     (statistics_request),
    .statistics_bus         (statistics_bus),
    .statistics_acknowledge (statistics_acknowledge)
  );

  rdc_apb_registers apb_registers (
    .apb_pclk               (apb_pclk),
    .apb_presetn            (apb_presetn),
    .scan_en                (scan_en),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .config_request         (config_request),
    .config_bus             (config_bus),
    .config_acknowledge     (config_acknowledge),
    .core_up                (core_up),
    .core_running           (core_running),
    .reset_noticed          (reset_noticed),
    .statistics_request     (statistics_request),
    .statistics_bus         (statistics_bus),
    .statistics_acknowledge (statistics_acknowledge)
  );

  // Slices
  for (genvar s = 0; s < SLICES; s++) begin : slice
    rdc_slice slice_core (
      .clk              (clk),
      .rst_n            (slice_reset_n[s]),
      .scan_en          (scan_en),
      .scan_in          (scan_in[4*s +: 4]),
      .scan_out         (slice_scan_out[s]),
      .cfg_enable       (slice_enable[s]),
      .cfg_thresh_slow  (slice_thresh_slow[s]),
      .cfg_thresh_fast  (slice_thresh_fast[s]),
      .cfg_rate_gap     (slice_rate_gap[s]),
      .cfg_park_timeout (slice_park_timeout[s]),
      .init_done        (init_done[s]),
      .req_valid        (slice_req_valid[s]),
      .req_data         (slice_req_data[s]),
      .req_credit       (slice_req_credit[s]),
      .db_valid         (slice_db_valid[s]),
      .db_data          (slice_db_data),
      .db_credit        (slice_db_credit[s]),
      .fr_valid         (slice_fr_valid[s]),
      .fr_data          (slice_fr_data[s]),
      .fr_credit        (slice_fr_credit[s]),
      .cpl_valid        (slice_cpl_valid[s]),
      .cpl_slot         (pair_cpl_slot[s / 2]),
      .cpl_beat         (pair_cpl_beat[s / 2]),
      .cpl_data         (pair_cpl_data[s / 2]),
      .rsp0_valid       (slice_rsp0_valid[s]),
      .rsp0_data        (slice_rsp0_data[s]),
      .rsp0_credit      (slice_rsp0_credit[s]),
      .rsp1_valid       (slice_rsp1_valid[s]),
      .rsp1_data        (slice_rsp1_data[s]),
      .rsp1_credit      (slice_rsp1_credit[s])
    );
  end

  // Stitch the top's chains after placement
  assign top_scan_in_unused = scan_in[4*SLICES +: 9];
  assign scan_out = {9'd0, slice_scan_out};

endmodule
