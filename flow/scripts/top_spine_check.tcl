# ============================================================
# top_spine_check.tcl
# Longest register-to-register span after placement
# ============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A hop may run from one corner of a stage's region to the far corner of the
# next, so the limit is the planned hop plus the region width.
set limit [expr {$::env(TOP_STAGE_SPAN) + $::env(TOP_STAGE_WIDTH)}]

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

# The register pin that drives a net, through buffers and inverters
proc source_pin {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    if {[is_register $inst]} { return $driver }
    if {![is_repeater $inst]} { return "NULL" }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return "NULL"
}

# Spans into every register and slice input
set spans {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set from [source_pin $net]
    if {$from eq "NULL"} { continue }
    lassign [pin_xy $from]  x0 y0
    lassign [pin_xy $iterm] x1 y1
    set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    lappend spans [list $span [[$from getInst] getName]/[[$from getMTerm] getName] \
                              [$inst getName]/[[$iterm getMTerm] getName]]
  }
}

set spans [lsort -real -decreasing -index 0 $spans]
puts [format "Register spans  %d, longest %.1f um, limit %.1f um" \
        [llength $spans] [lindex $spans 0 0] $limit]
foreach span [lrange $spans 0 9] {
  puts [format "  %7.1f  %s -> %s" {*}$span]
}

# The placed database is kept for inspection before the flow stops.
if {[lindex $spans 0 0] > $limit} {
  write_db $::env(RESULTS_DIR)/3_5_place_dp-failed.odb
  utl::error FLW 903 "a register-to-register span exceeds $limit um"
}
