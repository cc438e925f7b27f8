# ============================================================
# tce_slice_shift.sdc
# Slice constraints, scan shift mode
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Scan shift holds the shift enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------
# Drivers
# ------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source constraints/tce_slice_common.sdc
