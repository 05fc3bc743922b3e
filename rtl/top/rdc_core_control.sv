// Core control

module rdc_core_control #(
  parameter int SLICES = 8,
  parameter int UNITS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // resets
  output logic [UNITS-1:0]       unit_reset_n,
  output logic [15:0]            tag_row_reset_n,
  output logic [SLICES-1:0]      slice_reset_n,
  input  logic [SLICES-1:0]      init_done,
  output logic                   ports_open,
  output logic                   discard,

  // configuration as the core holds it
  output logic [63:4]            ring_base,
  output logic [4:0]             ring_log2,
  output logic                   enable,
  output logic [SLICES-1:0]      slice_enable,
  output logic [SLICES-1:0][1:0] slice_thresh_slow,
  output logic [SLICES-1:0][1:0] slice_thresh_fast,
  output logic [SLICES-1:0][7:0] slice_rate_gap,
  output logic [SLICES-1:0][7:0] slice_park_timeout,

  // crossing from the APB side
  input  logic                   config_request,
  input  logic [85:0]            config_bus,
  output logic                   config_acknowledge,
  input  logic                   reset_noticed,
  output logic                   core_up,
  output logic                   core_running
);

  // configuration bus fields
  localparam logic [85:0] CONFIG_DEFAULT = {8'd64, 8'd16, 2'd2, 2'd1, 5'd8, 60'd0, 1'b0};
  localparam logic [20:0] SLICE_DEFAULT = {8'd64, 8'd16, 2'd2, 2'd1, 1'b0};

  logic              core_reset_n;
  logic              control_reset_n;
  logic              requested;
  logic              noticed;
  logic              armed;
  logic              capture;
  logic              update;
  logic [85:0]       configuration;
  logic [20:0]       slice_configuration;
  logic [SLICES-1:0][20:0] slice_copy;

  // Synchronize rst_n and carry it to each unit and slice in a register. The tag pool's rows take sixteen copies
  // of the register, one for each sixteen rows, because one copy would fan out to every row of the table.
  rdc_reset_sync core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      unit_reset_n <= '0;
      tag_row_reset_n <= '0;
      slice_reset_n <= '0;
      control_reset_n <= 1'b0;
    end else begin
      unit_reset_n <= '1;
      tag_row_reset_n <= '1;
      slice_reset_n <= '1;
      control_reset_n <= 1'b1;
    end
  end

  // Open the ports once every slice has cleared its tables
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= &init_done;
    end
  end

  // Raise core_up only after the APB side has noticed the reset, and take
  // configuration only after it has seen core_up, so that no configuration
  // from before the reset reaches the core.
  rdc_sync #(
    .WIDTH (2)
  ) apb_sync (
    .clk   (clk),
    .rst_n (control_reset_n),
    .d     ({reset_noticed, config_request}),
    .q     ({noticed, requested})
  );

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      core_running <= 1'b0;
      core_up <= 1'b0;
      armed <= 1'b0;
    end else begin
      core_running <= 1'b1;
      if (ports_open && noticed) begin
        core_up <= 1'b1;
      end
      if (core_up && !noticed) begin
        armed <= 1'b1;
      end
    end
  end

  // Take the held bus and acknowledge it
  assign capture = armed & requested & !config_acknowledge;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      config_acknowledge <= 1'b0;
      update <= 1'b0;
    end else begin
      update <= capture;
      if (capture) begin
        config_acknowledge <= 1'b1;
      end else if (!requested) begin
        config_acknowledge <= 1'b0;
      end
    end
  end

  rdc_gated_register #(
    .WIDTH       (86),
    .RESET_VALUE (CONFIG_DEFAULT)
  ) configuration_register (
    .clk     (clk),
    .rst_n   (control_reset_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       (config_bus),
    .q       (configuration)
  );

  assign ring_base = configuration[60:1];
  assign ring_log2 = configuration[65:61];
  assign enable = configuration[0];

  // Drop doorbells from a core reset until ENABLE is taken at 1
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      discard <= 1'b1;
    end else if (capture && config_bus[0]) begin
      discard <= 1'b0;
    end
  end

  // Copy the slices' fields next to each slice
  assign slice_configuration = {configuration[85:66], configuration[0]};

  for (genvar s = 0; s < SLICES; s++) begin : slice
    rdc_gated_register #(
      .WIDTH       (21),
      .RESET_VALUE (SLICE_DEFAULT)
    ) slice_copy_register (
      .clk     (clk),
      .rst_n   (control_reset_n),
      .scan_en (scan_en),
      .load    (update),
      .d       (slice_configuration),
      .q       (slice_copy[s])
    );

    assign slice_enable[s] = slice_copy[s][0];
    assign slice_thresh_slow[s] = slice_copy[s][2:1];
    assign slice_thresh_fast[s] = slice_copy[s][4:3];
    assign slice_rate_gap[s] = slice_copy[s][12:5];
    assign slice_park_timeout[s] = slice_copy[s][20:13];
  end

endmodule
