// ============================================================
// block.v
// Netlist of the small block
// ============================================================

module handoff_case (clk,
    data_out);
 input clk;
 output data_out;

 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(data_out),
    .QN(data_out));
endmodule
