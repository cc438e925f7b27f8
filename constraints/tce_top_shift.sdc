# ============================================================
# tce_top_shift.sdc
# Engine top constraints, scan shift mode
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Scan shift holds the shift enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Scan shift holds test mode high, so each reset synchronizer passes its pin.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------
# Loads
# ------------------------------------------------------------

# In shift the AXI outputs are held to the 10 fF of every other port.
set axi_output_load 10

source constraints/tce_top_common.sdc
