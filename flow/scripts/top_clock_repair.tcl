# ============================================================
# top_clock_repair.tcl
# Port budgets on the built tree, then repair
# ============================================================

# APB clock root
# The tree builder gives every clock the -root_buf cell. On the 87 registers
# of pclk a BUFx24 root makes the port's own driver add 23 ps to the
# insertion delay at SS, against 13 ps with a BUFx4.
set apb_port_net [get_nets -of_objects [get_ports pclk]]
set apb_root [get_cells -of_objects [get_pins -of_objects $apb_port_net -filter "direction == input"]]
if {[llength $apb_root] != 1} {
  error "top_clock_repair: pclk drives [llength $apb_root] cells, not its root buffer alone"
}
replace_cell $apb_root $::env(TOP_APB_ROOT)

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
