# ============================================================
# top_bumps.tcl
# Bump feed points on the M9 mesh
# ============================================================

source [file join [file dirname [info script]] top_outline.tcl]

set block [ord::get_db_block]

# Keep-out M6 obstruction off
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# ------------------------------------------------------------
# Bump array
# ------------------------------------------------------------
# VDD and VSS bumps alternate on a checkerboard of half the bump pitch, so
# each rail has its bumps at the full pitch along rows and columns.
set bump_pitch $::env(TOP_BUMP_PITCH)
set pad        $::env(TOP_BUMP_PAD)
set step       [expr {$bump_pitch / 2.0}]
set columns    [expr {int(floor(($die_width  - $pad) / $step)) + 1}]
set rows       [expr {int(floor(($die_height - $pad) / $step)) + 1}]
set first_x    [expr {($die_width  - ($columns - 1) * $step) / 2}]
set first_y    [expr {($die_height - ($rows    - 1) * $step) / 2}]

# M9 strap centres by rail
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net_name) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps($net_name) [lsort -real -unique $straps($net_name)]
  set points($net_name) {}
  set bumps($net_name)  {}
}

# Bump columns midway between a VDD and a VSS strap, so that every pad
# covers two straps of each rail
set mesh_pitch [expr {[lindex $straps(VDD) 1] - [lindex $straps(VDD) 0]}]
set midway     [expr {([lindex $straps(VDD) 0] + [lindex $straps(VSS) 0]) / 2}]
set first_x    [expr {$midway + round(($first_x - $midway) / ($mesh_pitch / 2)) * $mesh_pitch / 2}]

# Feed points
# A bump feeds every strap of its rail under its pad, at three heights, since
# a single point per bump overstates the drop in the thin M9 straps.
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $step}]
    set y [expr {$first_y + $row * $step}]
    lappend bumps($net_name) [list $x $y]
    foreach strap $straps($net_name) {
      if {abs($strap - $x) > $pad / 2.0} { continue }
      foreach offset [list [expr {-$pad / 3.0}] 0 [expr {$pad / 3.0}]] {
        lappend points($net_name) [list $strap [expr {$y + $offset}]]
      }
    }
  }
}

# ------------------------------------------------------------
# Outputs
# ------------------------------------------------------------
# Sign-off sources, and source files for analyze_power_grid
set sources [open $::env(RESULTS_DIR)/tce_top.power_sources.toml w]
foreach net_name {VDD VSS} {
  puts $sources "sources.$net_name = \["
  foreach point $points($net_name) {
    puts $sources [format {  ["M9", %.3f, %.3f],} {*}$point]
  }
  puts $sources "\]"
}
close $sources

foreach net_name {VDD VSS} volts [list $::env(TOP_SUPPLY) 0.0] {
  set vsrc [open $::env(RESULTS_DIR)/tce_top.$net_name.vsrc w]
  foreach bump $bumps($net_name) {
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" {*}$bump $pad $volts]
  }
  close $vsrc
}

puts [format "Bumps          %d per rail, pitch %.1f um, %d and %d feed points" \
        [llength $bumps(VDD)] $bump_pitch [llength $points(VDD)] [llength $points(VSS)]]
