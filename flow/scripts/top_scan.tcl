# ============================================================
# top_scan.tcl
# Top scan chains by clock domain and location
# ============================================================

source [file join [file dirname [info script]] top_outline.tcl]

set block [ord::get_db_block]
set band  [expr {round($::env(TOP_SCAN_BAND) * $dbu)}]

# ------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------

# The clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL"} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}

# Domains whose registers reach a net through logic alone
proc net_domains {net} {
  global net_domain
  set id [$net getId]
  if {[info exists net_domain($id)]} { return $net_domain($id) }
  set net_domain($id) {}

  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} { continue }
    set inst   [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      set clock [clock_pin $inst]
      if {$clock ne "NULL"} { lappend found [clock_port $clock] }
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
      lappend found {*}[net_domains [$input getNet]]
    }
  }
  set net_domain($id) [lsort -unique $found]
  return $net_domain($id)
}

# Registers and ports that a net reaches through logic alone
proc flops_behind {net} {
  set found   {}
  set visited [dict create]
  set nets    [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $visited [$net getId]]} { continue }
    dict set visited [$net getId] 1
    if {[llength [$net getBTerms]] > 0} { lappend found port }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} { continue }
      set inst   [$pin getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
  lsort -unique $found
}

# Scan flops by domain. A flop that takes data from another domain is the
# first stage of a crossing. Where it reaches only one flop of its own
# domain, that flop is its second stage and follows it in the chain, so that
# the first stage never drives another flop's scan input.
set flops     [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set domain [clock_port [$inst findITerm CLK]]
  dict set domain_of [$inst getName] $domain
  dict lappend flops $domain $inst
}

set ::crossing [dict create]
set ::second   [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $domain_of [$inst getName]]} { continue }
  set domain [dict get $domain_of [$inst getName]]
  set others [lsearch -all -inline -not -exact [net_domains [[$inst findITerm D] getNet]] $domain]
  if {[llength [lsearch -all -inline -not -exact $others ""]] == 0} { continue }
  dict set ::crossing [$inst getName] 1

  set loads [flops_behind [[$inst findITerm QN] getNet]]
  if {[llength $loads] == 1 && [lindex $loads 0] ne "port"
      && [dict exists $domain_of [[lindex $loads 0] getName]]
      && [dict get $domain_of [[lindex $loads 0] getName]] eq $domain} {
    dict set ::second [$inst getName] [lindex $loads 0]
  }
}

# ------------------------------------------------------------
# Chain order
# ------------------------------------------------------------

