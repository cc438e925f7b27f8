// ============================================================
// tce_tb_lanes.sv
// Second testbench top for builds at other LANES
// ============================================================

// Elaborated beside tce_tb, with LANES set to the TCE_LANES of the build. The
// sign-off bench reads nothing inside the design, so this stays apart.
module tce_tb_lanes #(
  parameter int LANES = 4
);

  initial begin
    tce_tb.bus.requested_lanes = LANES;
    tce_tb.bus.slice_lanes = '{tce_tb.dut.u_slice0.LANES, tce_tb.dut.u_slice1.LANES, tce_tb.dut.u_slice2.LANES,
                               tce_tb.dut.u_slice3.LANES};
  end

endmodule
