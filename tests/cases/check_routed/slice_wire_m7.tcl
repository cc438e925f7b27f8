# ============================================================
# slice_wire_m7.tcl
# Slice layout with one signal wire on M7
# ============================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]

set y       [expr {([$core yMin] + [$core yMax]) / 2}]
set net     [odb::dbNet_create $block m7_fault]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint [expr {[$core xMin] + 10000}] $y
$encoder addPoint [expr {[$core xMin] + 30000}] $y
$encoder end
puts "slice_wire_m7: net m7_fault on M7 at y [expr {$y / 1000.0}] um"
