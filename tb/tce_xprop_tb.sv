// ============================================================
// tce_xprop_tb.sv
// Four-state reset check of the engine top
// ============================================================

`timescale 1ps / 1ps

module tce_xprop_tb;

  localparam int CLK_PS      = 851;
  localparam int CLK_HIGH_PS = 425;
  localparam int PCLK_PS     = 10000;
  localparam int RESET_PS    = 40000;
  localparam int SWEEP_ROWS  = 2048;
  localparam int QUEUED      = 7;
  localparam int ERROR_LIMIT = 20;

  // The core leaves reset 7 clk edges after rst_n rises: 2 in the
  // synchronizer, 1 in the register behind it and 4 in the reset pipeline.
  localparam int RELEASE_EDGES = 7;
  localparam int READY_FIRST   = RELEASE_EDGES + SWEEP_ROWS;
  localparam int READY_LAST    = READY_FIRST + 64;

  // A clk register with a reset has been reset 6 clk edges after rst_n
  // falls (5 reset registers, then its own edge, with every clock gate
  // open). The handshake outputs are gated by the registers behind the
  // synchronizers, which are low from the first edge of their clock.
  // Checking therefore starts one pclk period after both resets are asserted.
  localparam int CHECK_FROM_PS = PCLK_PS;

  localparam logic [11:0] ADDR_STATUS = 12'h008;

  // ----------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;

  logic         task_valid;
  logic         task_ready;
  logic [127:0] task_data;

  logic         count_valid;
  logic         count_ready;
  logic [63:0]  count_data;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  tce_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .task_valid  (task_valid),
    .task_ready  (task_ready),
    .task_data   (task_data),
    .count_valid (count_valid),
    .count_ready (count_ready),
    .count_data  (count_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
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
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------
  // Idle inputs
  // ----------------------------------------------------------

  initial begin
    rst_n       = 1'b0;
    presetn     = 1'b0;
    task_valid  = 1'b0;
    task_data   = '0;
    count_ready = 1'b0;
    axi_arready = 1'b0;
    axi_rvalid  = 1'b0;
    axi_rdata   = '0;
    axi_rresp   = 2'd0;
    axi_rlast   = 1'b0;
    axi_rid     = 4'd0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
  end

  // ----------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------

  int      pclk_offset_ps;
  realtime clk_rise_time;
  realtime pclk_rise_time;
  realtime core_reset_time;

  // The rise time is set ahead of the edge for the clock gate checks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PS - CLK_HIGH_PS);
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(CLK_HIGH_PS);
      clk = 1'b0;
    end
  end

  // Phase of pclk against clk drawn from the seed
  initial begin
    pclk           = 1'b0;
    pclk_offset_ps = $urandom_range(100, PCLK_PS - 100);
    #(pclk_offset_ps);
    forever begin
      pclk_rise_time = $realtime;
      pclk = 1'b1;
      #(PCLK_PS / 2);
      pclk = 1'b0;
      #(PCLK_PS / 2);
    end
  end

  // ----------------------------------------------------------
  // Checks
  // ----------------------------------------------------------

  int    errors;
  int    cycle;
  bit    checking;
  string phase;

  // Clock gates that must be open: 0 none, 1 all, 2 those of the core reset
  int    gate_check;
  int    gates_open [3];

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("%0t %s: %s", $realtime, phase, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sampled in the middle of every clk cycle
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(task_ready)) begin
        fail("task_ready unknown");
      end
      if ($isunknown(count_valid)) begin
        fail("count_valid unknown");
      end
      if ($isunknown(axi_arvalid)) begin
        fail("axi_arvalid unknown");
      end
      if ($isunknown(axi_rready)) begin
        fail("axi_rready unknown");
      end
      if ($isunknown(apb_pready)) begin
        fail("apb_pready unknown");
      end
      if ($isunknown(apb_pslverr)) begin
        fail("apb_pslverr unknown");
      end
      if (axi_arvalid === 1'b1 && $isunknown({axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid})) begin
        fail("AXI address fields unknown while axi_arvalid is 1");
      end

      // Idle inputs start no handshake
      if (axi_arvalid === 1'b1) begin
        fail("axi_arvalid asserted without a fill");
      end
      if (count_valid === 1'b1) begin
        fail("count_valid asserted without a drain");
      end

      // No port accepts a transfer after the first edge of its reset
      if (!rst_n && clk_rise_time > core_reset_time && task_ready === 1'b1) begin
        fail("task_ready asserted after the first clk edge of the core reset");
      end
      if (!presetn && pclk_rise_time > 0 && apb_pready === 1'b1) begin
        fail("apb_pready asserted after the first pclk edge of the APB reset");
      end
    end
  end

  // ----------------------------------------------------------
  // Bench steps
  // ----------------------------------------------------------

  // Cycles from the release of rst_n until task_ready rises
  task automatic wait_task_ready(input int release_cycle);
    int waited;

    while (task_ready !== 1'b1 && cycle - release_cycle <= READY_LAST) begin
      @(negedge clk);
    end
    waited = cycle - release_cycle;
    if (task_ready !== 1'b1) begin
      fail($sformatf("task_ready still low %0d cycles after release", waited));
    end else if (waited < READY_FIRST) begin
      fail($sformatf("task_ready rose %0d cycles after release, before the clear sweep ended", waited));
    end else begin
      $display("%0t %s: task_ready rose %0d cycles after release", $realtime, phase, waited);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    data  = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr   <= '0;
  endtask

  task automatic check_status(input logic [3:0] expected);
    logic [31:0] data;
    logic        error;

    apb_read(ADDR_STATUS, data, error);
    if ($isunknown(data) || error !== 1'b0 || data !== {28'd0, expected}) begin
      fail($sformatf("STATUS read 0x%08h, PSLVERR %b, expected 0x%08h", data, error, {28'd0, expected}));
    end
  endtask

  // Tasks held back by CTRL.ENABLE of 0
  task automatic queue_tasks(input int count);
    int taken;

    taken = 0;
    @(posedge clk);
    task_valid <= 1'b1;
    task_data  <= {32'h0000_0100, 32'h0000_0000, 32'd2, 32'd1};
    while (taken < count) begin
      @(posedge clk);
      if (task_ready === 1'b1) begin
        taken++;
        task_data[31:0] <= 32'd1 + 32'(taken);
      end
      task_valid <= (taken < count);
    end
  endtask

  int release_cycle;

  initial begin
    errors          = 0;
    cycle           = 0;
    checking        = 1'b0;
    gate_check      = 0;
    gates_open      = '{default: 0};
    core_reset_time = 0;
    $display("xprop: pclk offset %0d ps", pclk_offset_ps);

    // Power-on from X
    phase = "power-on";
    #(CHECK_FROM_PS);
    checking   = 1'b1;
    gate_check = 1;
    #(RESET_PS - CHECK_FROM_PS);
    gate_check = 0;
    rst_n      = 1'b1;
    presetn    = 1'b1;
    release_cycle = cycle;
    @(negedge clk);
    wait_task_ready(release_cycle);
    check_status(4'b1000);

    // Core reset alone with tasks queued
    phase = "core reset";
    queue_tasks(QUEUED);
    check_status(4'b0000);
    repeat (20) @(posedge clk);
    #($urandom_range(1, CLK_PS - 1));
    rst_n           = 1'b0;
    core_reset_time = $realtime;
    #(CHECK_FROM_PS);
    gate_check = 2;
    #(RESET_PS - CHECK_FROM_PS);
    gate_check = 0;
    rst_n      = 1'b1;
    release_cycle = cycle;

    // Sweep still running after a few hundred cycles
    repeat (300) @(negedge clk);
    check_status(4'b1001);
    wait_task_ready(release_cycle);
    check_status(4'b1000);
    repeat (100) @(negedge clk);

    $display("xprop: clock gates open in reset: %0d at power-on, %0d at the core reset",
             gates_open[1], gates_open[2]);
    if (errors == 0) begin
      $display("XPROP PASS cycles %0d", cycle);
    end else begin
      $display("XPROP FAIL errors %0d", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20 * RESET_PS + 4 * READY_LAST * CLK_PS);
    $error("xprop: watchdog expired at cycle %0d", cycle);
    $display("XPROP FAIL watchdog");
    $finish;
  end

endmodule

// ============================================================
// Clock gate check, bound into every gate of the design
// ============================================================

module tce_xprop_gate_check (
  input logic clk,
  input logic enable
);

  bit core_domain;
  bit power_on_only;
  bit held_closed;
  bit reported;
  bit counted [3];

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The AXI channel keeps its state through a core reset alone.
  initial begin
    core_domain   = 1'b1;
    reported      = 1'b0;
    counted       = '{default: 1'b0};
    power_on_only = contains($sformatf("%m"), "u_axi_channel");
  end

  // The two registers without reset that the other domain samples must hold
  // in reset, so their gates stay closed.
  initial begin
    held_closed = contains($sformatf("%m"), "u_regs.u_read_gate")
               || contains($sformatf("%m"), "u_apb_slave.u_capture_gate");
  end

  // A gate whose edges miss the core clock is in the APB domain.
  always @(posedge clk) begin
    if ($realtime != tce_xprop_tb.clk_rise_time) begin
      core_domain = 1'b0;
    end
    if (tce_xprop_tb.gate_check == 1 || (tce_xprop_tb.gate_check == 2 && core_domain && !power_on_only)) begin
      if (held_closed) begin
        if (enable !== 1'b0 && !reported) begin
          reported = 1'b1;
          tce_xprop_tb.fail($sformatf("clock gate %m not closed in reset (enable %b)", enable));
        end
      end else if (enable === 1'b1 && !counted[tce_xprop_tb.gate_check]) begin
        counted[tce_xprop_tb.gate_check] = 1'b1;
        tce_xprop_tb.gates_open[tce_xprop_tb.gate_check]++;
      end else if (enable !== 1'b1 && !reported) begin
        reported = 1'b1;
        tce_xprop_tb.fail($sformatf("clock gate %m closed in reset (enable %b)", enable));
      end
    end
  end

endmodule

bind tce_clock_gate tce_xprop_gate_check u_xprop_gate_check (
  .clk    (clk),
  .enable (enable)
);
