# ============================================================
# scan_netlist.tcl
# Layout netlist and its scan chains
# ============================================================

set level    $::env(SCAN_LEVEL)
set layout   $::env(SCAN_LAYOUT)
set out      $::env(SCAN_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  if {$level eq "tce_slice"} {
    read_lef $platform/lef/fakeram_256x128.lef
  } else {
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeram7_2048x39.lef
    read_lef $::env(SCAN_SLICE_LEF)
  }
  read_def $layout
}

set block [ord::get_db_block]

# Chains of the slice, as its own run of this script listed them
set slice_chains [dict create]
if {$level eq "tce_top"} {
  set handle [open $::env(SCAN_SLICE_CHAINS)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s+([01])\s} $line -> chain length inverted]} {
      dict set slice_chains $chain [list $length $inverted]
    }
  }
  close $handle
}

# ------------------------------------------------------------
# Chain walk
# ------------------------------------------------------------

# The chain ends that a net reaches through buffers and inverters, each as
# kind, object and inversion on the way
proc chain_loads {net inverted} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst   [$pin getInst]
    set master [$inst getMaster]
    set name   [$master getName]
    set port   [[$pin getMTerm] getName]
    if {[string match SDFH* $name] && $port eq "SI"} {
      lappend found [list stage $inst $inverted]
    } elseif {[$master isBlock] && [string match scan_in* $port]} {
      lappend found [list block $pin $inverted]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      set output [lindex [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
      }] 0]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set flip [regexp {^(INV|CKINV)} $name]
      lappend found {*}[chain_loads [$output getNet] [expr {$inverted ^ $flip}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  return $found
}

set chains       [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] scan_in*]]
set on_chain     [dict create]
set slice_passes [dict create]
set rows         {}
set broken       0

for {set chain 0} {$chain < $chains} {incr chain} {
  set net      [[$block findBTerm scan_in\[$chain\]] getNet]
  set length   0
  set stages   0
  set inverted 0
  set first    -
  set last     -
  set through  {}
  set error    ""

  while {$error eq ""} {
    if {$net eq "NULL"} {
      set error "open after [expr {$last eq "-" ? "scan_in\[$chain\]" : $last}]"
      break
    }
    set loads [chain_loads $net $inverted]
    if {[llength $loads] != 1} {
      set error "[llength $loads] chain loads on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object inverted

    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set error "ends at [$object getName]"
      }
      break
    }

    if {$kind eq "stage"} {
      set name [$object getName]
      if {[dict exists $on_chain $name]} {
        set error "$name is reached twice"
        break
      }
      dict set on_chain $name $chain
      if {$first eq "-"} { set first $name }
      set last $name
      incr length
      incr stages
      set inverted [expr {!$inverted}]
      set net [[$object findITerm QN] getNet]
      continue
    }

    # A slice chain, entered at its scan input and left at the same output
    set inst   [$object getInst]
    regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
    if {![dict exists $slice_chains $inner]} {
      set error "slice chain $inner is not listed"
      break
    }
    if {[dict exists $slice_passes [$inst getName]/$inner]} {
      set error "[$inst getName] chain $inner is reached twice"
      break
    }
    dict set slice_passes [$inst getName]/$inner $chain
    lassign [dict get $slice_chains $inner] inner_length inner_inverted
    incr length $inner_length
    set inverted [expr {$inverted ^ $inner_inverted}]
    lappend through [$inst getName]/$inner
    set net [[$inst findITerm scan_out\[$inner\]] getNet]
  }

  if {$error ne ""} {
    puts "Scan chain $chain broken: $error"
    incr broken
  }
  lappend rows [list $chain $length $inverted $stages $first $last [join $through ,]]
}

# Scan flops left off every chain
set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  $inst getName
}]
set missing [lmap name $flops {
  if {[dict exists $on_chain $name]} continue
  set name
}]
if {[llength $missing] > 0} {
  puts "Scan flops on no chain: [llength $missing], first [lindex $missing 0]"
  incr broken
}

# ------------------------------------------------------------
# Chain list
# ------------------------------------------------------------

file mkdir $out
set handle [open $out/chains.txt w]
puts $handle "# $level [file tail $layout], [llength $flops] scan flops"
puts $handle [format "# %-5s  %6s  %8s  %6s  %s" chain length inverted stages "first, last, through"]
foreach row $rows {
  lassign $row chain length inverted stages first last through
  set names [string map {\\ ""} [list $first $last [expr {$through eq "" ? "-" : $through}]]]
  puts $handle [format "  %-5d  %6d  %8d  %6d  %s" $chain $length $inverted $stages [join $names]]
}
close $handle

foreach row $rows {
  lassign $row chain length inverted stages
  puts [format "Scan chain %2d  %6d flops  %s" $chain $length [expr {$inverted ? "inverting" : "plain"}]]
}

# ------------------------------------------------------------
# Deliberate fault
# ------------------------------------------------------------

# A fault script changes the layout only after the walk, so the expected
# lengths are those of the intact chains.
if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne ""} {
  source $::env(SCAN_FAULT)
}

# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------

# Cells with no signal pins (taps, fillers) are left out of the netlist.
set masters  [dict create]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals [lsearch -all -inline -not -regexp \
                 [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
  if {[llength $signals] == 0} {
    lappend physical [$master getName]
  } else {
    dict incr masters [$master getName]
  }
}

set handle [open $out/cells.txt w]
puts $handle [join [lsort [dict keys $masters]] \n]
close $handle

write_verilog -remove_cells [lsort -unique $physical] $out/netlist.v

if {$broken > 0} {
  puts "Scan walk FAIL: $broken faults"
  exit 1
}
puts "Scan walk PASS: $chains chains, [llength $flops] scan flops"
