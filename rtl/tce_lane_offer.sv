// ============================================================
// tce_lane_offer.sv
// Stream offer register of one bank
// ============================================================

module tce_lane_offer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      wanted_current,
  input  logic [3:0]      wanted_next,
  input  logic [1:0]      stream,
  input  logic [3:0][3:0] distance,
  input  logic [3:0][7:0] row,
  input  logic            switch_task,

  input  logic            probe_here,
  input  logic            grant,

  output logic            offer_valid,
  output logic [7:0]      offer_row,
  output logic            offer_list,
  output logic [3:0]      slot_offered,
  output logic            granted_stale,
  output logic            granted_next
);

  // Candidates are numbered {list, half}: slot b and b + 8 of A, then of B.

  // ------------------------------------------------------------
  // Candidate order
  // ------------------------------------------------------------

  // Each list picks its own best candidate first, and the lists are then
  // compared. A list's stream flag for the next task comes late, so it only
  // decides whether the list takes part in the second step.
  function automatic logic [3:0] choose(
    input logic [3:0]      current,
    input logic [3:0]      next,
    input logic [1:0]      list_stream,
    input logic [3:0][3:0] slot_distance
  );
    logic [1:0]      list_current;
    logic [1:0]      list_valid;
    logic [1:0]      list_low;
    logic [1:0][3:0] list_distance;
    logic            low_nearer;
    logic            first_a;
    logic            pick_a;
    logic            pick_b;

    for (int x = 0; x < 2; x++) begin
      low_nearer       = slot_distance[2 * x] < slot_distance[2 * x + 1];
      list_current[x]  = current[2 * x] | current[2 * x + 1];
      list_valid[x]    = list_current[x] | (list_stream[x] & (next[2 * x] | next[2 * x + 1]));
      list_low[x]      = list_current[x] ? current[2 * x] & (~current[2 * x + 1] | low_nearer)
                                         : next[2 * x]    & (~next[2 * x + 1]    | low_nearer);
      list_distance[x] = list_low[x] ? slot_distance[2 * x] : slot_distance[2 * x + 1];
    end

    // A wins a tie
    if (list_current[0] != list_current[1]) begin
      first_a = list_current[0];
    end else begin
      first_a = list_distance[0] <= list_distance[1];
    end

    pick_a = list_valid[0] & (~list_valid[1] | first_a);
    pick_b = list_valid[1] & ~pick_a;
    choose = {pick_b & ~list_low[1], pick_b & list_low[1], pick_a & ~list_low[0], pick_a & list_low[0]};
  endfunction

  // ------------------------------------------------------------
  // Best candidate, with and without the offered one
  // ------------------------------------------------------------

  logic            offer_next;
  logic            offer_ended;
  logic [3:0]      offered;
  logic [3:0]      pick_all;
  logic [3:0]      pick_rest;
  logic [7:0]      row_all;
  logic [7:0]      row_rest;
  logic            list_all;
  logic            list_rest;
  logic            current_all;
  logic            current_rest;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      offered[c] = {offer_list, offer_row[0]} == 2'(c);
    end
  end

  assign pick_all  = choose(wanted_current, wanted_next, stream, distance);
  assign pick_rest = choose(wanted_current & ~offered, wanted_next & ~offered, stream, distance);

  always_comb begin
    row_all      = '0;
    row_rest     = '0;
    list_all     = 1'b0;
    list_rest    = 1'b0;
    current_all  = 1'b0;
    current_rest = 1'b0;
    for (int c = 0; c < 4; c++) begin
      row_all      = row_all      | ({8{pick_all[c]}}  & row[c]);
      row_rest     = row_rest     | ({8{pick_rest[c]}} & row[c]);
      list_all     = list_all     | (pick_all[c]  & (c >= 2));
      list_rest    = list_rest    | (pick_rest[c] & (c >= 2));
      current_all  = current_all  | (pick_all[c]  & wanted_current[c]);
      current_rest = current_rest | (pick_rest[c] & wanted_current[c]);
    end
  end

  // ------------------------------------------------------------
  // Offer register
  // ------------------------------------------------------------

  // The grant arrives late, so it only selects between the pick without a
  // grant and the pick that a grant of this offer would leave.
  logic       stream_ok;
  logic       valid_all;
  logic       valid_granted;
  logic [7:0] row_granted;
  logic       list_granted;
  logic       current_granted;
  logic       next_all;
  logic       next_granted;
  logic       ended_all;
  logic       ended_granted;

  assign stream_ok       = offer_valid & ~probe_here;
  assign valid_all       = |pick_all;
  assign valid_granted   = stream_ok ? |pick_rest : valid_all;
  assign row_granted     = stream_ok ? row_rest     : row_all;
  assign list_granted    = stream_ok ? list_rest    : list_all;
  assign current_granted = stream_ok ? current_rest : current_all;

  // Owner of the new offer, after a task switch at the end of this cycle
  assign next_all      = ~current_all     & ~switch_task;
  assign next_granted  = ~current_granted & ~switch_task;
  assign ended_all     =  current_all     &  switch_task;
  assign ended_granted =  current_granted &  switch_task;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= grant ? valid_granted : valid_all;
    end
  end

  always_ff @(posedge clk) begin
    offer_row   <= grant ? row_granted   : row_all;
    offer_list  <= grant ? list_granted  : list_all;
    offer_next  <= grant ? next_granted  : next_all;
    offer_ended <= grant ? ended_granted : ended_all;
  end

  // ------------------------------------------------------------
  // Slot state on a grant
  // ------------------------------------------------------------

  assign slot_offered  = {4{stream_ok}} & offered;
  assign granted_stale = offer_ended | (switch_task & ~offer_next);
  assign granted_next  = offer_next & ~switch_task;

endmodule
