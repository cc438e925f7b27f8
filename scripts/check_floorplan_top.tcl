# ============================================================
# check_floorplan_top.tcl
# Top floorplan and scan targets against a layout
# ============================================================

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

set aspect        1.6
set aspect_slack  0.01
set channel_max   12.0
set keepout_size  40.0
set keepout_layers {M1 M2 M3 M4}
set max_layer     M7
set supply_layer  M9
set keepout_floor M5
set top_chains    {32 33 34 35}
set slice_orients {u_slice0 R0 u_slice1 R0 u_slice2 MX u_slice3 MX}

# Pin edges by port name
set south_only {axi_*}
set west_only  {task_* count_* apb_* pclk presetn}
set west_south {scan_* test_mode}

# Pin layers by edge
set edge_layers {west {M4 M6} south {M5 M7}}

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
foreach macro {fakeram_256x64 fakeram7_2048x39} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(CHECK_SLICE_LEF)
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

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------

set layer [dict get $settings MAX_ROUTING_LAYER]
verdict routing_top [expr {$layer eq $max_layer}] "MAX_ROUTING_LAYER is $layer, the top routes up to $max_layer"

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

set width  [microns [$die dx]]
set height [microns [$die dy]]
set ratio  [expr {$width / $height}]
verdict outline [expr {abs($ratio - $aspect) <= $aspect_slack}] \
  [format "die %.2f x %.2f um, %.3f:1 landscape" $width $height $ratio]

# The top has no utilization target. Fill and decap cells are left out, as
# sign-off leaves them out.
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
  figure utilization [format "%.1f%% of the core routed (%d cells, taps, macros and slices)" \
    [expr {100.0 * $area / $core_area}] $cells]
}

# ------------------------------------------------------------
# Slices
# ------------------------------------------------------------

set faults {}
set boxes  {}
foreach {name orient} $slice_orients {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name missing"
    continue
  }
  set seen [$inst getOrient]
  if {$seen ne $orient} {
    lappend faults "$name $seen"
  }
  dict set boxes $name [$inst getBBox]
}
verdict slice_orient [expr {![llength $faults]}] "R0 above the spine, MX below: [join $faults {, }]"

set channels {}
foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
  if {![dict exists $boxes $west] || ![dict exists $boxes $east]} continue
  lappend channels [microns [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]]
}
set wide [lmap gap $channels { if {$gap <= $channel_max} continue; set gap }]
verdict channels [expr {[llength $channels] == 2 && ![llength $wide]}] \
  "channels between slices [join [lmap gap $channels {format %.3f $gap}] {, }] um, at most $channel_max"

# ------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------

set keepout ""
set layers  {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([microns [$box getDX]] - $keepout_size) < 0.01 && abs([microns [$box getDY]] - $keepout_size) < 0.01} {
    set keepout $box
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {$keepout ne "" && [$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin]
      && [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]} {
    dict set layers [[$box getTechLayer] getName] 1
  }
}
verdict keepout_placement [expr {$keepout ne ""}] "a $keepout_size x $keepout_size um placement blockage"

if {$keepout ne ""} {
  set missing [lmap name $keepout_layers { if {[dict exists $layers $name]} continue; set name }]
  verdict keepout_routing [expr {![llength $missing]}] "routing blockages on [join [dict keys $layers] {, }]"

  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
        && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      lappend inside [$inst getName]
    }
  }
  verdict keepout_empty [expr {![llength $inside]}] "[llength $inside] instances inside [lrange $inside 0 3]"

  # On the spine, across the channel of the upper row, east of the die centre
  set spot 0
  if {[dict exists $boxes u_slice0] && [dict exists $boxes u_slice3]} {
    set upper [dict get $boxes u_slice0]
    set lower [dict get $boxes u_slice3]
    set spot [expr {[$keepout yMin] >= [$lower yMax] && [$keepout yMax] <= [$upper yMin]
                    && [$keepout xMin] < [$upper xMax] && [$keepout xMax] > [[dict get $boxes u_slice1] xMin]
                    && ([$keepout xMin] + [$keepout xMax]) / 2 > ([$die xMin] + [$die xMax]) / 2}]
  }
  verdict keepout_spot $spot [format "box (%.2f %.2f) (%.2f %.2f)" \
    [microns [$keepout xMin]] [microns [$keepout yMin]] [microns [$keepout xMax]] [microns [$keepout yMax]]]
}

# ------------------------------------------------------------
# Routed layers
# ------------------------------------------------------------

# No wire below the keep-out floor may enter the box, and no supply strap
# on M6, whose tracks the spine's signals take across it.
if {$stage eq "final"} {
  source [file dirname [info script]]/routed_shapes.tcl
  set routed [routed_shapes $block $keepout]

  foreach {class ceiling} [list signal $max_layer supply $supply_layer] {
    set used    [lsort [dict keys [dict get $routed $class]]]
    set highest [highest_layer $tech $used]
    verdict ${class}_layers [expr {$highest ne "" && [[$tech findLayer $highest] getRoutingLevel]
                                   <= [[$tech findLayer $ceiling] getRoutingLevel]}] \
      "$class wires on [join $used {, }], at most $ceiling"
  }

  if {$keepout ne ""} {
    set floor [[$tech findLayer $keepout_floor] getRoutingLevel]
    foreach class {signal supply} {
      set low [lmap hit [dict get $routed inside $class] {
        lassign $hit net layer
        if {[[$tech findLayer $layer] getRoutingLevel] >= $floor
            && !($class eq "supply" && $layer eq "M6")} continue
        set hit
      }]
      set nets [lsort -unique [lmap hit $low { lindex $hit 0 }]]
      set rule [expr {$class eq "supply" ? "below $keepout_floor or on M6" : "below $keepout_floor"}]
      verdict keepout_${class}_wires [expr {![llength $low]}] \
        "[llength [dict get $routed inside $class]] $class shapes in the keep-out, [llength $low] $rule [lrange $nets 0 3]"
    }
  }
}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

set misplaced   {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box  [$bterm getBBox]
  set edges {}
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[matches $name $south_only]} {
    set allowed {south}
  } elseif {[matches $name $west_only]} {
    set allowed {west}
  } elseif {[matches $name $west_south]} {
    set allowed {west south}
  } else {
    set allowed {west south}
  }
  if {[llength $edges] != 1 || [lindex $edges 0] ni $allowed} {
    lappend misplaced "$name [join $edges /]"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni [dict get $edge_layers [lindex $edges 0]]} {
        lappend wrong_layer "$name $layer"
      }
    }
  }
}
verdict pin_edges [expr {![llength $misplaced]}] \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
verdict pin_layers [expr {![llength $wrong_layer]}] \
  "[llength $wrong_layer] pin shapes off their edge's layers ([dict get $edge_layers west] west, [dict get $edge_layers south] south) [lrange $wrong_layer 0 4]"

# ------------------------------------------------------------
# Top scan chains
# ------------------------------------------------------------

if {$stage in {place final}} {
  set open {}
  foreach chain $top_chains {
    set bterm [$block findBTerm scan_in\[$chain\]]
    set reached 0
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      foreach pin [[$bterm getNet] getITerms] {
        if {[[$pin getMTerm] getName] eq "SI"} {
          set reached 1
        }
        if {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
          set reached 1
        }
      }
    }
    if {!$reached} {
      lappend open $chain
    }
  }
  verdict scan_chains [expr {![llength $open]}] "top chains [join $top_chains {, }] reach a scan flop; open: [join $open {, }]"
}

puts "check_floorplan_top: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
