// ============================================================
// tce_lane_buffer.sv
// Sixteen-slot prefetch buffer of one lane list
// ============================================================

module tce_lane_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       grant,
  input  logic [15:0]      slot_offered,
  input  logic [7:0]       grant_stale,
  input  logic [7:0]       grant_next,

  input  logic             write_valid,
  input  logic [3:0]       write_slot,
  input  logic [127:0]     write_data,

  input  logic             pop,
  input  logic [15:0]      head_select,
  input  logic [1:0][15:0] word_select,
  input  logic             switch_task,

  output logic [15:0]      slot_empty,
  output logic             head_full,
  output logic [127:0]     head_data
);

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;
  localparam logic [1:0] STALE   = 2'd3;

  // ------------------------------------------------------------
  // Slot state
  // ------------------------------------------------------------

  logic [15:0][1:0] state;
  logic [15:0][1:0] state_d;
  logic [15:0][1:0] state_kept;
  logic [15:0][1:0] state_granted;
  logic [15:0][1:0] state_offered;
  logic [15:0]      owner_next;
  logic [15:0]      owner_next_d;
  logic [15:0]      owner_kept;
  logic [15:0]      owner_offered;
  logic [15:0]      write_here;
  logic [15:0]      slot_full;

  // The grant arrives late in the cycle, so it only selects between two
  // states that are ready before it.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      state_granted[s] = grant_stale[s % 8] ? STALE : PENDING;
      state_kept[s]    = state[s];
      write_here[s]    = write_valid && write_slot == 4'(s);

      if (write_here[s]) begin
        state_kept[s] = (state[s] == STALE) ? EMPTY : FULL;
      end else if (pop && head_select[s]) begin
        state_kept[s] = EMPTY;
      end

      // Words of the ended task
      if (switch_task && !owner_next[s]) begin
        if (state_kept[s] == FULL) begin
          state_kept[s] = EMPTY;
        end
        if (state_kept[s] == PENDING) begin
          state_kept[s] = STALE;
        end
      end

      owner_kept[s]    = owner_next[s] && !switch_task;
      state_offered[s] = slot_offered[s] ? state_granted[s] : state_kept[s];
      owner_offered[s] = slot_offered[s] ? grant_next[s % 8] : owner_kept[s];

      state_d[s]      = grant[s % 8] ? state_offered[s] : state_kept[s];
      owner_next_d[s] = grant[s % 8] ? owner_offered[s] : owner_kept[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= '0;
      owner_next <= '0;
    end else begin
      state      <= state_d;
      owner_next <= owner_next_d;
    end
  end

  // ------------------------------------------------------------
  // Slot words
  // ------------------------------------------------------------

  logic [15:0][127:0] data;

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic         slot_clk;
    logic [127:0] slot_data;

    tce_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_here[s] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= write_data;
    end

    assign data[s] = slot_data;
  end

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      slot_empty[s] = state[s] == EMPTY;
      slot_full[s]  = state[s] == FULL;
    end
  end

  // A word of the next task can sit at the head of a list of length 0
  assign head_full = |(head_select & slot_full & ~owner_next);

  // Head read, one select copy for each half word
  always_comb begin
    head_data = '0;
    for (int s = 0; s < 16; s++) begin
      for (int p = 0; p < 4; p++) begin
        head_data[32 * p +: 32] = head_data[32 * p +: 32] | ({32{word_select[p / 2][s]}} & data[s][32 * p +: 32]);
      end
    end
  end

endmodule
