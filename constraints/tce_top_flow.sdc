# ============================================================
# tce_top_flow.sdc
# Engine top constraints for layout, both modes at once
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk  -period 851   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# scan_en and test_mode are left free, so that layout buffers the shift
# enable and the reset bypass and repairs hold on the shift paths at the
# functional period. Sign-off times each mode with its own case analysis.

# ------------------------------------------------------------
# Loads
# ------------------------------------------------------------

# AXI outputs drive the NoC router's 5 fF.
set axi_output_load 5

source constraints/tce_top_common.sdc
