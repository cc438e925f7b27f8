# ============================================================
# tce_top_func.sdc
# Engine top constraints, functional mode
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk  -period 851   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Functional mode holds the scan shift enable low.
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds test mode low, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------
# Loads
# ------------------------------------------------------------

# AXI outputs drive the NoC router's 5 fF.
set axi_output_load 5

source constraints/tce_top_common.sdc
