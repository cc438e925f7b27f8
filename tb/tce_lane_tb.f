// ============================================================
// tce_lane_tb.f
// Lane unit bench file list
// ============================================================

model/tce_lane_model.sv
tb/tce_lane_tb.sv
-y rtl
-y tb/cells
+libext+.sv+.v
