// ============================================================
// tce_tb_bench.sv
// Bench services: resets, registers, fills, drains and checks
// ============================================================

package tce_tb_bench_pkg;

  import tce_engine_pkg::*;
  import tce_engine_model_pkg::*;
  import tce_tb_axi_memory_pkg::*;
  import tce_tb_apb_master_pkg::*;
  import tce_tb_task_driver_pkg::*;
  import tce_tb_count_sink_pkg::*;
  import tce_tb_slice_model_pkg::*;

  class tce_tb_bench;

    localparam real RESET_NS     = 40.0;
    localparam int  PCLK_PS      = 10000;
    localparam int  ERROR_LIMIT  = 40;

    // ----------------------------------------------------------
    // Bench state
    // ----------------------------------------------------------

    virtual tce_tb_if  vif;
    tce_engine_model   model;
    tce_tb_axi_memory  axi;
    tce_tb_apb_master  apb;
    tce_tb_task_driver task_driver;
    tce_tb_count_sink  count_sink;
    tce_tb_slice_model slice_model;

    string       test_name;
    int          seed;
    int          clk_period_ps;
    int          pclk_offset_ps;
    int          workload_tasks;

    int          errors;
    bit          checking;
    longint      cycle;

    // Core reset history
    longint      cycles_since_release;
    bit          early_ready_reported;
    realtime     release_edges [$];
    bit          first_read_busy;
    realtime     core_reset_time;
    realtime     last_clk_edge_time;
    logic        ready_at_reset;
    logic        valid_at_reset;

    // Model resets due at the next clk edge
    bit          core_reset_due;
    bit          power_on_due;

    // Count stream
    int          drain_index;
    int          drain_mismatches;
    int          split_drain;
    bit          split_index [WINDOW_SIZE];
    logic [31:0] split_count [2][WINDOW_SIZE];

    // Lists staged for the memory image, and where they were put
    logic [31:0] stage [SLICES][SLICE_IDS];
    int          list_start  [SLICES][$];
    int          list_length [SLICES][$];
    logic [31:0] next_vertex;


    function new(virtual tce_tb_if bus, input string name, input int run_seed, input int period_ps,
                 input int pclk_offset);
      vif                  = bus;
      test_name            = name;
      seed                 = run_seed;
      clk_period_ps        = period_ps;
      pclk_offset_ps       = pclk_offset;
      model                = new();
      axi                  = new(bus);
      apb                  = new(bus);
      task_driver          = new(bus);
      count_sink           = new(bus);
      errors               = 0;
      checking             = 1'b0;
      cycle                = 0;
      cycles_since_release = 0;
      early_ready_reported = 1'b0;
      first_read_busy      = 1'b0;
      core_reset_time      = 0;
      last_clk_edge_time   = 0;
      core_reset_due       = 1'b0;
      power_on_due         = 1'b0;
      drain_index          = 0;
      drain_mismatches     = 0;
      split_drain          = 0;
      next_vertex          = 0;
      for (int index = 0; index < WINDOW_SIZE; index++) begin
        split_index[index] = 1'b0;
      end
      if (!$value$plusargs("tasks=%d", workload_tasks)) begin
        workload_tasks = 448;
      end
    endfunction

    // Bench checks start with the units once the first reset has acted
    function void start_checks();
      checking            = 1'b1;
      axi.checking        = 1'b1;
      apb.checking        = 1'b1;
      count_sink.checking = 1'b1;
    endfunction

    task start_units();
      axi.run();
      apb.run();
      task_driver.run();
      count_sink.run();
      run();
    endtask

    // ----------------------------------------------------------
    // Reporting
    // ----------------------------------------------------------

    function void fail(input string message);
      errors++;
      $display("%0t ERROR cycle %0d test %s: %s", $realtime, cycle, test_name, message);
      if (errors >= ERROR_LIMIT) begin
        finish_bench();
      end
    endfunction

    function void finish_bench();
      int total;
      total = errors + axi.errors + apb.errors + count_sink.errors;
      $display("SUMMARY test %s seed %0d cycles %0d errors %0d (axi %0d, apb %0d, count %0d)",
               test_name, seed, cycle, total, axi.errors, apb.errors, count_sink.errors);
      $display("SUMMARY tasks accepted %0d, rejected %0d, galloping %0d, matches %0d",
               model.tasks_accepted, model.tasks_rejected, model.tasks_galloping, model.matches_total);
      if (total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    // ----------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------

    // Last pclk rising edge before a given time
    function realtime last_pclk_edge(input realtime boundary);
      longint offset;
      longint periods;
      offset  = longint'(boundary / 1ps) - pclk_offset_ps - 1;
      periods = (offset < 0) ? 0 : offset / PCLK_PS;
      return real'(pclk_offset_ps + periods * PCLK_PS) * 1ps;
    endfunction

    task wait_clk(input int cycles);
      repeat (cycles) @(posedge vif.clk);
    endtask

    task wait_pclk(input int cycles);
      repeat (cycles) @(posedge vif.pclk);
    endtask

    // Just after a clock edge, once its register updates have settled
    task settle_clk();
      @(posedge vif.clk);
      #1ps;
    endtask

    task settle_pclk();
      @(posedge vif.pclk);
      #1ps;
    endtask

    // True at the time of a rising edge of clk or pclk
    function bit at_rising_edge();
      longint now_ps;
      longint clk_phase;
      longint pclk_phase;
      now_ps     = longint'($realtime / 1ps);
      clk_phase  = now_ps - 1 - (clk_period_ps - clk_period_ps / 2);
      pclk_phase = now_ps - pclk_offset_ps;
      return (clk_phase >= 0 && clk_phase % clk_period_ps == 0) || (pclk_phase >= 0 && pclk_phase % PCLK_PS == 0);
    endfunction

    // ----------------------------------------------------------
    // Monitors
    // ----------------------------------------------------------

    task run();
      fork
        forever begin
          @(posedge vif.pclk);
          if (release_edges.size() < 8) begin
            release_edges.push_back($realtime);
          end
        end
        forever begin
          @(posedge vif.clk);
          clock_edge();
        end
      join_none
    endtask

    function void clock_edge();
      cycle++;
      if (vif.rst_n) begin
        cycles_since_release++;
      end
      if (checking) begin
        check_handshake_ports();
        if (vif.task_valid && vif.task_ready) begin
          on_task(vif.task_data);
        end
        if (vif.count_valid && vif.count_ready) begin
          on_count(vif.count_data);
        end
      end

      // The model drops the core's tasks and counts at the first clk edge of a
      // reset, after the transfers taken at that edge
      if (power_on_due) begin
        model.power_on();
      end else if (core_reset_due) begin
        model.core_reset();
      end
      power_on_due       = 1'b0;
      core_reset_due     = 1'b0;
      last_clk_edge_time = $realtime;
    endfunction

    // task_ready and count_valid hold their values up to the first clk edge of a
    // core reset and are low after it. task_ready then stays low until the clear
    // sweep ends.
    function void check_handshake_ports();
      if (!vif.rst_n && last_clk_edge_time < core_reset_time) begin
        if (vif.task_ready !== ready_at_reset) begin
          fail($sformatf("task_ready changed from %0b to %0b between clk edges after rst_n fell", ready_at_reset,
                         vif.task_ready));
        end
        if (vif.count_valid !== valid_at_reset) begin
          fail($sformatf("count_valid changed from %0b to %0b between clk edges after rst_n fell", valid_at_reset,
                         vif.count_valid));
        end
      end else if (!vif.rst_n) begin
        if (vif.task_ready) begin
          fail("task_ready high after the first clk edge of a core reset");
        end
        if (vif.count_valid) begin
          fail("count_valid high after the first clk edge of a core reset");
        end
      end
      if (vif.rst_n && vif.task_ready && cycles_since_release <= SWEEP_CYCLES && !early_ready_reported) begin
        fail($sformatf("task_ready high %0d cycles after the core reset ended, before the clear sweep",
                       cycles_since_release));
        early_ready_reported = 1'b1;
      end
    endfunction

    function void on_task(input logic [127:0] word);
      void'(model.push_task(word));
      if (model.last_problem != "") begin
        fail($sformatf("bench sent a task whose result is undefined: %s", model.last_problem));
      end
    endfunction

    function void on_count(input logic [63:0] word);
      logic [63:0] expected;
      bit          unknown;

      if (model.drain_expected.size() == 0) begin
        fail($sformatf("count word 0x%016h with no drain running", word));
        return;
      end
      expected = model.drain_expected.pop_front();
      unknown  = model.drain_unknown.pop_front();

      // Words of results that may fall on either side of a drain are checked by the test
      if (split_drain > 0 && split_index[drain_index]) begin
        split_count[split_drain - 1][drain_index] = word[63:32];
        if (word[31:0] != expected[31:0]) begin
          fail($sformatf("drain word %0d names vertex %0d, expected %0d", drain_index, word[31:0],
                         expected[31:0]));
        end
        drain_index++;
        return;
      end
      if (!unknown && word != expected) begin
        drain_mismatches++;
        if (drain_mismatches <= 8) begin
          fail($sformatf("drain word %0d: vertex %0d count 0x%08h, expected vertex %0d count 0x%08h",
                         drain_index, word[31:0], word[63:32], expected[31:0], expected[63:32]));
        end else begin
          errors++;
        end
      end
      drain_index++;
    endfunction

    // ----------------------------------------------------------
    // Register access
    // ----------------------------------------------------------

    // Setup edge of the last access, counted in pclk edges after the last core reset ended
    function int begin_edge_after_release();
      int edges;
      edges = 0;
      foreach (release_edges[index]) begin
        if (release_edges[index] <= apb.begin_time) begin
          edges++;
        end
      end
      return (release_edges.size() == 8 && edges == 8) ? 1000 : edges;
    endfunction

    // Writes take effect at their start when no core reset is near
    function bit apb_quiet();
      return vif.rst_n && release_edges.size() >= 2;
    endfunction

    function void take_actions(input int actions);
      longint base;
      if ((actions & ACTION_FILL) != 0) begin
        base = longint'(model.fill_address[39:6]);
        for (int number = 0; number < model.fill_total; number++) begin
          model.fill_beat(number, axi.beat_data(base + number), axi.beat_response(base + number));
        end
        axi.expect_fill(model.fill_address, model.fill_total);
      end
      if ((actions & ACTION_DRAIN) != 0) begin
        drain_index      = 0;
        drain_mismatches = 0;
      end
    endfunction

    // PSLVERR is allowed only for an access that began in the first two pclk cycles after a core reset
    function void judge_error(input bit error, input bit write, input logic [11:0] address);
      int edge_index;
      edge_index = begin_edge_after_release();
      if (error && edge_index > 3) begin
        fail($sformatf("PSLVERR on %s of 0x%03h, begun %0d pclk cycles after the core reset",
                       write ? "write" : "read", address, edge_index));
      end
    endfunction

    task reg_read(input logic [11:0] address, output logic [31:0] data);
      bit    error;
      bit    aborted;
      string message;

      apb.transfer(1'b0, address, '0, data, error, aborted);
      if (aborted) begin
        fail($sformatf("read of 0x%03h aborted", address));
        return;
      end
      judge_error(error, 1'b0, address);
      if (!error) begin
        message = model.check_read(address, data);
        if (message != "") begin
          fail(message);
        end
      end
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] data);
      bit          error;
      bit          aborted;
      bit          quiet;
      logic [31:0] unused;

      quiet = apb_quiet();
      if (quiet) begin
        take_actions(model.write_register(address, data));
      end
      apb.transfer(1'b1, address, data, unused, error, aborted);
      if (aborted) begin
        fail($sformatf("write of 0x%03h aborted", address));
        return;
      end
      judge_error(error, 1'b1, address);
      if (!quiet && !error) begin
        take_actions(model.write_register(address, data));
      end
    endtask

    // Write only when the register does not already hold the value
    task reg_update(input logic [11:0] address, input logic [31:0] current, input logic [31:0] data);
      if (current != data) begin
        reg_write(address, data);
      end
    endtask

    // Read whose expected value the caller checks
    task reg_peek(input logic [11:0] address, output logic [31:0] data);
      bit error;
      bit aborted;
      apb.transfer(1'b0, address, '0, data, error, aborted);
      if (aborted) begin
        fail($sformatf("read of 0x%03h aborted", address));
      end
      judge_error(error, 1'b0, address);
    endtask

    task read_status(output logic [31:0] status);
      reg_peek(REG_STATUS, status);
      if (status[31:4] != 0) begin
        fail($sformatf("STATUS 0x%08h has reserved bits set", status));
      end
    endtask

    task check_register(input logic [11:0] address);
      logic [31:0] data;
      reg_read(address, data);
    endtask

    // Every counter and error register against the model
    task check_counters();
      check_register(REG_REJECT_RESERVED);
      check_register(REG_REJECT_RANGE);
      check_register(REG_REJECT_SLICE);
      check_register(REG_REJECT_WINDOW);
      check_register(REG_DROP_ENDPOINT);
      check_register(REG_FILL_ERRORS);
      check_register(REG_ECC_CORRECTED);
      check_register(REG_ECC_UNCORRECTED);
      check_register(REG_ECC_POISON_VERTEX);
      check_register(REG_PERF_TASKS);
    endtask

    // Reset values of the clk configuration registers, read after a core reset
    task check_config_values();
      check_register(REG_CTRL);
      check_register(REG_GALLOP_RATIO);
      check_register(REG_WINDOW_BASE);
      check_register(REG_FILL_ADDR_LO);
      check_register(REG_FILL_ADDR_HI);
      check_register(REG_FILL_DEST);
      check_register(REG_FILL_BEATS);
      check_register(REG_FILL_CTRL);
      check_register(REG_FILL_ERROR_BEAT);
      check_register(REG_ECC_INJECT_LO);
      check_register(REG_ECC_INJECT_HI);
    endtask

    // Counters are compared only when no task waits in the queue, because the
    // model counts a task when the queue takes it
    task check_reset_values();
      check_config_values();
      check_counters();
    endtask

    task note(input string message);
      $display("NOTE cycle %0d: %s", cycle, message);
    endtask

    // Bounded wait for the task stream
    task wait_sent(input int count, input int limit = 20000);
      int waited;
      waited = 0;
      while (task_driver.sent < count && waited < limit) begin
        @(posedge vif.clk);
        waited++;
      end
      if (task_driver.sent < count) begin
        fail($sformatf("only %0d of %0d tasks taken after %0d cycles", task_driver.sent, count, limit));
      end
    endtask

    // ----------------------------------------------------------
    // Engine control
    // ----------------------------------------------------------

    task wait_init();
      logic [31:0] status;
      int          reads;
      reads = 0;
      do begin
        read_status(status);
        reads++;
      end while (status[0] && reads < 100);
      if (status[0]) begin
        fail("STATUS.INIT still 1 after 100 reads");
      end
    endtask

    // ID, the clear sweep and dispatch enable after a power-on
    task start_engine();
      logic [31:0] data;
      logic [31:0] status;

      wait_pclk(4);
      reg_read(REG_ID, data);
      model.lanes = int'(data[7:0]);
      if (model.lanes < 4 || model.lanes > 8) begin
        fail($sformatf("ID reports %0d lanes, outside 4 to 8", model.lanes));
        model.lanes = 8;
      end
      check_register(REG_ID);

      read_status(status);
      if (!status[0]) begin
        fail($sformatf("STATUS 0x%08h right after reset, expected INIT", status));
      end
      reg_write(REG_CTRL, CTRL_ENABLE);
    endtask

    task wait_fill_done(input bit check_status = 1'b0);
      logic [31:0] data;
      logic [31:0] status;
      int          reads;
      string       message;

      reads = 0;
      do begin
        reg_peek(REG_FILL_CTRL, data);
        reads++;
      end while (data[1] && reads < 400);
      if (data[1]) begin
        fail("FILL_CTRL.BUSY still 1 after 400 reads");
      end
      if (axi.owed_beats() != 0 || axi.fills_pending() != 0) begin
        fail($sformatf("fill done with %0d beats owed and %0d fills not requested",
                       axi.owed_beats(), axi.fills_pending()));
      end
      model.fill_busy = 1'b0;
      message = model.check_read(REG_FILL_CTRL, data);
      if (message != "") begin
        fail(message);
      end
      if (check_status) begin
        read_status(status);
        if (status[2]) begin
          fail("STATUS.FILL 1 after FILL_CTRL.BUSY fell");
        end
      end
    endtask

    // Copy staged beats into the memory image at an address and fill them
    task fill(input int slice, input int first, input int beats, input logic [39:0] address,
                        input bit wait_done = 1'b1);
      logic [511:0] data;
      longint       base;

      base = longint'(address[39:6]);
      for (int number = 0; number < beats; number++) begin
        for (int position = 0; position < BEAT_IDS; position++) begin
          data[position * 32 +: 32] = stage[slice][(first + number) * BEAT_IDS + position];
        end
        axi.write_beat(base + number, data);
      end
      reg_update(REG_FILL_ADDR_LO, model.fill_addr_lo, address[31:0] & MASK_FILL_ADDR_LO);
      reg_update(REG_FILL_ADDR_HI, model.fill_addr_hi, {24'b0, address[39:32]});
      reg_update(REG_FILL_DEST, model.fill_dest, {14'b0, 2'(slice), 7'b0, 9'(first)});
      reg_update(REG_FILL_BEATS, model.fill_beats, 32'(beats));
      reg_write(REG_FILL_CTRL, FILL_CTRL_GO);
      if (wait_done) begin
        wait_fill_done();
      end
    endtask

    // Memory address of a slice's staged beats in the image
    function logic [39:0] image_address(input int slice, input int beat, input int variant = 0);
      return 40'h12_3400_03C0 + 40'(slice) * 40'h10_0000 + 40'(variant) * 40'h1_0000 + 40'(beat) * 64;
    endfunction

    task wait_tasks_done(input int limit_cycles = 30000, input bit check_tasks = 1'b1);
      logic [31:0] status;
      int          waited;
      int          reads;

      waited = 0;
      while (!task_driver.done() && waited < limit_cycles) begin
        @(posedge vif.clk);
        waited++;
      end
      if (!task_driver.done()) begin
        fail($sformatf("%0d tasks not taken after %0d cycles", task_driver.queued(), limit_cycles));
      end

      reads = 0;
      do begin
        read_status(status);
        reads++;
      end while (!status[3] && reads < limit_cycles / 50);
      if (!status[3]) begin
        fail("STATUS.IDLE still 0 after every task was sent");
      end
      if (check_tasks) begin
        check_register(REG_PERF_TASKS);
      end
    endtask

    // Drain the window and check every word against the model
    task drain_check(input int ready_percent = 100);
      logic [31:0] status;
      int          waited;
      int          limit;
      int          reads;

      count_sink.ready_percent = ready_percent;
      reg_write(REG_CTRL, (model.enable ? CTRL_ENABLE : 32'h0) | CTRL_DRAIN);
      read_status(status);
      if (!status[1] && model.drain_expected.size() > 64) begin
        fail("STATUS.DRAIN 0 while the drain runs");
      end

      limit  = WINDOW_SIZE * 100 / ready_percent * 3 + 4000;
      waited = 0;
      while (model.drain_expected.size() > 0 && waited < limit) begin
        @(posedge vif.clk);
        waited++;
      end
      if (model.drain_expected.size() > 0) begin
        fail($sformatf("drain sent %0d of %0d words in %0d cycles", drain_index, WINDOW_SIZE, limit));
        model.drain_expected.delete();
        model.drain_unknown.delete();
      end

      reads = 0;
      do begin
        read_status(status);
        reads++;
      end while (status[1] && reads < 20);
      if (status[1]) begin
        fail("STATUS.DRAIN still 1 after the last word");
      end
      count_sink.ready_percent = 100;
    endtask

    // ----------------------------------------------------------
    // Resets
    // ----------------------------------------------------------

    // The design's reset pins follow these through an event, because the
    // simulator does not wake the design's asynchronous reset inputs on a
    // write through the virtual interface alone. The release history is
    // cleared here, not by a monitor, so that an access begun in the same
    // time step already sees it. A reset pin never changes at a rising clock
    // edge, because the design's response to that is a race in simulation.
    task drive_resets(input logic core_level, input logic apb_level);
      while (at_rising_edge()) begin
        #1ps;
      end
      if (core_level && !vif.rst_n) begin
        cycles_since_release = 0;
        early_ready_reported = 1'b0;
        release_edges.delete();
      end

      // Handshake port values as each reset is asserted
      if (!core_level && vif.rst_n) begin
        core_reset_time = $realtime;
        ready_at_reset  = vif.task_ready;
        valid_at_reset  = vif.count_valid;
      end
      if (!apb_level && vif.presetn) begin
        apb.reset_asserted();
      end
      if (!core_level && !apb_level && (vif.rst_n || vif.presetn)) begin
        axi.power_on_asserted();
      end

      vif.rst_n   = core_level;
      vif.presetn = apb_level;
      -> vif.reset_change;
    endtask

    task power_on_assert();
      drive_resets(1'b0, 1'b0);
      power_on_due = 1'b1;
    endtask

    // Both resets of minimum length together
    task power_on_reset();
      realtime asserted;
      power_on_assert();
      asserted = $realtime;
      task_driver.flush();
      #(asserted + RESET_NS * 1ns - $realtime);
      drive_resets(1'b1, 1'b1);
    endtask

    task core_reset_assert();
      drive_resets(1'b0, vif.presetn);
      core_reset_due = 1'b1;
    endtask

    // A core reset asserted inside a task or count handshake cycle. The port holds
    // up to the first clk edge, where the transfer is taken on both sides, and
    // falls at that edge. The task or count is then dropped with the rest.
    task core_reset_in_handshake(input int offset_ps, input bit on_counts = 1'b0);
      string   port;
      int      waited;
      int      sent;
      int      words;
      realtime cycle_start;

      port   = on_counts ? "count_valid" : "task_ready";
      waited = 0;
      do begin
        settle_clk();
        waited++;
      end while (!(on_counts ? (vif.count_valid && vif.count_ready) : (vif.task_valid && vif.task_ready)) &&
                 waited < 2000);
      if (waited >= 2000) begin
        fail($sformatf("no %s handshake cycle in 2000 cycles for the core reset", on_counts ? "count" : "task"));
      end

      cycle_start = $realtime;
      #(offset_ps * 1ps);
      core_reset_assert();
      sent  = task_driver.sent;
      words = drain_index;
      #(cycle_start + (clk_period_ps - 3) * 1ps - $realtime);
      if (!(on_counts ? vif.count_valid : vif.task_ready)) begin
        fail($sformatf("%s fell before the clk edge after rst_n fell %0d ps into the cycle", port, offset_ps));
      end

      settle_clk();
      if (on_counts && drain_index != words + 1) begin
        fail($sformatf("%0d count words taken at the first clk edge after rst_n fell %0d ps into its cycle, expected 1",
                       drain_index - words, offset_ps));
      end
      if (!on_counts && task_driver.sent != sent + 1) begin
        fail($sformatf("%0d tasks taken at the first clk edge after rst_n fell %0d ps into its cycle, expected 1",
                       task_driver.sent - sent, offset_ps));
      end
      if (vif.task_ready || vif.count_valid) begin
        fail($sformatf("task_ready %0b count_valid %0b after the first clk edge of the core reset", vif.task_ready,
                       vif.count_valid));
      end
      task_driver.flush();
    endtask

    // Core reset of minimum length, with a task and an APB read placed in the first cycle after it.
    // A handshake offset of 0 or more asserts the reset inside a task or count handshake cycle.
    task core_reset_pulse(input bit first_cycle_checks = 1'b1, input int handshake_offset_ps = -1,
                          input bit on_counts = 1'b0);
      realtime release_at;
      realtime last_edge;

      if (handshake_offset_ps >= 0) begin
        core_reset_in_handshake(handshake_offset_ps, on_counts);
      end else begin
        core_reset_assert();
      end
      release_at   = core_reset_time + RESET_NS * 1ns;
      last_edge = last_pclk_edge(release_at);
      if (first_cycle_checks) begin
        first_read_busy = 1'b1;
        fork
          begin
            #(release_at - $realtime - clk_period_ps * 1ps - 10ps);
            first_cycle_task();
          end
          begin
            #(last_edge - $realtime - 100ps);
            first_cycle_read();
            first_read_busy = 1'b0;
          end
        join_none
      end
      #(release_at - $realtime);
      drive_resets(1'b1, vif.presetn);
      while (first_read_busy) @(posedge vif.pclk);
    endtask

    // Read set up at the last pclk edge of a core reset, so its setup phase is the first cycle after it
    task first_cycle_read();
      logic [31:0] data;
      bit          error;
      bit          aborted;
      string       message;

      apb.transfer(1'b0, REG_GALLOP_RATIO, '0, data, error, aborted);
      if (aborted) begin
        fail("first read after the core reset aborted");
      end else if (!error) begin
        message = model.check_read(REG_GALLOP_RATIO, data);
        if (message != "") begin
          fail($sformatf("first read after the core reset: %s", message));
        end
      end
    endtask

    // Zero-length task with one endpoint in the window, presented in the first cycle after a core reset
    task first_cycle_task();
      task_driver.push(make_task(32'd8191, 32'hFFFF_0000, make_descriptor(0, 0, 1), make_descriptor(0, 0, 1)));
    endtask

    // ----------------------------------------------------------
    // List staging
    // ----------------------------------------------------------

    function void stage_filler(input int slice);
      for (int offset = 0; offset < SLICE_IDS; offset++) begin
        stage[slice][offset] = $urandom;
      end
      list_start[slice].delete();
      list_length[slice].delete();
    endfunction

    function void stage_list(input int slice, input int start, input logic [31:0] ids [$]);
      foreach (ids[index]) begin
        stage[slice][start + index] = ids[index];
      end
      list_start[slice].push_back(start);
      list_length[slice].push_back(ids.size());
    endfunction

    // Distinct increasing IDs
    function void make_pool(ref logic [31:0] pool [$], input int size, input logic [31:0] first,
                                      input int max_step);
      logic [31:0] value;
      pool.delete();
      value = first;
      for (int index = 0; index < size; index++) begin
        value = value + 32'($urandom_range(1, max_step));
        pool.push_back(value);
      end
    endfunction

    // Sorted subset without repeats
    function void pick_subset(ref logic [31:0] pool [$], input int count, ref logic [31:0] list [$]);
      bit chosen [$];
      int taken;
      int index;
      list.delete();
      chosen.delete();
      foreach (pool[position]) begin
        chosen.push_back(1'b0);
      end
      taken = 0;
      while (taken < count) begin
        index = $urandom_range(0, pool.size() - 1);
        if (!chosen[index]) begin
          chosen[index] = 1'b1;
          taken++;
        end
      end
      foreach (pool[position]) begin
        if (chosen[position]) begin
          list.push_back(pool[position]);
        end
      end
    endfunction

    // Lists of one length drawn from a pool, placed back to back from an offset
    function void stage_pool_lists(input int slice, input int first_offset, input int count,
                                             input int length, input int pool_size, input logic [31:0] pool_first);
      logic [31:0] pool [$];
      logic [31:0] list [$];
      make_pool(pool, pool_size, pool_first, 997);
      for (int number = 0; number < count; number++) begin
        pick_subset(pool, length, list);
        stage_list(slice, first_offset + number * length, list);
      end
    endfunction

    function logic [127:0] list_task(input int slice, input int list_a, input int list_b,
                                               input logic [31:0] src, input logic [31:0] dst);
      return make_task(src, dst,
                       make_descriptor(list_start[slice][list_a], list_length[slice][list_a], slice),
                       make_descriptor(list_start[slice][list_b], list_length[slice][list_b], slice));
    endfunction

    function logic [31:0] take_vertex();
      logic [31:0] vertex;
      vertex      = next_vertex;
      next_vertex = next_vertex + 1;
      return vertex;
    endfunction

  endclass

endpackage
