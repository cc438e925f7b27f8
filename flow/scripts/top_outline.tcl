# ============================================================
# top_outline.tcl
# Top outline, slice positions and keep-out
# ============================================================

# Every stage sources this file, so all stages take the same boxes from the
# slice abstract and the TOP_* settings.

set db  [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Row site, from the rows once they exist
set rows [[ord::get_db_block] getRows]
if {[llength $rows] > 0} {
  set site [[lindex $rows 0] getSite]
} else {
  foreach library [$db getLibs] {
    set found [$library findSite $::env(PLACE_SITE)]
    if {$found != "NULL"} { set site $found }
  }
}

set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set m5_pitch   0.048
set m7_pitch   0.064

# Slice abstract
set slice_master [$db findMaster $::env(TOP_SLICE_MASTER)]
if {$slice_master == "NULL"} {
  utl::error FLW 901 "slice master $::env(TOP_SLICE_MASTER) is not loaded"
}
set slice_width  [expr {double([$slice_master getWidth])  / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up   {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# Heights
set margin       $::env(TOP_MARGIN)
set spine_height [snap_up $::env(TOP_SPINE) $row_height]
set die_height   [expr {2 * $margin + 2 * $slice_height + $spine_height}]

# Widths
# The west column takes what the 1.6:1 outline leaves beside the slices.
set channel_goal $::env(TOP_CHANNEL)
set column_width [snap_down [expr {$::env(TOP_ASPECT) * $die_height - 2 * $margin \
                                   - 2 * $slice_width - $channel_goal}] $m5_pitch]

# Slice origins
set slice_west_x [expr {$margin + $column_width}]
set slice_east_x [snap_down [expr {$slice_west_x + $slice_width + $channel_goal}] $m5_pitch]
set channel      [expr {$slice_east_x - $slice_west_x - $slice_width}]
set slice_low_y  $margin
set slice_high_y [expr {$margin + $slice_height + $spine_height}]

set core_llx     $margin
set core_lly     $margin
set core_urx     [expr {$margin + [snap_up [expr {$slice_east_x + $slice_width - $margin}] $site_width]}]
set core_ury     [expr {$die_height - $margin}]
set die_width    [expr {$core_urx + $margin}]

# Spine and keep-out
set spine_lly    [expr {$margin + $slice_height}]
set spine_ury    [expr {$spine_lly + $spine_height}]
set spine_y      [expr {($spine_lly + $spine_ury) / 2}]
set keepout_half [expr {$::env(TOP_KEEPOUT) / 2.0}]
set keepout_x    [expr {$slice_west_x + $slice_width + $channel / 2}]
set keepout_box  [list [expr {$keepout_x - $keepout_half}] [expr {$spine_y - $keepout_half}] \
                       [expr {$keepout_x + $keepout_half}] [expr {$spine_y + $keepout_half}]]

# Slice places: index, origin, orientation
set slice_places [list \
  0 $slice_west_x $slice_high_y R0 \
  1 $slice_east_x $slice_high_y R0 \
  2 $slice_west_x $slice_low_y  MX \
  3 $slice_east_x $slice_low_y  MX ]
