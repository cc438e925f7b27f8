# ============================================================
# keepout_wire.tcl
# Top layout with an M3 wire across the keep-out
# ============================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set keepout ""
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
}
set x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]

set net     [odb::dbNet_create $block keepout_fault]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x [expr {[$keepout yMin] - 1000}]
$encoder addPoint $x [expr {[$keepout yMax] + 1000}]
$encoder end
puts "keepout_wire: net keepout_fault on M3 across the keep-out at x [expr {$x / 1000.0}] um"
