// ============================================================
// tce_tb_lanes.sv
// Second testbench top for builds at other LANES
// ============================================================

// Elaborated beside tce_tb, with LANES from the command line. The sign-off bench
// overrides no parameter and reads nothing inside the design, so this stays apart.
module tce_tb_lanes #(
  parameter int LANES = 4
);

  defparam tce_tb.dut.LANES = LANES;

  initial begin
    tce_tb.bus.slice_lanes = '{tce_tb.dut.u_slice0.LANES, tce_tb.dut.u_slice1.LANES, tce_tb.dut.u_slice2.LANES,
                               tce_tb.dut.u_slice3.LANES};
  end

endmodule
