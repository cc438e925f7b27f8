// ============================================================
// tce_cycle_model.sv
// Slice allocation cycle model and throughput figure
// ============================================================

module tce_cycle_model #(
  parameter int LANES          = 6,
  parameter int TASKS_PER_LANE = 40
);

  // ------------------------------------------------------------
  // Workload sizes
  // ------------------------------------------------------------

  localparam int BANKS       = 8;
  localparam int STORE_IDS   = 8192;
  localparam int STORE_WORDS = STORE_IDS / 4;
  localparam int POOL_SIZE   = 1024;
  localparam int LIST_LENGTH = 256;
  localparam int LISTS       = 28;
  localparam int TASKS       = LANES * TASKS_PER_LANE;
  localparam int CYCLE_LIMIT = 400000;

  // ------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------

  // A private generator keeps the workload identical in every simulator.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    int unsigned draw;
    draw = next_random();
    return draw % limit;
  endfunction

  // ------------------------------------------------------------
  // Workload
  // ------------------------------------------------------------

  logic [31:0]      pool_id    [POOL_SIZE];
  logic [31:0]      store_id   [STORE_IDS];
  logic [127:0]     store_word [STORE_WORDS];
  int               list_start [LISTS];
  logic [31:0]      list_id    [LISTS][LIST_LENGTH];
  logic [127:0]     task_word  [TASKS];
  int               expected   [TASKS];
  logic [TASKS-1:0] task_done;

  function automatic int intersection(int list_a, int list_b);
    int index_a;
    int index_b;
    int match_total;

    index_a     = 0;
    index_b     = 0;
    match_total = 0;
    while (index_a < LIST_LENGTH && index_b < LIST_LENGTH) begin
      if (list_id[list_a][index_a] == list_id[list_b][index_b]) begin
        match_total++;
        index_a++;
        index_b++;
      end else if (list_id[list_a][index_a] < list_id[list_b][index_b]) begin
        index_a++;
      end else begin
        index_b++;
      end
    end
    return match_total;
  endfunction

  function automatic logic [31:0] descriptor(int list);
    return {4'd0, 2'd0, 13'(LIST_LENGTH), 13'(list_start[list])};
  endfunction

  initial begin
    int unsigned seed;
    int          value;
    int          needed;
    int          offset;
    int          spare;
    int          gap;
    int          list_a;
    int          list_b;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(next_random());

    // ID pool
    value = 0;
    for (int index = 0; index < POOL_SIZE; index++) begin
      value          = value + 1 + int'(random_below(4000000));
      pool_id[index] = 32'(value);
    end

    // Lists drawn from the pool
    for (int list = 0; list < LISTS; list++) begin
      needed = LIST_LENGTH;
      offset = 0;
      for (int index = 0; index < POOL_SIZE && needed > 0; index++) begin
        if (random_below(32'(POOL_SIZE - index)) < 32'(needed)) begin
          list_id[list][offset] = pool_id[index];
          offset++;
          needed--;
        end
      end
    end

    // Store with foreign IDs between lists
    for (int index = 0; index < STORE_IDS; index++) begin
      store_id[index] = next_random();
    end
    spare  = STORE_IDS - LISTS * LIST_LENGTH;
    offset = 0;
    for (int list = 0; list < LISTS; list++) begin
      gap              = int'(random_below(32'(2 * spare / (LISTS - list) + 1)));
      gap              = gap > spare ? spare : gap;
      spare            = spare - gap;
      offset           = offset + gap;
      list_start[list] = offset;
      for (int index = 0; index < LIST_LENGTH; index++) begin
        store_id[offset + index] = list_id[list][index];
      end
      offset = offset + LIST_LENGTH;
    end
    for (int word = 0; word < STORE_WORDS; word++) begin
      store_word[word] = {store_id[4 * word + 3], store_id[4 * word + 2],
                          store_id[4 * word + 1], store_id[4 * word]};
    end

    // Tasks
    for (int index = 0; index < TASKS; index++) begin
      list_a = int'(random_below(LISTS));
      list_b = int'(random_below(LISTS - 1));
      list_b = list_b >= list_a ? list_b + 1 : list_b;
      task_word[index] = {descriptor(list_b), descriptor(list_a), 32'(index) | 32'h8000_0000, 32'(index)};
      expected[index]  = intersection(list_a, list_b);
    end
  end

  // ------------------------------------------------------------
  // Clock and reset
  // ------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
  end

  // ------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------

  logic [LANES-1:0]            task_valid;
  logic [LANES-1:0]            task_ready;
  logic [127:0]                task_data;
  logic [LANES-1:0][BANKS-1:0] offer_valid;
  logic [LANES-1:0][63:0]      offer_row;
  logic [LANES-1:0]            probe_valid;
  logic [LANES-1:0][2:0]       probe_bank;
  logic [LANES-1:0][7:0]       probe_row;
  logic [LANES-1:0][BANKS-1:0] grant;
  logic [LANES-1:0][127:0]     ret_data;
  logic [LANES-1:0]            result_valid;
  logic [LANES-1:0][77:0]      result_data;
  logic [LANES-1:0]            result_ready;
  logic [LANES-1:0]            busy;
  logic [LANES-1:0][3:0]       consumed;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tce_lane_model u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .gallop_ratio (4'd0),
      .task_valid   (task_valid[lane]),
      .task_ready   (task_ready[lane]),
      .task_data    (task_data),
      .offer_valid  (offer_valid[lane]),
      .offer_row    (offer_row[lane]),
      .probe_valid  (probe_valid[lane]),
      .probe_bank   (probe_bank[lane]),
      .probe_row    (probe_row[lane]),
      .grant        (grant[lane]),
      .ret_data     (ret_data[lane]),
      .result_valid (result_valid[lane]),
      .result_data  (result_data[lane]),
      .result_ready (result_ready[lane]),
      .busy         (busy[lane]),
      .consumed     (consumed[lane])
    );
  end

  // ------------------------------------------------------------
  // Task supply to the lowest free lane
  // ------------------------------------------------------------

  int task_index;

  always_comb begin
    task_valid = '0;
    task_data  = task_word[task_index < TASKS ? task_index : 0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (task_ready[lane] && task_index < TASKS) task_valid = LANES'(1) << lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      task_index <= 0;
    end else if (task_valid != '0) begin
      task_index <= task_index + 1;
    end
  end

  // ------------------------------------------------------------
  // Allocator
  // ------------------------------------------------------------

  // The workload runs on resident lists, so no refill is ever waiting.
  logic [BANKS-1:0] refill_waiting = '0;

  int               probe_pointer  [BANKS];
  int               stream_pointer [BANKS];
  logic [2:0]       phase          [LANES];

  logic [BANKS-1:0] propose_valid;
  logic [BANKS-1:0] propose_probe;
  int               propose_lane   [BANKS];
  logic [BANKS-1:0] accepted;

  always_comb begin
    int   lane;
    int   bank;
    logic chosen;

    // Bank proposals
    for (int b = 0; b < BANKS; b++) begin
      propose_valid[b] = 1'b0;
      propose_probe[b] = 1'b0;
      propose_lane[b]  = 0;
      for (int step = 0; step < LANES; step++) begin
        lane = (probe_pointer[b] + step) % LANES;
        if (!propose_valid[b] && probe_valid[lane] && int'(probe_bank[lane]) == b) begin
          propose_valid[b] = 1'b1;
          propose_probe[b] = 1'b1;
          propose_lane[b]  = lane;
        end
      end
      if (!propose_valid[b] && !refill_waiting[b]) begin
        for (int step = 0; step < LANES; step++) begin
          lane = (stream_pointer[b] + step) % LANES;
          if (!propose_valid[b] && offer_valid[lane][b] &&
              !(probe_valid[lane] && int'(probe_bank[lane]) == b)) begin
            propose_valid[b] = 1'b1;
            propose_lane[b]  = lane;
          end
        end
      end
    end

    // Lane acceptance
    grant    = '0;
    accepted = '0;
    for (int l = 0; l < LANES; l++) begin
      chosen = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (propose_valid[b] && propose_probe[b] && propose_lane[b] == l) begin
          grant[l][b] = 1'b1;
          accepted[b] = 1'b1;
          chosen      = 1'b1;
        end
      end
      for (int step = 0; step < BANKS; step++) begin
        bank = (int'(phase[l]) + step) % BANKS;
        if (!chosen && propose_valid[bank] && propose_lane[bank] == l) begin
          grant[l][bank] = 1'b1;
          accepted[bank] = 1'b1;
          chosen         = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        probe_pointer[b]  <= 0;
        stream_pointer[b] <= 0;
      end
      for (int l = 0; l < LANES; l++) phase[l] <= 3'(l);
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (accepted[b] && propose_probe[b]) probe_pointer[b] <= (propose_lane[b] + 1) % LANES;
        if (accepted[b] && !propose_probe[b]) stream_pointer[b] <= (propose_lane[b] + 1) % LANES;
      end
      for (int l = 0; l < LANES; l++) phase[l] <= phase[l] + 3'd1;
    end
  end

  // ------------------------------------------------------------
  // Bank access pipeline
  // ------------------------------------------------------------

  // Grant in cycle 1, word at the lane in cycle 4
  logic [LANES-1:0][2:0][127:0] return_pipe;

  always_ff @(posedge clk) begin
    logic [10:0] address;

    for (int l = 0; l < LANES; l++) begin
      address = 11'd0;
      for (int b = 0; b < BANKS; b++) begin
        if (grant[l][b]) begin
          address = probe_valid[l] && int'(probe_bank[l]) == b ? {probe_row[l], 3'(b)}
                                                               : {offer_row[l][8 * b +: 8], 3'(b)};
        end
      end
      return_pipe[l][2] <= return_pipe[l][1];
      return_pipe[l][1] <= return_pipe[l][0];
      return_pipe[l][0] <= grant[l] != '0 ? store_word[address] : 128'hx;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) ret_data[l] = return_pipe[l][2];
  end

  // ------------------------------------------------------------
  // Result collection
  // ------------------------------------------------------------

  int results;
  int errors;

  always_comb begin
    result_ready = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (result_valid[l]) result_ready = LANES'(1) << l;
    end
  end

  always_ff @(posedge clk) begin
    int index;

    if (!rst_n) begin
      results   <= 0;
      errors    <= 0;
      task_done <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l] && result_ready[l]) begin
          index = int'(result_data[l][30:0]);
          if (index >= TASKS || task_done[index] || result_data[l][63:32] != (32'(index) | 32'h8000_0000) ||
              int'(result_data[l][77:64]) != expected[index]) begin
            $error("lane %0d result src %0d count %0d, expected %0d",
                   l, index, result_data[l][77:64], index < TASKS ? expected[index] : -1);
            errors <= errors + 1;
          end else begin
            task_done[index] <= 1'b1;
          end
          results <= results + 1;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Measurement
  // ------------------------------------------------------------

  // The window runs while every lane is busy and the supply still holds a task, so every lane
  // always has a next task.
  longint cycles;
  longint window_cycles;
  longint window_ids;
  longint window_offers;
  longint window_proposals;
  longint window_grants;
  longint window_idle_lanes;

  always_ff @(posedge clk) begin
    int offers;
    int proposals;
    int grants;
    int ids;
    int idle_lanes;

    if (!rst_n) begin
      cycles            <= 0;
      window_cycles     <= 0;
      window_ids        <= 0;
      window_offers     <= 0;
      window_proposals  <= 0;
      window_grants     <= 0;
      window_idle_lanes <= 0;
    end else begin
      cycles <= cycles + 1;
      if (busy == '1 && task_index < TASKS) begin
        offers     = 0;
        proposals  = 0;
        grants     = 0;
        ids        = 0;
        idle_lanes = 0;
        for (int l = 0; l < LANES; l++) begin
          ids        = ids + int'(consumed[l]);
          offers     = offers + $countones(offer_valid[l]);
          grants     = grants + int'(grant[l] != '0);
          idle_lanes = idle_lanes + int'(consumed[l] == 4'd0);
        end
        proposals          = $countones(propose_valid);
        window_cycles     <= window_cycles + 1;
        window_ids        <= window_ids + ids;
        window_offers     <= window_offers + offers;
        window_proposals  <= window_proposals + proposals;
        window_grants     <= window_grants + grants;
        window_idle_lanes <= window_idle_lanes + idle_lanes;
      end
    end
  end

  // ------------------------------------------------------------
  // Report
  // ------------------------------------------------------------

  initial begin
    real lane_cycles;
    real figure;

    wait (rst_n);
    wait (results == TASKS || cycles >= CYCLE_LIMIT);
    @(posedge clk);
    lane_cycles = real'(LANES) * real'(window_cycles);
    figure      = real'(window_ids) / lane_cycles;
    $display("lanes %0d tasks %0d cycles %0d window %0d ids %0d", LANES, TASKS, cycles, window_cycles, window_ids);
    $display("offers per lane-cycle %0.3f, grants per lane-cycle %0.3f, idle lane-cycles %0.3f",
             real'(window_offers) / lane_cycles, real'(window_grants) / lane_cycles,
             real'(window_idle_lanes) / lane_cycles);
    $display("proposals per bank-cycle %0.3f, accepted %0.3f",
             real'(window_proposals) / (real'(BANKS) * real'(window_cycles)),
             real'(window_grants) / (real'(BANKS) * real'(window_cycles)));
    $display("FIGURE merge_ids_per_lane_cycle %0.2f", figure);
    if (results != TASKS || errors != 0) begin
      $error("%0d of %0d results, %0d wrong", results, TASKS, errors);
      $display("MODEL FAIL");
    end else begin
      $display("MODEL PASS");
    end
    $finish;
  end

endmodule
