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
    // Fill words against probes on each bank
    // ----------------------------------------------------------

    localparam int REFILL_SHORT    = 256;
    localparam int REFILL_SEARCHES = 4;
    localparam int REFILL_FIRST    = 200;
    localparam int REFILL_BEATS    = 32;
    localparam int REFILL_PERIOD   = 18;

    // Cycle of each R handshake while recording
    int  beat_cycles [$];
    bit  recording;

    // Bank probed by each slice's searches while probing
    int  probe_bank [SLICES];
    bit  probing;

    // Middle word of search q on a bank. The long list is this word and its two
    // neighbours, and the short IDs lie within it, so every probe reads this bank.
    function int refill_word(input int bank, input int q);
      return 8 * (q + 1) + bank;
    endfunction

    // Eleven of the sixteen IDs from the first ID of each middle word, as in the timing store
    function void stage_refill_searches(input int slice);
      logic [31:0] first;
      int          list;
      int          index;

      for (int bank = 0; bank < 8; bank++) begin
        for (int q = 0; q < REFILL_SEARCHES; q++) begin
          list  = REFILL_SHORT + 11 * (REFILL_SEARCHES * bank + q);
          first = 32'd3 + 32'(20 * refill_word(bank, q));
          index = 0;
          for (int step = 0; step < 16; step++) begin
            if ((step * 7 + bank + q) % 16 < 11) begin
              stage[slice][list + index] = first + 32'(step);
              index++;
            end
          end
        end
      end
    endfunction

    function logic [127:0] refill_search(input int slice, input int bank, input int q);
      return range_task(slice, REFILL_SHORT + 11 * (REFILL_SEARCHES * bank + q), 11,
                        4 * (refill_word(bank, q) - 1), 12);
    endfunction

    // One search a slice every REFILL_PERIOD cycles while probing. With four lanes on
    // one bank a slice finishes a search about every 23 cycles, so the period keeps
    // every lane busy, and the backlog of a round drains in about 300 cycles.
    task start_probes();
      probing = 1'b1;
      fork
        begin
          int number;
          number = 0;
          while (probing) begin
            for (int slice = 0; slice < SLICES; slice++) begin
              task_driver.push(refill_search(slice, probe_bank[slice], number % REFILL_SEARCHES));
            end
            number++;
            wait_clk(REFILL_PERIOD);
          end
        end
      join_none
    endtask

    // One monitor for the whole run, which keeps the R handshakes while recording
    task watch_beats();
      recording = 1'b0;
      fork
        begin
          int edges;
          edges = 0;
          forever begin
            @(posedge vif.clk);
            edges++;
            if (recording && vif.axi_rvalid && vif.axi_rready) begin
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

    // The same beats go into every slice from one image address, so that only
    // FILL_DEST and FILL_CTRL are written for each fill
    task measure_fill(input int slice, output int span);
      int delivered;

      delivered = axi.beats_delivered;
      beat_cycles.delete();
      recording = 1'b1;
      fill(slice, REFILL_FIRST, REFILL_BEATS, image_address(0, REFILL_FIRST, 14), 1'b0);
      while (axi.beats_delivered - delivered < REFILL_BEATS) begin
        wait_clk(1);
      end
      wait_fill_done();
      recording = 1'b0;
      span = credit_span();
    endtask

    // A 32-beat fill into each slice, first alone and then while the four lanes of
    // that slice search lists whose probes all fall on one bank. Each of the eight
    // rounds gives every slice another bank, so every bank of every slice is probed
    // in one fill. A probe may delay a fill word by one cycle at most, so the credit
    // of a beat, and the span of four beats on R, may grow by one cycle. A span that
    // does not grow shows that the probes met no fill word, and the bank went untested.
    task test_refill_bound();
      string stepping;
      int    span_free [SLICES];
      int    span_probed [SLICES][8];
      string spans;

      if (!$value$plusargs("stepping=%s", stepping) || stepping != "b") begin
        fail("refill_bound checks the stepping B bound and needs +stepping=b");
        return;
      end
      power_on_reset();
      start_checks();
      start_engine();
      watch_beats();

      // Search lists in beats 0 to 37
      for (int slice = 0; slice < SLICES; slice++) begin
        stage_timing_store(slice);
        stage_refill_searches(slice);
        fill(slice, 0, 38, image_address(0, 0, 14));
      end
      wait_init();
      next_vertex = 0;

      for (int slice = 0; slice < SLICES; slice++) begin
        measure_fill(slice, span_free[slice]);
      end

      reg_write(REG_GALLOP_RATIO, 32'd1);
      for (int round = 0; round < 8; round++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          probe_bank[slice] = (round + slice) % 8;
        end
        start_probes();
        for (int slice = 0; slice < SLICES; slice++) begin
          measure_fill(slice, span_probed[slice][probe_bank[slice]]);
        end
        probing = 1'b0;
        wait_tasks_done();
      end
      reg_write(REG_GALLOP_RATIO, 32'd0);
      check_counters();

      for (int slice = 0; slice < SLICES; slice++) begin
        spans = "";
        for (int bank = 0; bank < 8; bank++) begin
          spans = {spans, $sformatf(" %0d", span_probed[slice][bank])};
        end
        $display("NOTE slice %0d: four beats on R span %0d cycles alone and%s under probes on banks 0 to 7",
                 slice, span_free[slice], spans);
        for (int bank = 0; bank < 8; bank++) begin
          if (span_probed[slice][bank] > span_free[slice] + 1) begin
            fail($sformatf("slice %0d: four fill beats spanned %0d cycles under probes on bank %0d, above %0d alone plus 1",
                           slice, span_probed[slice][bank], bank, span_free[slice]));
          end else if (span_probed[slice][bank] <= span_free[slice]) begin
            fail($sformatf("slice %0d: no fill word waited for a probe on bank %0d, so the bound went untested",
                           slice, bank));
          end
        end
      end
    endtask
