// ============================================================
// tce_lane_offer.sv
// Stream offer register of one bank
// ============================================================

module tce_lane_offer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      wanted,
  input  logic [3:0]      current,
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

  logic [3:0][5:0] key;
  logic [3:0][3:0] beaten_by;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      key[c] = {~current[c], distance[c], 1'(c >> 1)};
    end
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < 4; d++) begin
        beaten_by[c][d] = (c != d) && (key[d] < key[c]);
      end
    end
  end

  // ------------------------------------------------------------
  // Best candidate, with and without the offered one
  // ------------------------------------------------------------

  logic            offer_next;
  logic            offer_ended;
  logic [3:0]      offered;
  logic [3:0]      wanted_rest;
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

  assign wanted_rest = wanted & ~offered;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pick_all[c]  = wanted[c]      & ~|(wanted      & beaten_by[c]);
      pick_rest[c] = wanted_rest[c] & ~|(wanted_rest & beaten_by[c]);
    end
  end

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
      current_all  = current_all  | (pick_all[c]  & current[c]);
      current_rest = current_rest | (pick_rest[c] & current[c]);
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
  assign valid_all       = |wanted;
  assign valid_granted   = stream_ok ? |wanted_rest : valid_all;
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
