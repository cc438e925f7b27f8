// ============================================================
// tce_tb_tests_top.svh
// Top tests of list tails, fill idle and refill bound
// ============================================================

    // ----------------------------------------------------------
    // List tails and fill beats held in a slice
    // ----------------------------------------------------------

    // Lanes 0 to 2 take two merges each. Lane 3 takes a merge that ends with the last
    // word of its 21-word list B, and behind it a long merge that begins with list B
    // alone, whose first words of B are prefetched into the slots that the head leaves
    // within the last 16 words of the first list B. The second merges of lanes 0 to 2
    // are 154 IDs long, which ends the cycles with every lane busy while lane 3 runs on
    // those prefetched words, so that a late word of B shows in PERF_IDS.
    function logic [127:0] tail_task(input int slice, input int number);
      if (number == 6) begin
        return range_task(slice, 2048 + 5, 100, 2048 + 10, 80);
      end else if (number == 7) begin
        return range_task(slice, 256 * 7 + 120, 400, 256 * 7 + 3 + slice, 400);
      end
      if (number % 2 == 1) begin
        return range_task(slice, 256 * number + 3 + slice, 154, 256 * number + 120, 154);
      end
      return range_task(slice, 256 * number + 3 + slice, 256, 256 * number + 120, 256);
    endfunction

    // Two tail bursts, each dealt to every slice like a timing burst. PERF_CYCLES and
    // PERF_IDS must equal the reference lanes' figures at one lane phase offset from the
    // residue, the same for both.
    task tail_bursts();
      logic [127:0] words [SLICES][$];
      int           arrival [SLICES][$];
      bit           common [$];
      int           slice_ids [SLICES][$];
      bit           offsets [8];
      bit           matched [8];
      bit           agreed;
      logic [31:0]  ids;
      logic [31:0]  cycles;
      int           expected_cycles;
      int           expected_ids;
      string        figures;

      for (int slice = 0; slice < SLICES; slice++) begin
        for (int number = 0; number < 8; number++) begin
          words[slice].push_back(tail_task(slice, number));
          arrival[slice].push_back(slice + 4 * number);
        end
      end
      foreach (offsets[offset]) begin
        offsets[offset] = 1'b1;
      end

      for (int residue = 1; residue < 8; residue += 5) begin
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

        figures = "";
        for (int phase = 0; phase < 8; phase++) begin
          matched[phase] = 1'b0;
          if (!offsets[(phase + 8 - residue) % 8]) begin
            continue;
          end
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
          figures = {figures, $sformatf(" %0d/%0d at %0d", expected_cycles, expected_ids, phase)};
          matched[phase] = expected_cycles == int'(cycles) && expected_ids == int'(ids);
        end
        $display("NOTE tail burst from residue %0d: PERF_CYCLES %0d PERF_IDS %0d, reference%s", residue, cycles, ids,
                 figures);

        agreed = 1'b0;
        for (int offset = 0; offset < 8; offset++) begin
          offsets[offset] &= matched[(residue + offset) % 8];
          agreed |= offsets[offset];
        end
        if (!agreed) begin
          fail($sformatf("tail burst from residue %0d: PERF_CYCLES %0d and PERF_IDS %0d match the reference lanes at no phase offset that the earlier burst agrees with",
                         residue, cycles, ids));
        end
      end
    endtask

    // R beats every third cycle into slice 0 while the engine holds no task. A beat is
    // held in the slice from the cycle after its fill_valid until its fill_credit four
    // cycles later, so the slice is never idle, and STATUS.IDLE must read 0 in every
    // read that begins and ends well inside the stream.
    task fill_idle_check();
      logic [31:0] status;
      int          beats;
      int          delivered;
      int          checked;

      beats     = 352;
      delivered = axi.beats_delivered;
      axi.pause_after(0);
      fill(0, 160, beats, image_address(0, 160, 16), 1'b0);
      fork
        while (axi.beats_delivered - delivered < beats) begin
          axi.pause_after(1);
          wait_clk(3);
        end
      join_none

      checked = 0;
      while (axi.beats_delivered - delivered < beats - 24) begin
        if (axi.beats_delivered - delivered < 12) begin
          wait_clk(1);
          continue;
        end
        read_status(status);
        if (axi.beats_delivered - delivered < beats - 12) begin
          checked++;
          if (status[3]) begin
            fail($sformatf("STATUS.IDLE 1 after %0d of %0d beats sent every third cycle into slice 0",
                           axi.beats_delivered - delivered, beats));
          end
        end
      end
      wait_fill_done();
      axi.resume();
      note($sformatf("%0d STATUS reads during a fill of a beat every third cycle", checked));
      if (checked < 8) begin
        fail($sformatf("only %0d STATUS reads fell inside the fill stream", checked));
      end
    endtask

    task test_list_tails();
      power_on_reset();
      start_checks();
      start_engine();
      for (int slice = 0; slice < SLICES; slice++) begin
        stage_timing_store(slice);
        fill(slice, 0, 160, image_address(slice, 0, 15));
      end
      wait_init();
      next_vertex = 0;

      tail_bursts();
      fill_idle_check();
      check_counters();
    endtask

    // ----------------------------------------------------------
    // Fill words against probes on one bank
    // ----------------------------------------------------------

    // Cycle of each R handshake while recording
    int  beat_cycles [$];
    bit  recording;

    task record_beats();
      beat_cycles.delete();
      recording = 1'b1;
      fork
        begin
          int edges;
          edges = 0;
          while (recording) begin
            @(posedge vif.clk);
            edges++;
            if (vif.axi_rvalid && vif.axi_rready) begin
              beat_cycles.push_back(edges);
            end
          end
        end
      join_none
    endtask

    // With rvalid always high, beat j + 4 is taken once the credit of beat j is back
    function int credit_span();
      int span;
      span = 0;
      for (int index = 4; index < beat_cycles.size(); index++) begin
        if (beat_cycles[index] - beat_cycles[index - 4] > span) begin
          span = beat_cycles[index] - beat_cycles[index - 4];
        end
      end
      return span;
    endfunction

    // The same 64-beat fill into slice 0, first alone and then while every lane probes
    // bank 0. A probe may delay a fill word by one cycle at most, so the credit of a
    // beat, and the span of four beats on R, may grow by one cycle.
    task test_refill_bound();
      string stepping;
      int    span_free;
      int    span_probed;

      if (!$value$plusargs("stepping=%s", stepping) || stepping != "b") begin
        fail("refill_bound checks the stepping B bound and needs +stepping=b");
        return;
      end
      power_on_reset();
      start_checks();
      start_engine();

      // Long lists of searches 32 to 63, then their short lists
      stage_timing_store(0);
      fill(0, 64, 72, image_address(0, 64, 14));
      fill(0, 400, 32, image_address(0, 400, 14));
      wait_init();
      next_vertex = 0;

      record_beats();
      fill(0, 200, 64, image_address(0, 200, 14));
      recording = 1'b0;
      span_free = credit_span();

      // Every probe of these searches falls on bank 0, and bank 0 owes a word every second beat
      reg_write(REG_GALLOP_RATIO, 32'd1);
      for (int number = 0; number < 48; number++) begin
        task_driver.push(search_task(0, 32 + number % 32));
      end
      wait_clk(100);
      record_beats();
      fill(0, 200, 64, image_address(0, 200, 14));
      recording = 1'b0;
      span_probed = credit_span();
      wait_tasks_done();
      reg_write(REG_GALLOP_RATIO, 32'd0);
      check_counters();

      $display("NOTE four beats on R span %0d cycles alone and %0d under probes", span_free, span_probed);
      if (span_probed > span_free + 1) begin
        fail($sformatf("four fill beats spanned %0d cycles under probes on their bank, above %0d alone plus 1",
                       span_probed, span_free));
      end
    endtask
