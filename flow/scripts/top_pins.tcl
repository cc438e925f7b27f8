# ============================================================
# top_pins.tcl
# Pin edges by interface
# ============================================================

source [file join [file dirname [info script]] top_outline.tcl]

set block       [ord::get_db_block]
set column_east [expr {$margin + $column_width}]
set corner      [expr {$margin + $::env(TOP_STAGE_WIDTH)}]

# ------------------------------------------------------------
# West edge
# ------------------------------------------------------------

# Tasks and APB enter beside the task queue and registers in the south half,
# and counts leave below the count banks. The clock and the core reset enter
# at the spine, where the tree and the reset synchronizers start.
set_io_pin_constraint -region [format "left:%.3f-%.3f" $margin $spine_lly] \
  -pin_names [get_ports {task_* apb_* pclk presetn}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $spine_y $spine_ury] \
  -pin_names [get_ports {count_*}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $spine_lly $spine_y] \
  -pin_names [get_ports {clk rst_n}]

# ------------------------------------------------------------
# South edge
# ------------------------------------------------------------

# The power-on synchronizer gates axi_arvalid and axi_rready directly, so
# they leave at the corner nearest to it.
set gated [list axi_arvalid axi_rready]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $margin $corner] \
  -pin_names [get_ports $gated]

# Slice chains
# Each slice chain's ports stand below the slice pins that they serve, so
# that their wires run straight north over the lower slices on M7. The
# ports of an upper slice sit one M7 track east of those of the lower slice
# below it, whose pins have the same x.
set slice_ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_SLICE_MASTER)} { continue }
  set shift [expr {[[$inst getBBox] yMin] / double($dbu) > $spine_lly ? $m7_pitch : 0.0}]
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]]
        && ![string match scan_out* [[$iterm getMTerm] getName]]} { continue }
    set box [$iterm getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + $shift}]
    foreach bterm [[$iterm getNet] getBTerms] {
      place_pin -pin_name [$bterm getName] -layer M7 -location [list $x 0] -force_to_die_boundary
      lappend slice_ports [$bterm getName]
    }
  }
}

# Other AXI and scan ports, below the west column
set south [lmap port [get_ports {axi_* scan_* test_mode}] {
  set name [get_full_name $port]
  if {$name in $gated || $name in $slice_ports} { continue }
  set name
}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $corner $column_east] \
  -pin_names [get_ports $south]
