# ============================================================
# tce_slice_func.sdc
# Slice constraints, functional mode
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk -period 851 [get_ports clk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Functional mode holds the scan shift enable low.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------
# Drivers
# ------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source constraints/tce_slice_common.sdc
