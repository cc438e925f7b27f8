# ============================================================
# tce_slice_common.sdc
# Slice constraints shared by both modes
# ============================================================

# ------------------------------------------------------------
# Clock margins
# ------------------------------------------------------------

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The list banks have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------
# Loads
# ------------------------------------------------------------

set_load 10 [all_outputs]

# ------------------------------------------------------------
# Partition port budgets
# ------------------------------------------------------------

# Every slice input is registered at its pin and every output comes from a
# register, and the top drives and captures them in spine registers beside the
# slice pins. Outside the slice a transfer spends the spine register's
# clock-to-output (about 85 ps at SS with derate), the wire and buffer between
# that register and the pin (about 40 ps) and the tree difference between the
# levels (at most 40 ps), so the top is given 20% of the period on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {0.20 * [get_property [get_clocks clk] period]}]
set inputs  [all_inputs -no_clocks]

set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0       $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]
