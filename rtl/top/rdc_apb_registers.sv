// APB registers

module rdc_apb_registers (
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         scan_en,

  // APB port
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // crossings to the core
  output logic         config_request,
  output logic [85:0]  config_bus,
  input  logic         config_acknowledge,
  input  logic         core_up,
  input  logic         core_running,
  output logic         reset_noticed,
  input  logic         statistics_request,
  input  logic [200:0] statistics_bus,
  output logic         statistics_acknowledge
);

  // register word addresses
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] RING_BASE_LO = 10'h002;
  localparam logic [9:0] RING_BASE_HI = 10'h003;
  localparam logic [9:0] RING_LOG2 = 10'h004;
  localparam logic [9:0] PREDICT = 10'h005;
  localparam logic [9:0] PARK_TIMEOUT = 10'h006;
  localparam logic [9:0] STAT_DESC = 10'h008;
  localparam logic [9:0] STAT_NO_DESC = 10'h009;
  localparam logic [9:0] STAT_FETCH = 10'h00A;
  localparam logic [9:0] STAT_BEAT = 10'h00B;
  localparam logic [9:0] STAT_BAD_TAG = 10'h00C;
  localparam logic [9:0] STAT_TIMEOUT = 10'h00D;
  localparam logic [9:0] TAGS_OUT = 10'h00E;

  // sender and receiver states
  localparam logic [1:0] SEND_IDLE = 2'd0;
  localparam logic [1:0] SEND_LOAD = 2'd1;
  localparam logic [1:0] SEND_REQUEST = 2'd2;
  localparam logic [1:0] SEND_DROP = 2'd3;
  localparam logic [1:0] RECEIVE_WAIT = 2'd0;
  localparam logic [1:0] RECEIVE_CHECK = 2'd1;
  localparam logic [1:0] RECEIVE_ACKNOWLEDGE = 2'd2;

  logic         reset_n;
  logic         acknowledged;
  logic         up_seen;
  logic         running_seen;
  logic         core_held;
  logic         snapshot_requested;
  logic [1:0]   settle;
  logic         observing;
  logic         notice;

  logic         enable;
  logic [31:4]  base_low;
  logic [31:0]  base_high;
  logic [4:0]   ring_log2;
  logic [1:0]   thresh_slow;
  logic [1:0]   thresh_fast;
  logic [7:0]   rate_gap;
  logic [7:0]   park_timeout;
  logic         core_reset;
  logic         enabled;
  logic         core_ready;
  logic         pending;
  logic         busy;

  logic         ready;
  logic         access;
  logic [9:0]   word;
  logic         listed;
  logic         refused;
  logic         error;
  logic         write;
  logic [31:0]  read_value;
  logic         config_write;

  logic [1:0]   send_state;
  logic         start;

  logic [1:0]   receive_state;
  logic [1:0]   wait_count;
  logic         capture;
  logic         commit;
  logic [200:0] holding;
  logic [200:0] statistics;

  // Synchronize the reset and the core's levels
  rdc_reset_sync apb_reset_sync (
    .clk         (apb_pclk),
    .reset_in_n  (apb_presetn),
    .reset_out_n (reset_n)
  );

  rdc_sync #(
    .WIDTH (4)
  ) core_sync (
    .clk   (apb_pclk),
    .rst_n (reset_n),
    .d     ({statistics_request, core_running, core_up, config_acknowledge}),
    .q     ({snapshot_requested, running_seen, up_seen, acknowledged})
  );

  // Judge core_up only once the synchronizer holds values from the core,
  // so that an APB reset alone is not taken for a core reset.
  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign observing = settle[1];
  assign notice = observing & !up_seen & !reset_noticed;
  assign core_held = observing & !running_seen;

  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      reset_noticed <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (notice) begin
        reset_noticed <= 1'b1;
      end else if (observing && up_seen) begin
        reset_noticed <= 1'b0;
      end
      core_ready <= observing & up_seen & !reset_noticed;
    end
  end

  assign apb_pready = ready;

  // Decode the access in its first access cycle
  assign access = apb_psel & apb_penable & !ready;
  assign word = apb_paddr[11:2];
  assign listed = (apb_paddr[1:0] == 2'b00) & ((word <= PARK_TIMEOUT) | ((word >= STAT_DESC) & (word <= TAGS_OUT)));
  assign refused = apb_pwrite & (((word == RING_LOG2) & ((apb_pwdata[4:0] < 5'd2) | (apb_pwdata[4:0] > 5'd16)))
                                 | ((word == PREDICT) & ((apb_pwdata[1:0] == 2'd3) | (apb_pwdata[9:8] == 2'd3))));
  assign error = !listed | refused;
  assign write = access & apb_pwrite & !error;
  assign config_write = write & (word != STATUS) & (word <= PARK_TIMEOUT);
  assign busy = pending | (send_state != SEND_IDLE);

  always_comb begin
    case (word)
      CTRL:         read_value = {31'd0, enable};
      STATUS:       read_value = {28'd0, busy, core_ready, enabled, core_reset};
      RING_BASE_LO: read_value = {base_low, 4'd0};
      RING_BASE_HI: read_value = base_high;
      RING_LOG2:    read_value = {27'd0, ring_log2};
      PREDICT:      read_value = {8'd0, rate_gap, 6'd0, thresh_fast, 6'd0, thresh_slow};
      PARK_TIMEOUT: read_value = {24'd0, park_timeout};
      STAT_DESC:    read_value = statistics[31:0];
      STAT_NO_DESC: read_value = statistics[63:32];
      STAT_FETCH:   read_value = statistics[95:64];
      STAT_BEAT:    read_value = statistics[127:96];
      STAT_BAD_TAG: read_value = statistics[159:128];
      STAT_TIMEOUT: read_value = statistics[191:160];
      TAGS_OUT:     read_value = {23'd0, statistics[200:192]};
      default:      read_value = 32'd0;
    endcase
  end

  // Answer in the second access cycle
  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      ready <= access;
      apb_pslverr <= access & error;
      apb_prdata <= (access && !apb_pwrite && !error) ? read_value : 32'd0;
    end
  end

  // Write the configuration fields
  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      base_low <= 28'd0;
      base_high <= 32'd0;
      ring_log2 <= 5'd8;
      thresh_slow <= 2'd1;
      thresh_fast <= 2'd2;
      rate_gap <= 8'd16;
      park_timeout <= 8'd64;
    end else begin
      if (notice || core_held) begin
        enable <= 1'b0;
      end else if (write && word == CTRL) begin
        enable <= apb_pwdata[0];
      end
      if (write && word == RING_BASE_LO) begin
        base_low <= apb_pwdata[31:4];
      end
      if (write && word == RING_BASE_HI) begin
        base_high <= apb_pwdata;
      end
      if (write && word == RING_LOG2) begin
        ring_log2 <= apb_pwdata[4:0];
      end
      if (write && word == PREDICT) begin
        thresh_slow <= apb_pwdata[1:0];
        thresh_fast <= apb_pwdata[9:8];
        rate_gap <= apb_pwdata[23:16];
      end
      if (write && word == PARK_TIMEOUT) begin
        park_timeout <= apb_pwdata[7:0];
      end
    end
  end

  // Keep the status bits
  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      core_reset <= 1'b0;
    end else if (notice) begin
      core_reset <= 1'b1;
    end else if (write && word == STATUS && apb_pwdata[0]) begin
      core_reset <= 1'b0;
    end
  end

  // Send the configuration by request and acknowledge
  assign start = (send_state == SEND_IDLE) & pending & core_ready & !acknowledged & !notice;

  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      pending <= 1'b1;
    end else if (notice || config_write) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  rdc_gated_register #(
    .WIDTH (86)
  ) bus_register (
    .clk     (apb_pclk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .load    (start),
    .d       ({park_timeout, rate_gap, thresh_fast, thresh_slow, ring_log2, base_high, base_low, enable}),
    .q       (config_bus)
  );

  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      send_state <= SEND_IDLE;
      config_request <= 1'b0;
      enabled <= 1'b0;
    end else if (notice) begin
      send_state <= SEND_IDLE;
      config_request <= 1'b0;
      enabled <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (start) begin
            send_state <= SEND_LOAD;
          end
        end
        SEND_LOAD: begin
          config_request <= 1'b1;
          send_state <= SEND_REQUEST;
        end
        SEND_REQUEST: begin
          if (acknowledged) begin
            config_request <= 1'b0;
            enabled <= config_bus[0];
            send_state <= SEND_DROP;
          end
        end
        default: begin
          if (!acknowledged) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // A core reset can clear the bus in the cycle in which it is taken, so
  // keep a snapshot only if its request is still up three cycles later.
  assign capture = (receive_state == RECEIVE_WAIT) & snapshot_requested & observing;
  assign commit = (receive_state == RECEIVE_CHECK) & (wait_count == 2'd2) & snapshot_requested;

  rdc_gated_register #(
    .WIDTH (201)
  ) holding_register (
    .clk     (apb_pclk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       (statistics_bus),
    .q       (holding)
  );

  rdc_gated_register #(
    .WIDTH (201)
  ) statistics_register (
    .clk     (apb_pclk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .load    (commit | notice),
    .d       (notice ? 201'd0 : holding),
    .q       (statistics)
  );

  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      receive_state <= RECEIVE_WAIT;
      wait_count <= 2'd0;
      statistics_acknowledge <= 1'b0;
    end else if (notice) begin
      receive_state <= RECEIVE_WAIT;
      wait_count <= 2'd0;
      statistics_acknowledge <= 1'b0;
    end else begin
      case (receive_state)
        RECEIVE_WAIT: begin
          wait_count <= 2'd0;
          if (capture) begin
            receive_state <= RECEIVE_CHECK;
          end
        end
        RECEIVE_CHECK: begin
          if (wait_count != 2'd2) begin
            wait_count <= wait_count + 2'd1;
          end else if (commit) begin
            statistics_acknowledge <= 1'b1;
            receive_state <= RECEIVE_ACKNOWLEDGE;
          end else begin
            receive_state <= RECEIVE_WAIT;
          end
        end
        default: begin
          if (!snapshot_requested) begin
            statistics_acknowledge <= 1'b0;
            receive_state <= RECEIVE_WAIT;
          end
        end
      endcase
    end
  end

endmodule
