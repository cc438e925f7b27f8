# ============================================================
# top_clock_eco.tcl
# Leaf clock buffers of the top set by threshold voltage
# ============================================================

# The tree builder balances on estimated wires and stops near 43 ps, and
# after routing the top's registers and SRAM clock pins spread over 44 ps at
# SS. On the extracted routed wires, the LVT leaf buffers whose sinks are
# reached earliest become RVT, which is slower, and the latest become SLVT,
# which is faster, until the spread is within TOP_CLOCK_ECO_SKEW. The three
# flavours of a cell share its footprint, pins and input load, so no cell
# moves, no wire changes, and the buffers above see the same load.

# The flow sources this inside a procedure
global eco_skew eco_rounds eco_master block

set eco_skew   $::env(TOP_CLOCK_ECO_SKEW)
set eco_rounds $::env(TOP_CLOCK_ECO_ROUNDS)
set eco_master $::env(TOP_SLICE_MASTER)
set block      [ord::get_db_block]

# Flavours from slow to fast, by the suffix of the cell name
set flavours {_R _L _SL}

# ------------------------------------------------------------
# Routed parasitics
# ------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_2_clock_eco.spef
write_spef $eco_spef
read_spef $eco_spef
file delete $eco_spef

# ------------------------------------------------------------
# Arrivals by leaf
# ------------------------------------------------------------

# Rising arrival in ps, the worst of the loaded corners
proc eco_arrival {pin} {
  set worst ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL" && $path ne ""} {
      set worst [expr {[$path arrival] * 1e12}]
    }
  }
  if {$worst eq ""} {
    error "top_clock_eco: no arrival at [get_full_name $pin]"
  }
  return $worst
}

# Leaf buffer to its sinks' arrivals. Sinks that no buffer drives, such as
# those right behind a clock gate, count in the spread under "-".
proc eco_leaves {} {
  set leaves [dict create]
  foreach pin [get_pins [all_registers -clock [get_clocks clk] -clock_pins]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::eco_master} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set leaf "-"
    if {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      if {[string match BUF* [get_property $cell ref_name]]} {
        set leaf [get_full_name $cell]
      }
    }
    dict lappend leaves $leaf [eco_arrival $pin]
  }
  return $leaves
}

proc eco_spread {leaves} {
  set all [list]
  dict for {leaf arrivals} $leaves {
    lappend all {*}$arrivals
  }
  set sorted [lsort -real $all]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# Cell name split into its stem and flavour
proc eco_flavour {master} {
  if {![regexp {^(.*ASAP7_75t)(_R|_L|_SL)$} $master -> stem flavour]} {
    error "top_clock_eco: no flavour in $master"
  }
  return [list $stem $flavour]
}

# ------------------------------------------------------------
# Rounds
# ------------------------------------------------------------

# A round moves each leaf near either end of the spread one flavour towards
# the middle, and never back. A round that widens the spread is undone, and
# the rounds stop there.
set original [dict create]
set last     [list]
set previous ""
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set leaves [eco_leaves]
  lassign [eco_spread $leaves] earliest latest
  set spread [expr {$latest - $earliest}]
  puts [format "top_clock_eco: round %d, sinks %.1f to %.1f ps, spread %.1f ps" \
    $round $earliest $latest $spread]
  if {$previous ne "" && $spread >= $previous} {
    foreach {leaf master} $last {
      replace_cell $leaf $master
      if {$master eq [dict get $original $leaf]} {
        dict unset original $leaf
      }
    }
    puts "top_clock_eco: round [expr {$round - 1}] undone"
    break
  }
  if {$spread <= $eco_skew} {
    break
  }

  # The first round takes half the excess from each end, and a ps more, and
  # later rounds a narrower band.
  set band [expr {($spread - $eco_skew) / 2.0}]
  if {$round == 1} {
    set band [expr {$band + 1.0}]
  } else {
    set band [expr {min($::env(TOP_CLOCK_ECO_BAND), $band)}]
  }

  set changes [list]
  dict for {leaf arrivals} $leaves {
    if {$leaf eq "-"} {
      continue
    }
    set sorted [lsort -real $arrivals]
    set early [expr {[lindex $sorted 0] < $earliest + $band}]
    set late  [expr {[lindex $sorted end] > $latest - $band}]
    if {$early == $late} {
      continue
    }
    set master [get_property [get_cells $leaf] ref_name]
    lassign [eco_flavour $master] stem flavour
    if {[dict exists $original $leaf]} {
      continue
    }
    set index [expr {[lsearch $flavours $flavour] + ($early ? -1 : 1)}]
    if {$index < 0 || $index >= [llength $flavours]} {
      continue
    }
    lappend changes $leaf $stem[lindex $flavours $index] $master
  }
  if {[llength $changes] == 0} {
    puts "top_clock_eco: no leaf near either end can change further"
    break
  }
  set last [list]
  foreach {leaf master before} $changes {
    dict set original $leaf $before
    replace_cell $leaf $master
    lappend last $leaf $before
  }
  set previous $spread
  puts "top_clock_eco: round $round changed [expr {[llength $changes] / 3}] leaf buffers"
}

# ------------------------------------------------------------
# Result
# ------------------------------------------------------------

set counts [dict create]
dict for {leaf before} $original {
  dict incr counts [lindex [eco_flavour [get_property [get_cells $leaf] ref_name]] 1]
}
lassign [eco_spread [eco_leaves]] earliest latest
puts [format "top_clock_eco: %d leaf buffers changed (%s), sinks %.1f to %.1f ps, spread %.1f ps" \
  [dict size $original] $counts $earliest $latest [expr {$latest - $earliest}]]
