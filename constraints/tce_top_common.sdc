# ============================================================
# tce_top_common.sdc
# Engine top constraints shared by both modes
# ============================================================

# ------------------------------------------------------------
# Clock margins
# ------------------------------------------------------------

set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The task queue and count banks have a typical view only, so their delays
# carry 10%.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------

set axi_outputs [get_ports -filter "direction == output" axi_*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10               [delete_from_list [all_outputs] $axi_outputs]
set_load $axi_output_load $axi_outputs

# ------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Task stream
set task_in  [get_ports {task_valid task_data[*]}]
set task_out [get_ports task_ready]
set_input_delay  {*}$core -max 425 $task_in
set_input_delay  {*}$core -min 0   $task_in
set_output_delay {*}$core -max 425 $task_out
set_output_delay {*}$core -min 0   $task_out

# Count stream
set count_in  [get_ports count_ready]
set count_out [get_ports {count_valid count_data[*]}]
set_input_delay  {*}$core -max 425 $count_in
set_input_delay  {*}$core -min 0   $count_in
set_output_delay {*}$core -max 425 $count_out
set_output_delay {*}$core -min 0   $count_out

# AXI4 read channel
set axi_in  [get_ports -filter "direction == input" axi_*]
set_input_delay  {*}$core -max 340 $axi_in
set_input_delay  {*}$core -min 0   $axi_in
set_output_delay {*}$core -max 340 $axi_outputs
set_output_delay {*}$core -min 0   $axi_outputs

# ------------------------------------------------------------
# APB clock interface
# ------------------------------------------------------------

set apb     [at_mean_arrival pclk]
set apb_in  [get_ports -filter "direction == input"  apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$apb -max 5000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

# Chains 0 to 34 shift on clk and chain 35 on pclk, each given a fifth of
# its period outside.
set core_period   [get_property [get_clocks clk]  period]
set apb_period    [get_property [get_clocks pclk] period]
set core_scan_in  [delete_from_list [get_ports scan_in[*]]  [get_ports scan_in[35]]]
set core_scan_out [delete_from_list [get_ports scan_out[*]] [get_ports scan_out[35]]]
set core_share    [expr {0.20 * $core_period}]
set apb_share     [expr {0.20 * $apb_period}]

set_input_delay  {*}$core -max $core_share $core_scan_in
set_input_delay  {*}$core -min 0           $core_scan_in
set_output_delay {*}$core -max $core_share $core_scan_out
set_output_delay {*}$core -min 0           $core_scan_out

set_input_delay  {*}$apb  -max $apb_share  [get_ports scan_in[35]]
set_input_delay  {*}$apb  -min 0           [get_ports scan_in[35]]
set_output_delay {*}$apb  -max $apb_share  [get_ports scan_out[35]]
set_output_delay {*}$apb  -min 0           [get_ports scan_out[35]]

# ------------------------------------------------------------
# Resets
# ------------------------------------------------------------

# Time the synchronizers' clear arcs, so that the paths from each reset pin
# through a synchronizer to the register behind it are bounded below.
set sta_preset_clear_arcs_enabled 1

set resets [get_ports {rst_n presetn}]

# The reset pins are asynchronous and are released through synchronizers, so
# only their assertion is bounded, to one core period, to reach every
# synchronizer and bypass in the same cycle.
set_max_delay $core_period -ignore_clock_latency -from $resets

# The release is retimed in each domain, so hold from the reset pins has no
# meaning.
set_false_path -hold -from $resets

# ------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------

# The APB request into the core register file passes a two-flop synchronizer,
# and its address and data are held until the acknowledge returns. The bits
# of one crossing must land within one core period of each other, so the path
# is bounded to one core period without clock latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge and read data return to pclk the same way, and are bounded
# alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The clocks are asynchronous and every crossing is resampled by a
# synchronizer, so hold between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Hold from clk to pclk is left out for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
