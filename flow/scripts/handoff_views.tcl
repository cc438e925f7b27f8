# ============================================================
# handoff_views.tcl
# Abstract and timing view of one level and corner
# ============================================================

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set views  $::env(HANDOFF_DIR)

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

set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "the layout is of [$block getName], not $design"
}

# ------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------

read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

# The model keeps the tree's own insertion delay, and the level above adds
# its own source latency.
set_clock_latency -source 0 [all_clocks]

file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$design.abstract.lef
