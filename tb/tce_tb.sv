// ============================================================
// tce_tb.sv
// Top-level testbench of the engine
// ============================================================

module tce_tb;

  import tce_tb_tests_pkg::*;

  localparam int PCLK_PS = 10000;

  tce_tb_if bus ();

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         test_mode;
  logic [35:0]  scan_out;

  assign bus.clk  = clk;
  assign bus.pclk = pclk;

  // ----------------------------------------------------------
  // Inputs of the design
  // ----------------------------------------------------------

  // The bench units drive the bus at a clock edge, and the design inputs
  // take those values half a period later, as an input delay. Resets follow
  // their own event so that they assert at any time.
  logic         task_valid;
  logic [127:0] task_data;
  logic         count_ready;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;

  always @(bus.reset_change) begin
    rst_n     = bus.rst_n;
    presetn   = bus.presetn;
    test_mode = bus.test_mode;
  end

  always @(negedge clk) begin
    task_valid  = bus.task_valid;
    task_data   = bus.task_data;
    count_ready = bus.count_ready;
    axi_arready = bus.axi_arready;
    axi_rvalid  = bus.axi_rvalid;
    axi_rdata   = bus.axi_rdata;
    axi_rresp   = bus.axi_rresp;
    axi_rlast   = bus.axi_rlast;
    axi_rid     = bus.axi_rid;
  end

  always @(negedge pclk) begin
    apb_psel    = bus.apb_psel;
    apb_penable = bus.apb_penable;
    apb_pwrite  = bus.apb_pwrite;
    apb_paddr   = bus.apb_paddr;
    apb_pwdata  = bus.apb_pwdata;
  end

  // ----------------------------------------------------------
  // Design
  // ----------------------------------------------------------

  tce_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .task_valid  (task_valid),
    .task_ready  (bus.task_ready),
    .task_data   (task_data),
    .count_valid (bus.count_valid),
    .count_ready (count_ready),
    .count_data  (bus.count_data),
    .axi_arvalid (bus.axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (bus.axi_araddr),
    .axi_arlen   (bus.axi_arlen),
    .axi_arsize  (bus.axi_arsize),
    .axi_arburst (bus.axi_arburst),
    .axi_arid    (bus.axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (bus.axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rid     (axi_rid),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (bus.apb_prdata),
    .apb_pready  (bus.apb_pready),
    .apb_pslverr (bus.apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (36'b0),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------
  // Reference lanes of one slice
  // ----------------------------------------------------------

  tce_tb_lane_bus lane_bus [4] ();

  // Lane clock of 2 ps, which runs only while the bench asks for it
  logic lane_clk = 1'b0;

  always begin
    wait (lane_bus[0].running === 1'b1);
    #1ps;
    lane_clk = ~lane_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_model_lane
    logic [3:0] consumed;
    logic [3:0] consumed_seen;

    assign lane_bus[lane].clk = lane_clk;

    tce_lane_model u_lane (
      .clk          (lane_clk),
      .rst_n        (lane_bus[lane].rst_n),
      .scan_en      (1'b0),
      .gallop_ratio (lane_bus[lane].gallop_ratio),
      .task_valid   (lane_bus[lane].task_valid),
      .task_ready   (lane_bus[lane].task_ready),
      .task_data    (lane_bus[lane].task_data),
      .offer_valid  (lane_bus[lane].offer_valid),
      .offer_row    (lane_bus[lane].offer_row),
      .probe_valid  (lane_bus[lane].probe_valid),
      .probe_bank   (lane_bus[lane].probe_bank),
      .probe_row    (lane_bus[lane].probe_row),
      .grant        (lane_bus[lane].grant),
      .ret_data     (lane_bus[lane].ret_data),
      .result_valid (lane_bus[lane].result_valid),
      .result_data  (lane_bus[lane].result_data),
      .result_ready (lane_bus[lane].result_ready),
      .busy         (lane_bus[lane].busy),
      .consumed     (consumed)
    );

    // The bench reads consumed a cycle late, from a register, because a
    // combinational output read through the interface does not settle in
    // the simulator
    always @(posedge lane_clk) begin
      consumed_seen <= consumed;
    end

    assign lane_bus[lane].consumed = consumed_seen;
  end

  // ----------------------------------------------------------
  // Run
  // ----------------------------------------------------------

  tce_tb_tests bench;

  int      clk_period_ps;
  int      pclk_offset_ps;
  int      watchdog_us;
  logic    clk_start;
  bit      clk_running  = 1'b0;
  bit      pclk_running = 1'b0;
  realtime clk_low_time;
  realtime clk_high_time;
  realtime pclk_start_time;
  realtime pclk_half_time;

  initial begin
    string test_name;
    int    seed;
    real   period_ns;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.851;
    end
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = 100;
    end
    void'($urandom(seed));

    // pclk starts at an offset that has no simple ratio to the clk period
    clk_period_ps   = int'(period_ns * 1000.0);
    pclk_offset_ps  = 3141 + (seed * 2719) % 5000;
    clk_high_time   = (clk_period_ps / 2) * 1ps;
    clk_low_time    = (clk_period_ps - clk_period_ps / 2) * 1ps;
    pclk_start_time = (pclk_offset_ps - 1) * 1ps;
    pclk_half_time  = (PCLK_PS / 2) * 1ps;

    // Both resets from time 0, except for the run that starts from a random state
    if (test_name == "reset_both") begin
      bus.rst_n   = 1'b1;
      bus.presetn = 1'b1;
      clk_start   = 1'($urandom);
    end else begin
      bus.rst_n   = 1'b0;
      bus.presetn = 1'b0;
      clk_start   = 1'b0;
    end
    bus.test_mode = 1'b0;
    rst_n         = bus.rst_n;
    presetn       = bus.presetn;
    test_mode     = bus.test_mode;
    $display("NOTE test %s seed %0d clk %0d ps pclk %0d ps from %0d ps", test_name, seed, clk_period_ps,
             PCLK_PS, pclk_offset_ps);

    bench = new(bus, test_name, seed, clk_period_ps, pclk_offset_ps);
    bench.slice_model = new(lane_bus[0], lane_bus[1], lane_bus[2], lane_bus[3]);
    bench.run_test();
  end

  // Clocks, started once the run settings are read
  always begin
    if (!clk_running) begin
      #1ps;
      clk         = clk_start;
      clk_running = 1'b1;
    end
    #(clk_low_time);
    clk = 1'b1;
    #(clk_high_time);
    clk = 1'b0;
  end

  always begin
    if (!pclk_running) begin
      pclk = 1'b0;
      #1ps;
      #(pclk_start_time);
      pclk_running = 1'b1;
    end
    pclk = 1'b1;
    #(pclk_half_time);
    pclk = 1'b0;
    #(pclk_half_time);
  end

  // Watchdog
  initial begin
    #1ps;
    #(real'(watchdog_us) * 1us);
    bench.fail($sformatf("watchdog: the run passed %0d us", watchdog_us));
    bench.finish_bench();
  end

endmodule
