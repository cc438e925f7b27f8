// ============================================================
// tce_bank_xbar.sv
// Bank allocator and crossbars between lanes and banks
// ============================================================

module tce_bank_xbar #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [LANES-1:0][7:0]   offer_valid,
  input  logic [LANES-1:0]        probe_valid,
  input  logic [LANES-1:0][2:0]   probe_bank,
  output logic [LANES-1:0][7:0]   grant,
  output logic [LANES-1:0][127:0] ret_data,

  output logic [7:0][LANES-1:0]   probe_request,
  output logic [7:0][LANES-1:0]   stream_request,
  input  logic [7:0][LANES-1:0]   probe_proposal,
  input  logic [7:0][LANES-1:0]   stream_proposal,
  output logic [7:0]              stream_accept,
  input  logic [7:0][127:0]       read_data,
  input  logic [7:0][LANES-1:0]   read_lane
);

  // The first proposal at or above the phase wins, else the lowest.
  // The phase is held as a mask of the banks at or above it, so each bank
  // is checked against the banks that rank above it in parallel.
  function automatic logic [7:0] first_from(input logic [7:0] proposal,
                                            input logic [7:0] mask);
    logic [7:0] ahead;
    for (int bank = 0; bank < 8; bank++) begin
      for (int other = 0; other < 8; other++) begin
        if (other < bank) begin
          ahead[other] = mask[other] | ~mask[bank];
        end else if (other > bank) begin
          ahead[other] = mask[other] & ~mask[bank];
        end else begin
          ahead[other] = 1'b0;
        end
      end
      first_from[bank] = proposal[bank] & ~|(proposal & ahead);
    end
  endfunction

  // ----------------------------------------------------------
  // Request decode
  // ----------------------------------------------------------

  // A lane's stream offer to the bank of its own probe needs no mask,
  // because that bank then proposes a probe or takes a refill, and both
  // outrank every stream offer.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        probe_request[bank][lane]  = probe_valid[lane] & (probe_bank[lane] == 3'(bank));
        stream_request[bank][lane] = offer_valid[lane][bank];
      end
    end
  end

  // ----------------------------------------------------------
  // Lane phases
  // ----------------------------------------------------------

  // Each lane keeps its own copy of the phase, to keep the fanout of the
  // phase low at the acceptance logic.
  logic [LANES-1:0][7:0] phase_mask;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        phase_mask[lane] <= 8'hFF << lane;
      end else begin
        phase_mask[lane] <= {phase_mask[lane][6:0], 1'b0} | {8{~phase_mask[lane][6]}};
      end
    end
  end

  // ----------------------------------------------------------
  // Acceptance
  // ----------------------------------------------------------

  logic [LANES-1:0][7:0] lane_probe;
  logic [LANES-1:0][7:0] lane_stream;
  logic [LANES-1:0][7:0] lane_accept;
  logic [LANES-1:0]      lane_probed;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        lane_probe[lane][bank]  = probe_proposal[bank][lane];
        lane_stream[lane][bank] = stream_proposal[bank][lane];
      end
    end
  end

  // A probe proposal is taken before any stream proposal
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_probed[lane] = |lane_probe[lane];
      lane_accept[lane] = first_from(lane_stream[lane], phase_mask[lane]) & {8{~lane_probed[lane]}};
      grant[lane]       = lane_probe[lane] | lane_accept[lane];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      stream_accept[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        stream_accept[bank] = stream_accept[bank] | lane_accept[lane][bank];
      end
    end
  end

  // ----------------------------------------------------------
  // Read data return
  // ----------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ret_data[lane] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        ret_data[lane] = ret_data[lane] | (read_data[bank] & {128{read_lane[bank][lane]}});
      end
    end
  end

endmodule
