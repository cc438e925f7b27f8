# ============================================================
# top_regions.tcl
# Placement regions of the spine stages
# ============================================================

source [file join [file dirname [info script]] top_outline.tcl]

set block [ord::get_db_block]
set halo  $::env(TOP_MACRO_HALO)
set width $::env(TOP_STAGE_WIDTH)

# Pin span of the slice edge, in slice coordinates
set pin_min $slice_width
set pin_max 0.0
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_min [expr {min($pin_min, [$box xMin] / double($dbu))}]
      set pin_max [expr {max($pin_max, [$box xMax] / double($dbu))}]
    }
  }
}

# ------------------------------------------------------------
# Positions along the spine
# ------------------------------------------------------------
# The registers that meet the trunk on the column's side stand at the west
# end of the spine. From there to the far end of the east slices' pins the
# path takes three hops (trunk, east stage, slice pin), so the trunk and
# the east stage stand at its thirds.
set entry_x [expr {$slice_west_x + $width / 2.0}]
set third   [expr {($slice_east_x + $pin_max - $entry_x) / 3}]
set trunk_x [expr {$entry_x + $third}]
set east_x  [expr {$entry_x + 2 * $third}]

# Bands across the spine
# Each west stage register drives the same pin of u_slice0 above and
# u_slice2 below, so the west stage lies along the middle band over the
# whole pin span and reaches its pins straight across. The trunk keeps to
# the outer bands, so that the buses that it sends east do not run through
# the west stage.
set low_y    [expr {$spine_lly + $halo}]
set high_y   [expr {$spine_ury - $halo}]
set band     [expr {($high_y - $low_y) / 3}]
set middle_y [expr {$low_y + $band}]
set upper_y  [expr {$low_y + 2 * $band}]

# Boxes must not overlap, since a site belongs to one region only.
set entry_east [expr {$slice_west_x + $width}]
set west_start [expr {max($slice_west_x + $pin_min, $entry_east)}]
set west_end   [expr {$slice_west_x + $pin_max}]
set regions [dict create \
  entry [list [list $slice_west_x $low_y $entry_east $high_y]] \
  trunk [list [list [expr {$trunk_x - $width / 2.0}] $low_y   [expr {$trunk_x + $width / 2.0}] $middle_y] \
              [list [expr {$trunk_x - $width / 2.0}] $upper_y [expr {$trunk_x + $width / 2.0}] $high_y]] \
  west  [list [list $west_start $middle_y $west_end $upper_y]] \
  east  [list [list [expr {$east_x - $width / 2.0}] $low_y [expr {$east_x + $width / 2.0}] $high_y]]]

set members [dict create \
  entry $::env(TOP_SPINE_ENTRY) \
  trunk $::env(TOP_SPINE_TRUNK) \
  west  $::env(TOP_SPINE_WEST) \
  east  $::env(TOP_SPINE_EAST)]

# ------------------------------------------------------------
# Regions
# ------------------------------------------------------------
# Inclusive regions hold their cells inside while other cells may still use
# the area. A cell joins the first region whose pattern it matches.
set taken [dict create]
dict for {role boxes} $regions {
  set region [odb::dbRegion_create $block $role]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  }
  set group [odb::dbGroup_create $region $role]

  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $taken $name]} { continue }
    foreach pattern [dict get $members $role] {
      if {[string match $pattern $name]} {
        $group addInst $inst
        dict set taken $name 1
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 904 "no cells match the $role region ([dict get $members $role])"
  }
  foreach box $boxes {
    puts [format "Region %-6s %7.1f %7.1f %7.1f %7.1f um %6d cells" $role {*}$box $count]
  }
}
