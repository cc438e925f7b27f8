# ============================================================
# short_period.sdc
# Functional constraints with the core clock cut to 600 ps
# ============================================================

# The flat timing check must fail on these constraints
source constraints/tce_top_func.sdc
create_clock -name clk -period 600 [get_ports clk]
