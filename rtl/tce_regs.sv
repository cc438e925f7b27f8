// ============================================================
// tce_regs.sv
// Core register file behind the APB handshake
// ============================================================

module tce_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic [11:2] request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        ack,
  output logic [31:0] read_data,

  output logic        enable,
  output logic [3:0]  gallop_ratio,
  output logic [31:0] window_base,
  output logic [39:6] fill_addr,
  output logic [8:0]  first_beat,
  output logic [1:0]  fill_slice,
  output logic [9:0]  fill_beats,
  output logic        fill_go,
  output logic        drain_start,
  output logic        inject_armed,
  output logic [38:0] inject_mask,

  input  logic        init,
  input  logic        draining,
  input  logic        fill_busy,
  input  logic        idle,
  input  logic        fill_reject,
  input  logic        fill_error,
  input  logic [8:0]  fill_error_beat,
  input  logic        reject_reserved,
  input  logic        reject_range,
  input  logic        reject_slice,
  input  logic        reject_window,
  input  logic [1:0]  drop_endpoint,
  input  logic        corrected,
  input  logic        uncorrected,
  input  logic [31:0] poison_vertex,
  input  logic        inject_done,
  input  logic        task_taken,
  input  logic [3:0]  lanes_busy,
  input  logic [27:0] perf_ids
);

  // ----------------------------------------------------------
  // Register offsets
  // ----------------------------------------------------------

  localparam logic [11:2] ADDR_ID                = 10'h000;
  localparam logic [11:2] ADDR_CTRL              = 10'h001;
  localparam logic [11:2] ADDR_STATUS            = 10'h002;
  localparam logic [11:2] ADDR_GALLOP_RATIO      = 10'h003;
  localparam logic [11:2] ADDR_WINDOW_BASE       = 10'h004;
  localparam logic [11:2] ADDR_FILL_ADDR_LO      = 10'h008;
  localparam logic [11:2] ADDR_FILL_ADDR_HI      = 10'h009;
  localparam logic [11:2] ADDR_FILL_DEST         = 10'h00A;
  localparam logic [11:2] ADDR_FILL_BEATS        = 10'h00B;
  localparam logic [11:2] ADDR_FILL_CTRL         = 10'h00C;
  localparam logic [11:2] ADDR_FILL_ERRORS       = 10'h00D;
  localparam logic [11:2] ADDR_FILL_ERROR_BEAT   = 10'h00E;
  localparam logic [11:2] ADDR_REJECT_RESERVED   = 10'h010;
  localparam logic [11:2] ADDR_REJECT_RANGE      = 10'h011;
  localparam logic [11:2] ADDR_REJECT_SLICE      = 10'h012;
  localparam logic [11:2] ADDR_REJECT_WINDOW     = 10'h013;
  localparam logic [11:2] ADDR_DROP_ENDPOINT     = 10'h014;
  localparam logic [11:2] ADDR_ECC_INJECT_LO     = 10'h018;
  localparam logic [11:2] ADDR_ECC_INJECT_HI     = 10'h019;
  localparam logic [11:2] ADDR_ECC_CORRECTED     = 10'h01A;
  localparam logic [11:2] ADDR_ECC_UNCORRECTED   = 10'h01B;
  localparam logic [11:2] ADDR_ECC_POISON_VERTEX = 10'h01C;
  localparam logic [11:2] ADDR_PERF_TASKS        = 10'h020;
  localparam logic [11:2] ADDR_PERF_IDS          = 10'h021;
  localparam logic [11:2] ADDR_PERF_CYCLES       = 10'h022;

  localparam logic [15:0] ENGINE_ID = 16'h7CE1;
  localparam logic [7:0]  SLICES    = 8'd4;

  // ----------------------------------------------------------
  // Handshake from the APB clock
  // ----------------------------------------------------------

  logic request_seen;
  logic access;
  logic write;
  logic read;

  tce_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign access = request_seen && !ack;
  assign write  = access && request_write;
  assign read   = access && !request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_seen;
    end
  end

  // ----------------------------------------------------------
  // Write decode
  // ----------------------------------------------------------

  logic write_ctrl;
  logic write_gallop_ratio;
  logic write_window_base;
  logic write_fill_addr_lo;
  logic write_fill_addr_hi;
  logic write_fill_dest;
  logic write_fill_beats;
  logic write_fill_ctrl;
  logic write_inject_lo;
  logic write_inject_hi;

  assign write_ctrl         = write && request_addr == ADDR_CTRL;
  assign write_gallop_ratio = write && request_addr == ADDR_GALLOP_RATIO;
  assign write_window_base  = write && request_addr == ADDR_WINDOW_BASE;
  assign write_fill_addr_lo = write && request_addr == ADDR_FILL_ADDR_LO;
  assign write_fill_addr_hi = write && request_addr == ADDR_FILL_ADDR_HI;
  assign write_fill_dest    = write && request_addr == ADDR_FILL_DEST;
  assign write_fill_beats   = write && request_addr == ADDR_FILL_BEATS;
  assign write_fill_ctrl    = write && request_addr == ADDR_FILL_CTRL;
  assign write_inject_lo    = write && request_addr == ADDR_ECC_INJECT_LO;
  assign write_inject_hi    = write && request_addr == ADDR_ECC_INJECT_HI;

  // ----------------------------------------------------------
  // Control and configuration
  // ----------------------------------------------------------

  logic perf_clear;
  logic config_clk;
  logic fill_config_clk;
  logic inject_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      fill_go      <= 1'b0;
      drain_start  <= 1'b0;
      perf_clear   <= 1'b0;
      inject_armed <= 1'b0;
    end else begin
      enable       <= write_ctrl ? request_wdata[0] : enable;
      fill_go      <= write_fill_ctrl && request_wdata[0];
      drain_start  <= write_ctrl && request_wdata[1];
      perf_clear   <= write_ctrl && request_wdata[2];
      inject_armed <= write_inject_hi ? request_wdata[31] : (inject_armed && !inject_done);
    end
  end

  tce_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (write_gallop_ratio || write_window_base || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      gallop_ratio <= 4'd0;
      window_base  <= 32'd0;
    end else begin
      gallop_ratio <= write_gallop_ratio ? request_wdata[3:0] : gallop_ratio;
      window_base  <= write_window_base ? request_wdata : window_base;
    end
  end

  tce_clock_gate u_fill_config_gate (
    .clk       (clk),
    .enable    (write_fill_addr_lo || write_fill_addr_hi || write_fill_dest || write_fill_beats || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (fill_config_clk)
  );

  always_ff @(posedge fill_config_clk) begin
    if (!rst_n) begin
      fill_addr  <= 34'd0;
      first_beat <= 9'd0;
      fill_slice <= 2'd0;
      fill_beats <= 10'd0;
    end else begin
      fill_addr[31:6]  <= write_fill_addr_lo ? request_wdata[31:6] : fill_addr[31:6];
      fill_addr[39:32] <= write_fill_addr_hi ? request_wdata[7:0] : fill_addr[39:32];
      first_beat       <= write_fill_dest ? request_wdata[8:0] : first_beat;
      fill_slice       <= write_fill_dest ? request_wdata[17:16] : fill_slice;
      fill_beats       <= write_fill_beats ? request_wdata[9:0] : fill_beats;
    end
  end

  tce_clock_gate u_inject_gate (
    .clk       (clk),
    .enable    (write_inject_lo || write_inject_hi || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (!rst_n) begin
      inject_mask <= 39'd0;
    end else begin
      inject_mask[31:0]  <= write_inject_lo ? request_wdata : inject_mask[31:0];
      inject_mask[38:32] <= write_inject_hi ? request_wdata[6:0] : inject_mask[38:32];
    end
  end

  // ----------------------------------------------------------
  // Fill status
  // ----------------------------------------------------------

  logic       fill_error_flag;
  logic       fill_reject_flag;
  logic       error_clear;
  logic       reject_clear;
  logic       record_beat;
  logic [8:0] error_beat;
  logic       error_beat_clk;

  assign error_clear  = write_fill_ctrl && request_wdata[2];
  assign reject_clear = write_fill_ctrl && request_wdata[3];
  assign record_beat  = fill_error && (!fill_error_flag || error_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_error_flag  <= 1'b0;
      fill_reject_flag <= 1'b0;
    end else begin
      fill_error_flag  <= (fill_error_flag && !error_clear) || fill_error;
      fill_reject_flag <= (fill_reject_flag && !reject_clear) || fill_reject;
    end
  end

  tce_clock_gate u_error_beat_gate (
    .clk       (clk),
    .enable    (record_beat || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (error_beat_clk)
  );

  always_ff @(posedge error_beat_clk) begin
    if (!rst_n) begin
      error_beat <= 9'd0;
    end else begin
      error_beat <= fill_error_beat;
    end
  end

  // ----------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------

  logic [31:0] fill_errors;
  logic [31:0] reserved_rejects;
  logic [31:0] range_rejects;
  logic [31:0] slice_rejects;
  logic [31:0] window_rejects;
  logic [31:0] endpoint_drops;
  logic [31:0] corrected_errors;
  logic [31:0] uncorrected_errors;

  tce_event_counter u_fill_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (write && request_addr == ADDR_FILL_ERRORS),
    .increment (2'(fill_error)),
    .value     (fill_errors)
  );

  tce_event_counter u_reject_reserved (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (write && request_addr == ADDR_REJECT_RESERVED),
    .increment (2'(reject_reserved)),
    .value     (reserved_rejects)
  );

  tce_event_counter u_reject_range (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (write && request_addr == ADDR_REJECT_RANGE),
    .increment (2'(reject_range)),
    .value     (range_rejects)
  );

  tce_event_counter u_reject_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (write && request_addr == ADDR_REJECT_SLICE),
    .increment (2'(reject_slice)),
    .value     (slice_rejects)
  );

  tce_event_counter u_reject_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (write && request_addr == ADDR_REJECT_WINDOW),
    .increment (2'(reject_window)),
    .value     (window_rejects)
  );

  tce_event_counter u_drop_endpoint (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (write && request_addr == ADDR_DROP_ENDPOINT),
    .increment (drop_endpoint),
    .value     (endpoint_drops)
  );

  tce_event_counter u_ecc_corrected (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (write && request_addr == ADDR_ECC_CORRECTED),
    .increment (2'(corrected)),
    .value     (corrected_errors)
  );

  tce_event_counter u_ecc_uncorrected (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (write && request_addr == ADDR_ECC_UNCORRECTED),
    .increment (2'(uncorrected)),
    .value     (uncorrected_errors)
  );

  // ----------------------------------------------------------
  // Poisoned vertex
  // ----------------------------------------------------------

  logic [31:0] poisoned;
  logic        poison_clk;

  tce_clock_gate u_poison_gate (
    .clk       (clk),
    .enable    (uncorrected || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (poison_clk)
  );

  always_ff @(posedge poison_clk) begin
    if (!rst_n) begin
      poisoned <= 32'd0;
    end else begin
      poisoned <= poison_vertex;
    end
  end

  // ----------------------------------------------------------
  // Performance counters
  // ----------------------------------------------------------

  logic        all_busy;
  logic [8:0]  ids_sum;
  logic [31:0] perf_tasks;
  logic [31:0] perf_ids_total;
  logic [31:0] perf_cycles;
  logic        tasks_clk;
  logic        busy_clk;

  // Sum first, then count, to keep the adders apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_busy <= 1'b0;
    end else begin
      all_busy <= &lanes_busy;
    end
  end

  always_ff @(posedge clk) begin
    ids_sum <= 9'(perf_ids[6:0]) + 9'(perf_ids[13:7]) + 9'(perf_ids[20:14]) + 9'(perf_ids[27:21]);
  end

  tce_clock_gate u_tasks_gate (
    .clk       (clk),
    .enable    (task_taken || perf_clear || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (tasks_clk)
  );

  always_ff @(posedge tasks_clk) begin
    if (!rst_n || perf_clear) begin
      perf_tasks <= 32'd0;
    end else begin
      perf_tasks <= perf_tasks + 32'd1;
    end
  end

  tce_clock_gate u_busy_gate (
    .clk       (clk),
    .enable    (all_busy || perf_clear || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (!rst_n || perf_clear) begin
      perf_ids_total <= 32'd0;
      perf_cycles    <= 32'd0;
    end else begin
      perf_ids_total <= perf_ids_total + 32'(ids_sum);
      perf_cycles    <= perf_cycles + 32'd1;
    end
  end

  // ----------------------------------------------------------
  // Read
  // ----------------------------------------------------------

  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (request_addr)
      ADDR_ID:                read_value = {ENGINE_ID, SLICES, 8'(LANES)};
      ADDR_CTRL:              read_value = {31'd0, enable};
      ADDR_STATUS:            read_value = {28'd0, idle, fill_busy, draining, init};
      ADDR_GALLOP_RATIO:      read_value = {28'd0, gallop_ratio};
      ADDR_WINDOW_BASE:       read_value = window_base;
      ADDR_FILL_ADDR_LO:      read_value = {fill_addr[31:6], 6'd0};
      ADDR_FILL_ADDR_HI:      read_value = {24'd0, fill_addr[39:32]};
      ADDR_FILL_DEST:         read_value = {14'd0, fill_slice, 7'd0, first_beat};
      ADDR_FILL_BEATS:        read_value = {22'd0, fill_beats};
      ADDR_FILL_CTRL:         read_value = {28'd0, fill_reject_flag, fill_error_flag, fill_busy, 1'b0};
      ADDR_FILL_ERRORS:       read_value = fill_errors;
      ADDR_FILL_ERROR_BEAT:   read_value = {23'd0, error_beat};
      ADDR_REJECT_RESERVED:   read_value = reserved_rejects;
      ADDR_REJECT_RANGE:      read_value = range_rejects;
      ADDR_REJECT_SLICE:      read_value = slice_rejects;
      ADDR_REJECT_WINDOW:     read_value = window_rejects;
      ADDR_DROP_ENDPOINT:     read_value = endpoint_drops;
      ADDR_ECC_INJECT_LO:     read_value = inject_mask[31:0];
      ADDR_ECC_INJECT_HI:     read_value = {inject_armed, 24'd0, inject_mask[38:32]};
      ADDR_ECC_CORRECTED:     read_value = corrected_errors;
      ADDR_ECC_UNCORRECTED:   read_value = uncorrected_errors;
      ADDR_ECC_POISON_VERTEX: read_value = poisoned;
      ADDR_PERF_TASKS:        read_value = perf_tasks;
      ADDR_PERF_IDS:          read_value = perf_ids_total;
      ADDR_PERF_CYCLES:       read_value = perf_cycles;
      default:                read_value = 32'd0;
    endcase
  end

  // The read data takes no reset and pclk samples it, so its gate stays
  // closed in reset and the word holds until the request falls.
  tce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
