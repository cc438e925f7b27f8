# ============================================================
# scan_swap.tcl
# Plain flops replaced by scan flops
# ============================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]

# Each DFFHQN becomes the SDFH of the same drive and flavour. Flops with an
# asynchronous reset, such as the reset synchronizers, have no scan twin and
# stay plain. The scan input stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} {
    continue
  }

  set name      [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name.scan]

  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "Scan swap          $swapped flops"
