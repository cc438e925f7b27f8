# ============================================================
# eco_stepping_b.tcl
# Stepping B refill turn, patched into the routed base slice
# ============================================================

# The patch follows the stepping B change to the bank arbiter. Each bank
# gets a register, refill_turn, set when a probe is granted while a refill
# waits, and while it is set the bank's probe requests are blocked:
#
#   request'    = request & ~refill_turn        (each of the four lanes)
#   refill'     = refill_valid | refill_turn    (every arbiter load)
#   refill_turn <= rst_n & probe_win' & refill_valid
#
# where probe_win' is the OR of the blocked requests, which the netlist
# already computes. Blocking the requests at their decode and widening the
# refill flag gives the arbiter's probe win, refill win, stream turn,
# proposals and clock gate enables their stepping B values at once. The decode nets also feed the
# lanes' own probe_here terms, whose uses all wait for a grant of that bank,
# and a bank whose turn is set grants the refill alone, so the lanes see no
# change.
#
# Each decode gate (AND3, or OR3 where synthesis made the inverted request)
# becomes the four-input gate of the same drive and flavour in place, so the
# request path gains no stage, and the register's own output is the fourth
# input, through an inverter beside each OR gate. The register stands at the middle of the bank's four decode gates,
# on the clock leaf of the nearest register there. The eight registers join
# the eight scan chains, one each, so that the chains stay balanced: each
# goes just ahead of the nearest register of its chain, up to 110 um away,
# with a buffer at each end of the scan wires, so that no functional net
# carries them. Only the new and changed cells are legalised; every other cell
# is locked.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db  $::env(ECO_BASE_DB)
read_sdc $::env(ECO_BASE_SDC)
source   $::env(LAYER_PARASITICS_FILE)
source   $::env(ECO_NETS)

set_thread_count $::env(NUM_CORES)

set db    [ord::get_db]
set block [ord::get_db_block]
set banks 8
set lanes 4
set touched [dict create]

proc eco_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco_stepping_b: no cell $name"
  }
  return $master
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_stepping_b: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco_stepping_b: no net $name"
  }
  return $net
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco_stepping_b: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Connects a pin and marks the net for rerouting
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_stepping_b: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc eco_new_inst {master name x y} {
  if {[$::block findInst $name] ne "NULL"} {
    error "eco_stepping_b: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block [eco_master $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc eco_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

# The scan flop or scan input port that drives a net, through the buffers
# and inverters that hold repair put on the chain
proc eco_scan_driver {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco_stepping_b: scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      error "eco_stepping_b: scan net [$net getName] is driven by [$inst getName], not a buffer"
    }
    set net [lindex $inputs 0]
  }
}

# The chain of every scan flop, walked from each scan input port
set scan_next [dict create]
set scan_heads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [eco_scan_driver [[$inst findITerm SI] getNet]] kind from
  if {$kind eq "port"} {
    if {![regexp {^scan_in\[(\d+)\]$} $from -> chain]} {
      error "eco_stepping_b: [$inst getName] takes its scan input from $from"
    }
    dict set scan_heads $chain $inst
  } else {
    dict set scan_next [$from getName] $inst
  }
}
set scan_chain [dict create]
dict for {chain inst} $scan_heads {
  set length 0
  while {$inst ne ""} {
    dict set scan_chain [$inst getName] $chain
    incr length
    set inst [expr {[dict exists $scan_next [$inst getName]] ? [dict get $scan_next [$inst getName]] : ""}]
  }
  puts "eco_stepping_b: scan chain $chain, $length flops"
}
if {[dict size $scan_heads] != $banks} {
  error "eco_stepping_b: [dict size $scan_heads] scan chains, not one a bank"
}
set chains_free [lsort -integer [dict keys $scan_heads]]

# ------------------------------------------------------------
# Lock the base
# ------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
puts "eco_stepping_b: [llength $locked] base instances locked"

global_route -start_incremental

# ------------------------------------------------------------
# Flags and their logic, bank by bank
# ------------------------------------------------------------

