// ============================================================
// tce_event_counter.sv
// Saturating event counter cleared by register write
// ============================================================

module tce_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [31:0] value
);

  logic [32:0] sum;
  logic        counter_clk;

  assign sum = {1'b0, clear ? 32'd0 : value} + 33'(increment);

  tce_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (clear || (increment != 2'd0) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  // An event in the cycle of the clear is kept
  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      value <= 32'd0;
    end else begin
      value <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  end

endmodule
