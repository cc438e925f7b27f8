// ============================================================
// tce_slice.sv
// Slice partition: lanes, list banks and fill path
// ============================================================

// Lanes of each slice, one value for both levels
`ifndef TCE_LANES
`define TCE_LANES 4
`endif

module tce_slice #(
  parameter int LANES = `TCE_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  input  logic [3:0]   gallop_ratio,

  input  logic         task_valid,
  input  logic [127:0] task_data,
  output logic         task_credit,

  output logic         result_valid,
  output logic [77:0]  result_data,
  input  logic         result_credit,

  input  logic         fill_valid,
  input  logic [8:0]   fill_beat,
  input  logic [511:0] fill_data,
  output logic         fill_credit,

  output logic [6:0]   perf_ids,
  output logic         lanes_busy,
  output logic         idle
);

  localparam int BANKS = 8;

  // ----------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------

  logic         slice_rst_n;
  logic [3:0]   gallop_ratio_pin;
  logic         task_valid_pin;
  logic [127:0] task_data_pin;
  logic         result_credit_pin;
  logic         fill_valid_pin;
  logic [8:0]   fill_beat_pin;
  logic [511:0] fill_data_pin;
  logic         task_pin_clk;
  logic         fill_pin_clk;

  // Reset and configuration
  always_ff @(posedge clk) begin
    slice_rst_n      <= rst_n;
    gallop_ratio_pin <= gallop_ratio;
  end

  // Valids and credits
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      task_valid_pin    <= 1'b0;
      result_credit_pin <= 1'b0;
      fill_valid_pin    <= 1'b0;
    end else begin
      task_valid_pin    <= task_valid;
      result_credit_pin <= result_credit;
      fill_valid_pin    <= fill_valid;
    end
  end

  // Task word
  tce_clock_gate u_task_pin_gate (
    .clk       (clk),
    .enable    (task_valid | ~slice_rst_n),
    .scan_en   (scan_en),
    .gated_clk (task_pin_clk)
  );

  always_ff @(posedge task_pin_clk) begin
    task_data_pin <= task_data;
  end

  // Fill beat
  tce_clock_gate u_fill_pin_gate (
    .clk       (clk),
    .enable    (fill_valid | ~slice_rst_n),
    .scan_en   (scan_en),
    .gated_clk (fill_pin_clk)
  );

  always_ff @(posedge fill_pin_clk) begin
    fill_beat_pin <= fill_beat;
    fill_data_pin <= fill_data;
  end

  assign scan_out = '0;

  // ----------------------------------------------------------
  // Tasks and results
  // ----------------------------------------------------------

  logic [LANES-1:0]        lane_task_valid;
  logic [LANES-1:0]        lane_task_ready;
  logic [127:0]            lane_task_data;
  logic [LANES-1:0]        lane_result_valid;
  logic [LANES-1:0][77:0]  lane_result_data;
  logic [LANES-1:0]        lane_result_ready;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0][3:0]   lane_consumed;
  logic                    fill_empty;

  tce_slice_tasks #(
    .LANES (LANES)
  ) u_tasks (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .scan_en           (scan_en),
    .task_valid        (task_valid_pin),
    .task_data         (task_data_pin),
    .task_credit       (task_credit),
    .lane_task_valid   (lane_task_valid),
    .lane_task_ready   (lane_task_ready),
    .lane_task_data    (lane_task_data),
    .lane_result_valid (lane_result_valid),
    .lane_result_data  (lane_result_data),
    .lane_result_ready (lane_result_ready),
    .result_credit     (result_credit_pin),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .lane_busy         (lane_busy),
    .lane_consumed     (lane_consumed),
    .fill_idle         (fill_empty & ~fill_valid_pin),
    .perf_ids          (perf_ids),
    .lanes_busy        (lanes_busy),
    .idle              (idle)
  );

  // ----------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------

  logic [LANES-1:0][7:0]   lane_offer_valid;
  logic [LANES-1:0][63:0]  lane_offer_row;
  logic [LANES-1:0]        lane_probe_valid;
  logic [LANES-1:0][2:0]   lane_probe_bank;
  logic [LANES-1:0][7:0]   lane_probe_row;
  logic [LANES-1:0][7:0]   lane_grant;
  logic [LANES-1:0][127:0] lane_ret_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tce_lane u_lane (
      .clk          (clk),
      .rst_n        (slice_rst_n),
      .scan_en      (scan_en),
      .gallop_ratio (gallop_ratio_pin),
      .task_valid   (lane_task_valid[lane]),
      .task_ready   (lane_task_ready[lane]),
      .task_data    (lane_task_data),
      .offer_valid  (lane_offer_valid[lane]),
      .offer_row    (lane_offer_row[lane]),
      .probe_valid  (lane_probe_valid[lane]),
      .probe_bank   (lane_probe_bank[lane]),
      .probe_row    (lane_probe_row[lane]),
      .grant        (lane_grant[lane]),
      .ret_data     (lane_ret_data[lane]),
      .result_valid (lane_result_valid[lane]),
      .result_data  (lane_result_data[lane]),
      .result_ready (lane_result_ready[lane]),
      .busy         (lane_busy[lane]),
      .consumed     (lane_consumed[lane])
    );
  end

  // ----------------------------------------------------------
  // Bank allocator and crossbars
  // ----------------------------------------------------------

  logic [BANKS-1:0][LANES-1:0]      bank_probe_request;
  logic [BANKS-1:0][LANES-1:0]      bank_stream_request;
  logic [BANKS-1:0][LANES-1:0]      bank_probe_proposal;
  logic [BANKS-1:0][LANES-1:0]      bank_stream_proposal;
  logic [BANKS-1:0]                 bank_stream_accept;
  logic [BANKS-1:0][LANES-1:0][7:0] bank_stream_row;
  logic [BANKS-1:0][127:0]          bank_read_data;
  logic [BANKS-1:0][LANES-1:0]      bank_read_lane;

  tce_bank_xbar #(
    .LANES (LANES)
  ) u_bank_xbar (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .offer_valid     (lane_offer_valid),
    .probe_valid     (lane_probe_valid),
    .probe_bank      (lane_probe_bank),
    .grant           (lane_grant),
    .ret_data        (lane_ret_data),
    .probe_request   (bank_probe_request),
    .stream_request  (bank_stream_request),
    .probe_proposal  (bank_probe_proposal),
    .stream_proposal (bank_stream_proposal),
    .stream_accept   (bank_stream_accept),
    .read_data       (bank_read_data),
    .read_lane       (bank_read_lane)
  );

  // Offer rows by bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_stream_row[bank][lane] = lane_offer_row[lane][8*bank +: 8];
      end
    end
  end

  // ----------------------------------------------------------
  // List banks and fill buffer
  // ----------------------------------------------------------

  logic [BANKS-1:0]          refill_valid;
  logic [BANKS-1:0][7:0]     refill_row;
  logic [BANKS-1:0][127:0]   refill_data;
  logic [BANKS-1:0]          refill_grant;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tce_bank_arb #(
      .LANES (LANES)
    ) u_bank_arb (
      .clk             (clk),
      .rst_n           (slice_rst_n),
      .scan_en         (scan_en),
      .probe_request   (bank_probe_request[bank]),
      .probe_row       (lane_probe_row),
      .stream_request  (bank_stream_request[bank]),
      .stream_row      (bank_stream_row[bank]),
      .probe_proposal  (bank_probe_proposal[bank]),
      .stream_proposal (bank_stream_proposal[bank]),
      .stream_accept   (bank_stream_accept[bank]),
      .refill_valid    (refill_valid[bank]),
      .refill_row      (refill_row[bank]),
      .refill_data     (refill_data[bank]),
      .refill_grant    (refill_grant[bank]),
      .read_data       (bank_read_data[bank]),
      .read_lane       (bank_read_lane[bank])
    );
  end

  tce_fill_buffer u_fill_buffer (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (fill_valid_pin),
    .beat_index   (fill_beat_pin),
    .beat_data    (fill_data_pin),
    .fill_credit  (fill_credit),
    .empty        (fill_empty),
    .refill_valid (refill_valid),
    .refill_row   (refill_row),
    .refill_data  (refill_data),
    .refill_grant (refill_grant)
  );

endmodule