# A unit is one flop, or a crossing's first and second stage.
proc units_of {insts} {
  set second $::second
  set paired [dict create]
  dict for {first stage2} $second { dict set paired [$stage2 getName] 1 }
  set units {}
  foreach inst $insts {
    if {[dict exists $paired [$inst getName]]} { continue }
    if {[dict exists $second [$inst getName]]} {
      lappend units [list $inst [dict get $second [$inst getName]]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# The units of a domain fan out from the centre of its scan pins in wedges
# of equal flop count, two for each chain. A chain runs out through its
# first wedge and back through its second, in bands of equal distance from
# the pins that it crosses in alternate directions, so that it starts and
# ends near its pins.
proc chain_orders {units chains centre band} {
  lassign $centre centre_x centre_y
  set polar {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set dx [expr {$x - $centre_x}]
    set dy [expr {$y - $centre_y}]
    lappend polar [list $unit [expr {atan2($dy, $dx)}] [expr {int(hypot($dx, $dy) / $band)}] \
                        [llength $unit]]
  }
  set polar [lsort -real -index 1 $polar]

  set total 0
  foreach entry $polar { incr total [lindex $entry 3] }
  set wedges [expr {2 * $chains}]
  set groups {}
  set group  {}
  set count  0
  set cut    1
  foreach entry $polar {
    lappend group $entry
    incr count [lindex $entry 3]
    if {$cut < $wedges && $count >= $cut * $total / double($wedges)} {
      lappend groups $group
      set group {}
      incr cut
    }
  }
  lappend groups $group

  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set order {}
    foreach wedge [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] direction {out back} {
      set bands [dict create]
      foreach entry [lindex $groups $wedge] {
        dict lappend bands [lindex $entry 2] $entry
      }
      set indices [lsort -integer [dict keys $bands]]
      if {$direction eq "back"} { set indices [lreverse $indices] }
      set turn 0
      foreach index $indices {
        set across [lsort -real -index 1 [dict get $bands $index]]
        if {$turn % 2} { set across [lreverse $across] }
        foreach entry $across { lappend order [lindex $entry 0] }
        incr turn
      }
    }

    # A crossing's lone first stage never ends a chain, so the last unit that
    # is no such stage moves to the end.
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      set unit [lindex $order $last]
      if {[llength $unit] == 2 || ![dict exists $::crossing [[lindex $unit 0] getName]]} { break }
    }
    set order [linsert [lreplace $order $last $last] end [lindex $order $last]]
    lappend orders [concat {*}$order]
  }
  return $orders
}

# ------------------------------------------------------------
# Stitching
# ------------------------------------------------------------

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc place_buffer {block master name from to bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  set box  [$bterm getBBox]
  set core [$block getCoreArea]
  set x    [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_centre {block chains} {
  set sum_x 0.0
  set sum_y 0.0
  foreach chain $chains {
    foreach name [list scan_in\[$chain\] scan_out\[$chain\]] {
      set box [[$block findBTerm $name] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set pins [expr {2.0 * [llength $chains]}]
  list [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]
}

foreach domain [dict keys $flops] {
  if {![dict exists $::env(TOP_SCAN_CHAINS) $domain]} {
    utl::error FLW 906 "[llength [dict get $flops $domain]] scan flops are clocked from '$domain', which has no chain"
  }
}

foreach {domain chains} $::env(TOP_SCAN_CHAINS) {
  set orders [chain_orders [units_of [dict get $flops $domain]] [llength $chains] \
                [pin_centre $block $chains] $band]

  foreach chain $chains order $orders {
    set bterm [$block findBTerm scan_in\[$chain\]]
    set port  [$bterm getNet]
    if {$port eq "NULL"} {
      set port [odb::dbNet_create $block scan_in\[$chain\]]
      $bterm connect $port
    }
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    place_buffer $block $port_buffer scan_in_buffer_$chain $port $previous $bterm

    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output   [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName].scan]
        $output connect $previous
      }
    }

    # The RTL ties the scan output low until it is stitched.
    set bterm [$block findBTerm scan_out\[$chain\]]
    set port  [$bterm getNet]
    foreach pin [$port getITerms] {
      if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$pin getInst]
      }
    }
    place_buffer $block $port_buffer scan_out_buffer_$chain $previous $port $bterm

    puts [format "Scan chain %2d    %-5s %5d flops, %s to %s" $chain $domain [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

puts "Scan crossings   [dict size $::crossing] first stages, [dict size $::second] of them synchronizers"

# ------------------------------------------------------------
# Slice chain ports
# ------------------------------------------------------------

# The ports of the slice chains stand on the south edge below the slice
# pins, and the rows nearest to them lie in the slice channel. Their port
# buffers therefore move to the south side of the spine, straight above the
# port, and are kept there with their port nets, so that each port net runs
# north on M7 over the lower slice alone and not along the south margin to
# the channel. Beside an upper slice's pins the port net was long enough to
# break the slew limit at SS. Buffers that placement added between the port
# buffer and the slice pin move along.
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} { continue }
  set port [$bterm getNet]
  if {$port eq "NULL"} { continue }

  set buffers   {}
  set slice_pin "NULL"
  set net       $port
  while {$slice_pin eq "NULL" && [llength $buffers] < 8} {
    set next "NULL"
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock]} { set slice_pin $pin; break }
      if {[regexp {^BUF} [[$inst getMaster] getName]] && $inst ni $buffers} { set next $inst }
    }
    if {$slice_pin ne "NULL" || $next eq "NULL"} { break }
    lappend buffers $next
    foreach pin [$next getITerms] {
      if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [[$pin getNet] getSigType] eq "SIGNAL"} {
        set other [$pin getNet]
      }
    }
    set net $other
  }
  if {$slice_pin eq "NULL" || [llength $buffers] == 0} { continue }

  set pin_box [$slice_pin getBBox]
  set x       [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y       [expr {round(($spine_lly + 3.0) * $dbu)}]
  foreach buffer $buffers {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  [lindex $buffers 0] setDoNotTouch 1
  $port setDoNotTouch 1
  incr moved
}

puts "Scan ports       $moved slice chain port buffers moved into the spine"