set added 0
set changed 0
foreach bank [lsort -integer [array names eco_owes_qn]] {
  set owes_n    [eco_find_net $eco_owes_qn($bank)]
  set probe_win [eco_find_net $eco_probe_win($bank)]
  set prefix    "g_bank\\\[$bank\\\].u_bank_arb."

  # Middle of the decode gates
  set sx 0
  set sy 0
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [[eco_find_inst [lindex $eco_request($bank,$lane) 0]] getLocation] gx gy
    set sx [expr {$sx + $gx}]
    set sy [expr {$sy + $gy}]
  }
  set x [expr {$sx / $lanes}]
  set y [expr {$sy / $lanes}]

  # The nearest register on an ungated clock leaf, whose leaf and scan
  # chain the new register joins
  set neighbour ""
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![string match clknet_leaf_* [$clock_net getName]]} {
      continue
    }
    set distance [eco_distance [$inst getLocation] [list $x $y]]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set neighbour $inst
    }
  }
  set clock   [[$neighbour findITerm CLK] getNet]
  set scan_en [[$neighbour findITerm SE] getNet]

  # The nearest register of a chain that has no new register yet, which
  # the new register goes ahead of in that chain
  set scan_neighbour ""
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $scan_chain $name] || [dict get $scan_chain $name] ni $chains_free} {
      continue
    }
    set distance [eco_distance [$inst getLocation] [list $x $y]]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set scan_neighbour $inst
    }
  }
  set chain [dict get $scan_chain [$scan_neighbour getName]]
  set chains_free [lsearch -all -inline -not -exact $chains_free $chain]
  set scan_in [[$scan_neighbour findITerm SI] getNet]
  puts [format "eco_stepping_b: bank %d joins scan chain %d ahead of %s, %.1f um away" \
          $bank $chain [$scan_neighbour getName] [expr {$best / 1000.0}]]

  # The complement of the reset whose driver lies nearest the probe win
  set win_driver [[$probe_win getFirstOutput] getInst]
  lassign [$win_driver getLocation] wx wy
  set reset_n ""
  set best ""
  foreach name $eco_reset_n_nets {
    set net [eco_find_net $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set distance [eco_distance [[$driver getInst] getLocation] [list $wx $wy]]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set reset_n $net
    }
  }
  if {$reset_n eq ""} {
    error "eco_stepping_b: no reset net for bank $bank"
  }

  set turn_n  [eco_new_net ${prefix}refill_turn_n]
  set waiting [eco_new_net ${prefix}eco_waiting]
  set next    [eco_new_net ${prefix}eco_next]

  # The register, ahead of its scan neighbour, which may stand 110 um away.
  # A buffer beside the neighbour takes the neighbour's scan input to the
  # register, and a buffer beside the register drives the neighbour's scan
  # input, so that neither the previous register's output nor the request
  # decodes carry the long wires.
  lassign [$scan_neighbour getLocation] nx ny
  set scan_far [eco_new_net ${prefix}eco_scan_in]
  set gate [eco_new_inst BUFx2_ASAP7_75t_R ${prefix}eco_scan_in_buf $nx $ny]
  eco_connect $gate A $scan_in
  eco_connect $gate Y $scan_far
  incr added
  set flag [eco_new_inst SDFHx4_ASAP7_75t_R ${prefix}refill_turn\$_SDFF_PP0_ $x $y]
  eco_connect $flag CLK $clock
  eco_connect $flag SE  $scan_en
  eco_connect $flag SI  $scan_far
  eco_connect $flag D   $next
  eco_connect $flag QN  $turn_n
  incr added
  set scan_out [eco_new_net ${prefix}eco_scan]
  set gate [eco_new_inst BUFx2_ASAP7_75t_R ${prefix}eco_scan_buf $x $y]
  eco_connect $gate A $turn_n
  eco_connect $gate Y $scan_out
  [$scan_neighbour findITerm SI] disconnect
  eco_connect $scan_neighbour SI $scan_out
  incr added

  # Next state: rst_n & refill_valid & probe_win', from the stored complements
  set waiting_gate [eco_new_inst NOR2x1_ASAP7_75t_R ${prefix}eco_waiting_nor $wx $wy]
  set gate $waiting_gate
  eco_connect $gate A $owes_n
  eco_connect $gate B $reset_n
  eco_connect $gate Y $waiting
  incr added

  set gate [eco_new_inst AND2x2_ASAP7_75t_R ${prefix}eco_next_and $wx $wy]
  eco_connect $gate A $probe_win
  eco_connect $gate B $waiting
  eco_connect $gate Y $next
  incr added

  # The refill flag as the arbiter reads it: refill_valid | refill_turn.
  # Every functional load of the flag's output moves to the new net; the
  # scan chain and the next state above keep the register's own output.
  set owes_flop [[$owes_n getFirstOutput] getInst]
  lassign [$owes_flop getLocation] ox oy
  set refill_n [eco_new_net ${prefix}eco_refill_n]
  set moved 0
  foreach iterm [$owes_n getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[$iterm getInst] eq $waiting_gate} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    $iterm disconnect
    eco_connect $inst $pin $refill_n
    incr moved
  }
  if {$moved == 0} {
    error "eco_stepping_b: the refill flag of bank $bank has no load"
  }
  set gate [eco_new_inst AND2x2_ASAP7_75t_R ${prefix}eco_refill_and $ox $oy]
  eco_connect $gate A $owes_n
  eco_connect $gate B $turn_n
  eco_connect $gate Y $refill_n
  dict set touched [$owes_n getName] $owes_n
  incr added

  # Request decodes: the same gate with the register as a fourth input
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign $eco_request($bank,$lane) name kind
    set old [eco_find_inst $name]
    set master [[$old getMaster] getName]
    if {![regsub {^(AND|OR)3x} $master {\14x} wider]} {
      error "eco_stepping_b: request gate $name is a $master"
    }
    set pins [dict create]
    foreach iterm [$old getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$old getLocation]
    set orient [$old getOrient]
    odb::dbInst_destroy $old
    set new [odb::dbInst_create $block [eco_master $wider] $name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    dict for {pin net} $pins {
      eco_connect $new $pin $net
    }
    incr changed
    if {$kind eq "and"} {
      eco_connect $new D $turn_n
    } else {
      # The register's true value, from an inverter beside the gate
      set turn [eco_new_net ${prefix}eco_turn_$lane]
      set gate [eco_new_inst INVx2_ASAP7_75t_R ${prefix}eco_turn_inv_$lane {*}$location]
      eco_connect $gate A $turn_n
      eco_connect $gate Y $turn
      eco_connect $new D $turn
      incr added
    }
  }
}
puts "eco_stepping_b: $added cells added, $changed cells widened"

global_connect

# ------------------------------------------------------------
# Placement of the new and widened cells
# ------------------------------------------------------------

detailed_placement
check_placement -verbose
# The widened gates were replaced, so their old names find the new cells
foreach name $locked {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_stepping_b: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

if {![design_is_routed]} {
  error "eco_stepping_b: the design has unrouted nets"
}

orfs_write_db  $::env(RESULTS_DIR)/5_2_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
