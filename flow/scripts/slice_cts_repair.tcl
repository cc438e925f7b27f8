# ============================================================
# slice_cts_repair.tcl
# Scan order, constraints and repair after the tree
# ============================================================

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

source [file join [file dirname [info script]] scan_leaf_order.tcl]

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again. The flow's own SDC variable is unset by now.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
