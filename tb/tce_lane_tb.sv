// ============================================================
// tce_lane_tb.sv
// Lane unit testbench against the lane model
// ============================================================

module tb;

  // ------------------------------------------------------------
  // Sizes and limits
  // ------------------------------------------------------------

  localparam int STORE_IDS    = 8192;
  localparam int MAX_LISTS    = 128;
  localparam int MAX_TASKS    = 4096;
  localparam int CYCLE_LIMIT  = 3000000;
  localparam int WATCHDOG     = 20000;
  localparam int RESET_CHANCE = 6000;

  // ------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------

  // A private generator gives the same stimulus in every simulator. Every draw stands in its own
  // statement, because simulators differ in whether they skip a call behind && or ?:.
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    int unsigned draw;
    draw = next_random();
    if (limit == 0) return 0;
    return draw % limit;
  endfunction

  function automatic logic chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    for (int part = 0; part < 4; part++) word[32 * part +: 32] = next_random();
    return word;
  endfunction

  // ------------------------------------------------------------
  // Clock and lane inputs
  // ------------------------------------------------------------

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic [3:0]   gallop_ratio = 4'd0;
  logic         task_valid   = 1'b0;
  logic [127:0] task_data    = '0;
  logic [7:0]   grant        = '0;
  logic [127:0] ret_data     = '0;
  logic         result_ready = 1'b0;

  always #5 clk = ~clk;

  // ------------------------------------------------------------
  // Lane under test and lane model
  // ------------------------------------------------------------

  logic         dut_task_ready;
  logic [7:0]   dut_offer_valid;
  logic [63:0]  dut_offer_row;
  logic         dut_probe_valid;
  logic [2:0]   dut_probe_bank;
  logic [7:0]   dut_probe_row;
  logic         dut_result_valid;
  logic [77:0]  dut_result_data;
  logic         dut_busy;
  logic [3:0]   dut_consumed;

  logic         model_task_ready;
  logic [7:0]   model_offer_valid;
  logic [63:0]  model_offer_row;
  logic         model_probe_valid;
  logic [2:0]   model_probe_bank;
  logic [7:0]   model_probe_row;
  logic         model_result_valid;
  logic [77:0]  model_result_data;
  logic         model_busy;
  logic [3:0]   model_consumed;

