# ============================================================
# tce_slice_views.sdc
# Slice constraints for the timing views
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk -period 851 [get_ports clk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]

# The ports get no driving cell, because the timing model would add the
# clock port's driver to every arc and the top drives the pins itself.

source constraints/tce_slice_common.sdc
