# ============================================================
# slice_views.tcl
# Slice abstract and timing view of one corner
# ============================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage  $::env(SLICE_VIEW_STAGE)
set corner $::env(CORNERS)
set views  $::env(SLICE_VIEWS)

read_db $::env(RESULTS_DIR)/$stage.odb

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

# The first reading of the constraints names the clock nets for the estimate.
read_sdc $::env(SLICE_VIEWS_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# From the clock tree stage on, the port budgets count from the tree's mean
# arrival at the registers, so the constraints are read again.
if {[scan $stage %d] >= 4} {
  set ::clock_tree_built 1
  read_sdc $::env(SLICE_VIEWS_SDC)
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

# The model keeps the tree's own insertion delay, and the top adds its own
# source latency.
set_clock_latency -source 0 [all_clocks]

file mkdir $views
write_timing_model -library_name tce_slice_$corner $views/tce_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/tce_slice.lef