`ifdef TCE_LANE_BENCH_SELF
  tce_lane_model u_lane (
`else
  tce_lane u_lane (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .gallop_ratio (gallop_ratio),
    .task_valid   (task_valid),
    .task_ready   (dut_task_ready),
    .task_data    (task_data),
    .offer_valid  (dut_offer_valid),
    .offer_row    (dut_offer_row),
    .probe_valid  (dut_probe_valid),
    .probe_bank   (dut_probe_bank),
    .probe_row    (dut_probe_row),
    .grant        (grant),
    .ret_data     (ret_data),
    .result_valid (dut_result_valid),
    .result_data  (dut_result_data),
    .result_ready (result_ready),
    .busy         (dut_busy),
    .consumed     (dut_consumed)
  );

  tce_lane_model u_model (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .gallop_ratio (gallop_ratio),
    .task_valid   (task_valid),
    .task_ready   (model_task_ready),
    .task_data    (task_data),
    .offer_valid  (model_offer_valid),
    .offer_row    (model_offer_row),
    .probe_valid  (model_probe_valid),
    .probe_bank   (model_probe_bank),
    .probe_row    (model_probe_row),
    .grant        (grant),
    .ret_data     (ret_data),
    .result_valid (model_result_valid),
    .result_data  (model_result_data),
    .result_ready (result_ready),
    .busy         (model_busy),
    .consumed     (model_consumed)
  );

  // ------------------------------------------------------------
  // List store and tasks
  // ------------------------------------------------------------

  logic [31:0]  store_id      [STORE_IDS];
  int           list_start    [MAX_LISTS];
  int           list_length   [MAX_LISTS];
  int           list_count;

  logic [127:0] task_word     [MAX_TASKS];
  int           task_expected [MAX_TASKS];
  logic         task_gallop   [MAX_TASKS];
  int           task_count    = 0;
  int           send_index    = 0;

  function automatic logic [127:0] store_word(logic [10:0] word);
    return {store_id[4 * word + 3], store_id[4 * word + 2], store_id[4 * word + 1], store_id[4 * word]};
  endfunction

  function automatic int intersection(int start_a, int length_a, int start_b, int length_b);
    int index_a;
    int index_b;
    int total;

    index_a = 0;
    index_b = 0;
    total   = 0;
    while (index_a < length_a && index_b < length_b) begin
      if (store_id[start_a + index_a] == store_id[start_b + index_b]) begin
        total++;
        index_a++;
        index_b++;
      end else if (store_id[start_a + index_a] < store_id[start_b + index_b]) begin
        index_a++;
      end else begin
        index_b++;
      end
    end
    return total;
  endfunction

  function automatic logic [31:0] descriptor(int start, int length);
    return {4'd0, 2'(random_below(4)), 13'(length), 13'(start)};
  endfunction

  function automatic logic selects_gallop(int length_a, int length_b, int ratio);
    int short_length;
    int long_length;

    short_length = length_a <= length_b ? length_a : length_b;
    long_length  = length_a <= length_b ? length_b : length_a;
    return ratio != 0 && long_length > ratio * short_length;
  endfunction

  function automatic void add_task_range(int start_a, int length_a, int start_b, int length_b);
    logic [31:0] src;
    logic [31:0] dst;
    logic [31:0] descriptor_a;
    logic [31:0] descriptor_b;

    if (task_count >= MAX_TASKS) return;
    src          = next_random();
    dst          = next_random();
    descriptor_a = descriptor(start_a, length_a);
    descriptor_b = descriptor(start_b, length_b);
    task_word[task_count]     = {descriptor_b, descriptor_a, dst, src};
    task_expected[task_count] = intersection(start_a, length_a, start_b, length_b);
    task_gallop[task_count]   = selects_gallop(length_a, length_b, int'(gallop_ratio));
    task_count++;
  endfunction

  function automatic void add_task(int list_a, int list_b);
    add_task_range(list_start[list_a], list_length[list_a], list_start[list_b], list_length[list_b]);
  endfunction

  // ------------------------------------------------------------
  // Store building
  // ------------------------------------------------------------

  logic [31:0] pool_id [STORE_IDS];
  int          pool_size;

  function automatic void fill_junk();
    for (int index = 0; index < STORE_IDS; index++) store_id[index] = next_random();
    list_count = 0;
  endfunction

  function automatic void make_pool(int size);
    logic [32:0] value;
    int unsigned spread;

    pool_size = size;
    spread    = 32'hFFFF_FFF0 / 32'(size);
    value     = 33'(random_below(spread));
    if (chance(30)) value = 33'd0;
    for (int index = 0; index < size; index++) begin
      pool_id[index] = value[31:0];
      value          = value + 33'd1 + 33'(random_below(spread - 1));
    end
    if (chance(30)) pool_id[size - 1] = 32'hFFFF_FFFF;
  endfunction

  // Draws a sorted list from the pool and places it at the offset.
  function automatic int place_list(int start, int length);
    int needed;
    int offset;

    if (list_count >= MAX_LISTS || start + length > STORE_IDS) return -1;
    length = length > pool_size ? pool_size : length;
    needed = length;
    offset = start;
    for (int index = 0; index < pool_size && needed > 0; index++) begin
      if (random_below(32'(pool_size - index)) < 32'(needed)) begin
        store_id[offset] = pool_id[index];
        offset++;
        needed--;
      end
    end
    list_start[list_count]  = start;
    list_length[list_count] = length;
    list_count++;
    return list_count - 1;
  endfunction

  function automatic int place_ids(int start, logic [31:0] ids [8], int length);
    for (int index = 0; index < length; index++) store_id[start + index] = ids[index];
    list_start[list_count]  = start;
    list_length[list_count] = length;
    list_count++;
    return list_count - 1;
  endfunction

  // Copies a list to an offset at the same or another word position.
  function automatic int place_copy(int list, int start);
    if (list_count >= MAX_LISTS || start + list_length[list] > STORE_IDS) return -1;
    for (int index = 0; index < list_length[list]; index++) begin
      store_id[start + index] = store_id[list_start[list] + index];
    end
    list_start[list_count]  = start;
    list_length[list_count] = list_length[list];
    list_count++;
    return list_count - 1;
  endfunction

  function automatic int random_length();
    int unsigned draw;

    draw = random_below(100);
    if (draw < 5)  return 0;
    if (draw < 15) return 1;
    if (draw < 35) return 2 + int'(random_below(7));
    if (draw < 65) return 9 + int'(random_below(40));
    if (draw < 95) return 49 + int'(random_below(260));
    return 309 + int'(random_below(900));
  endfunction

  // ------------------------------------------------------------
  // Batches
  // ------------------------------------------------------------

  // Review case R4: list B starts mid-word beside ID 30 of another list.
  function automatic void build_start_offset_batch();
    logic [31:0] ids [8];
    int          list_a;
    int          list_b;
    int          list_c;
    int          list_long;
    int          list_short;

    fill_junk();
    ids = '{1, 2, 30, 0, 0, 0, 0, 0};
    list_c = place_ids(2, ids, 3);
    ids = '{7, 20, 41, 0, 0, 0, 0, 0};
    list_b = place_ids(5, ids, 3);
    ids = '{9, 20, 30, 41, 0, 0, 0, 0};
    list_a = place_ids(8, ids, 4);
    ids = '{30, 0, 0, 0, 0, 0, 0, 0};
    void'(place_ids(12, ids, 1));
    ids = '{7, 20, 41, 50, 60, 70, 80, 0};
    list_long = place_ids(13, ids, 7);
    ids = '{30, 41, 0, 0, 0, 0, 0, 0};
    list_short = place_ids(21, ids, 2);

    add_task(list_a, list_b);
    add_task(list_b, list_a);
    add_task(list_short, list_long);
    add_task(list_long, list_short);
    add_task(list_c, list_a);
    add_task(list_a, list_c);
    if (task_expected[task_count - 6] != 2 || task_expected[task_count - 4] != 1) begin
      $error("start offset batch built wrongly");
    end
  endfunction

  // Short lists at each word position, empty lists and the store edges.
  function automatic void build_edge_batch();
    int list;
    int long_list;
    int tie_list;
    int copy_list;

    fill_junk();
    make_pool(400);
    long_list = place_list(7, 120 + int'(random_below(100)));
    tie_list  = place_copy(long_list, 400 + (list_start[long_list] % 4));
    copy_list = place_copy(long_list, 801);
    add_task(long_list, tie_list);
    add_task(tie_list, long_list);
    add_task(long_list, copy_list);
    add_task(long_list, long_list);

    for (int position = 0; position < 4; position++) begin
      for (int length = 0; length <= 8; length++) begin
        list = place_list(1200 + 40 * (9 * position + length) + position, length);
        add_task(list, long_list);
        add_task(long_list, list);
      end
    end

    list = place_list(0, 0);
    add_task(list, long_list);
    add_task(long_list, list);
    add_task(list, list);
    list = place_list(STORE_IDS - 1, 1);
    add_task(list, long_list);
    add_task(long_list, list);
    list = place_list(STORE_IDS - 38, 37);
    add_task(list, long_list);
    add_task(list, list);
    add_task_range(STORE_IDS - 5, 0, list_start[long_list], list_length[long_list]);
  endfunction

  function automatic void build_random_batch(int tasks);
    int offset;
    int length;
    int list;
    int list_a;
    int list_b;
    int gap;
    logic copy;
    int unsigned kind;

    fill_junk();
    make_pool(64 + int'(random_below(1500)));
    offset = int'(random_below(4));
    while (list_count < MAX_LISTS - 2) begin
      length = random_length();
      if (offset + length > STORE_IDS) break;
      list   = place_list(offset, length);
      gap    = int'(random_below(9));
      offset = offset + length;
      if (chance(60)) offset = offset + gap;

      // Equal tails in every cycle
      copy = chance(10);
      if (length > 0 && copy) begin
        offset = offset + ((list_start[list] - offset) & 3);
        if (offset + length > STORE_IDS) break;
        void'(place_copy(list, offset));
        offset = offset + length + int'(random_below(5));
      end
    end

    for (int index = 0; index < tasks; index++) begin
      kind   = random_below(100);
      list_a = int'(random_below(32'(list_count)));
      list_b = int'(random_below(32'(list_count)));
      if (kind < 10) begin
        list_b = list_a;
      end else if (kind < 20) begin
        for (int search = 0; search < list_count; search++) begin
          if (search != list_a && list_length[search] == list_length[list_a] &&
              list_start[search] % 4 == list_start[list_a] % 4 && list_length[search] > 0 &&
              store_id[list_start[search]] == store_id[list_start[list_a]]) begin
            list_b = search;
          end
        end
      end else if (kind < 40) begin
        for (int search = 0; search < 20; search++) begin
          if (list_length[list_b] < 100) list_b = int'(random_below(32'(list_count)));
        end
        for (int search = 0; search < 20; search++) begin
          if (list_length[list_a] == 0 || list_length[list_a] > 12) list_a = int'(random_below(32'(list_count)));
        end
        if (chance(50)) begin
          list    = list_a;
          list_a  = list_b;
          list_b  = list;
        end
      end
      add_task(list_a, list_b);
    end
  endfunction

  // ------------------------------------------------------------
  // Stimulus modes
  // ------------------------------------------------------------

  int   grant_percent   = 100;
  int   grant_left      = 0;
  int   ready_percent   = 100;
  int   ready_left      = 0;
  int   reset_left      = 3;
  logic resets_random   = 1'b0;
  int   forced_reset    = -1;
  logic forced_done     = 1'b0;
  logic after_reset     = 1'b0;
  int   presented_index = 0;

  logic [3:0]        return_valid = '0;
  logic [3:0][127:0] return_word;

  // ------------------------------------------------------------
  // Inputs, driven at the falling edge
  // ------------------------------------------------------------

  int cycle = 0;

  always @(negedge clk) begin
    logic         reset_draw;
    int           reset_length;
    int           segment_draw;
    logic         grant_draw;
    logic         probe_draw;
    int unsigned  bank_draw;
    logic [2:0]   bank;
    logic [10:0]  address;
    logic         task_draw;
    logic [127:0] junk_word;

    // Reset
    reset_draw   = random_below(RESET_CHANCE) == 0;
    reset_length = int'(random_below(5));
    if (reset_left > 0) begin
      rst_n      = 1'b0;
      reset_left = reset_left - 1;
    end else begin
      after_reset = !rst_n;
      rst_n       = 1'b1;
      if (dut_busy === 1'b1 && ((resets_random && reset_draw) ||
                                (!forced_done && forced_reset >= 0 && cycle >= forced_reset))) begin
        rst_n       = 1'b0;
        reset_left  = reset_length;
        forced_done = forced_done || forced_reset >= 0;
      end
    end

    // Grant pattern
    segment_draw = int'(random_below(400));
    if (grant_left == 0) begin
      case (random_below(6))
        0:       grant_percent = 0;
        1:       grant_percent = 100;
        2:       grant_percent = 100;
        3:       grant_percent = 25;
        4:       grant_percent = 50;
        default: grant_percent = 85;
      endcase
      grant_left = grant_percent == 0 ? 10 + segment_draw : 20 + segment_draw;
    end
    grant_left = grant_left - 1;
    grant_draw = chance(32'(grant_percent));
    probe_draw = chance(60);
    bank_draw  = random_below(8);

    // Grant of the probe or of one offered bank
    // A stream grant never goes to the bank of a valid probe, because the lane takes that as a
    // grant of the probe.
    grant   = '0;
    address = '0;
    if (grant_draw && dut_probe_valid === 1'b1 && probe_draw) begin
      grant[dut_probe_bank] = 1'b1;
      address               = {dut_probe_row, dut_probe_bank};
    end else if (grant_draw) begin
      for (int step = 0; step < 8; step++) begin
        bank = 3'(bank_draw + 32'(step));
        if (grant == '0 && dut_offer_valid[bank] === 1'b1 &&
            !(dut_probe_valid === 1'b1 && dut_probe_bank == bank)) begin
          grant[bank] = 1'b1;
          address     = {dut_offer_row[8 * bank +: 8], bank};
        end
      end
    end

    // Bank pipeline, word at the lane in cycle 4
    return_valid   = {return_valid[2:0], grant != '0};
    return_word[3] = return_word[2];
    return_word[2] = return_word[1];
    return_word[1] = return_word[0];
    return_word[0] = store_word(address);
    junk_word      = random_word();
    ret_data       = return_valid[3] ? return_word[3] : junk_word;

    // Result back-pressure
    segment_draw = int'(random_below(500));
    if (ready_left == 0) begin
      case (random_below(4))
        0:       ready_percent = 0;
        1:       ready_percent = 40;
        default: ready_percent = 100;
      endcase
      ready_left = ready_percent == 0 ? 20 + segment_draw % 300 : 20 + segment_draw;
    end
    ready_left   = ready_left - 1;
    result_ready = chance(32'(ready_percent));

    // Task presented
    task_draw = chance(60);
    junk_word = random_word();
    if (task_valid && presented_index != send_index) task_valid = 1'b0;
    if (!task_valid || !rst_n) begin
      task_valid      = send_index < task_count && (after_reset || task_draw);
      task_data       = task_valid ? task_word[send_index] : junk_word;
      presented_index = send_index;
    end
  end

  // ------------------------------------------------------------
  // Checks, sampled at the rising edge
  // ------------------------------------------------------------

  int   pending_task [4];
  int   pending_count     = 0;
  logic compare_enable    = 1'b0;
  int   idle_cycles       = 0;
  int   results_checked   = 0;
  int   merge_results     = 0;
  int   gallop_results    = 0;
  int   resets_mid_task   = 0;
  int   dropped_tasks     = 0;
  int   probe_grants      = 0;
  int   stream_grants     = 0;
  int   back_to_back      = 0;
  logic granted_last      = 1'b0;
  int   stall_cycles      = 0;
  int   longest_stall     = 0;
  int   next_grants       = 0;
  int   ended_grants      = 0;
  int   coverage [2][4][4];

  task automatic fail(string message);
    $error("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic compare_outputs();
    if (dut_task_ready !== model_task_ready) begin
      fail($sformatf("task_ready lane %b model %b", dut_task_ready, model_task_ready));
    end
    if (dut_offer_valid !== model_offer_valid) begin
      fail($sformatf("offer_valid lane %b model %b", dut_offer_valid, model_offer_valid));
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (model_offer_valid[bank] && dut_offer_row[8 * bank +: 8] !== model_offer_row[8 * bank +: 8]) begin
        fail($sformatf("offer_row bank %0d lane %0d model %0d", bank, dut_offer_row[8 * bank +: 8],
                       model_offer_row[8 * bank +: 8]));
      end
    end
    if (dut_probe_valid !== model_probe_valid) begin
      fail($sformatf("probe_valid lane %b model %b", dut_probe_valid, model_probe_valid));
    end
    if (model_probe_valid && {dut_probe_bank, dut_probe_row} !== {model_probe_bank, model_probe_row}) begin
      fail($sformatf("probe lane bank %0d row %0d, model bank %0d row %0d",
                     dut_probe_bank, dut_probe_row, model_probe_bank, model_probe_row));
    end
    if (dut_result_valid !== model_result_valid) begin
      fail($sformatf("result_valid lane %b model %b", dut_result_valid, model_result_valid));
    end
    if (model_result_valid && dut_result_data !== model_result_data) begin
      fail($sformatf("result_data lane %h model %h", dut_result_data, model_result_data));
    end
    if (dut_busy !== model_busy) begin
      fail($sformatf("busy lane %b model %b", dut_busy, model_busy));
    end
    if (dut_consumed !== model_consumed) begin
      fail($sformatf("consumed lane %0d model %0d", dut_consumed, model_consumed));
    end
  endtask

  task automatic record_coverage(int index);
    logic [31:0] descriptor_word;
    int          start;
    int          length;

    for (int list = 0; list < 2; list++) begin
      descriptor_word = task_word[index][64 + 32 * list +: 32];
      start           = int'(descriptor_word[12:0]);
      length          = int'(descriptor_word[25:13]);
      if (length > 0) coverage[task_gallop[index]][start % 4][(start + length - 1) % 4]++;
    end
  endtask

  always @(posedge clk) begin
    int index;

    cycle = cycle + 1;
    if (cycle > CYCLE_LIMIT) fail("cycle limit reached");
    if (compare_enable) compare_outputs();

    if (!rst_n) begin
      compare_enable = 1'b1;
      if (pending_count > 0 || dut_result_valid) resets_mid_task++;
      dropped_tasks = dropped_tasks + pending_count;
      pending_count = 0;
    end else begin
      // Task taken
      if (task_valid && dut_task_ready) begin
        if (pending_count == 4) fail("lane holds more than three tasks");
        pending_task[pending_count] = send_index;
        pending_count++;
        send_index++;
      end

      // Result taken
      if (dut_result_valid && result_ready) begin
        if (pending_count == 0) fail("result without a task");
        index = pending_task[0];
        if (dut_result_data[31:0] != task_word[index][31:0] || dut_result_data[63:32] != task_word[index][63:32]) begin
          fail($sformatf("result src %h dst %h, expected task %0d src %h dst %h", dut_result_data[31:0],
                         dut_result_data[63:32], index, task_word[index][31:0], task_word[index][63:32]));
        end
        if (int'(dut_result_data[77:64]) != task_expected[index]) begin
          fail($sformatf("task %0d count %0d, intersection %0d", index, dut_result_data[77:64], task_expected[index]));
        end
        record_coverage(index);
        if (task_gallop[index]) gallop_results++;
        else merge_results++;
        results_checked++;
        for (int slot = 0; slot < 3; slot++) pending_task[slot] = pending_task[slot + 1];
        pending_count--;
        idle_cycles = 0;
      end
    end

    // Watchdog
    if (dut_busy === 1'b1 && dut_consumed == 4'd0 && grant == '0) idle_cycles++;
    else idle_cycles = 0;
    if (idle_cycles > WATCHDOG) fail("watchdog, lane makes no progress");

    // Grant statistics
    if (rst_n && grant != '0) begin
      if (dut_probe_valid === 1'b1 && grant[dut_probe_bank] === 1'b1) probe_grants++;
      else stream_grants++;
      if (granted_last) back_to_back++;
    end
    granted_last = rst_n && grant != '0;
    if (rst_n && u_model.stream_grant && u_model.offer_owner[u_model.grant_bank] == u_model.OWNER_NEXT) next_grants++;
    if (rst_n && u_model.stream_grant && u_model.offer_owner[u_model.grant_bank] == u_model.OWNER_ENDED) ended_grants++;
    if (rst_n && dut_offer_valid != '0 && grant == '0) stall_cycles++;
    else stall_cycles = 0;
    if (stall_cycles > longest_stall) longest_stall = stall_cycles;
  end

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  task automatic wait_idle();
    do @(posedge clk);
    while (send_index < task_count || pending_count > 0 || dut_busy || dut_result_valid || !rst_n);
    repeat (6) @(posedge clk);
  endtask

  task automatic run_batch(int ratio);
    wait_idle();
    gallop_ratio = 4'(ratio);
    @(posedge clk);
  endtask

  initial begin
    int unsigned seed;
    int          batches;
    int          ratios [4];
    int          ratio;

    seed    = 1;
    batches = 30;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("batches=%d", batches));
    random_state = random_state ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(next_random());
    ratios = '{0, 1, 3, 15};
    for (int mode = 0; mode < 2; mode++) begin
      for (int start = 0; start < 4; start++) begin
        for (int finish = 0; finish < 4; finish++) coverage[mode][start][finish] = 0;
      end
    end

    // Start offsets in merge and galloping
    for (int pass = 0; pass < 2; pass++) begin
      run_batch(pass);
      build_start_offset_batch();
    end

    // Word positions and lengths
    for (int pass = 0; pass < 4; pass++) begin
      run_batch(ratios[pass]);
      build_edge_batch();
    end

    // Random lists, with resets in mid-task
    resets_random = 1'b1;
    for (int batch = 0; batch < batches; batch++) begin
      ratio = int'(random_below(16));
      run_batch(batch < 4 ? ratios[batch] : ratio);
      if (batch == 1) forced_reset = cycle + 200 + int'(random_below(400));
      build_random_batch(25);
    end
    wait_idle();

    if (resets_mid_task == 0) fail("no reset met a task");
    if (probe_grants == 0) fail("no probe was granted");
    if (back_to_back == 0) fail("no grants in consecutive cycles");
    if (longest_stall < 100) fail($sformatf("longest grant stall %0d cycles", longest_stall));
    if (next_grants == 0) fail("no offer of a next task was granted");
    if (ended_grants == 0) fail("no offer of an ended task was granted");
    for (int mode = 0; mode < 2; mode++) begin
      for (int start = 0; start < 4; start++) begin
        for (int finish = 0; finish < 4; finish++) begin
          if (coverage[mode][start][finish] == 0) begin
            fail($sformatf("no %s list from position %0d to %0d", mode ? "galloping" : "merge", start, finish));
          end
        end
      end
    end

    $display("seed %0d: %0d results (%0d merge, %0d galloping), %0d resets in mid-task, %0d tasks dropped, %0d cycles",
             seed, results_checked, merge_results, gallop_results, resets_mid_task, dropped_tasks, cycle);
    $display("seed %0d: %0d stream grants (%0d next task, %0d ended task), %0d probe grants, %0d back to back, longest stall %0d cycles",
             seed, stream_grants, next_grants, ended_grants, probe_grants, back_to_back, longest_stall);
    $display("BENCH PASS");
    $finish;
  end

endmodule
