# deliberate test bug: the scan input of the middle flop of one chain is
# disconnected, so the chain is cut there.
# Used only to show that the scan shift check fails. Never source in the flow.

set block  [ord::get_db_block]
set chain  [lindex [dict values $on_chain] [expr {[dict size $on_chain] / 2}]]
set stages [dict keys [dict filter $on_chain value $chain]]
set flop   [$block findInst [lindex $stages [expr {[llength $stages] / 2}]]]

[$flop findITerm SI] disconnect
puts "Scan fault: SI of [$flop getName], stage [expr {[llength $stages] / 2 + 1}] of chain $chain, disconnected"
