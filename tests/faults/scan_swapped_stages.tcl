# deliberate test bug: the middle flop of one chain and the flop after it
# exchange their scan inputs, so the first of them loops on itself and
# drops out of the chain.
# Used only to show that the scan shift check fails. Never source in the flow.

set block  [ord::get_db_block]
set chain  [lindex [dict values $on_chain] [expr {[dict size $on_chain] / 2}]]
set stages [dict keys [dict filter $on_chain value $chain]]
set middle [expr {[llength $stages] / 2}]
set first  [$block findInst [lindex $stages $middle]]
set second [$block findInst [lindex $stages [expr {$middle + 1}]]]

set first_net  [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "Scan fault: SI of [$first getName] and [$second getName], stages [expr {$middle + 1}] and [expr {$middle + 2}] of chain $chain, exchanged"
