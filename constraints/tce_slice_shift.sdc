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

# Scan shift holds test mode high.
set_case_analysis 1 [get_ports test_mode]

source constraints/tce_slice_common.sdc
