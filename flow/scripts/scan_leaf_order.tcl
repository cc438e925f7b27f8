# ============================================================
# scan_leaf_order.tcl
# Scan chains reordered by clock tree leaf
# ============================================================

# Neighbours on a chain that hang on different leaves of the tree miss hold
# on the shift path by the skew between the leaves, which took hold buffers
# on about 6,700 scan inputs. Once the tree is built, each chain therefore
# keeps its flops but visits them leaf by leaf, and about 700 scan inputs
# still need buffers.

set block [ord::get_db_block]

# The loads of a net, past plain buffers other than those of the scan outputs
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]
        && ![string match scan_out_buffer_* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The next scan input on a chain, or the load that ends it
proc scan_next {net} {
  set next {}
  foreach iterm [scan_loads $net] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match scan_out_buffer_* [[$iterm getInst] getName]]} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "scan_leaf_order: [$net getName] feeds [llength $next] scan inputs"
  }
  return [lindex $next 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] scan_in*]]
set links  {}

for {set chain 0} {$chain < $chains} {incr chain} {

  # Chain as stitched
  set head  [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set flops {}
  set pin   [scan_next $head]
  while {[[$pin getMTerm] getName] eq "SI"} {
    set flop [$pin getInst]
    lappend flops $flop
    set pin [scan_next [[$flop findITerm QN] getNet]]
  }
  set tail $pin

  # Leaves whose flops lie in the west half of the chain's strip come
  # first, going north, then those in the east half, going south, as the
  # chain ran before.
  set leaves {}
  set xs {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    lappend xs [lindex [centre $flop] 0]
  }
  set xs     [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]

  set groups {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      lassign [centre $flop] fx fy
      incr x $fx
      incr y $fy
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set side [expr {$x < $middle ? 0 : 1}]
    set key  [expr {$side ? -$y : $y}]
    set order [lsort -integer -index 1 [lmap flop $members { list $flop [lindex [centre $flop] 1] }]]
    if {$side} {
      set order [lreverse $order]
    }
    lappend groups [list $side $key [lmap entry $order { lindex $entry 0 }]]
  }
  set groups [lsort -integer -index 0 [lsort -integer -index 1 $groups]]
  set ordered {}
  foreach group $groups {
    lappend ordered {*}[lindex $group 2]
  }

  # New stitching
  set previous $head
  foreach flop $ordered {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous

  lappend links [llength $ordered]/[dict size $leaves]
}

# ------------------------------------------------------------
# Unloaded buffers
# ------------------------------------------------------------

# A buffer that served only a scan input before the new order drives nothing.
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [scan_loads $net]] || [llength [$net getBTerms]]} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

puts "Scan leaf order    flops/leaves by chain [join $links {, }], $removed buffers removed"
