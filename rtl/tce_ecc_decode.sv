// ============================================================
// tce_ecc_decode.sv
// Hsiao (39,32) SEC-DED decoder and corrector
// ============================================================

module tce_ecc_decode (
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic        single_error,
  output logic        double_error
);

  localparam logic [31:0] CHECK_MASK [7] = '{
    32'h0000_1FFF,
    32'h007F_E007,
    32'h1F81_E078,
    32'hE38E_2388,
    32'h6CB2_4C91,
    32'hB554_9522,
    32'hDA69_1A44
  };

  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        check_bit_error;

  // Syndrome
  always_comb begin
    for (int row = 0; row < 7; row++) begin
      syndrome[row] = codeword[32 + row] ^ (^(codeword[31:0] & CHECK_MASK[row]));
    end
  end

  // Data bit whose column equals the syndrome
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      flip[bit_index] = 1'b1;
      for (int row = 0; row < 7; row++) begin
        if (syndrome[row] != CHECK_MASK[row][bit_index]) begin
          flip[bit_index] = 1'b0;
        end
      end
    end
  end

  assign check_bit_error = (syndrome != 7'd0) && ((syndrome & (syndrome - 7'd1)) == 7'd0);

  // Odd syndromes that match no column count as uncorrectable
  assign single_error = check_bit_error || (flip != 32'd0);
  assign double_error = (syndrome != 7'd0) && !single_error;
  assign data         = codeword[31:0] ^ flip;

endmodule
