# ============================================================
# top_pins.tcl
# Pin edges by interface
# ============================================================

source [file join [file dirname [info script]] top_outline.tcl]

set column_east [expr {$margin + $column_width}]
set corner      [expr {$margin + $::env(TOP_STAGE_WIDTH)}]

# West edge
# Tasks and APB enter beside the task queue and registers in the south half,
# counts leave below the count banks, and the clock enters at the spine,
# where the tree starts.
set_io_pin_constraint -region [format "left:%.3f-%.3f" $corner $spine_lly] \
  -pin_names [get_ports {task_* apb_* pclk presetn}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $spine_y $spine_ury] \
  -pin_names [get_ports {count_*}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $spine_lly $spine_y] \
  -pin_names [get_ports {clk}]

# South-west corner
# The core reset gates axi_arvalid and axi_rready directly, with little of
# the cycle left after the AXI output budget, so it enters beside them.
set gated [list axi_arvalid axi_rready]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $margin $corner] \
  -pin_names [get_ports {rst_n}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $margin $corner] \
  -pin_names [get_ports $gated]

# South edge, below the west column
set south [lmap port [get_ports {axi_* scan_* test_mode}] {
  if {[get_full_name $port] in $gated} { continue }
  get_full_name $port
}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $corner $column_east] \
  -pin_names [get_ports $south]
