# ============================================================
# tce_slice_flow.sdc
# Slice constraints for layout, both modes at once
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk -period 851 [get_ports clk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# scan_en and test_mode are left free, so that layout buffers the shift
# enable and repairs hold on the shift paths at the functional period.
# Sign-off times each mode with its own case analysis.

source constraints/tce_slice_common.sdc
