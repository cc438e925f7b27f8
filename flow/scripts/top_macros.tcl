# ============================================================
# top_macros.tcl
# Slice, count bank and task queue placement
# ============================================================

source [file join [file dirname [info script]] top_outline.tcl]

set block [ord::get_db_block]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# ------------------------------------------------------------
# Slices
# ------------------------------------------------------------
# The slice index is the last number in the instance name (u_slice0 to u_slice3).
set slices [instances_of $::env(TOP_SLICE_MASTER)]
if {[llength $slices] != 4} {
  utl::error FLW 902 "expected 4 instances of $::env(TOP_SLICE_MASTER), found [llength $slices]"
}
foreach inst $slices {
  regexp {(\d+)\D*$} [$inst getName] -> index
  foreach {slot x y orientation} $slice_places {
    if {$slot == $index} {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }
  }
}

# ------------------------------------------------------------
# Count banks
# ------------------------------------------------------------
# Two back-to-back pairs along the top of the west column. Each pair faces a
# channel with its pin edges. The banks stand upside down (R180 and MX), so
# that their address and control pins, at the top of the macro, come to the
# spine end where the accumulator takes the results. Back-to-back banks stand
# at least 0.072 um apart, the M4 spacing to wide metal, because their M4
# obstructions count as wide shapes.
set halo          $::env(TOP_MACRO_HALO)
set banks         [instances_of $::env(TOP_COUNT_BANK)]
lassign [master_size $::env(TOP_COUNT_BANK)] bank_width bank_height
set bank_channel  [snap_down [expr {($column_width - 4 * $bank_width - 3 * $halo) / 2 - $m5_pitch}] $m5_pitch]
if {$bank_channel <= 0} {
  utl::error FLW 905 "the west column ($column_width um) is too narrow for the count banks"
}
set wide_spacing  0.072
set bank_y        [snap_down [expr {$core_ury - $halo - $bank_height}] $row_height]
set x             [snap_up [expr {$core_llx + $halo}] $m5_pitch]
foreach inst $banks orientation {R180 MX R180 MX} gap [list 0 $bank_channel $wide_spacing $bank_channel] {
  set x [snap_up [expr {$x + $gap}] $m5_pitch]
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation
  set x [snap_up [expr {$x + $bank_width}] $m5_pitch]
}

# ------------------------------------------------------------
# Task queue
# ------------------------------------------------------------
# The low and high halves face each other near the task pins, with their
# tops level with the bottom of the spine.
set queues        [instances_of $::env(TOP_QUEUE_BANK)]
lassign [master_size $::env(TOP_QUEUE_BANK)] queue_width queue_height
set queue_y       [snap_down [expr {$spine_lly - $queue_height}] $row_height]
set x             [snap_up [expr {$core_llx + $halo}] $m5_pitch]
foreach inst $queues orientation {MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $queue_y] -orientation $orientation
  set x [snap_up [expr {$x + $queue_width + $bank_channel}] $m5_pitch]
}

# Report
foreach inst [concat $slices $banks $queues] {
  set box [$inst getBBox]
  puts [format "%-40s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
