// ============================================================
// tce_tb_tests_slice.svh
// Slice tests of the stream offer order
// ============================================================

    // ----------------------------------------------------------
    // Offer order at the start of a task
    // ----------------------------------------------------------

    // Searches 0 and 4 probe only bank 1, and their short lists share no slot
    localparam int OFFER_SEARCH_CURRENT = 0;
    localparam int OFFER_SEARCH_NEXT    = 4;
    localparam int OFFER_GAP_CYCLES     = 56;

    // First batch, eight tasks a slice. Lanes 0, 2 and 3 take two searches each. Lane 1
    // takes a 12-word merge, long enough to keep it full until lane 3 has its tasks, and
    // a one-word merge behind it, and is then idle.
    function logic [127:0] offer_setup_task(input int slice, input int number);
      case (number)
        2:       return range_task(slice, 4 * 16 * 40, 48, 4 * 16 * 40, 48);
        3:       return range_task(slice, 4 * (16 * 50 + 13), 4, 4 * (16 * 52 + 13), 4);
        default: return search_task(slice, (number % 2 == 0) ? OFFER_SEARCH_CURRENT : OFFER_SEARCH_NEXT);
      endcase
    endfunction

    // Second batch, two tasks a slice, both into lane 1 while the other lanes are full.
    // The first merges two words of A and two of B, each list from slot 7, and the
    // second has its words in slot 15. From residue 3, lane 1 of slice 0 stands at phase
    // 0 when its first offers are up, so it takes bank 0 and then bank 7 twice, with the
    // second task already in its next-task register. When bank 7 grants A's head, the
    // offer must take B's head, a slot of the current task, before the next task's word
    // of A, or the merge starts a cycle later.
    function logic [127:0] offer_pair_task(input int slice, input int number);
      if (number == 0) begin
        return range_task(slice, 4 * (16 * 10 + 7), 8, 4 * (16 * 20 + 7), 8);
      end
      return range_task(slice, 4 * (16 * 30 + 15), 4, 4 * (16 * 35 + 15), 4);
    endfunction

    // PERF_CYCLES and PERF_IDS against the reference lanes at the lane phase offset
    // that the earlier bursts agreed on
    task check_reference(input string label, input int residue, ref logic [127:0] words [SLICES][$],
                         ref int arrival [SLICES][$]);
      logic [31:0] ids;
      logic [31:0] cycles;
      bit          common [$];
      int          slice_ids [SLICES][$];
      int          expected_cycles;
      int          expected_ids;
      int          phase;
      int          offset;

      reg_peek(REG_PERF_IDS, ids);
      reg_peek(REG_PERF_CYCLES, cycles);

      offset = -1;
      for (int candidate = 0; candidate < 8; candidate++) begin
        if (phase_offsets[candidate] && offset < 0) begin
          offset = candidate;
        end
      end
      if (offset < 0) begin
        fail($sformatf("%s: no lane phase offset left to check against", label));
        return;
      end
      phase = (residue + offset) % 8;

      common.delete();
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
      end

      expected_cycles = 0;
      expected_ids    = 0;
      foreach (common[step]) begin
        if (common[step]) begin
          expected_cycles++;
          for (int slice = 0; slice < SLICES; slice++) begin
            expected_ids += slice_ids[slice][step];
          end
        end
      end
      $display("NOTE %s from residue %0d: PERF_CYCLES %0d PERF_IDS %0d, reference %0d/%0d at phase %0d", label,
               residue, cycles, ids, expected_cycles, expected_ids, phase);
      if (int'(cycles) != expected_cycles || int'(ids) != expected_ids) begin
        fail($sformatf("%s from residue %0d: PERF_CYCLES %0d and PERF_IDS %0d, reference lanes %0d and %0d",
                       label, residue, cycles, ids, expected_cycles, expected_ids));
      end
    endtask

    // Both batches through the empty queue, one task a cycle, the second batch a fixed
    // number of cycles after the first
    task offer_order_burst(input int residue);
      logic [127:0] words [SLICES][$];
      int           arrival [SLICES][$];

      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_PERF_CLEAR);
      align_cycle(residue);
      for (int number = 0; number < 8; number++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          words[slice].push_back(offer_setup_task(slice, number));
          arrival[slice].push_back(SLICES * number + slice);
          task_driver.push(words[slice][number]);
        end
      end

      repeat (OFFER_GAP_CYCLES) begin
        settle_clk();
      end
      if (task_driver.queued() != 0) begin
        fail($sformatf("%0d tasks of the first batch still queued after %0d cycles", task_driver.queued(),
                       OFFER_GAP_CYCLES));
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int number = 0; number < 2; number++) begin
          words[slice].push_back(offer_pair_task(slice, number));
          arrival[slice].push_back(OFFER_GAP_CYCLES + 2 * slice + number);
          task_driver.push(words[slice][8 + number]);
        end
      end
      wait_tasks_done();
      check_reference("offer order burst", residue, words, arrival);
    endtask

    // Run: the phase offset from a probe burst, then the offer order burst
    task test_offer_order();
      power_on_reset();
      start_checks();
      start_engine();
      for (int slice = 0; slice < SLICES; slice++) begin
        stage_timing_store(slice);
        fill(slice, 0, SLICE_BEATS, image_address(slice, 0, 14));
      end
      wait_init();

      next_vertex = 0;
      foreach (phase_offsets[offset]) begin
        phase_offsets[offset] = 1'b1;
      end
      reg_write(REG_GALLOP_RATIO, 32'd1);
      timing_burst(0, 0);
      offer_order_burst(3);
      reg_write(REG_GALLOP_RATIO, 32'd0);
      note("offer order checks done");
    endtask
