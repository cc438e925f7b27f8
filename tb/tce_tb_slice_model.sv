// ============================================================
// tce_tb_slice_model.sv
// Reference lanes and bank allocation of one slice
// ============================================================

package tce_tb_slice_model_pkg;

  import tce_engine_pkg::*;

  class tce_tb_slice_model;

    localparam int LANES       = 4;
    localparam int BANKS       = 8;
    localparam int WORDS       = SLICE_IDS / 4;
    localparam int CYCLE_LIMIT = 20000;

    virtual tce_tb_lane_bus lane [LANES];

    logic [127:0] store [WORDS];

    // Record of the last run, one entry per cycle
    bit           all_busy [$];
    int           consumed [$];

    // Allocation and return state
    int           probe_pointer  [BANKS];
    int           stream_pointer [BANKS];
    logic [127:0] return_word    [LANES][3];
    logic [127:0] entering       [LANES];

    function new(virtual tce_tb_lane_bus lane_0, virtual tce_tb_lane_bus lane_1, virtual tce_tb_lane_bus lane_2,
                 virtual tce_tb_lane_bus lane_3);
      lane[0] = lane_0;
      lane[1] = lane_1;
      lane[2] = lane_2;
      lane[3] = lane_3;
      foreach (store[word]) begin
        store[word] = '0;
      end
    endfunction

    // List store of one slice, position 0 of each word in bits 31:0
    function void load(input logic [31:0] ids [SLICE_IDS]);
      for (int word = 0; word < WORDS; word++) begin
        store[word] = {ids[4 * word + 3], ids[4 * word + 2], ids[4 * word + 1], ids[4 * word]};
      end
    endfunction

    // ----------------------------------------------------------
    // Allocation
    // ----------------------------------------------------------

    // Proposals by class and round robin, then one acceptance per lane: the probe
    // proposal, else the first bank at or above the lane's phase
    function void allocate(input int cycle, input int phase);
      bit          proposed      [BANKS];
      bit          probe         [BANKS];
      int          proposal_lane [BANKS];
      int          other;
      int          bank;
      int          chosen;
      logic [10:0] word;

      for (int b = 0; b < BANKS; b++) begin
        proposed[b]      = 1'b0;
        probe[b]         = 1'b0;
        proposal_lane[b] = 0;
        for (int step = 0; step < LANES; step++) begin
          other = (probe_pointer[b] + step) % LANES;
          if (!proposed[b] && lane[other].probe_valid && int'(lane[other].probe_bank) == b) begin
            proposed[b]      = 1'b1;
            probe[b]         = 1'b1;
            proposal_lane[b] = other;
          end
        end
        for (int step = 0; step < LANES; step++) begin
          other = (stream_pointer[b] + step) % LANES;
          if (!proposed[b] && lane[other].offer_valid[b] &&
              !(lane[other].probe_valid && int'(lane[other].probe_bank) == b)) begin
            proposed[b]      = 1'b1;
            proposal_lane[b] = other;
          end
        end
      end

      for (int l = 0; l < LANES; l++) begin
        chosen      = -1;
        entering[l] = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (proposed[b] && probe[b] && proposal_lane[b] == l) begin
            chosen = b;
          end
        end
        for (int step = 0; step < BANKS && chosen < 0; step++) begin
          bank = (l + phase + cycle + step) % BANKS;
          if (proposed[bank] && !probe[bank] && proposal_lane[bank] == l) begin
            chosen = bank;
          end
        end
        lane[l].grant = '0;
        if (chosen >= 0) begin
          lane[l].grant[chosen] = 1'b1;
          if (probe[chosen]) begin
            word                  = {lane[l].probe_row, 3'(chosen)};
            probe_pointer[chosen] = (l + 1) % LANES;
          end else begin
            word                   = {lane[l].offer_row[8 * chosen +: 8], 3'(chosen)};
            stream_pointer[chosen] = (l + 1) % LANES;
          end
          entering[l] = store[word];
        end
      end
    endfunction

    // ----------------------------------------------------------
    // Run
    // ----------------------------------------------------------

    // The bench runs the lane clock only while a run is in progress
    task clock_edge();
      @(negedge lane[0].clk);
    endtask

    // Tasks reach the slice at the given cycles, and each goes to the lowest lane
    // whose next-task register is empty. The lane phases start at phase in cycle 0.
    // The run stops when every task has been taken and a lane falls idle after all
    // lanes were busy, because no lane can take a task again.
    task run(input logic [127:0] task_word [$], input int arrival [$], input int phase, input logic [3:0] ratio);
      int taken;
      int sum;
      bit busy;
      bit was_busy;
      bit active;
      bit offered;

      all_busy.delete();
      consumed.delete();

      // Reset
      lane[0].running = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        lane[l].rst_n        = 1'b0;
        lane[l].gallop_ratio = ratio;
        lane[l].task_valid   = 1'b0;
        lane[l].task_data    = '0;
        lane[l].grant        = '0;
        lane[l].ret_data     = '0;
        lane[l].result_ready = 1'b0;
      end
      repeat (2) clock_edge();
      for (int l = 0; l < LANES; l++) begin
        lane[l].rst_n = 1'b1;
      end
      for (int b = 0; b < BANKS; b++) begin
        probe_pointer[b]  = 0;
        stream_pointer[b] = 0;
      end
      for (int l = 0; l < LANES; l++) begin
        for (int stage = 0; stage < 3; stage++) begin
          return_word[l][stage] = '0;
        end
      end

      taken    = 0;
      was_busy = 1'b0;
      for (int cycle = 0; cycle < CYCLE_LIMIT; cycle++) begin
        // Inputs from the registered outputs of the last edge
        offered = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          lane[l].task_valid = 1'b0;
          if (!offered && taken < task_word.size() && arrival[taken] <= cycle && lane[l].task_ready) begin
            lane[l].task_valid = 1'b1;
            lane[l].task_data  = task_word[taken];
            offered            = 1'b1;
          end
        end
        allocate(cycle, phase);
        for (int l = 0; l < LANES; l++) begin
          lane[l].ret_data     = return_word[l][2];
          lane[l].result_ready = lane[l].result_valid;
        end

        // Record of the cycle, and the IDs consumed in the cycle before
        sum    = 0;
        busy   = 1'b1;
        active = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          sum    += int'(lane[l].consumed);
          busy   &= lane[l].busy;
          active |= lane[l].busy | lane[l].result_valid;
        end
        all_busy.push_back(busy);
        if (cycle > 0) begin
          consumed.push_back(sum);
        end
        if (offered) begin
          taken++;
        end
        if (taken == task_word.size() && (!active || (was_busy && !busy))) begin
          consumed.push_back(0);
          break;
        end
        was_busy |= busy;

        clock_edge();
        for (int l = 0; l < LANES; l++) begin
          return_word[l][2] = return_word[l][1];
          return_word[l][1] = return_word[l][0];
          return_word[l][0] = entering[l];
        end
      end
      lane[0].running = 1'b0;
    endtask

  endclass

endpackage
