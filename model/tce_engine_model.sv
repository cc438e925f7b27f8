// ============================================================
// tce_engine_model.sv
// Transaction model of the engine for the top testbench
// ============================================================

package tce_engine_model_pkg;

  import tce_engine_pkg::*;

  class tce_engine_model;

    // ----------------------------------------------------------
    // State
    // ----------------------------------------------------------

    // List store
    logic [31:0] list_id    [SLICES][SLICE_IDS];
    bit          list_known [SLICES][SLICE_IDS];

    // Count store, by window index
    logic [31:0] count_value [WINDOW_SIZE];
    ecc_state_t  count_state [WINDOW_SIZE];

    // Registers
    int          lanes;
    bit          enable;
    logic [3:0]  gallop_ratio;
    logic [31:0] window_base;
    logic [31:0] fill_addr_lo;
    logic [31:0] fill_addr_hi;
    logic [31:0] fill_dest;
    logic [31:0] fill_beats;
    bit          fill_busy;
    bit          fill_error;
    bit          fill_reject;
    logic [8:0]  fill_error_beat;
    bit          fill_error_beat_defined;
    logic [31:0] fill_errors;
    logic [31:0] reject_reserved;
    logic [31:0] reject_range;
    logic [31:0] reject_slice;
    logic [31:0] reject_window;
    logic [31:0] drop_endpoint;
    logic [31:0] ecc_inject_lo;
    logic [6:0]  ecc_inject_hi;
    bit          ecc_arm;
    logic [31:0] ecc_corrected;
    logic [31:0] perf_tasks;

    // Double errors read by a drain may or may not count, so both
    // readings are kept until the first read of the counter tells them apart.
    logic [31:0] ecc_uncorrected   [2];
    logic [31:0] ecc_poison_vertex [2];
    int          drain_reading;

    // Fill in progress
    logic [39:0] fill_address;
    int          fill_slice;
    int          fill_first;
    int          fill_total;

    // Drain words still to come
    logic [63:0] drain_expected [$];
    bit          drain_unknown  [$];

    // Statistics
    int          tasks_accepted;
    int          tasks_rejected;
    int          tasks_galloping;
    longint      matches_total;
    longint      ids_offered;

    // Last result, for the caller's records
    int          last_matches;
    string       last_problem;

    // ----------------------------------------------------------
    // Resets
    // ----------------------------------------------------------

    function new();
      lanes         = 0;
      drain_reading = -1;
      power_on();
    endfunction

    function void clear_registers();
      enable                  = 1'b0;
      gallop_ratio            = '0;
      window_base             = '0;
      fill_addr_lo            = '0;
      fill_addr_hi            = '0;
      fill_dest               = '0;
      fill_beats              = '0;
      fill_busy               = 1'b0;
      fill_error              = 1'b0;
      fill_reject             = 1'b0;
      fill_error_beat         = '0;
      fill_error_beat_defined = 1'b1;
      fill_errors             = '0;
      reject_reserved         = '0;
      reject_range            = '0;
      reject_slice            = '0;
      reject_window           = '0;
      drop_endpoint           = '0;
      ecc_inject_lo           = '0;
      ecc_inject_hi           = '0;
      ecc_arm                 = 1'b0;
      ecc_corrected           = '0;
      ecc_uncorrected[0]      = '0;
      ecc_uncorrected[1]      = '0;
      ecc_poison_vertex[0]    = '0;
      ecc_poison_vertex[1]    = '0;
      perf_tasks              = '0;
    endfunction

    // The list banks keep their contents through a core reset, except the
    // region of a fill that the reset cut short.
    function void core_reset();
      if (fill_busy) begin
        fill_abandon();
      end
      clear_registers();
      for (int index = 0; index < WINDOW_SIZE; index++) begin
        count_value[index] = '0;
        count_state[index] = ECC_CLEAN;
      end
      drain_expected.delete();
      drain_unknown.delete();
      fill_total = 0;
    endfunction

    function void power_on();
      fill_busy = 1'b0;
      core_reset();
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int offset = 0; offset < SLICE_IDS; offset++) begin
          list_known[slice][offset] = 1'b0;
        end
      end
      tasks_accepted  = 0;
      tasks_rejected  = 0;
      tasks_galloping = 0;
      matches_total   = 0;
      ids_offered     = 0;
    endfunction

    // ----------------------------------------------------------
    // Lists
    // ----------------------------------------------------------

    function bit gallops(input int length_a, input int length_b);
      int shorter;
      int longer;
      if (gallop_ratio == 0) begin
        return 1'b0;
      end
      shorter = (length_a <= length_b) ? length_a : length_b;
      longer  = (length_a <= length_b) ? length_b : length_a;
      return longer > int'(gallop_ratio) * shorter;
    endfunction

    // Matches of two lists; -1 with last_problem set when a list is not loaded or not sorted
    function int common_ids(input logic [31:0] desc_a, input logic [31:0] desc_b);
      int slice;
      int start_a;
      int start_b;
      int end_a;
      int end_b;
      int position_a;
      int position_b;
      int match_count;

      slice        = desc_slice(desc_a);
      start_a      = desc_start(desc_a);
      start_b      = desc_start(desc_b);
      end_a        = start_a + desc_length(desc_a);
      end_b        = start_b + desc_length(desc_b);
      last_problem = "";

      // Loaded and strictly increasing
      for (int offset = start_a; offset < end_a; offset++) begin
        if (!list_known[slice][offset]) begin
          last_problem = $sformatf("list A of slice %0d not loaded at offset %0d", slice, offset);
          return -1;
        end
        if (offset > start_a && list_id[slice][offset] <= list_id[slice][offset - 1]) begin
          last_problem = $sformatf("list A of slice %0d not sorted at offset %0d", slice, offset);
          return -1;
        end
      end
      for (int offset = start_b; offset < end_b; offset++) begin
        if (!list_known[slice][offset]) begin
          last_problem = $sformatf("list B of slice %0d not loaded at offset %0d", slice, offset);
          return -1;
        end
        if (offset > start_b && list_id[slice][offset] <= list_id[slice][offset - 1]) begin
          last_problem = $sformatf("list B of slice %0d not sorted at offset %0d", slice, offset);
          return -1;
        end
      end

      // Merge of two sorted lists
      match_count    = 0;
      position_a = start_a;
      position_b = start_b;
      while (position_a < end_a && position_b < end_b) begin
        if (list_id[slice][position_a] == list_id[slice][position_b]) begin
          match_count++;
          position_a++;
          position_b++;
        end else if (list_id[slice][position_a] < list_id[slice][position_b]) begin
          position_a++;
        end else begin
          position_b++;
        end
      end
      return match_count;
    endfunction

    // Probe reads of a galloping task, searched at word granularity
    function int probe_steps(input logic [31:0] desc_a, input logic [31:0] desc_b);
      logic [31:0] short_desc;
      logic [31:0] long_desc;
      logic [31:0] x;
      int          slice;
      int          short_start;
      int          short_end;
      int          long_start;
      int          long_end;
      int          last_word;
      int          low;
      int          high;
      int          mid;
      int          first_id;
      int          last_id;
      int          probes;

      short_desc  = (desc_length(desc_a) <= desc_length(desc_b)) ? desc_a : desc_b;
      long_desc   = (desc_length(desc_a) <= desc_length(desc_b)) ? desc_b : desc_a;
      slice       = desc_slice(desc_a);
      short_start = desc_start(short_desc);
      short_end   = short_start + desc_length(short_desc);
      long_start  = desc_start(long_desc);
      long_end    = long_start + desc_length(long_desc);
      last_word   = (long_end - 1) / 4;
      low         = long_start / 4;
      probes      = 0;

      for (int offset = short_start; offset < short_end && low <= last_word; offset++) begin
        x    = list_id[slice][offset];
        high = last_word;
        do begin
          mid      = (low + high) / 2;
          first_id = (4 * mid > long_start) ? 4 * mid : long_start;
          last_id  = (4 * mid + 3 < long_end - 1) ? 4 * mid + 3 : long_end - 1;
          probes++;
          if (x < list_id[slice][first_id]) begin
            high = mid - 1;
          end else if (x > list_id[slice][last_id]) begin
            low = mid + 1;
          end else begin
            low = mid;
            break;
          end
        end while (low <= high);
      end
      return probes;
    endfunction

    // ----------------------------------------------------------
    // Tasks
    // ----------------------------------------------------------

    function verdict_t classify(input logic [127:0] word);
      logic [31:0] src;
      logic [31:0] dst;
      logic [31:0] desc_a;
      logic [31:0] desc_b;

      src    = word[31:0];
      dst    = word[63:32];
      desc_a = word[95:64];
      desc_b = word[127:96];

      if (desc_a[31:28] != 0 || desc_b[31:28] != 0) begin
        return VERDICT_RESERVED;
      end
      if (desc_start(desc_a) + desc_length(desc_a) > SLICE_IDS ||
          desc_start(desc_b) + desc_length(desc_b) > SLICE_IDS) begin
        return VERDICT_RANGE;
      end
      if (desc_slice(desc_a) != desc_slice(desc_b)) begin
        return VERDICT_SLICE;
      end
      if (!in_window(src, window_base) && !in_window(dst, window_base)) begin
        return VERDICT_WINDOW;
      end
      return VERDICT_ACCEPTED;
    endfunction

    // A task taken by the queue; returns its verdict and sets last_matches
    function verdict_t push_task(input logic [127:0] word);
      verdict_t verdict;
      int       match_count;

      verdict      = classify(word);
      last_matches = 0;
      last_problem = "";

      case (verdict)
        VERDICT_RESERVED: reject_reserved = saturating_increment(reject_reserved);
        VERDICT_RANGE:    reject_range    = saturating_increment(reject_range);
        VERDICT_SLICE:    reject_slice    = saturating_increment(reject_slice);
        VERDICT_WINDOW:   reject_window   = saturating_increment(reject_window);
        default: ;
      endcase
      if (verdict != VERDICT_ACCEPTED) begin
        tasks_rejected++;
        return verdict;
      end

      // Result from the loaded lists
      match_count = common_ids(word[95:64], word[127:96]);
      if (match_count < 0) begin
        match_count = 0;
      end
      last_matches = match_count;
      tasks_accepted++;
      matches_total += match_count;
      ids_offered   += desc_length(word[95:64]) + desc_length(word[127:96]);
      if (gallops(desc_length(word[95:64]), desc_length(word[127:96]))) begin
        tasks_galloping++;
      end
      perf_tasks = perf_tasks + 1;

      // Source first, then destination
      apply_endpoint(word[31:0], match_count);
      apply_endpoint(word[63:32], match_count);
      return verdict;
    endfunction

    function void apply_endpoint(input logic [31:0] vertex, input int match_count);
      logic [31:0] index;
      if (!in_window(vertex, window_base)) begin
        drop_endpoint = saturating_increment(drop_endpoint);
        return;
      end
      index = vertex - window_base;
      update(int'(index), match_count);
    endfunction

    // ----------------------------------------------------------
    // Count store
    // ----------------------------------------------------------

    // Read-modify-write of one count, with the armed injection on its write
    function void update(input int index, input int match_count);
      ecc_state_t state;
      int         flipped;

      state = count_state[index];
      case (state)
        ECC_CLEAN: begin
          count_value[index] = count_value[index] + match_count;
        end
        ECC_SINGLE: begin
          ecc_corrected      = saturating_increment(ecc_corrected);
          count_value[index] = count_value[index] + match_count;
          state              = ECC_CLEAN;
        end
        ECC_DOUBLE, ECC_POISON: begin
          for (int reading = 0; reading < 2; reading++) begin
            ecc_uncorrected[reading]   = saturating_increment(ecc_uncorrected[reading]);
            ecc_poison_vertex[reading] = window_base + index;
          end
          state = ECC_POISON;
        end
        default: ;
      endcase

      if (ecc_arm) begin
        flipped = bit_count({ecc_inject_hi, ecc_inject_lo});
        ecc_arm = 1'b0;
        if (state == ECC_CLEAN) begin
          if (flipped == 1) begin
            state = ECC_SINGLE;
          end else if (flipped == 2) begin
            state = ECC_DOUBLE;
          end else if (flipped != 0) begin
            state = ECC_UNKNOWN;
          end
        end else if (flipped != 0) begin
          state = ECC_UNKNOWN;
        end
      end
      count_state[index] = state;
    endfunction

    // The window as a drain sends it, after which every count is zero
    function void start_drain();
      logic [31:0] count;
      for (int index = 0; index < WINDOW_SIZE; index++) begin
        count = count_value[index];
        case (count_state[index])
          ECC_SINGLE: begin
            ecc_corrected = saturating_increment(ecc_corrected);
          end
          ECC_DOUBLE, ECC_POISON: begin
            count                = 32'hFFFF_FFFF;
            ecc_uncorrected[1]   = saturating_increment(ecc_uncorrected[1]);
            ecc_poison_vertex[1] = window_base + index;
          end
          default: ;
        endcase
        drain_expected.push_back({count, window_base + index});
        drain_unknown.push_back(count_state[index] == ECC_UNKNOWN);
        count_value[index] = '0;
        count_state[index] = ECC_CLEAN;
      end
    endfunction

    function logic [31:0] expected_count(input logic [31:0] vertex);
      logic [31:0] index;
      index = vertex - window_base;
      return count_value[index[12:0]];
    endfunction

    // ----------------------------------------------------------
    // Fill
    // ----------------------------------------------------------

    function logic [39:0] fill_start_address();
      return {fill_addr_hi[7:0], fill_addr_lo[31:6], 6'b0};
    endfunction

    function void fill_beat(input int number, input logic [511:0] data, input logic [1:0] response);
      int beat;
      beat = fill_first + number;
      for (int position = 0; position < BEAT_IDS; position++) begin
        list_id[fill_slice][beat * BEAT_IDS + position]    = data[position * 32 +: 32];
        list_known[fill_slice][beat * BEAT_IDS + position] = 1'b1;
      end
      if (response != 2'b00) begin
        fill_errors = saturating_increment(fill_errors);
        if (!fill_error) begin
          fill_error              = 1'b1;
          fill_error_beat         = beat[8:0];
          fill_error_beat_defined = 1'b1;
        end
      end
    endfunction

    // A fill cut by a core reset leaves its region unknown
    function void fill_abandon();
      for (int number = 0; number < fill_total; number++) begin
        for (int position = 0; position < BEAT_IDS; position++) begin
          list_known[fill_slice][(fill_first + number) * BEAT_IDS + position] = 1'b0;
        end
      end
    endfunction

    // ----------------------------------------------------------
    // Registers
    // ----------------------------------------------------------

    function bit is_listed(input logic [11:0] address);
      case (address)
        REG_ID, REG_CTRL, REG_STATUS, REG_GALLOP_RATIO, REG_WINDOW_BASE,
        REG_FILL_ADDR_LO, REG_FILL_ADDR_HI, REG_FILL_DEST, REG_FILL_BEATS,
        REG_FILL_CTRL, REG_FILL_ERRORS, REG_FILL_ERROR_BEAT,
        REG_REJECT_RESERVED, REG_REJECT_RANGE, REG_REJECT_SLICE,
        REG_REJECT_WINDOW, REG_DROP_ENDPOINT,
        REG_ECC_INJECT_LO, REG_ECC_INJECT_HI, REG_ECC_CORRECTED,
        REG_ECC_UNCORRECTED, REG_ECC_POISON_VERTEX,
        REG_PERF_TASKS, REG_PERF_IDS, REG_PERF_CYCLES: return 1'b1;
        default: return 1'b0;
      endcase
    endfunction

    // Effect of a completed write; returns ACTION_* bits
    function int write_register(input logic [11:0] address, input logic [31:0] data);
      int actions;
      actions = 0;
      case (address)
        REG_CTRL: begin
          enable = data[0];
          if (data[2]) begin
            perf_tasks  = '0;
            ids_offered = 0;
          end
          if (data[1]) begin
            start_drain();
            actions |= ACTION_DRAIN;
          end
        end
        REG_GALLOP_RATIO: gallop_ratio = data[3:0];
        REG_WINDOW_BASE:  window_base  = data;
        REG_FILL_ADDR_LO: fill_addr_lo = data & MASK_FILL_ADDR_LO;
        REG_FILL_ADDR_HI: fill_addr_hi = data & MASK_FILL_ADDR_HI;
        REG_FILL_DEST:    fill_dest    = data & MASK_FILL_DEST;
        REG_FILL_BEATS:   fill_beats   = data & MASK_FILL_BEATS;
        REG_FILL_CTRL: begin
          if (data[2]) begin
            fill_error              = 1'b0;
            fill_error_beat_defined = 1'b0;
          end
          if (data[3]) begin
            fill_reject = 1'b0;
          end
          if (data[0]) begin
            if (fill_beats == 0 || int'(fill_dest[8:0]) + int'(fill_beats) > SLICE_BEATS || fill_busy) begin
              fill_reject = 1'b1;
              actions    |= ACTION_FILL_REJECT;
            end else begin
              fill_busy    = 1'b1;
              fill_address = fill_start_address();
              fill_slice   = int'(fill_dest[17:16]);
              fill_first   = int'(fill_dest[8:0]);
              fill_total   = int'(fill_beats);
              actions     |= ACTION_FILL;
            end
          end
        end
        REG_FILL_ERRORS:     fill_errors     = '0;
        REG_REJECT_RESERVED: reject_reserved = '0;
        REG_REJECT_RANGE:    reject_range    = '0;
        REG_REJECT_SLICE:    reject_slice    = '0;
        REG_REJECT_WINDOW:   reject_window   = '0;
        REG_DROP_ENDPOINT:   drop_endpoint   = '0;
        REG_ECC_INJECT_LO:   ecc_inject_lo   = data;
        REG_ECC_INJECT_HI: begin
          ecc_inject_hi = data[6:0];
          ecc_arm       = data[31];
        end
        REG_ECC_CORRECTED: ecc_corrected = '0;
        REG_ECC_UNCORRECTED: begin
          ecc_uncorrected[0] = '0;
          ecc_uncorrected[1] = '0;
        end
        default: ;
      endcase
      return actions;
    endfunction

    // Expected value and the bits that can be compared; STATUS, BUSY and
    // the cycle counters depend on timing and are checked by the tests.
    function void expected_read(input logic [11:0] address, output logic [31:0] value,
                                output logic [31:0] mask);
      value = '0;
      mask  = '1;
      case (address)
        REG_ID: begin
          value = {16'(ID_MAGIC), 8'd4, 8'(lanes)};
          if (lanes == 0) begin
            mask = 32'hFFFF_FF00;
          end
        end
        REG_CTRL:            value = {31'b0, enable};
        REG_STATUS:          mask  = '0;
        REG_GALLOP_RATIO:    value = {28'b0, gallop_ratio};
        REG_WINDOW_BASE:     value = window_base;
        REG_FILL_ADDR_LO:    value = fill_addr_lo;
        REG_FILL_ADDR_HI:    value = fill_addr_hi;
        REG_FILL_DEST:       value = fill_dest;
        REG_FILL_BEATS:      value = fill_beats;
        REG_FILL_CTRL: begin
          value = {28'b0, fill_reject, fill_error, fill_busy, 1'b0};
          mask  = ~FILL_CTRL_BUSY;
        end
        REG_FILL_ERRORS:     value = fill_errors;
        REG_FILL_ERROR_BEAT: begin
          value = {23'b0, fill_error_beat};
          if (!fill_error_beat_defined) begin
            mask = '0;
          end
        end
        REG_REJECT_RESERVED: value = reject_reserved;
        REG_REJECT_RANGE:    value = reject_range;
        REG_REJECT_SLICE:    value = reject_slice;
        REG_REJECT_WINDOW:   value = reject_window;
        REG_DROP_ENDPOINT:   value = drop_endpoint;
        REG_ECC_INJECT_LO:   value = ecc_inject_lo;
        REG_ECC_INJECT_HI:   value = {ecc_arm, 24'b0, ecc_inject_hi};
        REG_ECC_CORRECTED:   value = ecc_corrected;
        REG_PERF_TASKS:      value = perf_tasks;
        REG_PERF_IDS:        mask  = '0;
        REG_PERF_CYCLES:     mask  = '0;
        default:             value = '0;
      endcase
    endfunction

    // Empty when the read match_count, else the complaint
    function string check_read(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] value;
      logic [31:0] mask;
      logic [31:0] reading_value [2];

      if (address == REG_ECC_UNCORRECTED || address == REG_ECC_POISON_VERTEX) begin
        for (int reading = 0; reading < 2; reading++) begin
          reading_value[reading] = (address == REG_ECC_UNCORRECTED) ? ecc_uncorrected[reading]
                                                                    : ecc_poison_vertex[reading];
        end
        if (drain_reading >= 0) begin
          if (data != reading_value[drain_reading]) begin
            return $sformatf("register 0x%03h read 0x%08h, expected 0x%08h", address, data,
                             reading_value[drain_reading]);
          end
          return "";
        end
        if (reading_value[0] == reading_value[1]) begin
          if (data != reading_value[0]) begin
            return $sformatf("register 0x%03h read 0x%08h, expected 0x%08h", address, data,
                             reading_value[0]);
          end
          return "";
        end
        for (int reading = 0; reading < 2; reading++) begin
          if (data == reading_value[reading]) begin
            drain_reading = reading;
            $display("NOTE double errors read by a drain are %s in ECC_UNCORRECTED and ECC_POISON_VERTEX",
                     (reading == 1) ? "counted" : "not counted");
            return "";
          end
        end
        return $sformatf("register 0x%03h read 0x%08h, expected 0x%08h or 0x%08h", address, data,
                         reading_value[0], reading_value[1]);
      end

      expected_read(address, value, mask);
      if (((data ^ value) & mask) != 0) begin
        return $sformatf("register 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", address,
                         data, value, mask);
      end
      return "";
    endfunction

  endclass

endpackage
