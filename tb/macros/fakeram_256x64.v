// ============================================================
// fakeram_256x64.v
// Simulation model of the 256x64 SRAM macro
// ============================================================

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  integer row;
  integer part;

  // Random start, as a macro powers up
  initial begin
    for (row = 0; row < 256; row = row + 1) begin
      for (part = 0; part < 2; part = part + 1) begin
        mem[row][part*32 +: 32] = $urandom;
      end
    end
  end

  // Plain write, old word on a read during a write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      // Data is valid only in the cycle after an access
      for (part = 0; part < 2; part = part + 1) begin
        rd_out[part*32 +: 32] <= $urandom;
      end
    end
  end

endmodule
