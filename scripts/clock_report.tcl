# ============================================================
# clock_report.tcl
# Clock insertion delay and skew of one level
# ============================================================

set level   $::env(CLOCK_LEVEL)
set signoff $::env(CLOCK_SIGNOFF)
set report  [open $::env(CLOCK_REPORT) a]

set corner  $::env(CLOCK_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

# One corner is loaded in a session, as sign-off times them
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $library_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_2048x39} {
  read_liberty $library_dir/$memory.lib
}

# ------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------

# The top reads each slice as its netlist, so that the arrival at every
# register of the engine is seen. The runs of stepping B are named in
# CLOCK_SLICE_RUN and CLOCK_TOP_RUN.
set slice_run [expr {[info exists ::env(CLOCK_SLICE_RUN)] ? $::env(CLOCK_SLICE_RUN) : "tce_slice"}]
set top_run   [expr {[info exists ::env(CLOCK_TOP_RUN)] ? $::env(CLOCK_TOP_RUN) : "tce_top"}]
set level_run [expr {$level eq "tce_top" ? $top_run : $slice_run}]

if {$level eq "tce_top"} {
  read_verilog $signoff/$slice_run/layout/final.v
}
read_verilog $signoff/$level_run/layout/final.v
link_design $level

read_spef $signoff/$level_run/parasitics/$process.spef
if {$level eq "tce_top"} {
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $signoff/$slice_run/parasitics/$process.spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Arrivals at the clock pins
# ------------------------------------------------------------

# Arrivals come in seconds and are reported in ps
proc arrival {pin} {
  set worst ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL" && $path ne ""} {
      set worst [expr {[$path arrival] * 1e12}]
    }
  }
  return $worst
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set groups [dict create]
  foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell]} {
      set group memories
    } elseif {$level eq "tce_top" && [string match u_slice* [get_full_name $pin]]} {
      set group slice_registers
    } else {
      set group registers
    }
    set value [arrival $pin]
    if {$value eq ""} {
      puts "clock_report: no arrival at [get_full_name $pin]"
      exit 1
    }
    dict lappend groups $group $value
  }
  dict for {group values} $groups {
    set sorted [lsort -real $values]
    set low    [lindex $sorted 0]
    set high   [lindex $sorted end]
    set sum    0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set mean   [expr {$sum / [llength $values]}]
    puts $report [format "%-8s %-6s %-24s %6d %8.1f %8.1f %8.1f %8.1f" \
      $corner $name $group [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}
close $report
