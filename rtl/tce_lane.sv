// ============================================================
// tce_lane.sv
// Intersection lane with merge and galloping search
// ============================================================

module tce_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   gallop_ratio,

  input  logic         task_valid,
  output logic         task_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] task_data,
  /* verilator lint_on UNUSEDSIGNAL */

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

  localparam logic [1:0] SEARCH_LOAD  = 2'd0;
  localparam logic [1:0] SEARCH_ISSUE = 2'd1;
  localparam logic [1:0] SEARCH_WAIT  = 2'd2;
  localparam logic [1:0] SEARCH_END   = 2'd3;

  // ------------------------------------------------------------
  // Word helpers
  // ------------------------------------------------------------

  function automatic logic [3:0] position_mask(
    input logic       first_word,
    input logic       last_word,
    input logic [1:0] start_position,
    input logic [1:0] end_position
  );
    for (int p = 0; p < 4; p++) begin
      position_mask[p] = (!first_word || 2'(p) >= start_position) &&
                         (!last_word  || 2'(p) <= end_position);
    end
  endfunction

  function automatic logic [1:0] lowest_position(input logic [3:0] mask);
    lowest_position = 2'd3;
    for (int p = 2; p >= 0; p--) begin
      if (mask[p]) begin
        lowest_position = 2'(p);
      end
    end
  endfunction

  function automatic logic [1:0] highest_position(input logic [3:0] mask);
    highest_position = 2'd0;
    for (int p = 1; p < 4; p++) begin
      if (mask[p]) begin
        highest_position = 2'(p);
      end
    end
  endfunction

  function automatic logic [2:0] count_positions(input logic [3:0] mask);
    count_positions = 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  // ------------------------------------------------------------
  // Shared state
  // ------------------------------------------------------------

  logic                  next_free;
  logic                  next_valid;
  logic                  current_valid;
  logic                  current_end;
  logic                  switch_task;
  logic                  promote;

  logic [1:0][10:0]      head;
  logic [1:0]            load;

  logic [1:0][15:0]      slot_empty;
  logic [1:0]            head_full;
  logic [1:0][3:0][31:0] head_data;
  logic [1:0][3:0]       head_mask;
  logic [1:0]            head_last;
  logic [1:0][31:0]      head_tail;

  logic                  probe_issue;
  logic [10:0]           probe_word;

  logic [2:0]            flight_valid;
  logic [2:0]            flight_probe;
  logic [2:0]            flight_list;
  logic [2:0][3:0]       flight_slot;

  // ------------------------------------------------------------
  // Task intake
  // ------------------------------------------------------------

  logic                  take;
  logic [1:0][12:0]      task_start;
  logic [1:0][12:0]      task_length;
  logic [1:0][12:0]      task_end_offset;
  logic [1:0][12:0]      task_reach;
  logic [1:0][10:0]      task_first;
  logic [1:0][10:0]      task_last;
  logic [1:0][10:0]      task_span;
  logic [1:0][7:0]       task_reach_low;
  logic [1:0]            task_near;
  logic [1:0][15:0]      task_range;
  logic [1:0][16:0]      task_scaled;
  logic                  task_no_list;
  logic                  task_short;

  assign take = task_valid & next_free;

  assign task_start[0]  = task_data[76:64];
  assign task_length[0] = task_data[89:77];
  assign task_start[1]  = task_data[108:96];
  assign task_length[1] = task_data[121:109];

  // The span lw - fw is taken from the start position alone, which keeps
  // the word subtraction out of the intake path. The slot range needs only
  // the low bits of the span, so it uses a short adder of its own.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      task_end_offset[x] = task_start[x] + task_length[x] - 13'd1;
      task_reach[x]      = {11'd0, task_start[x][1:0]} + task_length[x] - 13'd1;
      task_reach_low[x]  = {1'b0, task_length[x][6:0]} + {6'd0, task_start[x][1:0]} - 8'd1;
      task_first[x]      = task_start[x][12:2];
      task_last[x]       = task_end_offset[x][12:2];
      task_span[x]       = task_reach[x][12:2];
      task_near[x]       = task_length[x][12:7] == '0 && task_reach_low[x][7:6] == '0;
      for (int s = 0; s < 16; s++) begin
        task_range[x][s] = !task_near[x] ||
                           (4'(s) - task_first[x][3:0]) <= task_reach_low[x][5:2];
      end
    end
  end

  // Scaled lengths
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      task_scaled[x] = task_length[x] * gallop_ratio;
    end
  end

  assign task_no_list = task_length[0] == '0 || task_length[1] == '0;
  assign task_short   = task_length[1] < task_length[0];

  // ------------------------------------------------------------
  // Next task register
  // ------------------------------------------------------------

  logic                  next_clk;
  logic [31:0]           next_src;
  logic [31:0]           next_dst;
  logic [1:0][10:0]      next_first;
  logic [1:0][10:0]      next_last;
  logic [1:0][1:0]       next_start_position;
  logic [1:0][1:0]       next_end_position;
  logic [1:0][10:0]      next_span;
  logic [1:0][15:0]      next_range;
  logic [1:0][12:0]      next_length;
  logic [1:0][16:0]      next_scaled;
  logic                  next_ratio_set;
  logic                  next_short;
  logic                  next_no_list;
  logic [1:0]            next_long;
  logic                  next_gallop;
  logic [1:0]            next_stream;

  tce_clock_gate u_gate_next (
    .clk       (clk),
    .enable    (take | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_src       <= task_data[31:0];
    next_dst       <= task_data[63:32];
    next_first     <= task_first;
    next_last      <= task_last;
    next_span      <= task_span;
    next_range     <= task_range;
    next_length    <= task_length;
    next_scaled    <= task_scaled;
    next_ratio_set <= gallop_ratio != '0;
    next_short     <= task_short;
    next_no_list   <= task_no_list;
    for (int x = 0; x < 2; x++) begin
      next_start_position[x] <= task_start[x][1:0];
      next_end_position[x]   <= task_end_offset[x][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_free <= 1'b1;
    end else if (take) begin
      next_free <= 1'b0;
    end else if (promote) begin
      next_free <= 1'b1;
    end
  end

  assign next_valid = ~next_free;

  // Mode choice
  // The scaled lengths are registered at intake and compared here, so the
  // multiplier and the compare fall in different cycles. A list longer than
  // the ratio times the other is also the longer list, so the compare alone
  // names the list that does not stream.
  assign next_long[0] = {4'd0, next_length[0]} > next_scaled[1];
  assign next_long[1] = {4'd0, next_length[1]} > next_scaled[0];

  assign next_gallop = next_ratio_set & (|next_long);

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      next_stream[x] = next_length[x] != '0 && !(next_ratio_set && next_long[x]);
    end
  end

  // ------------------------------------------------------------
  // Current task register
  // ------------------------------------------------------------

  logic                  current_clk;
  logic [31:0]           current_src;
  logic [31:0]           current_dst;
  logic [1:0][10:0]      current_first;
  logic [1:0][10:0]      current_last;
  logic [1:0][1:0]       current_start_position;
  logic [1:0][1:0]       current_end_position;
  logic                  current_gallop;
  logic                  current_short;
  logic                  current_no_list;

  assign switch_task = ~current_valid | current_end;
  assign promote     = next_valid & switch_task;

  tce_clock_gate u_gate_current (
    .clk       (clk),
    .enable    (promote | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_src            <= next_src;
    current_dst            <= next_dst;
    current_first          <= next_first;
    current_last           <= next_last;
    current_start_position <= next_start_position;
    current_end_position   <= next_end_position;
    current_gallop         <= next_gallop;
    current_short          <= next_short;
    current_no_list        <= next_no_list;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= promote | (current_valid & ~current_end);
    end
  end

  // ------------------------------------------------------------
  // Heads
  // ------------------------------------------------------------

  // Besides the head, each list keeps lw - head, the mask of the slots in
  // range for the current task and the head slot in one-hot form. The
  // one-hot slot is kept in three copies (slot states, low and high half of
  // the head word) to cut the load on the 16:1 head read.
  logic [1:0][15:0]      head_range;
  logic [1:0][15:0]      head_select;
  logic [1:0][1:0][15:0] head_word_select;
  logic [1:0]            head_at_first;

  for (genvar x = 0; x < 2; x++) begin : g_head
    logic             head_clk;
    logic [10:0]      list_head;
    logic [11:0]      list_remaining;
    logic             list_at_first;
    logic             list_at_last;
    logic             list_far;
    logic [15:0]      list_range;
    logic [15:0]      list_select;
    logic [1:0][15:0] list_word_select;

    tce_clock_gate u_gate (
      .clk       (clk),
      .enable    (promote | load[x] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    // The slot that the head leaves stands for the word 16 above it
    assign list_far = ~list_remaining[11] & (|list_remaining[10:4]);

    always_ff @(posedge head_clk) begin
      if (promote) begin
        list_head        <= next_first[x];
        list_remaining   <= {1'b0, next_span[x]};
        list_at_first    <= 1'b1;
        list_at_last     <= next_span[x] == '0;
        list_select      <= 16'd1 << next_first[x][3:0];
        list_word_select <= {2{16'd1 << next_first[x][3:0]}};
      end else begin
        list_head        <= list_head + 11'd1;
        list_remaining   <= list_remaining - 12'd1;
        list_at_first    <= 1'b0;
        list_at_last     <= list_remaining == 12'd1;
        list_select      <= {list_select[14:0], list_select[15]};
        for (int p = 0; p < 2; p++) begin
          list_word_select[p] <= {list_word_select[p][14:0], list_word_select[p][15]};
        end
      end
    end

    // The mask is cleared at the end of a task, so no valid term follows it
    // on the offer path.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_range <= '0;
      end else if (promote) begin
        list_range <= next_range[x] & {16{next_stream[x]}};
      end else if (current_end) begin
        list_range <= '0;
      end else if (load[x]) begin
        list_range <= list_far ? list_range | list_select : list_range & ~list_select;
      end
    end

    assign head[x]             = list_head;
    assign head_at_first[x]    = list_at_first;
    assign head_last[x]        = list_at_last;
    assign head_range[x]       = list_range;
    assign head_select[x]      = list_select;
    assign head_word_select[x] = list_word_select;
  end

  // Head word mask and last valid ID
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      head_mask[x] = position_mask(head_at_first[x],
                                   head_last[x],
                                   current_start_position[x],
                                   current_end_position[x]);
      head_tail[x] = head_last[x] ? head_data[x][current_end_position[x]] : head_data[x][3];
    end
  end

  // ------------------------------------------------------------
  // Windows
  // ------------------------------------------------------------

  logic [1:0][3:0][31:0] window_ids;
  logic [1:0][3:0]       window_mask;
  logic [1:0]            window_last;
  logic [1:0][31:0]      window_tail;
  logic [1:0][2:0]       window_count;
  logic [1:0]            window_valid;
  logic [1:0]            window_drop;

  for (genvar x = 0; x < 2; x++) begin : g_window
    logic             window_clk;
    logic [3:0][31:0] list_ids;
    logic [3:0]       list_mask;
    logic             list_last;
    logic [31:0]      list_tail;
    logic [2:0]       list_count;
    logic             list_valid;

    tce_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[x] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk) begin
      list_ids   <= head_data[x];
      list_mask  <= head_mask[x];
      list_last  <= head_last[x];
      list_tail  <= head_tail[x];
      list_count <= count_positions(head_mask[x]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_valid <= 1'b0;
      end else if (current_end) begin
        list_valid <= 1'b0;
      end else if (load[x]) begin
        list_valid <= 1'b1;
      end else if (window_drop[x]) begin
        list_valid <= 1'b0;
      end
    end

    assign window_ids[x]   = list_ids;
    assign window_mask[x]  = list_mask;
    assign window_last[x]  = list_last;
    assign window_tail[x]  = list_tail;
    assign window_count[x] = list_count;
    assign window_valid[x] = list_valid;
  end

  // ------------------------------------------------------------
  // Tail comparisons one cycle ahead
  // ------------------------------------------------------------

  // The flags hold the order of the two tails that the windows will hold in
  // the next cycle, so the advance decision needs no comparator.
  logic a_le_b;
  logic b_le_a;
  logic head_a_lt_window_b;
  logic head_a_eq_window_b;
  logic window_a_lt_head_b;
  logic window_a_eq_head_b;
  logic head_a_lt_head_b;
  logic head_a_eq_head_b;

  assign head_a_lt_window_b = head_tail[0] <  window_tail[1];
  assign head_a_eq_window_b = head_tail[0] == window_tail[1];
  assign window_a_lt_head_b = window_tail[0] <  head_tail[1];
  assign window_a_eq_head_b = window_tail[0] == head_tail[1];
  assign head_a_lt_head_b   = head_tail[0] <  head_tail[1];
  assign head_a_eq_head_b   = head_tail[0] == head_tail[1];

  logic order_clk;

  tce_clock_gate u_gate_order (
    .clk       (clk),
    .enable    ((|load) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  always_ff @(posedge order_clk) begin
    case (load)
      2'b01: begin
        a_le_b <= head_a_lt_window_b | head_a_eq_window_b;
        b_le_a <= ~head_a_lt_window_b;
      end
      2'b10: begin
        a_le_b <= window_a_lt_head_b | window_a_eq_head_b;
        b_le_a <= ~window_a_lt_head_b;
      end
      default: begin
        a_le_b <= head_a_lt_head_b | head_a_eq_head_b;
        b_le_a <= ~head_a_lt_head_b;
      end
    endcase
  end

  // ------------------------------------------------------------
  // Merge decision
  // ------------------------------------------------------------

  logic                  merging;
  logic [1:0]            advance;
  logic [1:0]            window_ready;
  logic                  merge_end;
  logic                  fire;
  logic [1:0]            merge_load;
  logic [4:0]            match_count;

  assign merging = current_valid & ~current_gallop;
  assign advance = {b_le_a, a_le_b};

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      window_ready[x] = ~advance[x] | window_last[x] | head_full[x];
    end
  end

  assign merge_end = |(advance & window_last);

  assign fire = merging &
                window_valid[0] &
                window_valid[1] &
                window_ready[0] &
                window_ready[1] &
                ~(merge_end & result_valid);

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      merge_load[x] = (merging & ~window_valid[x] & head_full[x]) |
                      (fire & advance[x] & ~window_last[x]);
    end
  end

  // Match count
  logic [15:0]           pair_equal;

  always_comb begin
    match_count = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        pair_equal[4 * i + j] = window_mask[0][i] &
                                window_mask[1][j] &
                                (window_ids[0][i] == window_ids[1][j]);
        match_count = match_count + {4'd0, pair_equal[4 * i + j]};
      end
    end
  end

  // ------------------------------------------------------------
  // Galloping search
  // ------------------------------------------------------------

  logic                  search_clk;
  logic [1:0]            search_state;
  logic [11:0]           search_low;
  logic [10:0]           search_high;
  logic [10:0]           search_mid;
  logic [1:0]            search_position;
  logic [31:0]           search_id;

  logic                  probe_clk;
  logic                  probe_return;
  logic                  probe_ready;
  logic [31:0]           probe_first_id;
  logic [31:0]           probe_last_id;
  logic [3:0]            probe_equal;
  logic                  probe_hit;
  logic [3:0]            probe_mask;

  logic                  galloping;
  logic                  short_list;
  logic                  long_list;
  logic [3:0]            short_mask;
  logic                  short_last;
  logic                  short_head_full;
  logic [3:0]            further_mask;
  logic                  further;
  logic [1:0]            further_position;
  logic [1:0]            head_position;

  logic                  probe_below;
  logic                  probe_above;
  logic                  absent;
  logic                  resolved;
  logic                  resolve_done;
  logic                  low_over;

  logic                  sum_clk;
  logic [11:0]           issue_sum;
  logic [11:0]           last_sum;
  logic [11:0]           last_sum_up;
  logic [11:0]           below_sum;
  logic [11:0]           above_sum;

  logic                  search_issue_first;
  logic                  search_issue_next;
  logic                  gallop_load;
  logic                  gallop_end;
  logic                  short_advance;

  assign galloping       = current_valid & current_gallop;
  assign short_list      = current_short;
  assign long_list       = ~current_short;
  assign short_mask      = window_mask[short_list];
  assign short_last      = window_last[short_list];
  assign short_head_full = head_full[short_list];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      further_mask[p] = short_mask[p] && 2'(p) > search_position;
    end
  end

  assign further          = |further_mask;
  assign further_position = lowest_position(further_mask);
  assign head_position    = lowest_position(head_mask[short_list]);

  // Probe compare, cycle 5
  assign probe_below = search_id < probe_first_id;
  assign probe_above = search_id > probe_last_id;

  assign absent = (probe_below & (search_low == {1'b0, search_mid})) |
                  (probe_above & (search_mid == search_high));

  assign resolved     = ~(probe_below | probe_above) | absent;
  assign resolve_done = probe_ready & resolved & ~further;
  assign low_over     = search_low > {1'b0, search_high};

  // Probe addresses
  // The bounds and mid of a probe stay unchanged for at least four cycles
  // before its compare, so the sums for the probe that follows it come from
  // registers. A first probe always has hi = lw[L], and after a resolved ID
  // lo is mid or mid + 1, so its sum is registered as well.
  tce_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (galloping | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  assign last_sum    = {1'b0, search_mid} + {1'b0, current_last[long_list]};
  assign last_sum_up = {1'b0, search_mid} + {1'b0, current_last[long_list]} + 12'd1;

  always_ff @(posedge sum_clk) begin
    below_sum <= search_low + {1'b0, search_mid} - 12'd1;
    above_sum <= {1'b0, search_mid} + {1'b0, search_high} + 12'd1;
    if (probe_ready && resolved) begin
      issue_sum <= probe_above ? last_sum_up : last_sum;
    end else begin
      issue_sum <= search_low + {1'b0, search_high};
    end
  end

  assign search_issue_first = galloping & (search_state == SEARCH_ISSUE) & ~low_over;
  assign search_issue_next  = probe_ready & ~resolved;
  assign probe_issue        = search_issue_first | search_issue_next;

  always_comb begin
    if (search_issue_first) begin
      probe_word = 11'(issue_sum >> 1);
    end else if (probe_below) begin
      probe_word = 11'(below_sum >> 1);
    end else begin
      probe_word = 11'(above_sum >> 1);
    end
  end

  // Short window steps
  assign gallop_load = (galloping & (search_state == SEARCH_LOAD) & short_head_full) |
                       (resolve_done & ~short_last & short_head_full);

  assign short_advance = (resolve_done & (~short_last | ~result_valid)) |
                         (galloping & (search_state == SEARCH_END) & ~result_valid);

  assign gallop_end = galloping & ~result_valid &
                      (((search_state == SEARCH_ISSUE) & low_over) |
                       (search_state == SEARCH_END) |
                       (resolve_done & short_last));

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      window_drop[x] = resolve_done & ~short_last & ~short_head_full &
                       (short_list == 1'(x));
    end
  end

  // Search state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_state <= SEARCH_LOAD;
    end else if (current_end | promote) begin
      search_state <= SEARCH_LOAD;
    end else if (galloping) begin
      case (search_state)
        SEARCH_LOAD: begin
          if (short_head_full) begin
            search_state <= SEARCH_ISSUE;
          end
        end
        SEARCH_ISSUE: begin
          if (!low_over) begin
            search_state <= SEARCH_WAIT;
          end
        end
        SEARCH_WAIT: begin
          if (probe_ready && resolved) begin
            if (further || (!short_last && short_head_full)) begin
              search_state <= SEARCH_ISSUE;
            end else if (!short_last) begin
              search_state <= SEARCH_LOAD;
            end else begin
              search_state <= SEARCH_END;
            end
          end
        end
        default: begin
          search_state <= SEARCH_END;
        end
      endcase
    end
  end

  // Search bounds, position and short ID
  tce_clock_gate u_gate_search (
    .clk       (clk),
    .enable    (promote | probe_issue | probe_ready | gallop_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (promote) begin
      search_low  <= {1'b0, next_first[~next_short]};
      search_high <= next_last[~next_short];
    end else if (probe_ready) begin
      if (probe_above) begin
        search_low <= {1'b0, search_mid} + 12'd1;
      end else if (!probe_below) begin
        search_low <= {1'b0, search_mid};
      end
      if (resolved) begin
        search_high <= current_last[long_list];
      end else if (probe_below) begin
        search_high <= search_mid - 11'd1;
      end
    end

    if (probe_issue) begin
      search_mid <= probe_word;
    end

    if (gallop_load) begin
      search_position <= head_position;
      search_id       <= head_data[short_list][head_position];
    end else if (probe_ready && resolved && further) begin
      search_position <= further_position;
      search_id       <= window_ids[short_list][further_position];
    end
  end

  // A probe word keeps only its first and last valid IDs and one equality
  // flag per position, which are taken in cycle 4, so the compare in cycle 5
  // starts at registers. The mask is applied to the flags in cycle 5, because
  // the return word reaches every slot and arrives with little margin.
  assign probe_return = flight_valid[2] & flight_probe[2];

  always_comb begin
    probe_mask = position_mask(search_mid == current_first[long_list],
                               search_mid == current_last[long_list],
                               current_start_position[long_list],
                               current_end_position[long_list]);
  end

  assign probe_hit = |(probe_equal & probe_mask);

  tce_clock_gate u_gate_probe (
    .clk       (clk),
    .enable    (probe_return | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_first_id <= ret_data[32 * lowest_position(probe_mask) +: 32];
    probe_last_id  <= ret_data[32 * highest_position(probe_mask) +: 32];
    for (int p = 0; p < 4; p++) begin
      probe_equal[p] <= ret_data[32 * p +: 32] == search_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_ready <= 1'b0;
    end else begin
      probe_ready <= probe_return;
    end
  end

  // ------------------------------------------------------------
  // Task end
  // ------------------------------------------------------------

  logic empty_end;

  assign empty_end   = current_valid & current_no_list & ~result_valid;
  assign current_end = (fire & merge_end) | gallop_end | empty_end;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      load[x] = merge_load[x] | (gallop_load & (short_list == 1'(x)));
    end
  end

  // ------------------------------------------------------------
  // Match counter and result
  // ------------------------------------------------------------

  logic                  count_clk;
  logic [13:0]           count;
  logic [4:0]            count_increment;
  logic [13:0]           count_sum;
  logic                  result_clk;

  assign count_increment = fire ? match_count : {4'd0, probe_ready & probe_hit};
  assign count_sum       = count + {9'd0, count_increment};

  tce_clock_gate u_gate_count (
    .clk       (clk),
    .enable    (promote | fire | probe_ready | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (promote) begin
      count <= '0;
    end else begin
      count <= count_sum;
    end
  end

  tce_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (current_end | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= {count_sum, current_dst, current_src};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (current_end) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------
  // Slot ranges
  // ------------------------------------------------------------

  logic [1:0][6:0]       head_upper_up;
  logic [1:0][6:0]       next_upper_up;
  logic [1:0][15:0]      range_current;
  logic [1:0][15:0][3:0] distance_current;
  logic [1:0][15:0][3:0] distance_next;
  logic [1:0][15:0]      wanted_current;
  logic [1:0][15:0]      wanted_next;
  logic [1:0][15:0][3:0] slot_distance;
  logic [1:0][15:0][7:0] slot_row;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      head_upper_up[x]  = head[x][10:4] + 7'd1;
      next_upper_up[x]  = next_first[x][10:4] + 7'd1;
      for (int s = 0; s < 16; s++) begin
        distance_current[x][s] = 4'(s) - head[x][3:0];
        distance_next[x][s]    = 4'(s) - next_first[x][3:0];

        range_current[x][s]  = head_range[x][s];
        wanted_current[x][s] = slot_empty[x][s] & range_current[x][s];
        wanted_next[x][s]    = slot_empty[x][s] & ~range_current[x][s] & next_valid & next_range[x][s];

        if (range_current[x][s]) begin
          slot_distance[x][s] = distance_current[x][s];
          slot_row[x][s]      = {(4'(s) < head[x][3:0]) ? head_upper_up[x] : head[x][10:4],
                                 1'(s >> 3)};
        end else begin
          slot_distance[x][s] = distance_next[x][s];
          slot_row[x][s]      = {(4'(s) < next_first[x][3:0]) ? next_upper_up[x] : next_first[x][10:4],
                                 1'(s >> 3)};
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Offer registers
  // ------------------------------------------------------------

  logic [7:0]            probe_here;
  logic [7:0]            offer_list;
  logic [7:0][3:0]       slot_offered;
  logic [7:0]            granted_stale;
  logic [7:0]            granted_next;

  for (genvar b = 0; b < 8; b++) begin : g_offer
    tce_lane_offer u_offer (
      .clk            (clk),
      .rst_n          (rst_n),
      .wanted_current ({wanted_current[1][b + 8],
                        wanted_current[1][b],
                        wanted_current[0][b + 8],
                        wanted_current[0][b]}),
      .wanted_next    ({wanted_next[1][b + 8],
                        wanted_next[1][b],
                        wanted_next[0][b + 8],
                        wanted_next[0][b]}),
      .stream         (next_stream),
      .distance       ({slot_distance[1][b + 8],
                        slot_distance[1][b],
                        slot_distance[0][b + 8],
                        slot_distance[0][b]}),
      .row            ({slot_row[1][b + 8],
                        slot_row[1][b],
                        slot_row[0][b + 8],
                        slot_row[0][b]}),
      .switch_task    (switch_task),
      .probe_here     (probe_here[b]),
      .grant          (grant[b]),
      .offer_valid    (offer_valid[b]),
      .offer_row      (offer_row[8 * b +: 8]),
      .offer_list     (offer_list[b]),
      .slot_offered   (slot_offered[b]),
      .granted_stale  (granted_stale[b]),
      .granted_next   (granted_next[b])
    );
  end

  // ------------------------------------------------------------
  // Probe register
  // ------------------------------------------------------------

  logic                  probe_request_clk;
  logic                  probe_granted;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      probe_here[b] = probe_valid & (probe_bank == 3'(b));
    end
  end

  assign probe_granted = |(grant & probe_here);

  tce_clock_gate u_gate_probe_request (
    .clk       (clk),
    .enable    (probe_issue | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (probe_request_clk)
  );

  always_ff @(posedge probe_request_clk) begin
    probe_bank <= probe_word[2:0];
    probe_row  <= probe_word[10:3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= probe_issue | (probe_valid & ~probe_granted);
    end
  end

  // ------------------------------------------------------------
  // Accesses in flight
  // ------------------------------------------------------------

  // Each late term is the grant ANDed with a flag that is ready early. The
  // list and half of a probe grant are ignored on return.
  logic [7:0]            grantable;
  logic [7:0]            offer_half;
  logic                  granted;
  logic [2:0]            grant_bank;
  logic                  grant_list;
  logic                  grant_half;
  logic [1:0][15:0]      list_offered;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      grantable[b]  = offer_valid[b] | probe_here[b];
      offer_half[b] = offer_row[8 * b];
    end
  end

  assign granted    = |(grant & grantable);
  assign grant_list = |(grant & offer_list);
  assign grant_half = |(grant & offer_half);

  always_comb begin
    grant_bank = '0;
    for (int b = 0; b < 8; b++) begin
      grant_bank = grant_bank | ({3{grant[b]}} & 3'(b));
    end
  end

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      for (int s = 0; s < 16; s++) begin
        list_offered[x][s] = slot_offered[s % 8][2 * x + s / 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], granted};
    end
  end

  always_ff @(posedge clk) begin
    flight_probe <= {flight_probe[1:0], probe_granted};
    flight_list  <= {flight_list[1:0], grant_list};
    flight_slot  <= {flight_slot[1:0], {grant_half, grant_bank}};
  end

  // ------------------------------------------------------------
  // Prefetch buffers
  // ------------------------------------------------------------

  for (genvar x = 0; x < 2; x++) begin : g_buffer
    tce_lane_buffer u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .grant        (grant),
      .slot_offered (list_offered[x]),
      .grant_stale  (granted_stale),
      .grant_next   (granted_next),
      .write_valid  (flight_valid[2] & ~flight_probe[2] & (flight_list[2] == 1'(x))),
      .write_slot   (flight_slot[2]),
      .write_data   (ret_data),
      .pop          (load[x]),
      .head_select  (head_select[x]),
      .word_select  (head_word_select[x]),
      .switch_task  (switch_task),
      .slot_empty   (slot_empty[x]),
      .head_full    (head_full[x]),
      .head_data    (head_data[x])
    );
  end

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------

  always_comb begin
    consumed = '0;
    if (fire) begin
      if (advance[0]) begin
        consumed = consumed + {1'b0, window_count[0]};
      end
      if (advance[1]) begin
        consumed = consumed + {1'b0, window_count[1]};
      end
    end else if (short_advance) begin
      consumed = {1'b0, window_count[short_list]};
    end
  end

  assign task_ready = next_free;
  assign busy       = current_valid;

endmodule
