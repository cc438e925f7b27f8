# ============================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================

set block [ord::get_db_block]

set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  list $inst $x $y
}]

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] scan_in*]]
set total  [llength $flops]

# ------------------------------------------------------------
# Chain order
# ------------------------------------------------------------

# The flops are cut by x into as many strips of equal count as there are
# chains, strip k for chain k, whose pins are placed in the same order along
# the south edge. Each chain runs north through the west half of its strip
# and back south through the east half, so it starts and ends near its pins.
set by_x   [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set half  [expr {[llength $strip] / 2}]

  set north [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend orders [lmap flop [concat $north $south] { lindex $flop 0 }]
}

# ------------------------------------------------------------
# Stitching
# ------------------------------------------------------------

# The port buffers that the flow put in earlier left out the scan ports,
# which were unused or constant then.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# A buffer beside a port, between two nets
proc place_buffer {block master name from to bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The instance that drives a net
proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

for {set chain 0} {$chain < $chains} {incr chain} {

  # Scan input, which drives nothing yet
  set bterm [$block findBTerm scan_in\[$chain\]]
  set port  [$bterm getNet]
  if {$port eq "NULL"} {
    set port [odb::dbNet_create $block scan_in\[$chain\]]
    $bterm connect $port
  }
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  place_buffer $block $port_buffer scan_in_buffer_$chain $port $previous $bterm

  # Flops in chain order; one whose output nothing reads gets a net
  foreach flop [lindex $orders $chain] {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName].scan]
      $output connect $previous
    }
  }

  # Scan output, which the RTL ties low. The tie cell goes, and the port
  # gets a buffer from the last flop.
  set bterm [$block findBTerm scan_out\[$chain\]]
  set port  [$bterm getNet]
  set tie   [driver $port]
  if {$tie eq "NULL" || ![string match TIE* [[$tie getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] is not tied low"
  }
  odb::dbInst_destroy $tie
  place_buffer $block $port_buffer scan_out_buffer_$chain $previous $port $bterm
}

set lengths [lmap order $orders { llength $order }]
puts "Scan stitch        $chains chains of [join $lengths {, }] flops"
