# ============================================================
# slice_banks.tcl
# List banks in back-to-back pairs along the north edge
# ============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Banks by bank number, from the instance path g_bank[N]
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
if {[llength $banks] != 8} {
  error "slice_banks: found [llength $banks] macros, expected 8 list banks"
}

set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_w [expr {[$master getWidth]  / double($dbu)}]
set bank_h [expr {[$master getHeight] / double($dbu)}]
set pair_w [expr {2 * $bank_w}]

# ------------------------------------------------------------
# Channels
# ------------------------------------------------------------

# The bank pins are on the left edge, so the west bank of a pair stands R0
# and the east bank MY, back to back, and every pin column faces a channel.
# The three inner channels serve two pin columns each and are twice as wide
# as the two outer ones.
set free        [expr {$core_x1 - $core_x0 - 4 * $pair_w}]
set outer       [expr {$free / 8}]
set inner       [expr {2 * $outer}]

# Tracks of M4, which carries the bank pins, are 0.048 um apart.
set track       0.048
set bank_y      [expr {floor(($core_y1 - $bank_h) / $track) * $track}]

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

for {set pair 0} {$pair < 4} {incr pair} {
  set pair_x [expr {$core_x0 + $outer + $pair * ($pair_w + $inner)}]
  set west_x [expr {floor($pair_x / $track) * $track}]
  set east_x [expr {$west_x + $bank_w}]

  place_macro -macro_name [lindex $banks [expr {2 * $pair}]] \
    -location [list $west_x $bank_y] -orientation R0
  place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] \
    -location [list $east_x $bank_y] -orientation MY
}

puts [format "Slice banks        outer channels %.2f um, inner %.2f um" $outer $inner]
