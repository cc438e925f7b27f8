// ============================================================
// tce_lane_model.sv
// Cycle-exact behavioural model of one lane
// ============================================================

module tce_lane_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   gallop_ratio,
  input  logic         task_valid,
  output logic         task_ready,
  input  logic [127:0] task_data,
  output logic [7:0]   offer_valid,
  output logic [63:0]  offer_row,
  output logic         probe_valid,
  output logic [2:0]   probe_bank,
  output logic [7:0]   probe_row,
  input  logic [7:0]   grant,
  input  logic [127:0] ret_data,
  output logic         result_valid,
  output logic [77:0]  result_data,
  input  logic         result_ready,
  output logic         busy,
  output logic [3:0]   consumed
);

  localparam int BANKS = 8;
  localparam int SLOTS = 16;

  // ------------------------------------------------------------
  // Types
  // ------------------------------------------------------------

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_PENDING,
    SLOT_FULL,
    SLOT_STALE
  } slot_state_t;

  typedef enum logic [1:0] {
    OWNER_CURRENT,
    OWNER_NEXT,
    OWNER_ENDED
  } owner_t;

  typedef enum logic [1:0] {
    GALLOP_LOAD,
    GALLOP_ISSUE,
    GALLOP_WAIT,
    GALLOP_COMPARE
  } gallop_state_t;

  typedef struct packed {
    logic             valid;
    logic [31:0]      src;
    logic [31:0]      dst;
    logic             gallop;
    logic             short_list;
    logic [1:0][12:0] start;
    logic [1:0][12:0] length;
  } lane_task_t;

  // ------------------------------------------------------------
  // Task helpers
  // ------------------------------------------------------------

  function automatic lane_task_t decode_task(logic [127:0] data, logic [3:0] ratio);
    lane_task_t  decoded;
    logic [12:0] short_length;
    logic [12:0] long_length;
    logic [16:0] ratio_length;

    decoded.valid     = 1'b1;
    decoded.src       = data[31:0];
    decoded.dst       = data[63:32];
    decoded.start[0]  = data[76:64];
    decoded.length[0] = data[89:77];
    decoded.start[1]  = data[108:96];
    decoded.length[1] = data[121:109];

    decoded.short_list = decoded.length[1] < decoded.length[0];
    short_length       = decoded.short_list ? decoded.length[1] : decoded.length[0];
    long_length        = decoded.short_list ? decoded.length[0] : decoded.length[1];
    ratio_length       = 17'(ratio) * 17'(short_length);
    decoded.gallop     = ratio != 4'd0 && 17'(long_length) > ratio_length;
    return decoded;
  endfunction

  function automatic logic [11:0] first_word(lane_task_t lane_task, int list);
    return {1'b0, lane_task.start[list][12:2]};
  endfunction

  function automatic logic [11:0] last_word(lane_task_t lane_task, int list);
    logic [13:0] end_offset;
    end_offset = {1'b0, lane_task.start[list]} + {1'b0, lane_task.length[list]} - 14'd1;
    return {1'b0, end_offset[12:2]};
  endfunction

  function automatic logic list_streams(lane_task_t lane_task, int list);
    return !lane_task.gallop || lane_task.short_list == list[0];
  endfunction

  // A list of length 0 has no word in range, so it is never offered.
  function automatic logic word_in_range(lane_task_t lane_task, int list, logic [11:0] word);
    return lane_task.valid && list_streams(lane_task, list) && lane_task.length[list] != 13'd0 &&
           word <= last_word(lane_task, list);
  endfunction

  function automatic logic [3:0] word_mask(lane_task_t lane_task, int list, logic [11:0] word);
    logic [13:0] start_offset;
    logic [13:0] end_offset;
    logic [13:0] offset;
    logic [3:0]  mask;

    start_offset = {1'b0, lane_task.start[list]};
    end_offset   = start_offset + {1'b0, lane_task.length[list]};
    for (int position = 0; position < 4; position++) begin
      offset         = {word, 2'(position)};
      mask[position] = offset >= start_offset && offset < end_offset;
    end
    return mask;
  endfunction

  // ------------------------------------------------------------
  // Window helpers
  // ------------------------------------------------------------

  function automatic logic [1:0] first_valid(logic [3:0] mask);
    first_valid = 2'd0;
    for (int position = 3; position >= 0; position--) begin
      if (mask[position]) first_valid = 2'(position);
    end
  endfunction

  function automatic logic [1:0] last_valid(logic [3:0] mask);
    last_valid = 2'd0;
    for (int position = 0; position < 4; position++) begin
      if (mask[position]) last_valid = 2'(position);
    end
  endfunction

  function automatic logic [3:0] mask_above(logic [3:0] mask, logic [1:0] position);
    logic [3:0] above;
    for (int index = 0; index < 4; index++) begin
      above[index] = mask[index] && index > int'(position);
    end
    return above;
  endfunction

  function automatic logic [3:0] count_ones(logic [3:0] mask);
    return 4'(mask[0]) + 4'(mask[1]) + 4'(mask[2]) + 4'(mask[3]);
  endfunction

  function automatic logic [31:0] word_id(logic [127:0] word, logic [1:0] position);
    return word[32 * position +: 32];
  endfunction

  // ------------------------------------------------------------
  // State
  // ------------------------------------------------------------

  lane_task_t                   current_task;
  lane_task_t                   next_task;
  logic [13:0]                  match_count;

  logic [1:0][11:0]             head;
  logic [1:0][127:0]            window_word;
  logic [1:0][3:0]              window_mask;
  logic [1:0]                   window_last;

  slot_state_t [1:0][SLOTS-1:0] slot_state;
  logic [1:0][SLOTS-1:0]        slot_next;
  logic [1:0][SLOTS-1:0][127:0] slot_word;

  logic [BANKS-1:0]             offer_full;
  logic [BANKS-1:0][7:0]        offer_word_row;
  logic [BANKS-1:0]             offer_list;
  owner_t [BANKS-1:0]           offer_owner;

  logic                         probe_full;
  logic [2:0]                   probe_word_bank;
  logic [7:0]                   probe_word_row;

  logic [2:0]                   return_valid;
  logic [2:0]                   return_probe;
  logic [2:0]                   return_list;
  logic [2:0][3:0]              return_slot;

  gallop_state_t                gallop_state;
  logic [1:0]                   position;
  // The bounds are signed because hi can fall to -1 and lo can pass word 2047.
  logic signed [13:0]           search_low;
  logic signed [13:0]           search_high;
  logic [11:0]                  probe_mid;
  logic [127:0]                 probe_word;

  logic                         result_full;
  logic [77:0]                  result_word;

  // ------------------------------------------------------------
  // Next state
  // ------------------------------------------------------------

  lane_task_t                   current_task_d;
  lane_task_t                   next_task_d;
  logic [13:0]                  match_count_d;
  logic [1:0][11:0]             head_d;
  logic [1:0][127:0]            window_word_d;
  logic [1:0][3:0]              window_mask_d;
  logic [1:0]                   window_last_d;
  slot_state_t [1:0][SLOTS-1:0] slot_state_d;
  logic [1:0][SLOTS-1:0]        slot_next_d;
  logic [1:0][SLOTS-1:0][127:0] slot_word_d;
  logic [BANKS-1:0]             offer_full_d;
  logic [BANKS-1:0][7:0]        offer_word_row_d;
  logic [BANKS-1:0]             offer_list_d;
  owner_t [BANKS-1:0]           offer_owner_d;
  logic                         probe_full_d;
  logic [2:0]                   probe_word_bank_d;
  logic [7:0]                   probe_word_row_d;
  logic                         return_enter;
  logic                         return_enter_probe;
  logic                         return_enter_list;
  logic [3:0]                   return_enter_slot;
  gallop_state_t                gallop_state_d;
  logic [1:0]                   position_d;
  logic signed [13:0]           search_low_d;
  logic signed [13:0]           search_high_d;
  logic [11:0]                  probe_mid_d;
  logic [127:0]                 probe_word_d;
  logic                         result_full_d;
  logic [77:0]                  result_word_d;

  // Decision signals
  logic [1:0][SLOTS-1:0]        in_range_current;
  logic [1:0][SLOTS-1:0]        in_range_next;
  logic [1:0][SLOTS-1:0]        wanted;
  logic [1:0][SLOTS-1:0][3:0]   distance;
  logic [1:0][SLOTS-1:0][11:0]  slot_address;
  logic                         probe_grant;
  logic                         stream_grant;
  logic [2:0]                   grant_bank;
  logic [3:0]                   grant_slot;
  logic [1:0]                   window_valid;
  logic [1:0]                   head_full;
  logic [1:0]                   load_window;
  logic [1:0]                   clear_window;
  logic [1:0]                   advance;
  logic                         task_end;
  logic                         switch_task;
  logic                         probe_issue;
  logic [11:0]                  probe_index;
  logic [3:0]                   consumed_ids;

  always_comb begin
    logic [11:0]        word_current;
    logic [11:0]        word_next;
    logic [11:0]        next_first;
    logic [3:0]         offset_current;
    logic [3:0]         offset_next;
    logic [3:0]         slot;
    logic [5:0]         key;
    logic [5:0]         best_key;
    logic               best_found;
    logic               best_list;
    logic [3:0]         best_slot;
    logic               empty_list;
    logic [31:0]        last_a;
    logic [31:0]        last_b;
    logic               ready;
    logic               ending;
    logic [4:0]         pair_matches;
    int                 short_list;
    int                 long_list;
    logic [31:0]        short_id;
    logic [3:0]         probe_mask;
    logic [31:0]        probe_first;
    logic [31:0]        probe_last;
    logic               probe_hit;
    logic               resolved;
    logic               found;
    logic signed [13:0] low_next;
    logic signed [13:0] high_next;
    logic [3:0]         further;
    logic [3:0]         load_mask;

    // Hold
    current_task_d     = current_task;
    next_task_d        = next_task;
    match_count_d      = match_count;
    head_d             = head;
    window_word_d      = window_word;
    window_mask_d      = window_mask;
    window_last_d      = window_last;
    slot_state_d       = slot_state;
    slot_next_d        = slot_next;
    slot_word_d        = slot_word;
    probe_full_d       = probe_full;
    probe_word_bank_d  = probe_word_bank;
    probe_word_row_d   = probe_word_row;
    gallop_state_d     = gallop_state;
    position_d         = position;
    search_low_d       = search_low;
    search_high_d      = search_high;
    probe_mid_d        = probe_mid;
    probe_word_d       = probe_word;
    result_full_d      = result_full;
    result_word_d      = result_word;
    return_enter       = 1'b0;
    return_enter_probe = 1'b0;
    return_enter_list  = 1'b0;
    return_enter_slot  = 4'd0;
    load_window        = 2'b00;
    clear_window       = 2'b00;
    advance            = 2'b00;
    task_end           = 1'b0;
    probe_issue        = 1'b0;
    probe_index        = 12'd0;
    consumed_ids       = 4'd0;

    // Grant decode
    // A grant of a bank without an offer or probe is ignored. The lowest bit wins if the
    // grant is not one-hot.
    grant_bank = 3'd0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (grant[bank]) grant_bank = 3'(bank);
    end
    probe_grant  = probe_full && grant[probe_word_bank];
    stream_grant = !probe_grant && grant != 8'd0 && offer_full[grant_bank];
    grant_slot   = {offer_word_row[grant_bank][0], grant_bank};

    // Slot ranges
    for (int list = 0; list < 2; list++) begin
      next_first = first_word(next_task, list);
      for (int index = 0; index < SLOTS; index++) begin
        offset_current = 4'(index) - head[list][3:0];
        offset_next    = 4'(index) - next_first[3:0];
        word_current   = head[list] + 12'(offset_current);
        word_next      = next_first + 12'(offset_next);
        in_range_current[list][index] = word_in_range(current_task, list, word_current);
        in_range_next[list][index]    = !in_range_current[list][index] &&
                                        word_in_range(next_task, list, word_next);
        wanted[list][index]       = slot_state[list][index] == SLOT_EMPTY &&
                                    (in_range_current[list][index] || in_range_next[list][index]);
        distance[list][index]     = in_range_current[list][index] ? offset_current : offset_next;
        slot_address[list][index] = in_range_current[list][index] ? word_current : word_next;
      end
    end

    // Offer per bank
    // The granted candidate is named by its list and slot, so it is left out even when its
    // offer was made for a task that has just ended.
    for (int bank = 0; bank < BANKS; bank++) begin
      best_found = 1'b0;
      best_key   = '1;
      best_list  = 1'b0;
      best_slot  = 4'd0;
      for (int list = 0; list < 2; list++) begin
        for (int half = 0; half < 2; half++) begin
          slot = {1'(half), 3'(bank)};
          key  = {!in_range_current[list][slot], distance[list][slot], 1'(list)};
          if (wanted[list][slot] && !(stream_grant && grant_bank == 3'(bank) &&
                                      offer_list[bank] == 1'(list) && grant_slot == slot) &&
              (!best_found || key < best_key)) begin
            best_found = 1'b1;
            best_key   = key;
            best_list  = 1'(list);
            best_slot  = slot;
          end
        end
      end
      offer_full_d[bank]     = best_found;
      offer_word_row_d[bank] = best_found ? slot_address[best_list][best_slot][10:3] : offer_word_row[bank];
      offer_list_d[bank]     = best_found ? best_list : offer_list[bank];
      offer_owner_d[bank]    = !best_found                               ? offer_owner[bank] :
                               in_range_current[best_list][best_slot]    ? OWNER_CURRENT : OWNER_NEXT;
    end

    // Windows
    for (int list = 0; list < 2; list++) begin
      window_valid[list] = window_mask[list] != 4'd0;
      head_full[list]    = slot_state[list][head[list][3:0]] == SLOT_FULL &&
                           !slot_next[list][head[list][3:0]];
    end
    empty_list = current_task.length[0] == 13'd0 || current_task.length[1] == 13'd0;

    // Merge cycle
    if (current_task.valid && !current_task.gallop) begin
      for (int list = 0; list < 2; list++) begin
        if (!window_valid[list] && head_full[list]) load_window[list] = 1'b1;
      end

      if (window_valid[0] && window_valid[1]) begin
        last_a     = word_id(window_word[0], last_valid(window_mask[0]));
        last_b     = word_id(window_word[1], last_valid(window_mask[1]));
        advance[0] = last_a <= last_b;
        advance[1] = last_b <= last_a;
        ready      = 1'b1;
        ending     = 1'b0;
        for (int list = 0; list < 2; list++) begin
          if (advance[list] && !window_last[list] && !head_full[list]) ready = 1'b0;
          if (advance[list] && window_last[list]) ending = 1'b1;
        end

        pair_matches = 5'd0;
        for (int index_a = 0; index_a < 4; index_a++) begin
          for (int index_b = 0; index_b < 4; index_b++) begin
            if (window_mask[0][index_a] && window_mask[1][index_b] &&
                word_id(window_word[0], 2'(index_a)) == word_id(window_word[1], 2'(index_b))) begin
              pair_matches = pair_matches + 5'd1;
            end
          end
        end

        // An ending cycle needs the result register empty, and every advancing window that is
        // not at its last word needs its head slot, even when the other window ends the task.
        if (ready && (!ending || !result_full)) begin
          match_count_d = match_count + 14'(pair_matches);
          for (int list = 0; list < 2; list++) begin
            if (advance[list]) begin
              consumed_ids = consumed_ids + count_ones(window_mask[list]);
              if (!window_last[list]) load_window[list] = 1'b1;
            end
          end
          task_end = ending;
        end
      end
    end

    // Galloping cycle
    if (current_task.valid && current_task.gallop) begin
      short_list = current_task.short_list ? 1 : 0;
      long_list  = 1 - short_list;
      load_mask  = word_mask(current_task, short_list, head[short_list]);

      case (gallop_state)
        GALLOP_LOAD: begin
          if (head_full[short_list]) begin
            load_window[short_list] = 1'b1;
            position_d              = first_valid(load_mask);
            gallop_state_d          = GALLOP_ISSUE;
          end
        end

        // The probe for a further ID is issued in the cycle after the previous ID resolved.
        GALLOP_ISSUE: begin
          if (search_low > $signed({2'b00, last_word(current_task, long_list)})) begin
            task_end = !result_full;
          end else begin
            probe_issue    = 1'b1;
            probe_index    = 12'((search_low + search_high) >>> 1);
            probe_mid_d    = probe_index;
            gallop_state_d = GALLOP_WAIT;
          end
        end

        GALLOP_WAIT: begin
          if (return_valid[2] && return_probe[2]) gallop_state_d = GALLOP_COMPARE;
        end

        default: begin
          short_id    = word_id(window_word[short_list], position);
          probe_mask  = word_mask(current_task, long_list, probe_mid);
          probe_first = word_id(probe_word, first_valid(probe_mask));
          probe_last  = word_id(probe_word, last_valid(probe_mask));
          probe_hit   = 1'b0;
          for (int index = 0; index < 4; index++) begin
            if (probe_mask[index] && word_id(probe_word, 2'(index)) == short_id) probe_hit = 1'b1;
          end

          low_next  = search_low;
          high_next = search_high;
          found     = 1'b0;
          if (short_id < probe_first) begin
            high_next = $signed({2'b00, probe_mid}) - 14'sd1;
          end else if (short_id > probe_last) begin
            low_next = $signed({2'b00, probe_mid}) + 14'sd1;
          end else begin
            found    = 1'b1;
            low_next = $signed({2'b00, probe_mid});
          end
          resolved = found || low_next > high_next;
          further  = mask_above(window_mask[short_list], position);

          if (!resolved) begin
            probe_issue    = 1'b1;
            probe_index    = 12'((low_next + high_next) >>> 1);
            probe_mid_d    = probe_index;
            search_low_d   = low_next;
            search_high_d  = high_next;
            gallop_state_d = GALLOP_WAIT;
          end else if (further != 4'd0) begin
            match_count_d  = match_count + 14'(found && probe_hit);
            search_low_d   = low_next;
            search_high_d  = $signed({2'b00, last_word(current_task, long_list)});
            position_d     = first_valid(further);
            gallop_state_d = GALLOP_ISSUE;
          end else if (!window_last[short_list] || !result_full) begin
            // The last ID of the list waits here for an empty result register. The short
            // window reports its IDs on consumed when it advances, never at an end past lw[L].
            match_count_d       = match_count + 14'(found && probe_hit);
            search_low_d        = low_next;
            search_high_d       = $signed({2'b00, last_word(current_task, long_list)});
            consumed_ids        = count_ones(window_mask[short_list]);
            advance[short_list] = 1'b1;
            if (window_last[short_list]) begin
              task_end = 1'b1;
            end else if (head_full[short_list]) begin
              load_window[short_list] = 1'b1;
              position_d              = first_valid(load_mask);
              gallop_state_d          = GALLOP_ISSUE;
            end else begin
              clear_window[short_list] = 1'b1;
              gallop_state_d           = GALLOP_LOAD;
            end
          end
        end
      endcase
    end

    // Empty list
    // The other list still loads its window while the task waits for the result register.
    if (current_task.valid && empty_list && !result_full) begin
      task_end      = 1'b1;
      match_count_d = 14'd0;
    end

    // Stream grant
    if (stream_grant) begin
      slot_state_d[offer_list[grant_bank]][grant_slot] =
        offer_owner[grant_bank] == OWNER_ENDED ? SLOT_STALE : SLOT_PENDING;
      slot_next_d[offer_list[grant_bank]][grant_slot] = offer_owner[grant_bank] == OWNER_NEXT;
      return_enter      = 1'b1;
      return_enter_list = offer_list[grant_bank];
      return_enter_slot = grant_slot;
    end

    // Probe register
    if (probe_grant) begin
      probe_full_d       = 1'b0;
      return_enter       = 1'b1;
      return_enter_probe = 1'b1;
    end
    if (probe_issue) begin
      probe_full_d      = 1'b1;
      probe_word_bank_d = probe_index[2:0];
      probe_word_row_d  = probe_index[10:3];
    end

    // Return
    if (return_valid[2]) begin
      if (return_probe[2]) begin
        probe_word_d = ret_data;
      end else if (slot_state[return_list[2]][return_slot[2]] == SLOT_PENDING) begin
        slot_state_d[return_list[2]][return_slot[2]] = SLOT_FULL;
        slot_word_d[return_list[2]][return_slot[2]]  = ret_data;
      end else begin
        slot_state_d[return_list[2]][return_slot[2]] = SLOT_EMPTY;
      end
    end

    // Window load and clear
    for (int list = 0; list < 2; list++) begin
      if (load_window[list]) begin
        window_word_d[list]                 = slot_word[list][head[list][3:0]];
        window_mask_d[list]                 = word_mask(current_task, list, head[list]);
        window_last_d[list]                 = head[list] == last_word(current_task, list);
        slot_state_d[list][head[list][3:0]] = SLOT_EMPTY;
        head_d[list]                        = head[list] + 12'd1;
      end else if (clear_window[list]) begin
        window_mask_d[list] = 4'd0;
      end
    end

    // Result register
    if (task_end) begin
      result_full_d = 1'b1;
      result_word_d = {match_count_d, current_task.dst, current_task.src};
    end else if (result_full && result_ready) begin
      result_full_d = 1'b0;
    end

    // Task switch
    switch_task = !current_task.valid || task_end;
    if (switch_task) begin
      // An offer chosen for the ended task stays tied to it, so its grant leaves a stale slot.
      for (int bank = 0; bank < BANKS; bank++) begin
        if (offer_owner_d[bank] == OWNER_CURRENT) begin
          offer_owner_d[bank] = OWNER_ENDED;
        end else if (offer_owner_d[bank] == OWNER_NEXT) begin
          offer_owner_d[bank] = OWNER_CURRENT;
        end
      end

      // A word that returns in the switch cycle to a slot of the ended task is dropped.
      for (int list = 0; list < 2; list++) begin
        for (int index = 0; index < SLOTS; index++) begin
          if (!slot_next_d[list][index]) begin
            if (slot_state_d[list][index] == SLOT_FULL) slot_state_d[list][index] = SLOT_EMPTY;
            if (slot_state_d[list][index] == SLOT_PENDING) slot_state_d[list][index] = SLOT_STALE;
          end
          slot_next_d[list][index] = 1'b0;
        end
      end

      current_task_d = next_task;
      next_task_d    = '0;
      match_count_d  = 14'd0;
      window_mask_d  = '0;
      window_last_d  = '0;
      gallop_state_d = GALLOP_LOAD;
      position_d     = 2'd0;
      head_d[0]      = first_word(next_task, 0);
      head_d[1]      = first_word(next_task, 1);
      search_low_d   = $signed({2'b00, first_word(next_task, next_task.short_list ? 0 : 1)});
      search_high_d  = $signed({2'b00, last_word(next_task, next_task.short_list ? 0 : 1)});
    end

    // Task take
    if (task_valid && !next_task.valid) begin
      next_task_d = decode_task(task_data, gallop_ratio);
    end
  end

  // ------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_task    <= '0;
      next_task       <= '0;
      match_count     <= 14'd0;
      head            <= '0;
      window_word     <= '0;
      window_mask     <= '0;
      window_last     <= '0;
      slot_state      <= {(2 * SLOTS){SLOT_EMPTY}};
      slot_next       <= '0;
      slot_word       <= '0;
      offer_full      <= '0;
      offer_word_row  <= '0;
      offer_list      <= '0;
      offer_owner     <= {BANKS{OWNER_CURRENT}};
      probe_full      <= 1'b0;
      probe_word_bank <= 3'd0;
      probe_word_row  <= 8'd0;
      return_valid    <= 3'd0;
      return_probe    <= 3'd0;
      return_list     <= 3'd0;
      return_slot     <= '0;
      gallop_state    <= GALLOP_LOAD;
      position        <= 2'd0;
      search_low      <= 14'sd0;
      search_high     <= 14'sd0;
      probe_mid       <= 12'd0;
      probe_word      <= '0;
      result_full     <= 1'b0;
      result_word     <= '0;
    end else begin
      current_task    <= current_task_d;
      next_task       <= next_task_d;
      match_count     <= match_count_d;
      head            <= head_d;
      window_word     <= window_word_d;
      window_mask     <= window_mask_d;
      window_last     <= window_last_d;
      slot_state      <= slot_state_d;
      slot_next       <= slot_next_d;
      slot_word       <= slot_word_d;
      offer_full      <= offer_full_d;
      offer_word_row  <= offer_word_row_d;
      offer_list      <= offer_list_d;
      offer_owner     <= offer_owner_d;
      probe_full      <= probe_full_d;
      probe_word_bank <= probe_word_bank_d;
      probe_word_row  <= probe_word_row_d;
      return_valid    <= {return_valid[1:0], return_enter};
      return_probe    <= {return_probe[1:0], return_enter_probe};
      return_list     <= {return_list[1:0], return_enter_list};
      return_slot     <= {return_slot[1:0], return_enter_slot};
      gallop_state    <= gallop_state_d;
      position        <= position_d;
      search_low      <= search_low_d;
      search_high     <= search_high_d;
      probe_mid       <= probe_mid_d;
      probe_word      <= probe_word_d;
      result_full     <= result_full_d;
      result_word     <= result_word_d;
    end
  end

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------

  // task_ready is high during reset, but no task is taken in a reset cycle.
  assign task_ready   = !next_task.valid;
  assign offer_valid  = offer_full;
  assign offer_row    = offer_word_row;
  assign probe_valid  = probe_full;
  assign probe_bank   = probe_word_bank;
  assign probe_row    = probe_word_row;
  assign result_valid = result_full;
  assign result_data  = result_word;
  assign busy         = current_task.valid;
  assign consumed     = consumed_ids;

endmodule
