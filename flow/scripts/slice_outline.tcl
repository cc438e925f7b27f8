# ============================================================
# slice_outline.tcl
# Slice die and core from the scan netlist area
# ============================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Netlist area
# ------------------------------------------------------------

# Utilization is counted as sign-off counts it: standard cells after the scan
# flop swap, taps and macros, over the core.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set cell_area  0.0
set macro_area 0.0
set bank_h     0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    set bank_h     [expr {[$master getHeight] / double($dbu)}]
    continue
  }

  # Each plain flop is counted as the scan flop that replaces it.
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area   [master_area $tap_master]

# ------------------------------------------------------------
# Core size
# ------------------------------------------------------------

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_x   [expr {double([$site getWidth])  / $dbu}]
set site_y   [expr {double([$site getHeight]) / $dbu}]

set target   [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set aspect   $::env(CORE_ASPECT_RATIO)
set tap_step $::env(SLICE_TAP_DISTANCE)

# The taps depend on the core, so the size is found in a few rounds. A row
# beside the banks is cut into five pieces too narrow for an inner tap, so it
# holds ten end caps. A full row holds two end caps and a tap every second
# tap step, since neighbouring rows alternate.
set bank_rows [expr {($bank_h + $::env(MACRO_ROWS_HALO_Y)) / $site_y}]
set core_area [expr {($cell_area + $macro_area) / $target}]
for {set round 0} {$round < 4} {incr round} {
  set width     [expr {sqrt($core_area / $aspect)}]
  set height    [expr {$width * $aspect}]
  set rows      [expr {$height / $site_y}]
  set taps      [expr {2 * $rows + 8 * $bank_rows + ($rows - $bank_rows) * $width / (2 * $tap_step)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target}]
}

# Whole sites and an even number of rows
set columns [expr {int(ceil($width / $site_x))}]
set rows    [expr {2 * int(ceil($height / $site_y / 2))}]
set width   [expr {$columns * $site_x}]
set height  [expr {$rows * $site_y}]

puts [format "Slice core derived %10.3f x %.3f um" $width $height]

# Fixed outline
# Since the RTL freeze the core is fixed, so the top keeps its die. A
# netlist that needs more than the fixed core at the target utilization
# stops the floorplan.
if {[info exists ::env(SLICE_CORE_SIZE)]} {
  lassign $::env(SLICE_CORE_SIZE) fixed_width fixed_height
  if {$width * $height > $fixed_width * $fixed_height * 1.005} {
    utl::error FLW 902 [format "the netlist needs a core of %.3f x %.3f um, over the fixed %.3f x %.3f um" \
      $width $height $fixed_width $fixed_height]
  }
  set width  $fixed_width
  set height $fixed_height
}

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

set margin  $::env(CORE_MARGIN)
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set die_x1  [expr {$core_x1 + $margin}]
set die_y1  [expr {$core_y1 + $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_x1 $core_y1]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 $die_x1 $die_y1]

puts [format "Slice cells        %10.1f um2 with scan flops" $cell_area]
puts [format "Slice macros       %10.1f um2" $macro_area]
puts [format "Slice taps         %10.1f um2 estimated" [expr {$taps * $tap_area}]]
puts [format "Slice core         %10.3f x %.3f um" $width $height]
puts [format "Slice die          %10.3f x %.3f um" $die_x1 $die_y1]
