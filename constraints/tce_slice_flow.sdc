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

# scan_en is left free, so that layout buffers the shift enable and repairs
# hold on the shift paths at the functional period. Sign-off times each mode
# with its own case analysis.

# ------------------------------------------------------------
# Drivers
# ------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source constraints/tce_slice_common.sdc
