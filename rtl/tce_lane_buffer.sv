// ============================================================
// tce_lane_buffer.sv
// Eight-slot prefetch buffer of one lane list
// ============================================================

module tce_lane_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         grant,
  input  logic [7:0]   grant_slot,
  input  logic         grant_next,
  input  logic         grant_stale,

  input  logic         write_valid,
  input  logic [2:0]   write_bank,
  input  logic [3:0]   write_mask,
  input  logic         write_last,
  input  logic [127:0] write_data,

  input  logic         pop,
  input  logic [2:0]   head_bank,
  input  logic         task_end,
  input  logic         promote,

  output logic [7:0]   slot_empty,
  output logic         head_full,
  output logic [127:0] head_data,
  output logic [3:0]   head_mask,
  output logic         head_last,
  output logic [31:0]  head_tail
);

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;
  localparam logic [1:0] STALE   = 2'd3;

  // ------------------------------------------------------------
  // Slot state
  // ------------------------------------------------------------

  logic [7:0][1:0] state;
  logic [7:0][1:0] state_d;
  logic [7:0][1:0] state_kept;
  logic [1:0]      state_granted;
  logic [7:0]      owner_next;
  logic [7:0]      owner_next_d;
  logic [7:0]      write_here;

  // The grant arrives late in the cycle, so it only selects between two
  // states that are ready before it.
  assign state_granted = (grant_stale || (task_end && !grant_next)) ? STALE : PENDING;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      state_kept[b] = state[b];
      write_here[b] = write_valid && write_bank == 3'(b);

      if (write_here[b]) begin
        state_kept[b] = (state[b] == STALE) ? EMPTY : FULL;
      end else if (pop && head_bank == 3'(b)) begin
        state_kept[b] = EMPTY;
      end

      // Words of the ended task
      if (task_end && !owner_next[b]) begin
        if (state_kept[b] == FULL) begin
          state_kept[b] = EMPTY;
        end
        if (state_kept[b] == PENDING) begin
          state_kept[b] = STALE;
        end
      end

      if (grant && grant_slot[b]) begin
        state_d[b]      = state_granted;
        owner_next_d[b] = grant_next && !promote;
      end else begin
        state_d[b]      = state_kept[b];
        owner_next_d[b] = owner_next[b] && !promote;
      end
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

  logic [7:0][3:0][31:0] data;
  logic [7:0][3:0]       mask;
  logic [7:0]            last;
  logic [7:0][1:0]       tail_position;
  logic [1:0]            write_tail_position;

  // Position of the last valid ID, found before the word arrives
  always_comb begin
    write_tail_position = 2'd0;
    for (int p = 1; p < 4; p++) begin
      if (write_mask[p]) begin
        write_tail_position = 2'(p);
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_slot
    logic         slot_clk;
    logic [127:0] slot_data;
    logic [3:0]   slot_mask;
    logic         slot_last;
    logic [1:0]   slot_tail_position;

    tce_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_here[b] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data          <= write_data;
      slot_mask          <= write_mask;
      slot_last          <= write_last;
      slot_tail_position <= write_tail_position;
    end

    assign data[b]          = slot_data;
    assign mask[b]          = slot_mask;
    assign last[b]          = slot_last;
    assign tail_position[b] = slot_tail_position;
  end

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      slot_empty[b] = state[b] == EMPTY;
    end
  end

  // A word of the next task can sit at the head of a list of length 0
  assign head_full = state[head_bank] == FULL && !owner_next[head_bank];
  assign head_data = data[head_bank];
  assign head_mask = mask[head_bank];
  assign head_last = last[head_bank];
  assign head_tail = head_data[32 * tail_position[head_bank] +: 32];

endmodule
