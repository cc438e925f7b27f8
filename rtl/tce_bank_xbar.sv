// ============================================================
// tce_bank_xbar.sv
// Request and return crossbars between lanes and banks
// ============================================================

module tce_bank_xbar #(
  parameter int LANES = 8
) (
  input  logic [LANES-1:0]        req_valid,
  input  logic [LANES-1:0]        req_probe,
  input  logic [LANES-1:0][2:0]   req_bank,
  output logic [LANES-1:0]        req_grant,
  output logic [LANES-1:0][127:0] ret_data,

  output logic [7:0][LANES-1:0]   probe_request,
  output logic [7:0][LANES-1:0]   stream_request,
  input  logic [7:0][LANES-1:0]   lane_grant,
  input  logic [7:0][127:0]       read_data,
  input  logic [7:0][LANES-1:0]   read_lane
);

  // Request decode
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        probe_request[bank][lane]  = req_valid[lane] & req_probe[lane] & (req_bank[lane] == 3'(bank));
        stream_request[bank][lane] = req_valid[lane] & ~req_probe[lane] & (req_bank[lane] == 3'(bank));
      end
    end
  end

  // Grant return
  always_comb begin
    req_grant = '0;
    for (int bank = 0; bank < 8; bank++) begin
      req_grant = req_grant | lane_grant[bank];
    end
  end

  // Read data return
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ret_data[lane] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        ret_data[lane] = ret_data[lane] | (read_data[bank] & {128{read_lane[bank][lane]}});
      end
    end
  end

endmodule
