// ============================================================
// tce_tb_tests.sv
// Test sequences of the top-level testbench
// ============================================================

// Review findings by run
//   R1  workload
//   R2  counts
//   R3  counts
//   R4  workload
//   R5  reset_core
//   R6  reset_core
//   R7  reset_both, reset_core, apb
//   R8  workload
//   R9  counts
//   R10 workload, apb
//   S1  reset_core
//   S2  workload
//   S3  reset_both, reset_core, counts

package tce_tb_tests_pkg;

  import tce_engine_pkg::*;
  import tce_tb_bench_pkg::*;

  class tce_tb_tests extends tce_tb_bench;

    function new(virtual tce_tb_if bus, input string name, input int run_seed, input int period_ps,
                 input int pclk_offset);
      super.new(bus, name, run_seed, period_ps, pclk_offset);
    endfunction

    // ----------------------------------------------------------
    // Shared steps
    // ----------------------------------------------------------

    function void arithmetic_list(ref logic [31:0] list [$], input int count, input logic [31:0] first,
                                  input int step);
      list.delete();
      for (int index = 0; index < count; index++) begin
        list.push_back(first + 32'(index * step));
      end
    endfunction

    // Short list against a long one: members, gaps, and IDs beyond both ends
    function void short_list(ref logic [31:0] long_ids [$], input int count, input int mode,
                             ref logic [31:0] list [$]);
      logic [31:0] candidates [$];
      candidates.delete();
      case (mode)
        0: begin
          candidates.push_back(long_ids[0] - 1);
          for (int index = 0; index < count; index++) begin
            candidates.push_back(long_ids[$urandom_range(0, long_ids.size() - 1)] + 32'($urandom_range(0, 1)));
          end
          candidates.push_back(long_ids[long_ids.size() - 1] + 5);
        end
        1: begin
          for (int index = 0; index < count; index++) begin
            candidates.push_back(long_ids[long_ids.size() - 1] + 100 + 32'(index) * 3);
          end
        end
        2: begin
          candidates.push_back(long_ids[0]);
          candidates.push_back(long_ids[long_ids.size() - 1]);
        end
        default: begin
          for (int index = 0; index < count; index++) begin
            candidates.push_back(long_ids[$urandom_range(0, long_ids.size() - 1)]);
          end
        end
      endcase
      candidates.sort();
      list.delete();
      foreach (candidates[index]) begin
        if (list.size() == 0 || candidates[index] != list[list.size() - 1]) begin
          list.push_back(candidates[index]);
        end
      end
    endfunction

    function logic [127:0] range_task(input int slice, input int start_a, input int length_a, input int start_b,
                                      input int length_b);
      return make_task(take_vertex(), take_vertex(), make_descriptor(start_a, length_a, slice),
                       make_descriptor(start_b, length_b, slice));
    endfunction

    task check_fill_ctrl(input bit reject, input bit error);
      logic [31:0] data;
      reg_read(REG_FILL_CTRL, data);
      if (data[3] != reject || data[2] != error) begin
        fail($sformatf("FILL_CTRL 0x%08h, expected REJECT %0b ERROR %0b", data, reject, error));
      end
    endtask

    // STATUS.INIT soon after a reset
    task check_init();
      logic [31:0] status;
      read_status(status);
      if (!status[0]) begin
        fail($sformatf("STATUS 0x%08h soon after a core reset, expected INIT", status));
      end
    endtask

    // STATUS.INIT soon after a reset, then the end of the sweep
    task check_sweep();
      check_init();
      wait_init();
    endtask

    // ----------------------------------------------------------
    // ID.LANES against the lanes that take tasks
    // ----------------------------------------------------------

    // PERF_CYCLES counts the cycles in which every lane of every slice holds a task.
    // One task fewer than ID.LANES in each slice can never keep every lane busy, and
    // two a lane, sent faster than a task of two long lists ends, keep them all busy.
    task lane_count_check(input int list_a, input int list_b);
      logic [31:0] cycles;
      int          tasks;

      task_driver.valid_percent = 100;
      for (int round = 0; round < 2; round++) begin
        tasks = (round == 0) ? model.lanes - 1 : 2 * model.lanes;
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_PERF_CLEAR);
        for (int number = 0; number < tasks; number++) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            task_driver.push(list_task(slice, list_a, list_b, take_vertex(), take_vertex()));
          end
        end
        wait_tasks_done();
        reg_peek(REG_PERF_CYCLES, cycles);
        $display("NOTE %0d tasks a slice with ID.LANES %0d: PERF_CYCLES %0d", tasks, model.lanes, cycles);
        if (round == 0 && cycles != 0) begin
          fail($sformatf("every lane busy for %0d cycles with %0d tasks a slice, so a slice has fewer lanes than the %0d of ID",
                         cycles, tasks, model.lanes));
        end else if (round == 1 && cycles == 0) begin
          fail($sformatf("no cycle with every lane busy with %0d tasks a slice, so a slice has more lanes than the %0d of ID",
                         tasks, model.lanes));
        end
      end
    endtask

    // ----------------------------------------------------------
    // Run: workload, then lists, fills, galloping and task checks
    // ----------------------------------------------------------

    task test_workload();
      logic [31:0] ids;
      logic [31:0] cycles;
      real         figure;
      int          list_a;
      int          list_b;
      int          slice;
      realtime     start_time;

      power_on_reset();
      start_checks();
      start_engine();

      // Resident lists of 256 IDs from a pool of 1,024: 32 in slice 0, a fill of exactly 512 beats
      for (slice = 0; slice < SLICES; slice++) begin
        stage_filler(slice);
        stage_pool_lists(slice, 0, (slice == 0) ? 32 : 16, 256, 1024, 32'(slice) << 24);
        fill(slice, 0, (slice == 0) ? SLICE_BEATS : 256, image_address(slice, 0));
      end
      wait_init();
      note("lists loaded");

      // Sustained merge load with the queue kept full
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_PERF_CLEAR);
      check_register(REG_PERF_TASKS);
      task_driver.valid_percent = 100;
      next_vertex               = 0;
      start_time                = $realtime;
      for (int number = 0; number < workload_tasks; number++) begin
        slice  = number % SLICES;
        list_a = $urandom_range(0, 15);
        list_b = (list_a + $urandom_range(1, 15)) % 16;
        task_driver.push(list_task(slice, list_a, list_b, take_vertex(), take_vertex()));
      end
      wait_tasks_done();
      $display("FIGURE workload_start_ns %0d", longint'(start_time / 1ns));
      $display("FIGURE workload_stop_ns %0d", longint'($realtime / 1ns));

      // Throughput over the cycles in which every lane holds a task
      reg_peek(REG_PERF_IDS, ids);
      reg_peek(REG_PERF_CYCLES, cycles);
      if (cycles == 0) begin
        fail("PERF_CYCLES is 0: no cycle had every lane busy");
        figure = 0.0;
      end else begin
        figure = real'(ids) / (4.0 * real'(model.lanes) * real'(cycles));
      end
      if (longint'(ids) > model.ids_offered) begin
        fail($sformatf("PERF_IDS %0d above the %0d IDs of every list taken", ids, model.ids_offered));
      end
      if (longint'(ids) > 8 * 4 * longint'(model.lanes) * longint'(cycles)) begin
        fail($sformatf("PERF_IDS %0d above eight IDs per lane in %0d cycles", ids, cycles));
      end
      $display("NOTE PERF_IDS %0d PERF_CYCLES %0d LANES %0d tasks %0d", ids, cycles, model.lanes,
               workload_tasks);
      $display("FIGURE merge_ids_per_lane_cycle %0.3f", figure);
      lane_count_check(0, 1);

      // The same run goes on with the list and fill checks, which share its drain
      lists_phase();
    endtask

    // ----------------------------------------------------------
    // Lists, fills, galloping and task checks
    // ----------------------------------------------------------

    task lists_phase();
      logic [31:0] data;
      logic [31:0] status;
      logic [39:0] address;
      logic [31:0] list [$];
      logic [31:0] long_ids [$];
      logic [31:0] clean;
      int          long_count [3];
      int          long_step  [3];
      int          short_sizes [5];
      int          short_modes [5];
      int          ratios [3];
      int          cursor;
      int          mask_first;
      int          long_first;
      int          range_start [$];
      int          range_length [$];
      int          ar_count;
      int          merge_start;
      int          merge_length;
      int          search_word;

      long_count  = '{300, 400, 401};
      long_step   = '{11, 13, 13};
      short_sizes = '{1, 3, 5, 12, 2};
      short_modes = '{0, 0, 3, 1, 2};
      ratios      = '{0, 1, 4};
      ar_count    = axi.ar_count;

      // Slice 0: one increasing sequence, so that any range of it is a list
      stage_filler(0);
      arithmetic_list(list, SLICE_IDS, 32'd3, 5);
      stage_list(0, 0, list);

      // Slice 1: lists of 256 from one pool in beats 0 to 127, and one ending at offset 8,191
      stage_filler(1);
      stage_pool_lists(1, 0, 8, 256, 1024, 32'h4000_0000);
      stage_pool_lists(1, 7936, 1, 256, 1024, 32'h4000_0000);

      // Slice 2: long lists from every position of a word, each with its short lists
      stage_filler(2);
      cursor = 0;
      for (int long_number = 0; long_number < 3; long_number++) begin
        cursor = (cursor + 3) / 4 * 4 + long_number + 1;
        arithmetic_list(long_ids, long_count[long_number], 32'(10 + long_number), long_step[long_number]);
        stage_list(2, cursor, long_ids);
        cursor += long_ids.size();
        for (int short_number = 0; short_number < 5; short_number++) begin
          cursor += short_number % 4;
          short_list(long_ids, short_sizes[short_number], short_modes[short_number], list);
          stage_list(2, cursor, list);
          cursor += list.size();
        end
      end

      // Masks at both ends of a word: 30 precedes list 18 in its first word, 95 and 99 follow it
      mask_first = (cursor + 7) / 4 * 4;
      stage[2][mask_first] = 32'd30;
      list = '{32'd7, 32'd20, 32'd41, 32'd50, 32'd60, 32'd70, 32'd80, 32'd90, 32'd92};
      stage_list(2, mask_first + 1, list);
      stage[2][mask_first + 10] = 32'd95;
      stage[2][mask_first + 11] = 32'd99;
      list = '{32'd9, 32'd20, 32'd30, 32'd41};
      stage_list(2, mask_first + 13, list);
      list = '{32'd30};
      stage_list(2, mask_first + 17, list);
      list = '{32'd30, 32'd41};
      stage_list(2, mask_first + 18, list);
      list = '{32'd95};
      stage_list(2, mask_first + 20, list);
      list = '{32'd1, 32'd2, 32'd95, 32'd99};
      stage_list(2, mask_first + 21, list);

      // Ratio 4 boundary: 100 IDs against 400 merges, against 401 gallops
      arithmetic_list(list, 100, 32'd12, 52);
      stage_list(2, mask_first + 25, list);
      cursor = mask_first + 125;

      // Slice 3: lists of 64 in beats 0 to 63
      stage_filler(3);
      stage_pool_lists(3, 0, 16, 64, 128, 32'h6000_0000);

      // Rejected starts: no beats, and first beat plus beats of 513
      reg_write(REG_FILL_BEATS, 0);
      reg_write(REG_FILL_CTRL, FILL_CTRL_GO);
      check_fill_ctrl(1'b1, 1'b0);
      reg_write(REG_FILL_CTRL, FILL_CTRL_REJECT);
      check_fill_ctrl(1'b0, 1'b0);
      reg_write(REG_FILL_DEST, {14'b0, 2'd1, 7'b0, 9'd500});
      reg_write(REG_FILL_BEATS, 13);
      reg_write(REG_FILL_CTRL, FILL_CTRL_GO);
      check_fill_ctrl(1'b1, 1'b0);
      reg_write(REG_FILL_CTRL, FILL_CTRL_REJECT);
      if (axi.ar_count != ar_count) begin
        fail($sformatf("%0d AR requests after rejected starts", axi.ar_count - ar_count));
      end

      // Slice 0 up to beat 128 with error responses that are still written, then to exactly beat 512
      address = image_address(0, 0, 7);
      axi.set_error(longint'(address[39:6]) + 17, 2'b10);
      axi.set_error(longint'(address[39:6]) + 100, 2'b11);
      axi.set_error(longint'(address[39:6]) + 127, 2'b10);
      fill(0, 0, 128, address);
      check_register(REG_FILL_ERRORS);
      check_register(REG_FILL_ERROR_BEAT);
      check_fill_ctrl(1'b0, 1'b1);
      fill(0, 496, 16, image_address(0, 496, 8));

      // Slice 1 in pieces with stalls; the first error stays recorded until ERROR is cleared
      axi.arready_percent = 40;
      axi.rvalid_percent  = 60;
      fill(1, 0, 37, image_address(1, 0, 1) + 40'hC00);
      address = image_address(1, 37, 2) - 40'h3C0 + 40'hFC0;
      axi.set_error(longint'(address[39:6]) + 5, 2'b10);
      fill(1, 37, 40, address);
      check_register(REG_FILL_ERRORS);
      check_register(REG_FILL_ERROR_BEAT);
      reg_write(REG_FILL_CTRL, FILL_CTRL_ERROR);
      check_fill_ctrl(1'b0, 1'b0);
      reg_write(REG_FILL_ERRORS, 32'hFFFF_FFFF);
      check_register(REG_FILL_ERRORS);
      address = image_address(1, 77, 3);
      axi.set_error(longint'(address[39:6]) + 46, 2'b11);
      fill(1, 77, 51, address);
      check_register(REG_FILL_ERRORS);
      check_register(REG_FILL_ERROR_BEAT);
      fill(1, 496, 16, image_address(1, 496, 4));
      axi.arready_percent = 100;
      axi.rvalid_percent  = 100;

      // Slice 2, and slice 3 with single beats and a start while busy
      fill(2, 0, (cursor + 15) / 16, image_address(2, 0));
      fill(3, 0, 1, image_address(3, 0, 2) + 40'hC40);
      axi.pause_after(3);
      fill(3, 1, 63, image_address(3, 1, 3), 1'b0);
      wait_clk(60);
      reg_peek(REG_FILL_CTRL, data);
      if (!data[1]) begin
        fail("FILL_CTRL.BUSY 0 while beats are held back");
      end
      read_status(status);
      if (!status[2]) begin
        fail($sformatf("STATUS 0x%08h without FILL while beats are held back", status));
      end
      reg_write(REG_FILL_CTRL, FILL_CTRL_GO);
      check_fill_ctrl(1'b1, 1'b1);
      reg_write(REG_FILL_CTRL, FILL_CTRL_REJECT | FILL_CTRL_ERROR);
      axi.resume();
      wait_fill_done(1'b1);
      check_fill_ctrl(1'b0, 1'b0);
      check_register(REG_FILL_ERRORS);
      axi.arready_percent = 100;
      axi.rvalid_percent  = 100;
      wait_init();
      note("fills done");

      // Ranges of slice 0 at every alignment, as pairs that overlap, nest or touch
      range_start  = '{100, 103, 101, 90, 1002, 1000, 1403, 1300, 999, 1000, 1401, 1404, 1500, 1790, 600,
                       600, 1800, 1900, 7950, 8000};
      range_length = '{50, 20, 9, 600, 3, 700, 1, 650, 5, 400, 7, 300, 300, 12, 0, 100, 64, 64, 241, 192};

      task_driver.valid_percent = 80;
      foreach (ratios[round]) begin
        reg_write(REG_GALLOP_RATIO, 32'(ratios[round]));
        check_register(REG_GALLOP_RATIO);
        for (int pair = 0; pair < range_start.size(); pair += 2) begin
          if ((round > 0 && pair == 18) || (round == 2 && pair > 4)) begin
            continue;
          end
          task_driver.push(range_task(0, range_start[pair], range_length[pair], range_start[pair + 1],
                                      range_length[pair + 1]));
          task_driver.push(range_task(0, range_start[pair + 1], range_length[pair + 1], range_start[pair],
                                      range_length[pair]));
        end

        // Long lists against their short lists, both ways round
        for (int long_number = 0; long_number < 3; long_number++) begin
          long_first = long_number * 6;
          for (int short_number = 1; short_number <= 5; short_number++) begin
            task_driver.push(list_task(2, long_first + short_number, long_first, take_vertex(), take_vertex()));
            task_driver.push(list_task(2, long_first, long_first + short_number, take_vertex(), take_vertex()));
          end
        end
        for (int number = 19; number <= 23; number++) begin
          task_driver.push(list_task(2, number, 18, take_vertex(), take_vertex()));
          task_driver.push(list_task(2, 18, number, take_vertex(), take_vertex()));
        end
        task_driver.push(list_task(2, 24, 6, take_vertex(), take_vertex()));
        task_driver.push(list_task(2, 24, 12, take_vertex(), take_vertex()));
        task_driver.push(list_task(2, 12, 24, take_vertex(), take_vertex()));

        // Slice 0 at ratio 1: a merge, then a search whose short list has one ID in its
        // first word and whose one-word long list lies in the bank of the short list's
        // second word. Probes to that bank hold back the stream read of that word, so the
        // first ID can be resolved before the second word has arrived.
        if (round == 1) begin
          for (int number = 0; number < 40; number++) begin
            merge_start  = 64 + (number * 379) % 1700;
            merge_length = 16 + (number * 13) % 48;
            search_word  = ((merge_start + merge_length) / 32 + 2) * 8 + 3;
            task_driver.push(range_task(0, merge_start, merge_length, merge_start + 5 + number % 8,
                                        merge_length));
            task_driver.push(range_task(0, 4 * search_word + 4, 4, 4 * search_word + 3, 2));
          end
        end

        // Lists of the pieced and single-beat fills, which merge at every ratio
        if (round > 0) begin
          wait_tasks_done();
          continue;
        end
        for (int number = 0; number < 8; number++) begin
          task_driver.push(list_task(1, number, (number + 1) % 9, take_vertex(), take_vertex()));
        end
        for (int number = 0; number < 16; number++) begin
          task_driver.push(list_task(3, number, (number + 5) % 16, take_vertex(), take_vertex()));
        end
        wait_tasks_done();
        note($sformatf("tasks at gallop ratio %0d done", ratios[round]));
      end

      refill_under_probes();

      // Task checks with merge only
      reg_write(REG_GALLOP_RATIO, 32'd0);
      clean = make_descriptor(0, 256, 1);
      task_driver.valid_percent = 50;

      // Each reserved bit of each descriptor
      for (int position = 0; position < 4; position++) begin
        task_driver.push(make_task(32'd42, 32'd43, make_descriptor(0, 256, 1, 4'(1 << position)), clean));
        task_driver.push(make_task(32'd42, 32'd43, clean, make_descriptor(0, 256, 1, 4'(1 << position))));
      end

      // First cause counts: reserved, then range, then slice, then window
      task_driver.push(make_task(32'd9000, 32'd9001, make_descriptor(8001, 192, 1, 4'h8), make_descriptor(0, 64, 2)));
      task_driver.push(make_task(32'd9000, 32'd9001, make_descriptor(8001, 192, 1), make_descriptor(0, 64, 2)));
      task_driver.push(make_task(32'd9000, 32'd9001, make_descriptor(0, 64, 1), make_descriptor(0, 64, 2)));
      task_driver.push(make_task(32'd9000, 32'd9001, make_descriptor(0, 64, 1), make_descriptor(64, 64, 1)));

      // Range: start plus length of 8,193 in either list, and 8,192 accepted
      task_driver.push(make_task(32'd42, 32'd42, make_descriptor(8001, 192, 1), clean));
      task_driver.push(make_task(32'd42, 32'd42, clean, make_descriptor(8001, 192, 1)));
      task_driver.push(make_task(32'd42, 32'd42, make_descriptor(2, 8191, 0), make_descriptor(8000, 192, 0)));
      task_driver.push(make_task(32'd42, 32'd42, make_descriptor(8191, 2, 0), make_descriptor(8000, 192, 0)));
      task_driver.push(make_task(take_vertex(), take_vertex(), make_descriptor(8000, 192, 1), clean));
      task_driver.push(make_task(take_vertex(), take_vertex(), make_descriptor(7936, 256, 0),
                                 make_descriptor(8000, 192, 0)));
      task_driver.push(make_task(take_vertex(), take_vertex(), make_descriptor(8191, 1, 0),
                                 make_descriptor(8100, 92, 0)));

      // Slice: two slices named
      task_driver.push(make_task(32'd42, 32'd42, make_descriptor(0, 64, 1), make_descriptor(0, 64, 2)));
      task_driver.push(make_task(32'd42, 32'd42, make_descriptor(0, 0, 3), make_descriptor(0, 0, 0)));

      // Window: neither endpoint inside, and one endpoint inside
      task_driver.push(make_task(32'd8192, 32'hFFFF_FFFF, clean, clean));
      task_driver.push(make_task(32'd9000, 32'd9000, clean, clean));
      task_driver.push(make_task(32'd8191, 32'd8192, clean, make_descriptor(256, 256, 1)));
      task_driver.push(make_task(32'hFFFF_FFFF, 32'd8190, clean, make_descriptor(512, 256, 1)));

      // Empty lists
      task_driver.push(make_task(take_vertex(), take_vertex(), make_descriptor(0, 0, 1), clean));
      task_driver.push(make_task(take_vertex(), take_vertex(), clean, make_descriptor(8191, 0, 1)));
      wait_tasks_done();
      check_counters();

      // Counters clear on any write
      reg_write(REG_REJECT_RESERVED, 32'h1);
      reg_write(REG_REJECT_RANGE, 32'h0);
      reg_write(REG_REJECT_SLICE, 32'hFFFF_FFFF);
      reg_write(REG_REJECT_WINDOW, 32'h8000_0000);
      reg_write(REG_DROP_ENDPOINT, 32'h5);
      check_counters();

      drain_check(100);
    endtask

    // A region of slice 2 read, then filled again while other lanes gallop, and read by
    // tasks sent as soon as FILL_CTRL.BUSY is seen low. Both lists end in the last beat.
    task refill_under_probes();
      logic [31:0] long_ids  [$];
      logic [31:0] short_ids [$];
      logic [31:0] merge_ids [$];
      logic [31:0] desc_short;
      logic [31:0] desc_merge;
      logic [31:0] desc_long;

      desc_short = make_descriptor(4096, 4, 2);
      desc_merge = make_descriptor(4101, 100, 2);
      desc_long  = make_descriptor(4208, 400, 2);
      reg_update(REG_GALLOP_RATIO, 32'(model.gallop_ratio), 32'd4);

      for (int version = 0; version < 2; version++) begin
        arithmetic_list(long_ids, 400, 32'(20 + version * 7), 9 + version * 2);
        short_ids = '{long_ids[0], long_ids[200] + 32'(version), long_ids[398], long_ids[399]};
        merge_ids.delete();
        for (int index = 0; index < 100; index++) begin
          merge_ids.push_back(long_ids[index * 4 + 3] + 32'(index % 3 == 1));
        end
        stage_list(2, 4096, short_ids);
        stage_list(2, 4101, merge_ids);
        stage_list(2, 4208, long_ids);

        // Searches on the other lists of the slice probe through the refill. The address
        // registers already hold the refill, so only FILL_CTRL.GO is written.
        if (version == 1) begin
          for (int short_number = 1; short_number <= 3; short_number++) begin
            for (int long_first = 0; long_first < 18; long_first += 6) begin
              task_driver.push(list_task(2, long_first + short_number, long_first, take_vertex(), take_vertex()));
            end
          end
          wait_clk(30);
        end
        fill(2, 256, 32, image_address(2, 256, 9));

        // Galloping both ways round, and a merge at the ratio boundary
        task_driver.push(make_task(take_vertex(), take_vertex(), desc_short, desc_long));
        task_driver.push(make_task(take_vertex(), take_vertex(), desc_long, desc_short));
        task_driver.push(make_task(take_vertex(), take_vertex(), desc_merge, desc_long));
        wait_tasks_done();
      end
      note("refill under probes done");
    endtask

    // ----------------------------------------------------------
    // Run: counts (accumulation, window, ECC and drain)
    // ----------------------------------------------------------

    // One task that updates only its source, and the wait for its result
    task update_once(input logic [31:0] vertex, input int pair);
      task_driver.push(list_task(pair % 4, pair % 32, (pair + 5) % 32, vertex, 32'h8000_0000 + vertex));
      wait_tasks_done(30000, 1'b0);
    endtask

    task arm(input logic [38:0] mask);
      reg_update(REG_ECC_INJECT_LO, model.ecc_inject_lo, mask[31:0]);
      reg_write(REG_ECC_INJECT_HI, ECC_ARM | {25'b0, mask[38:32]});
    endtask

    // A long list, a short list past its end and a short list inside it
    function void stage_search_lists(input int slice);
      logic [31:0] long_ids [$];
      logic [31:0] list [$];

      arithmetic_list(long_ids, 100, 32'h0B00_0000 + 32'(slice) * 32'h10_0000, 7);
      stage_list(slice, 2064, long_ids);
      arithmetic_list(list, 3, long_ids[99] + 10, 10);
      stage_list(slice, 2164, list);
      list = '{long_ids[10], long_ids[40] + 1, long_ids[70], long_ids[95] + 1};
      stage_list(slice, 2168, list);
    endfunction

    task test_counts();
      logic [31:0] list [$];
      logic [31:0] source [$];
      logic [31:0] destination [$];
      int          match_count [$];
      logic [31:0] first_count;
      logic [31:0] second_count;
      logic [31:0] long_descriptor;
      logic [31:0] short_descriptor;
      logic [31:0] list_a;
      logic [31:0] list_b;

      power_on_reset();
      start_checks();
      start_engine();

      // Lists of 64 in every slice, and the triangle {100, 9000, 9001} in slice 2
      for (int slice = 0; slice < SLICES; slice++) begin
        stage_filler(slice);
        stage_pool_lists(slice, 0, 32, 64, 128, 32'h0100_0000 * 32'(slice + 1));
      end
      list = '{32'd9000, 32'd9001};
      stage_list(2, 2048, list);
      list = '{32'd100, 32'd9001};
      stage_list(2, 2050, list);
      list = '{32'd100, 32'd9000};
      stage_list(2, 2052, list);
      for (int slice = 0; slice < SLICES; slice++) begin
        stage_search_lists(slice);
        fill(slice, 0, 137, image_address(slice, 0));
      end
      wait_init();
      task_driver.valid_percent = 100;

      // Single error on the update path, corrected by the next update
      arm(39'h1);
      check_register(REG_ECC_INJECT_HI);
      update_once(32'd11, 0);
      check_register(REG_ECC_INJECT_HI);
      update_once(32'd11, 1);
      check_register(REG_ECC_CORRECTED);

      // Single error in a check bit, corrected by the drain
      arm(39'h40_0000_0000);
      update_once(32'd12, 2);

      // Double error read by updates: poisoned, counted each time, never forwarded
      arm(39'h0_0010_0010);
      update_once(32'd13, 3);
      update_once(32'd13, 4);
      check_register(REG_ECC_UNCORRECTED);
      check_register(REG_ECC_POISON_VERTEX);

      // Double error read only by the drain
      arm(39'h01_8000_0000);
      update_once(32'd14, 6);

      // A poisoned vertex hit by a burst of updates from every slice
      arm(39'h0_0000_0C00);
      update_once(32'd15, 7);
      for (int number = 0; number < 12; number++) begin
        task_driver.push(list_task(number % 4, (number + 8) % 32, (number + 13) % 32, 32'd15, 32'd15));
      end
      wait_tasks_done();
      check_register(REG_ECC_UNCORRECTED);
      check_register(REG_ECC_POISON_VERTEX);

      // A single error under a burst: one correction, and no update lost
      arm(39'h0_0200_0000);
      update_once(32'd16, 9);
      for (int number = 0; number < 12; number++) begin
        task_driver.push(list_task(number % 4, (number + 3) % 32, (number + 17) % 32, 32'd16,
                                   32'd4000 + 32'(number)));
      end
      wait_tasks_done();
      check_register(REG_ECC_CORRECTED);

      // The armed mask waits for an update, so rejected tasks leave it armed
      arm(39'h0_0000_0004);
      task_driver.push(make_task(32'd17, 32'd18, make_descriptor(0, 4, 0, 4'h2), make_descriptor(0, 4, 0)));
      task_driver.push(make_task(32'h9000_0000, 32'd9999, make_descriptor(0, 4, 0), make_descriptor(0, 4, 0)));
      wait_tasks_done();
      check_register(REG_ECC_INJECT_HI);
      update_once(32'd17, 10);
      check_register(REG_ECC_INJECT_HI);

      // Window at 5000: 4999 and 13192 fall outside, 5000 and 13191 inside
      reg_write(REG_WINDOW_BASE, 32'd5000);
      check_register(REG_WINDOW_BASE);
      task_driver.valid_percent = 60;
      task_driver.push(list_task(0, 1, 2, 32'd4999, 32'd5000));
      task_driver.push(list_task(1, 3, 4, 32'd13191, 32'd13192));
      task_driver.push(list_task(1, 5, 6, 32'd4999, 32'd13192));
      task_driver.push(list_task(3, 7, 8, 32'd5000, 32'd13191));
      task_driver.push(list_task(3, 9, 9, 32'd13191, 32'd13191));
      task_driver.push(list_task(0, 10, 11, 32'd0, 32'd4999));
      wait_tasks_done();

      // Window at 0: same-vertex bursts from every slice, src equal to dst, one count bank
      reg_write(REG_WINDOW_BASE, 32'd0);
      task_driver.valid_percent = 100;
      for (int number = 0; number < 48; number++) begin
        task_driver.push(list_task(number % 4, number % 32, (number + 3) % 32, 32'd777, 32'd1000 + 32'(number)));
      end
      for (int number = 0; number < 24; number++) begin
        task_driver.push(list_task(number % 4, number % 32, (number + 9) % 32, 32'd888, 32'd888));
      end
      for (int number = 0; number < 36; number++) begin
        task_driver.push(list_task(number % 4, (number * 5) % 32, (number + 1) % 32,
                                   32'd2000 + 32'(number % 3) * 4, 32'd2001 + 32'(number % 2) * 4));
      end

      // Triangle across the window edge: 100 is inside, 9000 and 9001 are not
      task_driver.push(list_task(2, 32, 33, 32'd100, 32'd9000));
      task_driver.push(list_task(2, 32, 34, 32'd100, 32'd9001));
      task_driver.push(list_task(2, 33, 34, 32'd9000, 32'd9001));
      wait_tasks_done();
      if (model.expected_count(32'd100) != 2) begin
        fail($sformatf("bench: vertex 100 expects %0d, not 2", model.expected_count(32'd100)));
      end
      check_counters();

      // Drain while tasks run; each of their results lands wholly in one of two drains.
      // The tasks that meet the drain's start search, so lanes that hold a result wait
      // at each way a search ends: past the long list's last word in slices 0 and 1,
      // and on the short list's last ID in slices 2 and 3.
      reg_write(REG_GALLOP_RATIO, 32'd4);
      for (int number = 0; number < 128; number++) begin
        source.push_back(32'd3000 + 32'(number) * 2);
        destination.push_back(32'd3001 + 32'(number) * 2);
        split_index[3000 + number * 2] = 1'b1;
        split_index[3001 + number * 2] = 1'b1;
        if (number >= 32 && number < 112) begin
          long_descriptor  = make_descriptor(2064, 100, number % 4);
          short_descriptor = (number % 4 < 2) ? make_descriptor(2164, 3, number % 4)
                                              : make_descriptor(2168, 4, number % 4);
          list_a           = ((number / 4) % 2 == 0) ? long_descriptor : short_descriptor;
          list_b           = ((number / 4) % 2 == 0) ? short_descriptor : long_descriptor;
        end else begin
          list_a = make_descriptor(list_start[number % 4][number % 32], 64, number % 4);
          list_b = make_descriptor(list_start[number % 4][(number + 11) % 32], 64, number % 4);
        end
        match_count.push_back(model.common_ids(list_a, list_b));
        task_driver.push(make_task(source[number], destination[number], list_a, list_b));
      end
      wait_sent(32);
      split_drain = 1;
      drain_check(85);
      check_register(REG_ECC_CORRECTED);
      check_register(REG_ECC_UNCORRECTED);
      check_register(REG_ECC_POISON_VERTEX);
      wait_tasks_done();
      split_drain = 2;
      drain_check(100);
      split_drain = 0;

      for (int number = 0; number < 128; number++) begin
        first_count  = split_count[0][source[number]];
        second_count = split_count[1][source[number]];
        if (first_count + second_count != 32'(match_count[number]) ||
            split_count[0][destination[number]] != first_count ||
            split_count[1][destination[number]] != second_count ||
            (first_count != 0 && second_count != 0)) begin
          fail($sformatf("task %0d of %0d matches split as src %0d+%0d, dst %0d+%0d across two drains",
                         number, match_count[number], first_count, second_count,
                         split_count[0][destination[number]], split_count[1][destination[number]]));
        end
      end
      check_counters();
    endtask

    // ----------------------------------------------------------
    // Run: apb (registers, PSLVERR, and resets during APB accesses)
    // ----------------------------------------------------------

    function string access_name(input bit write);
      return write ? "write" : "read";
    endfunction

    function string outcome_name(input bit completed);
      return completed ? "completed" : "aborted";
    endfunction

    task check_write_read(input logic [11:0] address, input logic [31:0] value);
      reg_write(address, value);
      check_register(address);
    endtask

    task test_apb();
      logic [11:0] unlisted [8];
      logic [11:0] read_only [7];
      logic [11:0] read_write [8];
      logic [31:0] data;
      logic [31:0] status;
      bit          error;
      bit          aborted;
      int          edge_index;
      int          delay;
      bit          write;
      realtime     release_at;

      unlisted   = '{12'h014, 12'h01C, 12'h03C, 12'h054, 12'h05C, 12'h074, 12'h08C, 12'hFFC};
      read_only  = '{REG_ID, REG_STATUS, REG_FILL_ERROR_BEAT, REG_ECC_POISON_VERTEX, REG_PERF_TASKS,
                     REG_PERF_IDS, REG_PERF_CYCLES};
      read_write = '{REG_GALLOP_RATIO, REG_WINDOW_BASE, REG_FILL_ADDR_LO, REG_FILL_ADDR_HI, REG_FILL_DEST,
                     REG_FILL_BEATS, REG_ECC_INJECT_LO, REG_ECC_INJECT_HI};

      // First access right after both resets, which must complete with the reset value of STATUS
      power_on_reset();
      start_checks();
      read_status(status);
      if (status != (STATUS_INIT | STATUS_IDLE)) begin
        fail($sformatf("STATUS 0x%08h in the first access after reset, expected the reset value 0x%08h",
                       status, STATUS_INIT | STATUS_IDLE));
      end

      // Reset values, read while the clear sweep runs
      reg_read(REG_ID, data);
      model.lanes = int'(data[7:0]);
      check_reset_values();
      check_register(REG_PERF_IDS);
      check_register(REG_PERF_CYCLES);
      wait_init();
      read_status(status);
      if (status != STATUS_IDLE) begin
        fail($sformatf("STATUS 0x%08h after the clear sweep, expected 0x%08h", status, STATUS_IDLE));
      end

      // Read-write registers: every bit and zero
      foreach (read_write[index]) begin
        check_write_read(read_write[index], (read_write[index] == REG_ECC_INJECT_HI) ? 32'h7FFF_FFFF
                                                                                     : 32'hFFFF_FFFF);
        check_write_read(read_write[index], 32'h0);
      end
      check_write_read(REG_CTRL, CTRL_ENABLE | 32'hFFFF_FFF8);
      check_write_read(REG_CTRL, CTRL_ENABLE | CTRL_PERF_CLEAR);
      check_write_read(REG_FILL_CTRL, FILL_CTRL_ERROR | FILL_CTRL_REJECT | FILL_CTRL_BUSY);

      // Read-only registers and unlisted addresses ignore writes, without PSLVERR
      foreach (read_only[index]) begin
        reg_write(read_only[index], 32'hFFFF_FFFF);
        if (read_only[index] != REG_STATUS) begin
          check_register(read_only[index]);
        end
      end
      read_status(status);
      if (status != STATUS_IDLE) begin
        fail($sformatf("STATUS 0x%08h after a write to it, expected 0x%08h", status, STATUS_IDLE));
      end
      foreach (unlisted[index]) begin
        reg_write(unlisted[index], 32'hFFFF_FFFF);
        check_register(unlisted[index]);
      end

      // Counters count, hold on a read and clear on a write
      task_driver.push(make_task(32'd1, 32'd2, make_descriptor(0, 0, 0, 4'h1), make_descriptor(0, 0, 0)));
      task_driver.push(make_task(32'd1, 32'd2, make_descriptor(8000, 193, 0), make_descriptor(0, 0, 0)));
      task_driver.push(make_task(32'd1, 32'd2, make_descriptor(0, 0, 1), make_descriptor(0, 0, 0)));
      task_driver.push(make_task(32'd9999, 32'd9998, make_descriptor(0, 0, 0), make_descriptor(0, 0, 0)));
      task_driver.push(make_task(32'd1, 32'd9998, make_descriptor(0, 0, 0), make_descriptor(0, 0, 0)));
      wait_tasks_done();
      check_counters();
      arm(39'h1);
      task_driver.push(make_task(32'd3, 32'd9998, make_descriptor(0, 0, 0), make_descriptor(0, 0, 0)));
      wait_tasks_done();
      arm(39'h3);
      task_driver.push(make_task(32'd4, 32'd9998, make_descriptor(0, 0, 0), make_descriptor(0, 0, 0)));
      wait_tasks_done();
      task_driver.push(make_task(32'd3, 32'd4, make_descriptor(0, 0, 0), make_descriptor(0, 0, 0)));
      wait_tasks_done();
      check_counters();
      stage_filler(0);
      axi.set_error(longint'(image_address(0, 0) >> 6), 2'b10);
      fill(0, 0, 1, image_address(0, 0));
      check_register(REG_FILL_ERRORS);
      check_register(REG_FILL_ERROR_BEAT);
      reg_write(REG_FILL_ERRORS, 0);
      reg_write(REG_ECC_CORRECTED, 0);
      reg_write(REG_ECC_UNCORRECTED, 0);
      reg_write(REG_REJECT_RESERVED, 0);
      reg_write(REG_REJECT_RANGE, 0);
      reg_write(REG_REJECT_SLICE, 0);
      reg_write(REG_REJECT_WINDOW, 0);
      reg_write(REG_DROP_ENDPOINT, 0);
      check_counters();
      fill_bound_checks();

      // PSLVERR and no effect while the core is in reset, then a read or a write begun
      // in each of the first pclk cycles after the reset ends. The reset falls early in
      // a task handshake cycle.
      reg_write(REG_GALLOP_RATIO, 32'h9);
      for (int number = 0; number < 8; number++) begin
        task_driver.push(make_task(32'd20 + 32'(number), 32'd9998, make_descriptor(0, 0, 0),
                                   make_descriptor(0, 0, 0)));
      end
      core_reset_in_handshake(100);
      wait_pclk(3);
      for (int access = 0; access < 2; access++) begin
        apb.transfer(access[0], access[0] ? REG_WINDOW_BASE : REG_GALLOP_RATIO, 32'h1234_5678, data,
                     error, aborted);
        if (!error || aborted) begin
          fail($sformatf("%s during a core reset completed without PSLVERR", access_name(access[0])));
        end
      end

      // APB reset inside the core reset, so both are low together, and a write set up as
      // presetn rises. The slave leaves reset still waiting for an old acknowledge to fall,
      // and must then see the core reset and answer with PSLVERR.
      power_on_assert();
      #(RESET_NS * 1ns);
      drive_resets(1'b0, 1'b1);
      apb.transfer(1'b1, REG_WINDOW_BASE, 32'h0000_4321, data, error, aborted);
      if (!error || aborted) begin
        fail("write begun as presetn rose inside a core reset completed without PSLVERR");
      end
      drive_resets(1'b1, vif.presetn);
      wait_pclk(4);
      check_register(REG_GALLOP_RATIO);
      check_register(REG_WINDOW_BASE);

      // Core resets of minimum length at a random phase, each followed by one access in
      // a chosen cycle; delay -1 sets the access up at the last pclk edge of the reset
      for (int slot = 0; slot < 16; slot++) begin
        delay = (slot / 2) % 4 - 1;
        write = slot[0];
        #($urandom_range(0, 9999) * 1ps);
        core_reset_assert();
        release_at      = $realtime + RESET_NS * 1ns;
        first_read_busy = 1'b0;
        if (delay < 0) begin
          #(last_pclk_edge(release_at) - $realtime - 100ps);
          first_read_busy = 1'b1;
          fork
            begin
              apb.transfer(write, REG_GALLOP_RATIO, 32'h5, data, error, aborted);
              first_read_busy = 1'b0;
            end
          join_none
        end
        #(release_at - $realtime);
        drive_resets(1'b1, vif.presetn);
        if (delay >= 0) begin
          repeat (delay) @(posedge vif.pclk);
          apb.transfer(write, REG_GALLOP_RATIO, 32'h5, data, error, aborted);
        end
        while (first_read_busy) begin
          @(posedge vif.pclk);
        end

        // A read returns the reset value; a write either lands or fails with PSLVERR
        edge_index = begin_edge_after_release();
        if (aborted) begin
          fail($sformatf("%s after the core reset aborted", access_name(write)));
        end else if (error && edge_index > 3) begin
          fail($sformatf("PSLVERR on a %s begun in pclk cycle %0d after the core reset", access_name(write),
                         edge_index));
        end else if (!error && !write && data != 0) begin
          fail($sformatf("GALLOP_RATIO 0x%08h after the core reset, expected 0", data));
        end
        if (write && !error && !aborted) begin
          void'(model.write_register(REG_GALLOP_RATIO, 32'h5));
        end
        $display("NOTE %s begun in pclk cycle %0d after the core reset: PSLVERR %0b", access_name(write),
                 edge_index, error);
        if (write) begin
          wait_pclk(3);
          reg_read(REG_GALLOP_RATIO, data);
        end
      end
      check_sweep();
      check_reset_values();
      reg_write(REG_CTRL, CTRL_ENABLE);

      apb_core_reset_in_access();
      apb_reset_in_access();
      apb_access_after_reset();
    endtask

    // A fill that started although the model refused it owes beats that no fill of the
    // model expects. A core reset ends it, and the request that the channel still holds
    // is then let through so that its beats are discarded.
    task end_stray_fill();
      int waited;

      core_reset_pulse(1'b0);
      axi.arready_percent = 100;
      waited = 0;
      while ((vif.axi_arvalid || axi.owed_beats() != 0) && waited < 2000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (waited >= 2000) begin
        fail("the request of a stray fill still held 2000 cycles after the core reset");
      end
      wait_pclk(4);
      wait_init();
      reg_write(REG_CTRL, CTRL_ENABLE);
      axi.arready_percent = 0;
      wait_clk(2);
    endtask

    // FILL_CTRL.GO with first beat plus beats on both sides of 512, and sums of 1,024
    // and more, which a 10-bit sum would wrap below 512. arready is held low, so a fill
    // that starts holds its first request on AR, and a refused one shows none.
    task fill_bound_checks();
      int          first_beats [8];
      int          beat_counts [8];
      logic [39:0] address;
      logic [31:0] data;
      logic [31:0] expected;
      bit          accepted;
      bit          ar_seen;
      bit          watching;

      first_beats = '{1, 76, 0, 0, 100, 511, 511, 511};
      beat_counts = '{1023, 1023, 1023, 512, 1000, 513, 2, 1};
      address     = image_address(0, 0, 16);

      reg_write(REG_FILL_CTRL, FILL_CTRL_ERROR | FILL_CTRL_REJECT);
      axi.arready_percent = 0;
      wait_clk(2);
      watching = 1'b1;
      ar_seen  = 1'b0;
      fork
        while (watching) begin
          @(posedge vif.clk);
          ar_seen |= vif.axi_arvalid;
        end
      join_none

      foreach (first_beats[index]) begin
        reg_update(REG_FILL_ADDR_LO, model.fill_addr_lo, address[31:0] & MASK_FILL_ADDR_LO);
        reg_update(REG_FILL_ADDR_HI, model.fill_addr_hi, {24'b0, address[39:32]});
        reg_update(REG_FILL_DEST, model.fill_dest, 32'(first_beats[index]));
        reg_update(REG_FILL_BEATS, model.fill_beats, 32'(beat_counts[index]));
        accepted = first_beats[index] + beat_counts[index] <= SLICE_BEATS;
        expected = accepted ? FILL_CTRL_BUSY : FILL_CTRL_REJECT;
        ar_seen  = 1'b0;
        reg_write(REG_FILL_CTRL, FILL_CTRL_GO);
        wait_clk(100);
        reg_peek(REG_FILL_CTRL, data);
        $display("NOTE fill GO at first beat %0d with %0d beats: FILL_CTRL 0x%08h, AR %0s", first_beats[index],
                 beat_counts[index], data, ar_seen ? "held" : "none");
        if (data != expected) begin
          fail($sformatf("FILL_CTRL 0x%08h 100 cycles after GO at first beat %0d with %0d beats, expected 0x%08h",
                         data, first_beats[index], beat_counts[index], expected));
        end
        if (ar_seen != accepted) begin
          fail($sformatf("%0s after GO at first beat %0d with %0d beats", ar_seen ? "AR issued" : "no AR",
                         first_beats[index], beat_counts[index]));
        end

        // An accepted fill runs to its end, a refusal is cleared
        if (accepted) begin
          axi.arready_percent = 100;
          wait_fill_done();
          axi.arready_percent = 0;
          wait_clk(2);
        end else if (data[1] || ar_seen) begin
          end_stray_fill();
        end else begin
          reg_write(REG_FILL_CTRL, FILL_CTRL_REJECT);
        end
      end

      watching            = 1'b0;
      axi.arready_percent = 100;
      check_fill_ctrl(1'b0, 1'b0);
    endtask

    // Core reset asserted in each pclk cycle of a read and of a write
    task apb_core_reset_in_access();
      logic [31:0] data;
      bit          error;
      bit          aborted;
      int          access_cycles;
      realtime     release_time;
      bit          reset_done;
      bit          transfer_done;
      logic [11:0] address;
      logic [31:0] written;

      apb.transfer(1'b0, REG_ID, '0, data, error, aborted);
      access_cycles = int'((apb.end_time - apb.begin_time) / (PCLK_PS * 1ps)) + 2;
      $display("NOTE an APB access takes %0d pclk cycles", access_cycles);

      for (int step = 0; step < 2 * access_cycles; step++) begin
        address = step[0] ? REG_WINDOW_BASE : REG_GALLOP_RATIO;
        written = step[0] ? 32'h0000_0100 + 32'(step) : 32'(step % 15 + 1);
        reg_write(address, written);

        reset_done    = 1'b0;
        transfer_done = 1'b0;
        fork
          begin
            apb.transfer(step[0], address, written + 1, data, error, aborted);
            transfer_done = 1'b1;
          end
        join_none
        do settle_pclk(); while (!transfer_done && apb.access_cycle != 1 + step / 2);
        if (!transfer_done) begin
          #($urandom_range(300, 9700) * 1ps);
        end
        if (!transfer_done) begin
          core_reset_assert();
          #(RESET_NS * 1ns);
          release_time = $realtime;
          drive_resets(1'b1, vif.presetn);
          reset_done   = 1'b1;
        end
        while (!transfer_done) begin
          @(posedge vif.pclk);
        end
        if (!reset_done) begin
          if (!error && !aborted) begin
            if (step[0]) begin
              void'(model.write_register(address, written + 1));
            end else if (data != written) begin
              fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", address, data, written));
            end
          end
          continue;
        end

        // The access ends by the reset release plus the crossing, with PSLVERR or before the reset took hold
        if (aborted) begin
          fail($sformatf("access with a core reset in its cycle %0d never completed", 1 + step / 2));
        end else if (apb.end_time > release_time + 3 * PCLK_PS * 1ps) begin
          fail($sformatf("access with a core reset in its cycle %0d ended %0t after the reset ended",
                         1 + step / 2, apb.end_time - release_time));
        end else if (!error && !step[0] && data != written) begin
          fail($sformatf("read with a core reset in its cycle %0d returned 0x%08h without PSLVERR, expected 0x%08h",
                         1 + step / 2, data, written));
        end
        $display("NOTE core reset in cycle %0d of a %s: PSLVERR %0b", 1 + step / 2, access_name(step[0]), error);

        // A write that completed normally after the reset ended may have landed
        wait_pclk(3);
        if (!error && step[0] && apb.end_time > release_time) begin
          reg_peek(REG_WINDOW_BASE, data);
          if (data == written + 1) begin
            model.window_base = data;
            reg_write(REG_WINDOW_BASE, 0);
          end else if (data != 0) begin
            fail($sformatf("WINDOW_BASE 0x%08h after a write that ended after the core reset", data));
          end
        end
        check_register(REG_GALLOP_RATIO);
        check_register(REG_WINDOW_BASE);
      end
      wait_init();
      check_reset_values();
      reg_write(REG_CTRL, CTRL_ENABLE);
    endtask

    // APB reset asserted in each cycle of a read and of a write while the core runs
    task apb_reset_in_access();
      logic [31:0] data;
      logic [31:0] written;
      bit          error;
      bit          aborted;
      bit          transfer_done;
      bit          completed;
      string       message;
      realtime     start;
      logic [11:0] follow [3];

      follow = '{REG_GALLOP_RATIO, REG_WINDOW_BASE, REG_ID};

      stage_filler(0);
      stage_pool_lists(0, 0, 32, 64, 128, 32'h0600_0000);
      fill(0, 0, 128, image_address(0, 0, 5));
      reg_write(REG_GALLOP_RATIO, 32'h2);
      reg_write(REG_WINDOW_BASE, 32'd100);

      // Core traffic that runs on through every APB reset
      task_driver.valid_percent = 30;
      next_vertex               = 100;
      for (int number = 0; number < 160; number++) begin
        task_driver.push(list_task(0, number % 32, (number + 5) % 32, take_vertex(), take_vertex()));
      end
      stage_pool_lists(0, 2048, 16, 64, 128, 32'h0C00_0000);
      axi.rvalid_percent = 10;
      fill(0, 128, 64, image_address(0, 128, 6), 1'b0);

      for (int step = 0; step < 12; step++) begin
        written       = 32'hA5A5_0000 + 32'(step);
        transfer_done = 1'b0;
        fork
          begin
            apb.transfer(step[0], step[0] ? REG_ECC_INJECT_LO : REG_WINDOW_BASE, written, data, error,
                         aborted);
            transfer_done = 1'b1;
          end
        join_none
        do settle_pclk(); while (!transfer_done && apb.access_cycle != 1 + step / 2);
        if (!transfer_done) begin
          #($urandom_range(500, 9500) * 1ps);
        end
        drive_resets(vif.rst_n, 1'b0);
        start       = $realtime;
        while (!transfer_done) begin
          @(posedge vif.pclk);
        end
        completed = !aborted;
        #(start + RESET_NS * 1ns - $realtime);
        drive_resets(vif.rst_n, 1'b1);

        // An access that completed, if only at the first pclk edge of the reset, was taken
        if (completed && !step[0]) begin
          if (error) begin
            fail("read of WINDOW_BASE completed at an APB reset with PSLVERR");
          end else begin
            message = model.check_read(REG_WINDOW_BASE, data);
            if (message != "") begin
              fail($sformatf("read completed at an APB reset: %s", message));
            end
          end
        end
        $display("NOTE APB reset in cycle %0d of a %s: %s", 1 + step / 2, access_name(step[0]),
                 outcome_name(completed));

        // First access after the APB reset; an aborted write may or may not have landed
        if (step[0]) begin
          apb.transfer(1'b0, REG_ECC_INJECT_LO, '0, data, error, aborted);
          if (error || aborted) begin
            fail("first read after an APB reset failed");
          end else if (data == written) begin
            model.ecc_inject_lo = written;
          end else if (completed) begin
            fail($sformatf("ECC_INJECT_LO 0x%08h after a write completed at an APB reset, expected 0x%08h",
                           data, written));
          end else if (data != model.ecc_inject_lo) begin
            fail($sformatf("ECC_INJECT_LO 0x%08h after a write cut by an APB reset, expected 0x%08h or 0x%08h",
                           data, model.ecc_inject_lo, written));
          end
        end else begin
          check_register(follow[step % 3]);
        end
      end

      axi.rvalid_percent = 100;
      wait_fill_done();
      wait_tasks_done();
      check_register(REG_GALLOP_RATIO);
      check_register(REG_WINDOW_BASE);
      check_counters();
    endtask

    // A read and a write set up at each of the first five pclk edges after presetn rises, while
    // the core runs, against the wait states of the same access with no reset near. The slave
    // leaves reset at the third edge and sees the acknowledge low two edges later, so each of
    // these accesses completes as if it had been set up at the sixth edge.
    task apb_access_after_reset();
      logic [31:0] data;
      logic [31:0] written;
      bit          error;
      bit          aborted;
      bit          transfer_done;
      int          setup_edge;
      int          expected;
      int          reference [2];
      realtime     release_at;
      realtime     released;
      string       message;

      for (int write = 0; write < 2; write++) begin
        apb.transfer(write[0], REG_ECC_INJECT_LO, 32'h5EED_0000, data, error, aborted);
        reference[write] = apb.wait_states;
        if (write[0]) begin
          void'(model.write_register(REG_ECC_INJECT_LO, 32'h5EED_0000));
        end
        $display("NOTE %s with no reset near: %0d wait states", access_name(write[0]), reference[write]);
      end

      for (int first = 5; first >= 1; first--) begin
        for (int write = 0; write < 2; write++) begin
          written = 32'h5EED_0000 + 32'(first * 2 + write);
          drive_resets(vif.rst_n, 1'b0);
          release_at    = $realtime + RESET_NS * 1ns;
          transfer_done = 1'b0;

          // A setup for the first edge is driven at the last edge of the reset
          if (first == 1) begin
            #(last_pclk_edge(release_at) - $realtime - 100ps);
            fork
              begin
                apb.transfer(write[0], REG_ECC_INJECT_LO, written, data, error, aborted, 1'b1);
                transfer_done = 1'b1;
              end
            join_none
          end
          #(release_at - $realtime);
          drive_resets(vif.rst_n, 1'b1);
          released = $realtime;
          if (first > 1) begin
            repeat (first - 2) @(posedge vif.pclk);
            apb.transfer(write[0], REG_ECC_INJECT_LO, written, data, error, aborted);
          end
          while (first == 1 && !transfer_done) begin
            @(posedge vif.pclk);
          end

          setup_edge = int'((apb.begin_time - last_pclk_edge(released)) / (PCLK_PS * 1ps));
          if (setup_edge != first) begin
            fail($sformatf("bench: setup phase sampled at pclk edge %0d after presetn rose, not %0d", setup_edge,
                           first));
          end
          if (aborted || error) begin
            fail($sformatf("%s set up at pclk edge %0d after presetn rose: aborted %0b PSLVERR %0b",
                           access_name(write[0]), first, aborted, error));
          end else if (write[0]) begin
            void'(model.write_register(REG_ECC_INJECT_LO, written));
          end else begin
            message = model.check_read(REG_ECC_INJECT_LO, data);
            if (message != "") begin
              fail($sformatf("read set up at pclk edge %0d after presetn rose: %s", first, message));
            end
          end

          // One added wait state for each edge by which the setup came before the sixth
          expected = reference[write] + 6 - first;
          if (apb.wait_states != expected) begin
            fail($sformatf("%s set up at pclk edge %0d after presetn rose had %0d wait states, expected %0d",
                           access_name(write[0]), first, apb.wait_states, expected));
          end
          $display("NOTE %s set up at pclk edge %0d after presetn rose: %0d wait states", access_name(write[0]),
                   first, apb.wait_states);
          if (write[0]) begin
            check_register(REG_ECC_INJECT_LO);
          end
        end
      end
    endtask

    // ----------------------------------------------------------
    // Run: reset_core
    // ----------------------------------------------------------

    // Four lists of 64 IDs in beats 16 r to 16 r + 15 of slice 0
    task stage_region(input int region, input logic [31:0] pool_first);
      logic [31:0] pool [$];
      logic [31:0] list [$];
      make_pool(pool, 96, pool_first, 50);
      for (int number = 0; number < 4; number++) begin
        pick_subset(pool, 64, list);
        for (int index = 0; index < 64; index++) begin
          stage[0][region * 256 + number * 64 + index] = list[index];
        end
      end
    endtask

    function logic [127:0] region_task(input int region, input int list_a, input int list_b,
                                       input logic [31:0] src, input logic [31:0] dst);
      return make_task(src, dst, make_descriptor(region * 256 + list_a * 64, 64, 0),
                       make_descriptor(region * 256 + list_b * 64, 64, 0));
    endfunction

    // ----------------------------------------------------------
    // APB accesses that meet a core reset
    // ----------------------------------------------------------

    localparam logic [31:0] MEET_READ_VALUE  = 32'h8646_0727;
    localparam logic [31:0] MEET_WRITE_VALUE = 32'h3A5C_0F81;
    localparam int          MEET_LAST_NS     = 50;

    // Outcomes of the accesses
    int read_error;
    int read_value;
    int read_wrong;
    int write_error;
    int write_okay;
    int write_landed;

    // The counts are cleared in a function of their own, because a Verilator build took
    // zeros set at the start of the sweep past the waits of its loops to the final sums.
    function void clear_meet_counts();
      read_error   = 0;
      read_value   = 0;
      read_wrong   = 0;
      write_error  = 0;
      write_okay   = 0;
      write_landed = 0;
    endfunction

    // One access to ECC_INJECT_LO with rst_n asserted offset_ps after its setup phase is
    // driven, for the minimum length, unless the access has ended by then. An offset on
    // a pclk edge moves the reset 1 ps past it, so such an access can end just before
    // rst_n falls, and met is then 0 although the reset is applied. The task returns at
    // the third pclk edge after rst_n rises or later, so the next access is set up at
    // the fourth.
    task access_meets_core_reset(input bit write, input int offset_ps, output logic [31:0] data, output bit error,
                                 output bit met, output bit reset);
      bit      aborted;
      bit      done;
      realtime setup_time;

      done = 1'b0;
      fork
        begin
          apb.transfer(write, REG_ECC_INJECT_LO, MEET_WRITE_VALUE, data, error, aborted);
          done = 1'b1;
        end
      join_none
      do begin
        settle_pclk();
      end while (apb.access_cycle != 1);
      setup_time = $realtime - 1ps;
      if (setup_time + offset_ps * 1ps > $realtime) begin
        #(setup_time + offset_ps * 1ps - $realtime);
      end

      met   = 1'b0;
      reset = !done;
      if (reset) begin
        core_reset_assert();
        met = !done;
        #(RESET_NS * 1ns);
        drive_resets(1'b1, vif.presetn);
        wait_pclk(3);
      end
      while (!done) begin
        @(posedge vif.pclk);
      end
      if (aborted) begin
        fail($sformatf("%s met by a core reset %0.1f ns after its setup phase never completed", access_name(write),
                       offset_ps / 1000.0));
      end
    endtask

    // A read of ECC_INJECT_LO met by a core reset at each nanosecond from its setup
    // phase to its end, and a write at every fifth. A read that ends without
    // PSLVERR must return the value held before the reset. After a write the register
    // must hold its reset value, because a write that completed was carried out before
    // the reset cleared it, and one that failed has no effect.
    task apb_meets_core_reset();
      logic [31:0] data;
      bit          error;
      bit          met;
      bit          reset;
      int          offset;

      clear_meet_counts();

      // Reads, up to the first that ends before rst_n falls
      offset = 0;
      met    = 1'b1;
      while (met && offset <= MEET_LAST_NS) begin
        reg_write(REG_ECC_INJECT_LO, MEET_READ_VALUE);
        access_meets_core_reset(1'b0, offset * 1000, data, error, met, reset);
        if (!met) begin
          if (error || data != MEET_READ_VALUE) begin
            fail($sformatf("read of ECC_INJECT_LO ended before a core reset with PSLVERR %0b and 0x%08h", error,
                           data));
          end
        end else if (error) begin
          read_error++;
        end else if (data == MEET_READ_VALUE) begin
          read_value++;
        end else begin
          read_wrong++;
          fail($sformatf("read of ECC_INJECT_LO met by a core reset %0d ns after its setup phase returned 0x%08h without PSLVERR, expected 0x%08h",
                         offset, data, MEET_READ_VALUE));
        end
        offset++;
      end

      // Writes, in the same way
      offset = 0;
      met    = 1'b1;
      while (met && offset <= MEET_LAST_NS) begin
        access_meets_core_reset(1'b1, offset * 1000, data, error, met, reset);
        if (!met) begin
          if (!error && !reset) begin
            void'(model.write_register(REG_ECC_INJECT_LO, MEET_WRITE_VALUE));
          end
          check_register(REG_ECC_INJECT_LO);
        end else begin
          if (error) begin
            write_error++;
          end else begin
            write_okay++;
          end
          reg_peek(REG_ECC_INJECT_LO, data);
          if (data != 32'h0) begin
            write_landed++;
            fail($sformatf("ECC_INJECT_LO 0x%08h after a write met by a core reset %0d ns after its setup phase ended with PSLVERR %0b, expected the reset value 0",
                           data, offset, error));
          end
        end
        offset += 5;
      end

      $display("NOTE reads met by a core reset: %0d PSLVERR, %0d the value before the reset, %0d wrong data",
               read_error, read_value, read_wrong);
      $display("NOTE writes met by a core reset: %0d PSLVERR, %0d OKAY, %0d landed after the reset", write_error,
               write_okay, write_landed);
      if (read_error + read_value + read_wrong < 40 || write_error + write_okay < 8) begin
        fail($sformatf("only %0d reads and %0d writes were still waiting when rst_n fell",
                       read_error + read_value + read_wrong, write_error + write_okay));
      end
    endtask

    task test_reset_core();
      int delivered;
      int waited;

      power_on_reset();
      start_checks();
      start_engine();
      apb_meets_core_reset();
      reg_write(REG_CTRL, CTRL_ENABLE);
      for (int slice = 1; slice < SLICES; slice++) begin
        stage_filler(slice);
        stage_pool_lists(slice, 0, 16, 64, 128, 32'h0500_0000 * 32'(slice + 1));
        fill(slice, 0, 64, image_address(slice, 0));
      end
      stage_filler(0);
      wait_init();

      // Mid-traffic: tasks in the lanes, tasks queued behind a disabled dispatcher, a fill cut short
      reg_write(REG_GALLOP_RATIO, 32'h3);
      reg_write(REG_WINDOW_BASE, 32'd16);
      task_driver.valid_percent = 100;
      next_vertex               = 16;
      for (int number = 0; number < 160; number++) begin
        task_driver.push(list_task(1 + number % 3, number % 16, (number + 3) % 16, take_vertex(), take_vertex()));
      end
      stage_pool_lists(3, 2048, 16, 64, 128, 32'h0A00_0000);
      axi.rvalid_percent = 30;
      fill(3, 128, 64, image_address(3, 128, 1), 1'b0);
      wait_sent(100);
      reg_write(REG_CTRL, 32'h0);
      wait_sent(140);
      for (int number = 0; number < 16; number++) begin
        task_driver.push(list_task(1 + number % 3, number, (number + 5) % 16, take_vertex(), take_vertex()));
      end
      axi.pause_after(0);
      core_reset_pulse(1'b1, clk_period_ps - 20);
      wait_clk(200);
      axi.resume();
      check_init();
      check_config_values();
      note("core reset in mid-traffic done");
      axi.rvalid_percent = 100;

      // A reset with the request held, then in each beat of a 16-beat burst; the new
      // contents are requested while the owed beats are still held back
      for (int region = 0; region < 17; region++) begin
        stage_region(region, 32'hF000_0000 + 32'(region) * 32'h10_0000);
        axi.arready_percent = (region == 0) ? 0 : 100;
        axi.pause_after((region == 0) ? 0 : region - 1);
        delivered = axi.beats_delivered;
        fill(0, region * 16, 16, 40'h40_0000 * 40'(region + 1), 1'b0);

        // Beats before the chosen one go through; the chosen beat is then presented alone
        waited = 0;
        while (region > 0 && waited < 4000 && axi.beats_delivered < delivered + region - 1) begin
          @(posedge vif.clk);
          waited++;
        end
        axi.pause_after(1);
        do begin
          settle_clk();
          waited++;
        end while (waited < 4000 && !((region == 0) ? vif.axi_arvalid
                                                     : (vif.axi_rvalid && axi.present_total == delivered + region - 1)));
        if (waited >= 4000) begin
          fail($sformatf("fill of region %0d: %s not seen in 4000 cycles", region,
                         (region == 0) ? "AR" : $sformatf("beat %0d", region - 1)));
          axi.resume();
          axi.arready_percent = 100;
          return;
        end
        #($urandom_range(50, 800) * 1ps);
        core_reset_pulse(region % 4 == 0);
        axi.arready_percent = 100;

        // A write begun right after the reset either lands or fails with PSLVERR
        if (region % 4 == 1) begin
          reg_write(REG_GALLOP_RATIO, 32'(region % 15 + 1));
          check_register(REG_GALLOP_RATIO);
        end
        wait_pclk(3);
        stage_region(region, 32'h1000_0000 + 32'(region) * 32'h10_0000);
        fill(0, region * 16, 16, 40'h80_0400 + 40'h40_0000 * 40'(region + 1), 1'b0);
        wait_clk(30);
        axi.resume();
        wait_fill_done();
        note($sformatf("core reset in fill region %0d done", region));
      end

      // A drain cut by a core reset that falls in a count handshake cycle. No word follows
      // the one taken at the first clk edge of the reset.
      check_sweep();
      reg_write(REG_CTRL, CTRL_DRAIN);
      waited = 0;
      while (drain_index < 300 && waited < 4000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (drain_index < 300) begin
        fail($sformatf("drain sent %0d words in 4000 cycles", drain_index));
      end
      core_reset_pulse(1'b1, 400, 1'b1);
      wait_clk(100);

      // Every region against its last contents; stale queued tasks would show in PERF_TASKS
      check_sweep();
      reg_write(REG_CTRL, CTRL_ENABLE);
      wait_clk(100);
      next_vertex = 200;
      for (int region = 0; region < 17; region++) begin
        for (int list_a = 0; list_a < 4; list_a++) begin
          task_driver.push(region_task(region, list_a, (list_a + 1) % 4, take_vertex(), take_vertex()));
        end
      end
      for (int number = 0; number < 12; number++) begin
        task_driver.push(list_task(1 + number % 3, number, (number + 1) % 16, take_vertex(), take_vertex()));
      end
      wait_tasks_done();
      drain_check(100);
      check_counters();
    endtask

    // ----------------------------------------------------------
    // Run: reset_both
    // ----------------------------------------------------------

    // First access and task after both resets, then the sweep and the register reset values
    task after_both_resets();
      logic [31:0] data;
      logic [31:0] status;

      first_cycle_task();
      read_status(status);
      if (!status[0]) begin
        fail($sformatf("STATUS 0x%08h in the first access after both resets, expected INIT", status));
      end
      reg_read(REG_ID, data);
      model.lanes = int'(data[7:0]);
      check_config_values();
      reg_write(REG_CTRL, CTRL_ENABLE);
    endtask

    task load_pool_lists(input int round);
      for (int slice = 0; slice < SLICES; slice++) begin
        stage_filler(slice);
        stage_pool_lists(slice, 0, 16, 64, 128, 32'h0700_0000 * 32'(slice + 1) + 32'(round) * 32'h10_0000);
        fill(slice, 0, 64, image_address(slice, 0, round));
      end
    endtask

    task test_reset_both();
      logic [31:0] data;
      bit          error;
      bit          aborted;

      // Random start: the bench's own outputs begin at random values and the resets released
      task_driver.scramble();
      count_sink.scramble();
      axi.scramble();
      apb.scramble();
      wait_clk($urandom_range(5, 60));
      #($urandom_range(0, 850) * 1ps);
      power_on_reset();
      start_checks();
      after_both_resets();
      load_pool_lists(0);
      wait_init();
      wait_tasks_done();
      check_counters();

      // Tasks, an APB access and a fill whose request is held at the AXI port, all in flight
      reg_write(REG_GALLOP_RATIO, 32'd2);
      reg_write(REG_WINDOW_BASE, 32'd1000);
      axi.arready_percent = 0;
      fill(0, 64, 16, image_address(0, 64, 2), 1'b0);
      task_driver.valid_percent = 100;
      next_vertex               = 1000;
      for (int number = 0; number < 120; number++) begin
        task_driver.push(list_task(number % 4, number % 16, (number + 7) % 16, take_vertex(), take_vertex()));
      end
      wait_sent(70);
      if (!vif.axi_arvalid) begin
        fail("axi_arvalid low while the fill request is held");
      end
      fork
        apb.transfer(1'b0, REG_WINDOW_BASE, '0, data, error, aborted);
      join_none
      wait_pclk(2);
      #($urandom_range(0, 9999) * 1ps);
      power_on_reset();
      while (apb.access_cycle != 0) begin
        @(posedge vif.pclk);
      end
      axi.arready_percent = 100;

      // An access that completed at the first pclk edge of the reset was taken before it
      if (!aborted && (error || data != 32'd1000)) begin
        fail($sformatf("read of WINDOW_BASE completed at the power-on with PSLVERR %0b and 0x%08h, expected 1000",
                       error, data));
      end
      $display("NOTE read across the power-on: %s", outcome_name(!aborted));
      after_both_resets();

      // Lists are loaded again after a power-on
      load_pool_lists(1);
      wait_init();
      wait_tasks_done();
      check_counters();
      next_vertex = 0;
      for (int number = 0; number < 64; number++) begin
        task_driver.push(list_task(number % 4, number % 16, (number + 3) % 16, take_vertex(), take_vertex()));
      end
      wait_tasks_done();
      drain_check(100);
      check_counters();
    endtask

    // ----------------------------------------------------------
    // Run: lanes (reset release, queue rates, lane timing, galloping in every lane)
    // ----------------------------------------------------------

    int short_lengths [2];
    int short_offsets [2];

    // Both resets pulsed, then the AXI handshake outputs checked after each clk edge that follows.
    // The channel's rready register is set at the edge after the power-on release and cleared at
    // the edge after the core release. No fill runs, so axi_arvalid stays low.
    task power_on_release(input bit test, input int power_on_edge, input int core_edge);
      bit expected;

      task_driver.flush();
      vif.test_mode = test;
      power_on_assert();
      #(RESET_NS * 1ns);
      settle_clk();
      #(clk_period_ps / 2 * 1ps);
      drive_resets(1'b1, 1'b1);
      for (int edge_number = 1; edge_number <= core_edge + 2; edge_number++) begin
        settle_clk();
        expected = edge_number > power_on_edge && edge_number <= core_edge;
        if (vif.axi_rready != expected) begin
          fail($sformatf("axi_rready %0b after clk edge %0d of the power-on release with test_mode %0b, expected %0b",
                         vif.axi_rready, edge_number, test, expected));
        end
        if (vif.axi_arvalid) begin
          fail($sformatf("axi_arvalid 1 after clk edge %0d of the power-on release with test_mode %0b",
                         edge_number, test));
        end
      end
    endtask

    // Cycles from the first to the last transfer of a burst of rejected tasks
    task rejected_burst(input int count, output int span);
      int taken;
      int first;

      for (int number = 0; number < count; number++) begin
        task_driver.push(make_task(32'd5, 32'd6, make_descriptor(0, 4, 0, 4'h1), make_descriptor(0, 4, 0)));
      end
      taken = 0;
      first = 0;
      span  = 0;
      for (int waited = 0; waited < 20 * count && taken < count; waited++) begin
        @(posedge vif.clk);
        if (vif.task_valid && vif.task_ready) begin
          if (taken == 0) begin
            first = waited;
          end
          taken++;
          span = waited - first + 1;
        end
      end
      if (taken < count) begin
        fail($sformatf("only %0d of %0d rejected tasks taken", taken, count));
      end
    endtask

    // Lists of one slice: a long list whose last word spans a wide range of IDs,
    // short lists spread over it, and short lists inside its last word
    function void stage_gallop_lists(input int slice);
      logic [31:0] long_ids  [$];
      logic [31:0] list      [$];
      logic [31:0] value;
      logic [31:0] last_first;

      value = 32'(slice) * 32'h0100_0000 + 32'h1000;
      long_ids.delete();
      for (int index = 0; index < 1020; index++) begin
        value = value + 32'($urandom_range(2, 40));
        long_ids.push_back(value);
      end
      last_first = value + 32'd100_000;
      for (int index = 0; index < 4; index++) begin
        long_ids.push_back(last_first + 32'(index) * 32'd100_000);
      end
      stage_list(slice, 0, long_ids);

      // Members and non-members, one from each stretch of the long list
      foreach (short_lengths[number]) begin
        list.delete();
        for (int index = 0; index < short_lengths[number]; index++) begin
          value = long_ids[index * 1020 / short_lengths[number] + $urandom_range(0, 1020 / short_lengths[number] - 1)];
          list.push_back(value + 32'(index % 2));
        end
        stage_list(slice, short_offsets[number], list);
      end

      // One ID from the middle, then IDs within the last word, four of them members
      list.delete();
      list.push_back(long_ids[500]);
      list.push_back(last_first);
      for (int index = 1; index <= 96; index++) begin
        list.push_back(last_first + 32'(index) * 32'd3001);
        if (index == 33 || index == 66) begin
          list.push_back(last_first + 32'(index / 33) * 32'd100_000);
        end
      end
      stage_list(slice, 1081, list);
    endfunction

    task test_lanes();
      logic [31:0] status;
      logic [31:0] descriptor;
      int          span;
      int          probes;
      int          steps;
      int          bound;
      int          reads;
      longint      start_cycle;
      longint      elapsed;

      // The register behind the power-on synchronizer is released at the first edge in
      // test mode, where the synchronizers pass the pins through, and at the third edge
      // otherwise. The core leaves reset at the fifth and at the seventh edge.
      power_on_release(1'b1, 1, 5);
      power_on_release(1'b0, 3, 7);
      start_checks();
      start_engine();
      wait_init();

      // Queue rates: written only, then through the bypass while empty
      task_driver.valid_percent = 100;
      reg_write(REG_CTRL, 32'h0);
      rejected_burst(40, span);
      if (span != 40) begin
        fail($sformatf("40 tasks written into the stopped queue took %0d cycles", span));
      end
      reg_write(REG_CTRL, CTRL_ENABLE);
      wait_tasks_done();
      rejected_burst(40, span);
      if (span != 40) begin
        fail($sformatf("40 tasks through the empty queue took %0d cycles", span));
      end
      wait_tasks_done();
      check_counters();

      lane_timing_checks();

      // Galloping lists in every slice, and in slice 1 a region to copy under probes
      short_lengths  = '{32, 16};
      short_offsets = '{1025, 1060};
      for (int slice = 0; slice < SLICES; slice++) begin
        stage_filler(slice);
        stage_gallop_lists(slice);
      end
      stage_pool_lists(1, 2048, 4, 256, 1024, 32'h2200_0000);
      for (int offset = 0; offset < 1024; offset++) begin
        stage[1][4096 + offset] = stage[1][2048 + offset];
      end
      for (int number = 0; number < 4; number++) begin
        list_start[1].push_back(4096 + number * 256);
        list_length[1].push_back(256);
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        fill(slice, 0, 74, image_address(slice, 0, 10));
      end
      fill(1, 128, 64, image_address(1, 128, 11));
      reg_write(REG_GALLOP_RATIO, 32'd4);
      next_vertex = 0;
      note("gallop lists loaded");

      // One search alone in lane 0 of each slice: five cycles a probe, plus a cycle for
      // each short ID and two for each short word, plus 300 cycles for the paths to the
      // lane and back and two status reads
      probes = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        descriptor = make_descriptor(list_start[slice][1], list_length[slice][1], slice);
        steps      = model.probe_steps(descriptor, make_descriptor(0, list_length[slice][0], slice));
        probes     = (steps > probes) ? steps : probes;
      end
      bound       = 5 * probes + short_lengths[0] + 2 * (short_lengths[0] / 4 + 2) + 300;
      start_cycle = cycle;
      for (int slice = 0; slice < SLICES; slice++) begin
        task_driver.push(list_task(slice, 1, 0, take_vertex(), take_vertex()));
      end
      reads = 0;
      do begin
        read_status(status);
        reads++;
      end while (!status[3] && reads < 200);
      elapsed = cycle - start_cycle;
      $display("NOTE a galloping task of %0d probes took %0d cycles, bound %0d", probes, elapsed, bound);
      if (!status[3] || elapsed > bound) begin
        fail($sformatf("galloping task of %0d probes took %0d cycles, above %0d", probes, elapsed, bound));
      end

      // Eight searches per slice reach every lane, with A short, then with B short
      for (int number = 0; number < 8; number++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          task_driver.push(list_task(slice, 2, 0, take_vertex(), take_vertex()));
        end
      end
      wait_tasks_done();
      note("searches with A short done");

      // Slice 1 is copied while its lanes probe one bank, so the refills wait
      for (int number = 0; number < 8; number++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          task_driver.push(list_task(slice, 0, 3, take_vertex(), take_vertex()));
        end
      end
      wait_clk(300);
      fill(1, 256, 64, image_address(1, 256, 12));
      wait_tasks_done();
      note("searches with B short done");

      // The copy against its source: every ID matches
      reg_write(REG_GALLOP_RATIO, 32'd0);
      for (int number = 0; number < 4; number++) begin
        task_driver.push(list_task(1, 4 + number, 8 + number, take_vertex(), take_vertex()));
      end
      wait_tasks_done();
      drain_check(100);
      check_counters();
    endtask

    // ----------------------------------------------------------
    // Lanes against the reference lanes, and slot and probe corners
    // ----------------------------------------------------------

    localparam int SEARCH_BASE = 6144;
    localparam int ZERO_BASE   = 7168;

    // Offsets from the residue to the lane phase that all bursts so far agree with
    bit phase_offsets [8];

    // Three-word long list q, whose middle word lies in bank 1 for q below 32 and in bank 0 above
    function int search_word(input int q);
      return 8 * (q + 3) - ((q < 32) ? 0 : 1);
    endfunction

    // Every slice holds one store: 3 + 5 k at offset k below 4,096, every second of those
    // IDs from 4,096, short search lists from 6,144, and IDs from 0 in steps of 5 from 7,168.
    function void stage_timing_store(input int slice);
      logic [31:0] first;
      int          index;

      stage_filler(slice);
      for (int offset = 0; offset < 4096; offset++) begin
        stage[slice][offset] = 32'd3 + 32'(5 * offset);
      end
      for (int offset = 4096; offset < SEARCH_BASE; offset++) begin
        stage[slice][offset] = 32'd3 + 32'(10 * (offset - 4096));
      end

      // Eleven of the sixteen IDs from the first ID of the middle word of search list q
      for (int q = 0; q < 64; q++) begin
        first = 32'd3 + 32'(20 * (search_word(q) + 1));
        index = 0;
        for (int step = 0; step < 16; step++) begin
          if ((step * 7 + q) % 16 < 11) begin
            stage[slice][SEARCH_BASE + 11 * q + index] = first + 32'(step);
            index++;
          end
        end
      end
      for (int offset = ZERO_BASE; offset < SLICE_IDS; offset++) begin
        stage[slice][offset] = 32'(5 * (offset - ZERO_BASE));
      end
    endfunction

    function logic [127:0] search_task(input int slice, input int q);
      return range_task(slice, SEARCH_BASE + 11 * q, 11, 4 * search_word(q), 12);
    endfunction

    // Task of a burst; every slice runs the same burst
    function logic [127:0] burst_task(input int burst, input int slice, input int number);
      case (burst)
        // Searches whose probes all fall on bank 1, then on bank 0
        0:       return search_task(slice, 8 * slice + number);
        1:       return search_task(slice, 32 + 8 * slice + number);
        // Lane 3 prefetches a task whose first words meet in bank 7 during a two-word task
        default: begin
          if (number == 6) begin
            return range_task(slice, 64 * 40, 4, 64 * 45 + 4, 4);
          end else if (number == 7) begin
            return range_task(slice, 4 * (16 * 50 + 7), 4, 4 * (16 * 52 + 5), 12);
          end
          return range_task(slice, 256 * (number + 1) + 5 + slice, 256, 256 * (number + 1) + 130, 256);
        end
      endcase
    endfunction

    // The first task of a group is presented at the first clk edge after a cycle whose count
    // since the core reset is the residue modulo 8. The lane phases then stand at the residue
    // plus a fixed offset, so that groups can meet the lanes at each phase.
    task align_cycle(input int residue);
      do begin
        settle_clk();
      end while (cycles_since_release % 8 != residue);
    endtask

    // Eight tasks a slice, dealt in slice order one a cycle through the empty queue, so that
    // each slice takes one every fourth cycle. PERF_CYCLES and PERF_IDS must equal the
    // reference lanes' figures for one of the eight lane phases at the first task.
    task timing_burst(input int burst, input int residue);
      logic [127:0] words [SLICES][$];
      int           arrival [SLICES][$];
      bit           common [$];
      int           slice_ids [SLICES][$];
      logic [31:0]  ids;
      logic [31:0]  cycles;
      int           expected_cycles [8];
      int           expected_ids [8];
      bit           matched [8];
      bit           agreed;
      string        figures;

      for (int slice = 0; slice < SLICES; slice++) begin
        for (int number = 0; number < 8; number++) begin
          words[slice].push_back(burst_task(burst, slice, number));
          arrival[slice].push_back(slice + 4 * number);
        end
      end

      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_PERF_CLEAR);
      align_cycle(residue);
      for (int number = 0; number < 8; number++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          task_driver.push(words[slice][number]);
        end
      end
      wait_tasks_done();
      reg_peek(REG_PERF_IDS, ids);
      reg_peek(REG_PERF_CYCLES, cycles);

      // Reference figures at each lane phase that the earlier bursts leave open. A phase is
      // dropped as soon as the slices run so far leave fewer common busy cycles than measured.
      figures = "";
      for (int phase = 0; phase < 8; phase++) begin
        matched[phase] = 1'b0;
        if (!phase_offsets[(phase + 8 - residue) % 8]) begin
          continue;
        end
        common.delete();
        expected_cycles[phase] = 0;
        for (int slice = 0; slice < SLICES; slice++) begin
          slice_model.load(stage[slice]);
          slice_model.run(words[slice], arrival[slice], phase, model.gallop_ratio);
          slice_ids[slice] = slice_model.consumed;
          if (slice == 0) begin
            common = slice_model.all_busy;
          end else begin
            while (common.size() > slice_model.all_busy.size()) begin
              void'(common.pop_back());
            end
            foreach (common[step]) begin
              common[step] &= slice_model.all_busy[step];
            end
          end
          expected_cycles[phase] = 0;
          foreach (common[step]) begin
            expected_cycles[phase] += int'(common[step]);
          end
          if (expected_cycles[phase] < int'(cycles)) begin
            break;
          end
        end
        if (expected_cycles[phase] != int'(cycles)) begin
          figures = {figures, $sformatf(" %0d+ at %0d", expected_cycles[phase], phase)};
          continue;
        end
        expected_ids[phase] = 0;
        foreach (common[step]) begin
          if (common[step]) begin
            for (int slice = 0; slice < SLICES; slice++) begin
              expected_ids[phase] += slice_ids[slice][step];
            end
          end
        end
        figures = {figures, $sformatf(" %0d/%0d at %0d", expected_cycles[phase], expected_ids[phase], phase)};
        matched[phase] = expected_ids[phase] == int'(ids);
      end
      $display("NOTE burst %0d from residue %0d: PERF_CYCLES %0d PERF_IDS %0d, reference%s", burst, residue, cycles,
               ids, figures);

      // The phase offset from the residue is fixed by the design's pipeline, so every burst
      // must match at the same offset
      agreed = 1'b0;
      for (int offset = 0; offset < 8; offset++) begin
        phase_offsets[offset] &= matched[(residue + offset) % 8];
        agreed |= phase_offsets[offset];
      end
      if (!agreed) begin
        fail($sformatf("burst %0d from residue %0d: PERF_CYCLES %0d and PERF_IDS %0d match the reference lanes at no phase offset that the earlier bursts agree with",
                       burst, residue, cycles, ids));
      end
    endtask

    // A core reset while every lane of slice 0 merges the list from ID 0 with itself, then
    // the same merges again. A window left valid by the reset would hold the zeros that the
    // slots take during reset, and add their matches to the next merge of its lane. The
    // other slices are filled during the clear sweep.
    task reset_in_merges();
      logic [31:0] descriptor;

      for (int slice = 0; slice < SLICES; slice++) begin
        stage_timing_store(slice);
      end
      fill(0, 0, SLICE_BEATS, image_address(0, 0, 13));
      for (int number = 0; number < 8; number++) begin
        descriptor = make_descriptor(ZERO_BASE, 800, 0);
        task_driver.push(make_task(take_vertex(), take_vertex(), descriptor, descriptor));
      end
      wait_sent(task_driver.sent + task_driver.queued());
      wait_clk(60);
      core_reset_pulse(1'b0);
      wait_pclk(4);
      check_init();
      for (int slice = 1; slice < SLICES; slice++) begin
        fill(slice, 0, SEARCH_BASE / BEAT_IDS + 64, image_address(slice, 0, 13));
      end
      wait_init();
      reg_write(REG_CTRL, CTRL_ENABLE);

      for (int number = 0; number < 8; number++) begin
        descriptor = make_descriptor(ZERO_BASE, 40 + 8 * number, 0);
        task_driver.push(make_task(take_vertex(), take_vertex(), descriptor, descriptor));
      end
      wait_tasks_done();
    endtask

    // Merges in slice 0 that end on word 12 of a 32-word list from slot 12, while words 16
    // to 18 are still on their way. The next task of the lane finds those slots stale, and
    // reads its first words from them.
    task stale_slots();
      int start;
      for (int group = 0; group < 2; group++) begin
        align_cycle(4 * group);
        for (int number = 16 * group; number < 16 * group + 16; number++) begin
          start = 64 * ((number * 7) % 60) + 48;
          task_driver.push(range_task(0, start, 128, start + 48, 4));
        end
        wait_tasks_done();
      end
    endtask

    // A merge in lane 1 of every slice that ends on its last word of A while B holds words
    // 320 to 335 in its window and slots, then a merge whose lists both begin in slot 1.
    // The second task must fetch its own word 641 into slot 1 of B, because a word left
    // there by the first task would take the place of four matches. Lane 0 holds a long
    // merge and a next task meanwhile, so that both tasks go to lane 1.
    task ended_task_slots();
      for (int slice = 0; slice < SLICES; slice++) begin
        task_driver.push(range_task(slice, 2048, 512, 2048, 512));
      end
      wait_clk(20);
      for (int slice = 0; slice < SLICES; slice++) begin
        task_driver.push(range_task(slice, 3072, 16, 3072, 16));
      end
      wait_clk(20);

      for (int slice = 0; slice < SLICES; slice++) begin
        task_driver.push(range_task(slice, 640, 128, 1280, 64));
      end
      wait_clk(80);
      for (int slice = 0; slice < SLICES; slice++) begin
        task_driver.push(range_task(slice, 2564, 16, 2564, 16));
      end
      wait_tasks_done();
    endtask

    // Searches in slice 0 whose long list A begins at position 1 to 3 of word 4 q + 2, and
    // whose short list B is that whole word, so that its first IDs are masked in A
    task masked_first_word();
      int start;
      reg_write(REG_GALLOP_RATIO, 32'd4);
      for (int number = 0; number < 8; number++) begin
        start = 4 * (4 * ((number * 13) % 200) + 2) + 1 + number % 3;
        task_driver.push(range_task(0, start, 400, start - 1 - number % 3, 4));
      end
      wait_tasks_done();
      reg_write(REG_GALLOP_RATIO, 32'd0);
    endtask

    // Groups of 16 tasks into slice 0, one a cycle. Lanes 0 to 2 merge lists of banks 0 to 6
    // only, while lane 3 takes the sixth task, a list of the lower half of the store against
    // one of the upper half, so that bank 7 serves lane 3 in consecutive cycles.
    task rows_across_halves();
      int group;
      for (int residue = 2; residue < 8; residue += 4) begin
        align_cycle(residue);
        for (int number = 1; number <= 16; number++) begin
          group = (number * 7 + residue * 13) % 100;
          if (number == 6) begin
            task_driver.push(range_task(0, 64 * (residue + 1) + 1024, 256, 4096 + 32 * (residue + 1) + 512 + 8 * (residue % 4),
                                        128));
          end else begin
            task_driver.push(range_task(0, 32 * group, 28, 32 * group, 28));
          end
        end
        wait_tasks_done();
      end
    endtask

    // Part of the lanes run, once the engine runs
    task lane_timing_checks();
      next_vertex = 0;
      reset_in_merges();

      // Bursts against the reference lanes: probes on bank 1 and on bank 0, then lane 3
      foreach (phase_offsets[offset]) begin
        phase_offsets[offset] = 1'b1;
      end
      reg_write(REG_GALLOP_RATIO, 32'd1);
      timing_burst(0, 0);
      timing_burst(1, 2);
      reg_write(REG_GALLOP_RATIO, 32'd0);
      timing_burst(2, 0);

      stale_slots();
      ended_task_slots();
      masked_first_word();
      rows_across_halves();
      note("lane timing and slot checks done");
    endtask

    // ----------------------------------------------------------
    // Run: lanes_id (ID against the slices of a build at any LANES)
    // ----------------------------------------------------------

    // Needs the second testbench top, which gives the lanes of each slice instance
    task test_lanes_id();
      power_on_reset();
      start_checks();
      start_engine();
      $display("NOTE ID.LANES %0d, slices built with %0d, %0d, %0d and %0d lanes", model.lanes,
               vif.slice_lanes[0], vif.slice_lanes[1], vif.slice_lanes[2], vif.slice_lanes[3]);
      if (vif.requested_lanes != model.lanes) begin
        fail($sformatf("ID reports %0d lanes in a build asked for %0d", model.lanes, vif.requested_lanes));
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (vif.slice_lanes[slice] == 0) begin
          fail($sformatf("lanes of u_slice%0d not given, since the second testbench top is missing", slice));
        end else if (vif.slice_lanes[slice] != model.lanes) begin
          fail($sformatf("ID reports %0d lanes, but u_slice%0d has %0d", model.lanes, slice,
                         vif.slice_lanes[slice]));
        end
      end

      // Two lists of 1,024 IDs in every slice
      for (int slice = 0; slice < SLICES; slice++) begin
        stage_filler(slice);
        stage_pool_lists(slice, 0, 2, 1024, 4096, 32'(slice) << 24);
        fill(slice, 0, 128, image_address(slice, 0));
      end
      wait_init();
      lane_count_check(0, 1);
    endtask

    `include "tce_tb_tests_slice.svh"
    `include "tce_tb_tests_top.svh"

    // ----------------------------------------------------------
    // Run
    // ----------------------------------------------------------

    task run_test();
      start_units();
      case (test_name)
        "workload":   test_workload();
        "counts":     test_counts();
        "apb":        test_apb();
        "reset_core": test_reset_core();
        "reset_both": test_reset_both();
        "lanes":      test_lanes();
        "list_tails": test_list_tails();
        "refill_bound": test_refill_bound();
        "offer_order": test_offer_order();
        "lanes_id":   test_lanes_id();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
      wait_clk(20);
      finish_bench();
    endtask

  endclass

endpackage
