// ============================================================
// tce_top.sv
// Bushbuck-TCE engine top level
// ============================================================

// Lanes of each slice, one value for both levels
`ifndef TCE_LANES
`define TCE_LANES 4
`endif

module tce_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         task_valid,
  output logic         task_ready,
  input  logic [127:0] task_data,

  output logic         count_valid,
  input  logic         count_ready,
  output logic [63:0]  count_data,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arid,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         axi_rlast,
  input  logic [3:0]   axi_rid,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out
);

  // The slices are hardened once and placed with no parameter override, so
  // both levels take their lanes from TCE_LANES and the top has no parameter.
  localparam int LANES = `TCE_LANES;

  // ----------------------------------------------------------
  // Resets
  // ----------------------------------------------------------

  logic       core_sync_n;
  logic       apb_sync_n;
  logic       power_on_sync_n;
  logic       core_held_n;
  logic       apb_rst_n;
  logic       power_on_rst_n;
  logic [3:0] core_pipe;
  logic       top_rst_n;

  tce_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_n)
  );

  tce_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_sync_n)
  );

  // Power-on is both resets low together
  tce_reset_sync u_power_on_sync (
    .clk       (clk),
    .rst_in_n  (rst_n | presetn),
    .test_mode (test_mode),
    .rst_out_n (power_on_sync_n)
  );

  // Each synchronizer output feeds one register before it fans out, so a
  // reset pin reaches nothing but the synchronizer chains, and the handshake
  // ports fall at a clock edge, before the logic behind them is reset.
  always_ff @(posedge clk) begin
    core_held_n    <= core_sync_n;
    power_on_rst_n <= power_on_sync_n;
  end

  always_ff @(posedge pclk) begin
    apb_rst_n <= apb_sync_n;
  end

  // The spine trunk takes the reset from the first stage here, which stands
  // between the port logic in the west column and the trunk. The three
  // stages after it match the two spine stages and the slice pin register,
  // so the top and the slices leave reset together.
  always_ff @(posedge clk) begin
    core_pipe <= {core_pipe[2:0], core_held_n};
  end

  assign top_rst_n = core_pipe[3];

  // ----------------------------------------------------------
  // APB slave and registers
  // ----------------------------------------------------------

  logic        request;
  logic [11:2] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        ack;
  logic [31:0] read_data;
  logic        apb_ready;

  logic        enable;
  logic [3:0]  gallop_ratio;
  logic [31:0] window_base;
  logic [39:6] fill_addr;
  logic [8:0]  first_beat;
  logic [1:0]  fill_slice;
  logic [9:0]  fill_beats;
  logic        fill_go;
  logic        drain_start;
  logic        inject_armed;
  logic [38:0] inject_mask;

  tce_apb_slave u_apb_slave (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .scan_en       (scan_en),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_ready),
    .pslverr       (apb_pslverr),
    .core_rst_n    (top_rst_n),
    .request       (request),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .ack           (ack),
    .read_data     (read_data)
  );

  assign apb_pready = apb_ready && apb_rst_n;

  logic        init;
  logic        draining;
  logic        fill_busy;
  logic        engine_idle;
  logic        fill_reject;
  logic        fill_error;
  logic [8:0]  fill_error_beat;
  logic        reject_reserved;
  logic        reject_range;
  logic        reject_slice;
  logic        reject_window;
  logic [1:0]  drop_endpoint;
  logic        corrected;
  logic        uncorrected;
  logic [31:0] poison_vertex;
  logic        inject_done;
  logic        task_taken;
  logic [3:0]  lanes_busy;
  logic [27:0] perf_ids;

  tce_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_addr    (request_addr),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .ack             (ack),
    .read_data       (read_data),
    .enable          (enable),
    .gallop_ratio    (gallop_ratio),
    .window_base     (window_base),
    .fill_addr       (fill_addr),
    .first_beat      (first_beat),
    .fill_slice      (fill_slice),
    .fill_beats      (fill_beats),
    .fill_go         (fill_go),
    .drain_start     (drain_start),
    .inject_armed    (inject_armed),
    .inject_mask     (inject_mask),
    .init            (init),
    .draining        (draining),
    .fill_busy       (fill_busy),
    .idle            (engine_idle),
    .fill_reject     (fill_reject),
    .fill_error      (fill_error),
    .fill_error_beat (fill_error_beat),
    .reject_reserved (reject_reserved),
    .reject_range    (reject_range),
    .reject_slice    (reject_slice),
    .reject_window   (reject_window),
    .drop_endpoint   (drop_endpoint),
    .corrected       (corrected),
    .uncorrected     (uncorrected),
    .poison_vertex   (poison_vertex),
    .inject_done     (inject_done),
    .task_taken      (task_taken),
    .lanes_busy      (lanes_busy),
    .perf_ids        (perf_ids)
  );

  // ----------------------------------------------------------
  // Task queue and dispatch
  // ----------------------------------------------------------

  logic         queue_ready;
  logic         head_valid;
  logic [127:0] head_data;
  logic         pop;
  logic         queue_empty;
  logic [3:0]   bus_valid;
  logic [127:0] bus_data;
  logic [3:0]   task_credit;
  logic [1:0]   results_arrived;
  logic         dispatch_idle;

  assign task_ready = queue_ready && core_held_n;

  tce_task_queue u_task_queue (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .init            (init),
    .task_valid      (task_valid),
    .task_data       (task_data),
    .task_ready_port (task_ready),
    .task_ready      (queue_ready),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (pop),
    .empty           (queue_empty)
  );

  tce_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .window_base     (window_base),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (pop),
    .bus_valid       (bus_valid),
    .bus_data        (bus_data),
    .task_credit     (task_credit),
    .results_arrived (results_arrived),
    .reject_reserved (reject_reserved),
    .reject_range    (reject_range),
    .reject_slice    (reject_slice),
    .reject_window   (reject_window),
    .idle            (dispatch_idle)
  );

  // ----------------------------------------------------------
  // Fill
  // ----------------------------------------------------------

  logic         issue;
  logic [39:6]  issue_addr;
  logic [3:0]   issue_len;
  logic         address_held;
  logic [39:6]  held_addr;
  logic [3:0]   held_len;
  logic         read_ready;
  logic         fill_accept;
  logic         discard;
  logic         beat;
  logic         beat_error;
  logic [511:0] beat_data;
  logic [3:0]   fill_valid;
  logic [8:0]   fill_beat;
  logic [3:0]   fill_credit;

  tce_axi_channel u_axi_channel (
    .clk            (clk),
    .power_on_rst_n (power_on_rst_n),
    .core_rst_n     (top_rst_n),
    .scan_en        (scan_en),
    .arvalid        (address_held),
    .arready        (axi_arready),
    .araddr         (held_addr),
    .arlen          (held_len),
    .rvalid         (axi_rvalid),
    .rdata          (axi_rdata),
    .rresp          (axi_rresp),
    .rready         (read_ready),
    .rready_port    (axi_rready),
    .issue          (issue),
    .issue_addr     (issue_addr),
    .issue_len      (issue_len),
    .fill_accept    (fill_accept),
    .discard        (discard),
    .beat           (beat),
    .beat_error     (beat_error),
    .beat_data      (beat_data)
  );

  assign axi_arvalid = address_held && power_on_rst_n;
  assign axi_rready  = read_ready && power_on_rst_n;
  assign axi_araddr  = {held_addr, 6'd0};
  assign axi_arlen   = {4'd0, held_len};
  assign axi_arsize  = 3'd6;
  assign axi_arburst = 2'b01;
  assign axi_arid    = 4'd0;

  tce_fill u_fill (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .go           (fill_go),
    .fill_addr    (fill_addr),
    .first_beat   (first_beat),
    .fill_slice   (fill_slice),
    .fill_beats   (fill_beats),
    .busy         (fill_busy),
    .reject       (fill_reject),
    .error        (fill_error),
    .error_beat   (fill_error_beat),
    .issue        (issue),
    .issue_addr   (issue_addr),
    .issue_len    (issue_len),
    .address_held (address_held),
    .rready       (read_ready),
    .fill_accept  (fill_accept),
    .discard      (discard),
    .beat         (beat),
    .beat_error   (beat_error),
    .fill_valid   (fill_valid),
    .fill_beat    (fill_beat),
    .fill_credit  (fill_credit)
  );

  // ----------------------------------------------------------
  // Count accumulator
  // ----------------------------------------------------------

  logic        result0_valid;
  logic [77:0] result0_data;
  logic        result2_valid;
  logic [77:0] result2_data;
  logic        merged_valid;
  logic [78:0] merged_data;
  logic [3:0]  result_credit;
  logic        count_out_valid;
  logic        accumulator_idle;

  assign count_valid = count_out_valid && core_held_n;

  tce_count_acc u_count_acc (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .window_base      (window_base),
    .result0_valid    (result0_valid),
    .result0_data     (result0_data),
    .result2_valid    (result2_valid),
    .result2_data     (result2_data),
    .merged_valid     (merged_valid),
    .merged_data      (merged_data),
    .result_credit    (result_credit),
    .results_arrived  (results_arrived),
    .drain_start      (drain_start),
    .inject_armed     (inject_armed),
    .inject_mask      (inject_mask),
    .inject_done      (inject_done),
    .count_valid      (count_out_valid),
    .count_data       (count_data),
    .count_ready      (count_ready),
    .count_valid_port (count_valid),
    .init             (init),
    .draining         (draining),
    .idle             (accumulator_idle),
    .task_taken       (task_taken),
    .drop_endpoint    (drop_endpoint),
    .corrected        (corrected),
    .uncorrected      (uncorrected),
    .poison_vertex    (poison_vertex)
  );

  // ----------------------------------------------------------
  // Spine
  // ----------------------------------------------------------

  logic         trunk_rst_n;
  logic [3:0]   trunk_gallop_ratio;
  logic [3:0]   trunk_task_valid;
  logic [127:0] trunk_task_data;
  logic [3:0]   trunk_fill_valid;
  logic [8:0]   trunk_fill_beat;
  logic [511:0] trunk_fill_data;
  logic [3:0]   trunk_result_credit;
  logic [3:0]   slice_idle;

  logic [3:0]   edge_task_credit;
  logic [3:0]   edge_fill_credit;
  logic [27:0]  edge_perf_ids;
  logic [3:0]   edge_lanes_busy;
  logic [3:0]   edge_idle;
  logic [1:0]   west_result_valid;
  logic [155:0] west_result_data;
  logic         east_result_valid;
  logic [78:0]  east_result_data;
  logic [2:0]   trunk_result_valid;
  logic [234:0] trunk_result_data;

  tce_spine_stage #(
    .SLICES        (4),
    .RESULT_VALIDS (3),
    .RESULT_BITS   (235)
  ) u_spine_trunk (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_in_n          (core_pipe[0]),
    .rst_out_n         (trunk_rst_n),
    .gallop_ratio_in   (gallop_ratio),
    .gallop_ratio_out  (trunk_gallop_ratio),
    .task_valid_in     (bus_valid),
    .task_data_in      (bus_data),
    .task_valid_out    (trunk_task_valid),
    .task_data_out     (trunk_task_data),
    .fill_valid_in     (fill_valid),
    .fill_beat_in      (fill_beat),
    .fill_data_in      (beat_data),
    .fill_valid_out    (trunk_fill_valid),
    .fill_beat_out     (trunk_fill_beat),
    .fill_data_out     (trunk_fill_data),
    .result_credit_in  (result_credit),
    .result_credit_out (trunk_result_credit),
    .task_credit_in    (edge_task_credit),
    .task_credit_out   (task_credit),
    .fill_credit_in    (edge_fill_credit),
    .fill_credit_out   (fill_credit),
    .perf_ids_in       (edge_perf_ids),
    .perf_ids_out      (perf_ids),
    .lanes_busy_in     (edge_lanes_busy),
    .lanes_busy_out    (lanes_busy),
    .idle_in           (edge_idle),
    .idle_out          (slice_idle),
    .result_valid_in   ({east_result_valid, west_result_valid}),
    .result_data_in    ({east_result_data, west_result_data}),
    .result_valid_out  (trunk_result_valid),
    .result_data_out   (trunk_result_data)
  );

  assign result0_valid = trunk_result_valid[0];
  assign result2_valid = trunk_result_valid[1];
  assign merged_valid  = trunk_result_valid[2];
  assign result0_data  = trunk_result_data[77:0];
  assign result2_data  = trunk_result_data[155:78];
  assign merged_data   = trunk_result_data[234:156];

  assign engine_idle = queue_empty && dispatch_idle && accumulator_idle && (&slice_idle);

  // Slice signals by side, upper slice in bit 0
  logic         side_rst_n          [2];
  logic [3:0]   side_gallop_ratio   [2];
  logic [1:0]   side_task_valid     [2];
  logic [127:0] side_task_data      [2];
  logic [1:0]   side_fill_valid     [2];
  logic [8:0]   side_fill_beat      [2];
  logic [511:0] side_fill_data      [2];
  logic [1:0]   side_result_credit  [2];
  logic [1:0]   slice_task_credit   [2];
  logic [1:0]   slice_fill_credit   [2];
  logic [13:0]  slice_perf_ids      [2];
  logic [1:0]   slice_lanes_busy    [2];
  logic [1:0]   slice_idle_flag     [2];
  logic [1:0]   slice_result_valid  [2];
  logic [155:0] slice_result_data   [2];
  logic [1:0]   side_task_credit    [2];
  logic [1:0]   side_fill_credit    [2];
  logic [13:0]  side_perf_ids       [2];
  logic [1:0]   side_lanes_busy     [2];
  logic [1:0]   side_idle           [2];

  tce_spine_stage #(
    .SLICES        (2),
    .RESULT_VALIDS (2),
    .RESULT_BITS   (156)
  ) u_spine_west (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_in_n          (trunk_rst_n),
    .rst_out_n         (side_rst_n[0]),
    .gallop_ratio_in   (trunk_gallop_ratio),
    .gallop_ratio_out  (side_gallop_ratio[0]),
    .task_valid_in     ({trunk_task_valid[2], trunk_task_valid[0]}),
    .task_data_in      (trunk_task_data),
    .task_valid_out    (side_task_valid[0]),
    .task_data_out     (side_task_data[0]),
    .fill_valid_in     ({trunk_fill_valid[2], trunk_fill_valid[0]}),
    .fill_beat_in      (trunk_fill_beat),
    .fill_data_in      (trunk_fill_data),
    .fill_valid_out    (side_fill_valid[0]),
    .fill_beat_out     (side_fill_beat[0]),
    .fill_data_out     (side_fill_data[0]),
    .result_credit_in  ({trunk_result_credit[2], trunk_result_credit[0]}),
    .result_credit_out (side_result_credit[0]),
    .task_credit_in    (slice_task_credit[0]),
    .task_credit_out   (side_task_credit[0]),
    .fill_credit_in    (slice_fill_credit[0]),
    .fill_credit_out   (side_fill_credit[0]),
    .perf_ids_in       (slice_perf_ids[0]),
    .perf_ids_out      (side_perf_ids[0]),
    .lanes_busy_in     (slice_lanes_busy[0]),
    .lanes_busy_out    (side_lanes_busy[0]),
    .idle_in           (slice_idle_flag[0]),
    .idle_out          (side_idle[0]),
    .result_valid_in   (slice_result_valid[0]),
    .result_data_in    (slice_result_data[0]),
    .result_valid_out  (west_result_valid),
    .result_data_out   (west_result_data)
  );

  // Slices 1 and 3 share one result bus past the keep-out
  tce_spine_stage #(
    .SLICES        (2),
    .RESULT_VALIDS (2),
    .RESULT_BITS   (156),
    .MERGE         (1'b1)
  ) u_spine_east (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_in_n          (trunk_rst_n),
    .rst_out_n         (side_rst_n[1]),
    .gallop_ratio_in   (trunk_gallop_ratio),
    .gallop_ratio_out  (side_gallop_ratio[1]),
    .task_valid_in     ({trunk_task_valid[3], trunk_task_valid[1]}),
    .task_data_in      (trunk_task_data),
    .task_valid_out    (side_task_valid[1]),
    .task_data_out     (side_task_data[1]),
    .fill_valid_in     ({trunk_fill_valid[3], trunk_fill_valid[1]}),
    .fill_beat_in      (trunk_fill_beat),
    .fill_data_in      (trunk_fill_data),
    .fill_valid_out    (side_fill_valid[1]),
    .fill_beat_out     (side_fill_beat[1]),
    .fill_data_out     (side_fill_data[1]),
    .result_credit_in  ({trunk_result_credit[3], trunk_result_credit[1]}),
    .result_credit_out (side_result_credit[1]),
    .task_credit_in    (slice_task_credit[1]),
    .task_credit_out   (side_task_credit[1]),
    .fill_credit_in    (slice_fill_credit[1]),
    .fill_credit_out   (side_fill_credit[1]),
    .perf_ids_in       (slice_perf_ids[1]),
    .perf_ids_out      (side_perf_ids[1]),
    .lanes_busy_in     (slice_lanes_busy[1]),
    .lanes_busy_out    (side_lanes_busy[1]),
    .idle_in           (slice_idle_flag[1]),
    .idle_out          (side_idle[1]),
    .result_valid_in   (slice_result_valid[1]),
    .result_data_in    (slice_result_data[1]),
    .result_valid_out  (east_result_valid),
    .result_data_out   (east_result_data)
  );

  // Return signals in slice order
  assign edge_task_credit = {side_task_credit[1][1], side_task_credit[0][1], side_task_credit[1][0], side_task_credit[0][0]};
  assign edge_fill_credit = {side_fill_credit[1][1], side_fill_credit[0][1], side_fill_credit[1][0], side_fill_credit[0][0]};
  assign edge_lanes_busy  = {side_lanes_busy[1][1], side_lanes_busy[0][1], side_lanes_busy[1][0], side_lanes_busy[0][0]};
  assign edge_idle        = {side_idle[1][1], side_idle[0][1], side_idle[1][0], side_idle[0][0]};
  assign edge_perf_ids    = {side_perf_ids[1][13:7], side_perf_ids[0][13:7], side_perf_ids[1][6:0], side_perf_ids[0][6:0]};

  // ----------------------------------------------------------
  // Slices
  // ----------------------------------------------------------

  // Side 0 is the west pair, side 1 the east pair, upper slice first
  tce_slice u_slice0 (
    .clk           (clk),
    .rst_n         (side_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .gallop_ratio  (side_gallop_ratio[0]),
    .task_valid    (side_task_valid[0][0]),
    .task_data     (side_task_data[0]),
    .task_credit   (slice_task_credit[0][0]),
    .result_valid  (slice_result_valid[0][0]),
    .result_data   (slice_result_data[0][77:0]),
    .result_credit (side_result_credit[0][0]),
    .fill_valid    (side_fill_valid[0][0]),
    .fill_beat     (side_fill_beat[0]),
    .fill_data     (side_fill_data[0]),
    .fill_credit   (slice_fill_credit[0][0]),
    .perf_ids      (slice_perf_ids[0][6:0]),
    .lanes_busy    (slice_lanes_busy[0][0]),
    .idle          (slice_idle_flag[0][0])
  );

  tce_slice u_slice1 (
    .clk           (clk),
    .rst_n         (side_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .gallop_ratio  (side_gallop_ratio[1]),
    .task_valid    (side_task_valid[1][0]),
    .task_data     (side_task_data[1]),
    .task_credit   (slice_task_credit[1][0]),
    .result_valid  (slice_result_valid[1][0]),
    .result_data   (slice_result_data[1][77:0]),
    .result_credit (side_result_credit[1][0]),
    .fill_valid    (side_fill_valid[1][0]),
    .fill_beat     (side_fill_beat[1]),
    .fill_data     (side_fill_data[1]),
    .fill_credit   (slice_fill_credit[1][0]),
    .perf_ids      (slice_perf_ids[1][6:0]),
    .lanes_busy    (slice_lanes_busy[1][0]),
    .idle          (slice_idle_flag[1][0])
  );

  tce_slice u_slice2 (
    .clk           (clk),
    .rst_n         (side_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .gallop_ratio  (side_gallop_ratio[0]),
    .task_valid    (side_task_valid[0][1]),
    .task_data     (side_task_data[0]),
    .task_credit   (slice_task_credit[0][1]),
    .result_valid  (slice_result_valid[0][1]),
    .result_data   (slice_result_data[0][155:78]),
    .result_credit (side_result_credit[0][1]),
    .fill_valid    (side_fill_valid[0][1]),
    .fill_beat     (side_fill_beat[0]),
    .fill_data     (side_fill_data[0]),
    .fill_credit   (slice_fill_credit[0][1]),
    .perf_ids      (slice_perf_ids[0][13:7]),
    .lanes_busy    (slice_lanes_busy[0][1]),
    .idle          (slice_idle_flag[0][1])
  );

  tce_slice u_slice3 (
    .clk           (clk),
    .rst_n         (side_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .gallop_ratio  (side_gallop_ratio[1]),
    .task_valid    (side_task_valid[1][1]),
    .task_data     (side_task_data[1]),
    .task_credit   (slice_task_credit[1][1]),
    .result_valid  (slice_result_valid[1][1]),
    .result_data   (slice_result_data[1][155:78]),
    .result_credit (side_result_credit[1][1]),
    .fill_valid    (side_fill_valid[1][1]),
    .fill_beat     (side_fill_beat[1]),
    .fill_data     (side_fill_data[1]),
    .fill_credit   (slice_fill_credit[1][1]),
    .perf_ids      (slice_perf_ids[1][13:7]),
    .lanes_busy    (slice_lanes_busy[1][1]),
    .idle          (slice_idle_flag[1][1])
  );

  assign scan_out[35:32] = 4'd0;

endmodule
