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

# Functional mode holds test mode low.
set_case_analysis 0 [get_ports test_mode]

source constraints/tce_slice_common.sdc
