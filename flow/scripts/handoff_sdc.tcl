# ============================================================
# handoff_sdc.tcl
# Constraints of one mode, resolved on the layout
# ============================================================

set design $::env(HANDOFF_DESIGN)
set mode   $::env(HANDOFF_MODE)

# ------------------------------------------------------------
# Layout and libraries
# ------------------------------------------------------------

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# The port budgets are read against the routed tree, and the file written
# names the register that each budget counts from, so that it stands without
# the sign-off helper.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

file mkdir $::env(HANDOFF_DIR)
write_sdc -digits 6 $::env(HANDOFF_DIR)/${design}_$mode.sdc
