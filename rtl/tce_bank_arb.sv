// ============================================================
// tce_bank_arb.sv
// List bank with its proposal, grant and output register
// ============================================================

module tce_bank_arb #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [LANES-1:0]      probe_request,
  input  logic [LANES-1:0][7:0] probe_row,
  input  logic [LANES-1:0]      stream_request,
  input  logic [LANES-1:0][7:0] stream_row,
  output logic [LANES-1:0]      probe_proposal,
  output logic [LANES-1:0]      stream_proposal,
  input  logic                  stream_accept,

  input  logic                  refill_valid,
  input  logic [7:0]            refill_row,
  input  logic [127:0]          refill_data,
  output logic                  refill_grant,

  output logic [127:0]          read_data,
  output logic [LANES-1:0]      read_lane
);

  // Bit i is set when any bit below i is set
  function automatic logic [LANES-1:0] prefix_below(input logic [LANES-1:0] bits);
    prefix_below = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      prefix_below[lane] = prefix_below[lane-1] | bits[lane-1];
    end
  endfunction

  // The first request at or above the mask wins, else the lowest request.
  // Each lane is checked against the lanes that rank above it, which the
  // mask register alone decides, to keep the pick a few gates behind the
  // requests.
  function automatic logic [LANES-1:0] round_robin(input logic [LANES-1:0] request,
                                                   input logic [LANES-1:0] mask);
    logic [LANES-1:0] ahead;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          ahead[other] = mask[other] | ~mask[lane];
        end else if (other > lane) begin
          ahead[other] = mask[other] & ~mask[lane];
        end else begin
          ahead[other] = 1'b0;
        end
      end
      round_robin[lane] = request[lane] & ~|(request & ahead);
    end
  endfunction

  // ----------------------------------------------------------
  // Proposal
  // ----------------------------------------------------------

  logic [LANES-1:0] probe_mask;
  logic [LANES-1:0] stream_mask;
  logic [LANES-1:0] probe_pick;
  logic [LANES-1:0] stream_pick;
  logic             probe_win;
  logic             refill_win;
  logic             stream_turn;
  logic             stream_win;
  logic [7:0]       grant_row;
  logic             probe_clk;
  logic             stream_clk;

  // Lane order within each class
  assign probe_pick  = round_robin(probe_request, probe_mask);
  assign stream_pick = round_robin(stream_request, stream_mask);

  // Class order
  assign probe_win   = |probe_request;
  assign refill_win  = refill_valid & ~probe_win;
  assign stream_turn = |stream_request & ~probe_win & ~refill_win;

  // Proposals to the lanes
  assign probe_proposal  = probe_pick & {LANES{probe_win}};
  assign stream_proposal = stream_pick & {LANES{stream_turn}};
  assign refill_grant    = refill_win;

  // A probe is always accepted, and a stream proposal only when its lane
  // takes no other bank.
  assign stream_win = stream_turn & stream_accept;

  // The row follows the proposal, because the access itself is enabled
  // by the grant.
  always_comb begin
    grant_row = refill_row & {8{refill_win}};
    for (int lane = 0; lane < LANES; lane++) begin
      grant_row = grant_row | (probe_row[lane] & {8{probe_proposal[lane]}});
      grant_row = grant_row | (stream_row[lane] & {8{stream_proposal[lane]}});
    end
  end

  // ----------------------------------------------------------
  // Round-robin masks
  // ----------------------------------------------------------

  tce_clock_gate u_probe_gate (
    .clk       (clk),
    .enable    (probe_win | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    if (!rst_n) begin
      probe_mask <= '1;
    end else begin
      probe_mask <= prefix_below(probe_pick);
    end
  end

  // The gate opens on the proposal and the grant selects the new mask,
  // because the grant comes too late for the gate's enable.
  tce_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (stream_turn | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      stream_mask <= '1;
    end else if (stream_win) begin
      stream_mask <= prefix_below(stream_pick);
    end
  end

  // ----------------------------------------------------------
  // Bank access pipeline
  // ----------------------------------------------------------

  logic             sram_ce;
  logic             sram_we;
  logic [7:0]       sram_address;
  logic [127:0]     sram_write_data;
  logic [127:0]     sram_read_data;
  logic [LANES-1:0] sram_lane;
  logic             sram_read;
  logic [LANES-1:0] data_lane;
  logic [LANES-1:0] return_lane;
  logic [127:0]     return_data;
  logic             write_clk;
  logic             return_clk;

  // Access and lane registers
  assign sram_read = sram_ce & ~sram_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce     <= 1'b0;
      sram_we     <= 1'b0;
      data_lane   <= '0;
      return_lane <= '0;
    end else begin
      sram_ce     <= probe_win | refill_win | stream_win;
      sram_we     <= refill_win;
      data_lane   <= sram_lane & {LANES{sram_read}};
      return_lane <= data_lane;
    end
  end

  // The proposed lane is registered without the grant, and the grant
  // qualifies it a cycle later through sram_read.
  always_ff @(posedge clk) begin
    sram_address <= grant_row;
    sram_lane    <= probe_proposal | stream_proposal;
  end

  // Refill write data
  tce_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (refill_win | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_write_data <= refill_data;
  end

  // List bank
  tce_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_address),
    .wdata (sram_write_data),
    .rdata (sram_read_data)
  );

  // Output register
  tce_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (|data_lane | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= sram_read_data;
  end

  assign read_data = return_data;
  assign read_lane = return_lane;

endmodule
