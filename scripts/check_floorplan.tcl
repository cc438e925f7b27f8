# ============================================================
# check_floorplan.tcl
# Slice floorplan and scan targets against a layout
# ============================================================

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

set utilization   62.0
set tolerance     1.5
set chains        8
set banks         8
set max_layer     M6
set min_layer     M2

# The 40 um keep-out spans the 12 um channel between two slices, so it
# reaches 14 um along each slice's pin edge. Pins keep 6 um more for the
# spine's wires around it.
set end_clearance 20.0

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

# Flow settings, following include lines; the last assignment counts
proc read_settings {file} {
  set settings {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*include\s+(\S+)} $line -> included]} {
      set settings [dict merge $settings [read_settings $included]]
    } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
  return $settings
}

set settings [read_settings $::env(CHECK_CONFIG)]
set stage    $::env(CHECK_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(CHECK_DEF)

# A kept fault case changes the layout before it is judged
if {[info exists ::env(CHECK_FAULT)]} {
  source $::env(CHECK_FAULT)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS  $name  $detail"
    incr passed
  } else {
    puts "FAIL  $name  $detail"
    incr failed
  }
}

proc figure {name detail} {
  puts "FIGURE  $name  $detail"
}

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------

set layer [dict get $settings MAX_ROUTING_LAYER]
verdict routing_top [expr {$layer eq $max_layer}] "MAX_ROUTING_LAYER is $layer, the slice routes up to $max_layer"

set layer [dict get $settings MIN_ROUTING_LAYER]
verdict routing_bottom [expr {$layer eq $min_layer}] "MIN_ROUTING_LAYER is $layer"

# ------------------------------------------------------------
# Utilization
# ------------------------------------------------------------

# Counted as sign-off counts it: cells, taps and macros over the core
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set measured  [expr {100.0 * $area / $core_area}]
  verdict utilization [expr {abs($measured - $utilization) <= $tolerance}] \
    [format "%.1f%% of the core at the floorplan, target %.0f%%" $measured $utilization]
}

# The target holds at the floorplan, so the routed figure is reported only.
# Fill and decap cells are left out, as sign-off leaves them out.
if {$stage eq "final"} {
  set area  0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  figure utilization [format "%.1f%% of the core routed (%d cells, taps and macros), target %.0f%% at the floorplan" \
    [expr {100.0 * $area / $core_area}] $cells $utilization]
}

# ------------------------------------------------------------
# Routed layers
# ------------------------------------------------------------

# Signals and supply both stay on M1 to max_layer inside the slice
if {$stage eq "final"} {
  source [file dirname [info script]]/routed_shapes.tcl
  set routed [routed_shapes $block]
  foreach class {signal supply} {
    set used    [lsort [dict keys [dict get $routed $class]]]
    set highest [highest_layer $tech $used]
    set ceiling [[$tech findLayer $max_layer] getRoutingLevel]
    verdict ${class}_layers [expr {$highest ne "" && [[$tech findLayer $highest] getRoutingLevel] <= $ceiling}] \
      "$class wires on [join $used {, }], at most $max_layer"
  }
}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

set off_edge {}
set crowded  {}
set layers   {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMin] != [$die yMin]} {
    lappend off_edge [$bterm getName]
  }
  if {[microns [expr {[$box xMin] - [$die xMin]}]] < $end_clearance
      || [microns [expr {[$die xMax] - [$box xMax]}]] < $end_clearance} {
    lappend crowded [$bterm getName]
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
}
verdict pin_edge [expr {![llength $off_edge]}] \
  "[llength $off_edge] signal pins off the south edge [lrange $off_edge 0 4]"
verdict pin_keepout [expr {![llength $crowded]}] \
  "[llength $crowded] signal pins within $end_clearance um of an end [lrange $crowded 0 4]"
set horizontal [lmap name [dict keys $layers] {
  if {[[$tech findLayer $name] getDirection] eq "VERTICAL"} continue
  set name
}]
verdict pin_layer [expr {![llength $horizontal]}] \
  "pins on [join [dict keys $layers] {, }], none on a horizontal layer"

# ------------------------------------------------------------
# List banks
# ------------------------------------------------------------

set placed [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list $inst [[$inst getBBox] xMin]
}]]
verdict bank_count [expr {[llength $placed] == $banks}] "[llength $placed] banks, $banks expected"

# Back to back in pairs: the west bank R0 with its pins facing west, the east
# bank MY with its pins facing east, both on the north edge of the core.
set faults {}
foreach {west east} [lmap entry $placed { lindex $entry 0 }] {
  if {$east eq ""} break
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west getOrient] ne "R0" || [$east getOrient] ne "MY"} {
    lappend faults "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
  }
  if {[$west_box xMax] != [$east_box xMin]} {
    lappend faults "[$west getName] and [$east getName] do not abut"
  }
  foreach box [list $west_box $east_box] {
    if {[microns [expr {[$core yMax] - [$box yMax]}]] > 2.0 || [$box yMax] > [$core yMax]} {
      lappend faults "a bank off the north edge"
    }
  }
}
verdict bank_pairs [expr {![llength $faults]}] "[llength $faults] faults [lrange $faults 0 2]"

# Every pin column faces a channel of at least 5 um
set edges [list [$core xMin]]
foreach entry $placed {
  set box [[lindex $entry 0] getBBox]
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [$core xMax]
set narrow {}
for {set index 0} {$index + 1 < [llength $edges]} {incr index 4} {
  set width [microns [expr {[lindex $edges [expr {$index + 1}]] - [lindex $edges $index]}]]
  if {$width < 5.0} {
    lappend narrow [format %.2f $width]
  }
}
verdict bank_channels [expr {![llength $narrow]}] "channels narrower than 5 um: [join $narrow {, }]"

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

# The loads of a net past buffers and pairs of inverters, as pairs of kind
# and object. Timing repair may leave a scan input behind two inverters.
proc loads {net {inverted 0}} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst   [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set flip [expr {$inverted ^ [string match INV* $master]}]
      lappend found {*}[loads [[$inst findITerm Y] getNet] $flip]
    } elseif {!$inverted} {
      lappend found [list pin $pin]
    }
  }
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm]
    }
  }
  return $found
}

if {$stage in {place final}} {
  set flops [llength [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
  }]]

  set lengths {}
  set broken  {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set end    ""
    while {$net ne "NULL" && $length <= $flops} {
      set next {}
      foreach load [loads $net] {
        lassign $load kind object
        if {$kind eq "port"} {
          set end [$object getName]
        } elseif {[[$object getMTerm] getName] eq "SI"} {
          lappend next $object
        }
      }
      if {[llength $next] != 1} break
      incr length
      set net [[[[lindex $next 0] getInst] findITerm QN] getNet]
    }
    lappend lengths $length
    if {$end ne "scan_out\[$chain\]"} {
      lappend broken $chain
    }
  }

  verdict scan_chains [expr {![llength $broken]}] \
    "$chains chains from scan_in to scan_out, broken: [join $broken {, }]"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict scan_balance [expr {$spread <= 1}] "lengths [join $lengths {, }]"
  set stitched [tcl::mathop::+ {*}$lengths]
  verdict scan_cover [expr {$stitched == $flops}] "$stitched of $flops scan flops on a chain"
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
