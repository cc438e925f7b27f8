# ============================================================
# slice_tapcell.tcl
# Well taps and end caps of the slice rows
# ============================================================

# Taps alternate between neighbouring rows, so no cell is more than half the
# tap distance from a tap on either well. The rows stop short of the banks by
# a halo that keeps their pin columns free for the first buffers.
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -distance       $::env(SLICE_TAP_DISTANCE) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
