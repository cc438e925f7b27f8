# ============================================================
# slice_pins.tcl
# Slice signal pins along the south edge
# ============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set names [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]]

proc ports {names args} {
  set found {}
  foreach pattern $args {
    lappend found {*}[lsearch -all -inline -glob $names $pattern]
  }
  return $found
}

# ------------------------------------------------------------
# Pin order, west to east
# ------------------------------------------------------------

# Interfaces follow the spine: tasks, results, the fill bus and status. The
# clock and reset stand in the middle of the edge, and the eight scan chains
# enter and leave at even steps along it.
set order [concat \
  [ports $names gallop_ratio* task_valid task_data* task_credit] \
  [ports $names result_credit result_valid result_data*] \
  [ports $names fill_valid fill_beat* fill_data* fill_credit] \
  [ports $names perf_ids* lanes_busy idle]]

set middle [expr {[llength $order] / 2}]
set order  [linsert $order $middle {*}[ports $names clk rst_n scan_en test_mode]]

set chains [llength [ports $names scan_in*]]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set at    [expr {(2 * $chain + 1) * [llength $order] / (2 * $chains)}]
  set order [linsert $order $at scan_in\[$chain\] scan_out\[$chain\]]
}

if {[llength $order] != [llength $names]} {
  error "slice_pins: [llength $names] ports, but [llength $order] in the pin order"
}

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

# The ends of the south edge stay free, since the top's keep-out lies beside
# the east end of u_slice0 and the west end of u_slice1.
set clearance $::env(SLICE_PIN_CLEARANCE)
set west      [expr {[$die xMin] / double($dbu) + $clearance}]
set east      [expr {[$die xMax] / double($dbu) - $clearance}]
set south     [expr {[$die yMin] / double($dbu)}]
set step      [expr {($east - $west) / ([llength $order] - 1)}]

set index 0
foreach name $order {
  place_pin -pin_name $name -layer $::env(SLICE_PIN_LAYER) \
    -location [list [expr {$west + $index * $step}] $south] -force_to_die_boundary
  incr index
}

puts [format "Slice pins         %d on %s, %.3f um apart" [llength $order] $::env(SLICE_PIN_LAYER) $step]
