# ============================================================
# top_keepout.tcl
# Monitor keep-out on the spine
# ============================================================

source [file join [file dirname [info script]] top_outline.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
lassign $keepout_box keepout_llx keepout_lly keepout_urx keepout_ury

# Placement blockage
create_blockage -region $keepout_box

# Routing blockages below M5
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {round($keepout_llx * $dbu)}] [expr {round($keepout_lly * $dbu)}] \
    [expr {round($keepout_urx * $dbu)}] [expr {round($keepout_ury * $dbu)}]
}

# Rows through the keep-out
# Rows are split around the box so that no tap or filler lands in it.
set cut_llx [expr {round($keepout_llx * $dbu)}]
set cut_urx [expr {round($keepout_urx * $dbu)}]
set cut_lly [expr {round($keepout_lly * $dbu)}]
set cut_ury [expr {round($keepout_ury * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_lly || [$box yMin] >= $cut_ury} { continue }
  if {[$box xMax] <= $cut_llx || [$box xMin] >= $cut_urx} { continue }

  set name        [$row getName]
  set row_site    [$row getSite]
  set orientation [$row getOrient]
  set step        [$row getSpacing]
  set start       [$box xMin]
  set end         [$box xMax]
  set y           [$box yMin]
  odb::dbRow_destroy $row

  set west_sites [expr {($cut_llx - $start) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $start $y $orientation HORIZONTAL $west_sites $step
  }
  set east_start [expr {$start + int(ceil(double($cut_urx - $start) / $step)) * $step}]
  set east_sites [expr {($end - $east_start) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_start $y $orientation HORIZONTAL $east_sites $step
  }
}
