// ============================================================
// tce_ecc_encode.sv
// Hsiao (39,32) SEC-DED check bit encoder
// ============================================================

module tce_ecc_encode (
  input  logic [31:0] data,
  output logic [38:0] codeword
);

  // Data bits covered by each check bit
  localparam logic [31:0] CHECK_MASK [7] = '{
    32'h0000_1FFF,
    32'h007F_E007,
    32'h1F81_E078,
    32'hE38E_2388,
    32'h6CB2_4C91,
    32'hB554_9522,
    32'hDA69_1A44
  };

  logic [6:0] check;

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      check[row] = ^(data & CHECK_MASK[row]);
    end
  end

  assign codeword = {check, data};

endmodule
