# ============================================================
# clock_trace.tcl
# Stages of the top's clock tree at one corner
# ============================================================

set report  [open $::env(TRACE_REPORT) w]
set corner  [expr {[info exists ::env(TRACE_CORNER)] ? $::env(TRACE_CORNER) : "slow"}]
set process [dict get {slow SS fast FF} $corner]

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $library_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach memory {fakeram_256x64 fakeram7_2048x39} {
  read_liberty $library_dir/$memory.lib
}
read_liberty $::env(TRACE_SLICE_LIB)

# ------------------------------------------------------------
# Layout and parasitics
# ------------------------------------------------------------

# A placed or clock tree stage has no wires, so its parasitics are
# estimated as the flow estimates them.
read_db $::env(TRACE_DB)

set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(TRACE_SPEF)]} {
  read_spef $::env(TRACE_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------
# Pin figures in ps, fF and um
# ------------------------------------------------------------

# Arrivals at sinks are of the rising edge. Along a path the edge turns at
# each inverting cell, so it is passed in.
proc arrival {pin {edge rise}} {
  set value [get_property $pin arrival_max_$edge]
  if {$value eq "" || $value > 1e6} {
    return ""
  }
  return $value
}

proc slew {pin edge} {
  return [get_property $pin slew_max_$edge]
}

proc location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {[$box xCenter] / $::micron}] [expr {[$box yCenter] / $::micron}]]
  }
  set box [$iterm getBBox]
  return [list [expr {[$box xCenter] / $::micron}] [expr {[$box yCenter] / $::micron}]]
}

# Routed length on each layer, or the net's half perimeter before routing
proc wire_length {net_name} {
  set net [$::block findNet $net_name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set box [$net getTermBBox]
    return [format "hpwl %.1f" [expr {([$box dx] + [$box dy]) / $::micron}]]
  }
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $step
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  set text ""
  foreach layer [lsort [dict keys $lengths]] {
    append text [format "%s %.1f " $layer [expr {[dict get $lengths $layer] / $::micron}]]
  }
  return [string trim $text]
}

# ------------------------------------------------------------
# Path from the clock port to one sink
# ------------------------------------------------------------

proc trace {sink_name} {
  set sink [get_pins $sink_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$sink vertices] 0] rise max]
  set pins [lreverse [$path pins]]

  puts $::report "Path to $sink_name"
  puts $::report [format "%-48s %-26s %6s %7s %7s %6s %7s  %s" \
    Pin Cell Fanout Arrival Stage Slew Load "Wire (um)"]
  set edges [list]
  set edge rise
  foreach pin [lreverse $pins] {
    set edges [linsert $edges 0 $edge]
    if {[sta::Pin_is_driver $pin] && ![sta::Pin_is_top_level_port $pin]
        && [string match *INV* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
  }

  set previous 0.0
  foreach pin $pins edge $edges {
    set name [get_full_name $pin]
    set time [arrival $pin $edge]
    set cell ""
    set fanout ""
    set load ""
    set wire ""
    if {![sta::Pin_is_top_level_port $pin]} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    if {[sta::Pin_is_driver $pin]} {
      set net [get_nets -of_objects $pin]
      set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
      set load [format "%.1f" [expr {[sta::Pin_capacitance $pin rise [sta::cmd_scene] max] * 1e15}]]
      set wire [wire_length [get_full_name $net]]
    }
    lassign [location $pin] x y
    puts $::report [format "%-48s %-26s %6s %7.1f %7.1f %6.1f %7s  %s" \
      "$name ([format %.0f,%.0f $x $y])" $cell $fanout $time [expr {$time - $previous}] \
      [slew $pin $edge] $load $wire]
    set previous $time
  }
  puts $::report ""
}

# ------------------------------------------------------------
# Arrivals by sink group
# ------------------------------------------------------------

proc summary {label pins} {
  set values [list]
  set pairs [list]
  foreach pin $pins {
    set value [arrival $pin]
    if {$value ne ""} {
      lappend values $value
      lappend pairs [list $value [get_full_name $pin]]
    }
  }
  if {$values eq ""} {
    return
  }
  set ::extremes($label) [list [lindex [lsort -real -index 0 $pairs] 0 1] \
                               [lindex [lsort -real -index 0 $pairs] end 1]]
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  puts $::report [format "%-28s %6d %8.1f %8.1f %8.1f" $label [llength $values] \
    [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

set slice_pins    [list]
set memory_pins   [list]
set register_pins [list]
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "tce_slice"} {
    lappend slice_pins $pin
  } elseif {[string match fakeram* $cell]} {
    lappend memory_pins $pin
  } else {
    lappend register_pins $pin
  }
}
set gate_pins [list]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins [get_pins [$inst getName]/CLK]
  }
}

puts $report "Corner $corner, [file tail $::env(TRACE_DB)]"
puts $report [format "%-28s %6s %8s %8s %8s" "Sinks of clk" Count Min Mean Max]
summary "slice clock pins"   $slice_pins
summary "top registers"      $register_pins
summary "SRAM clock pins"    $memory_pins
summary "clock gate inputs"  $gate_pins
puts $report ""

# ------------------------------------------------------------
# Paths to the named sinks and the extreme registers
# ------------------------------------------------------------

set sinks $::env(TRACE_SINKS)
lappend sinks {*}$extremes(top\ registers)
foreach sink $sinks {
  trace $sink
}

# ------------------------------------------------------------
# Clock cells by master
# ------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output ne "" && [$output getSigType] eq "CLOCK"} {
    dict incr masters $master
  }
}
puts $report "Cells driving clock nets"
dict for {master count} $masters {
  puts $report [format "  %-28s %6d" $master $count]
}
close $report
