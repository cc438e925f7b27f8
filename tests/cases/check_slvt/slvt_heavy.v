// ============================================================
// slvt_heavy.v
// Netlist with three SLVT cells in ten
// ============================================================

module slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;

  // SLVT on the register path
  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL g3 (.CLK(clk), .D(n2), .QN(n3));

  // LVT and RVT elsewhere
  BUFx2_ASAP7_75t_L g4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R g5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R g6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_R g7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_R g8 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_R g9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R g10 (.A(n9), .Y(y));

  // Taps carry no logic and are not counted
  TAPCELL_ASAP7_75t_R tap1 ();
endmodule
