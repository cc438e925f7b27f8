# ============================================================
# tce_top_views.sdc
# Engine top constraints for the timing views
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk  -period 851   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------
# Loads and shared constraints
# ------------------------------------------------------------

set axi_output_load 5

# The shared constraints are read without their driving cell, because the
# timing model would add the clock port's driver to every arc, and the die
# drives the pins itself.
set common_file [open constraints/tce_top_common.sdc]
set common_text [read $common_file]
close $common_file
if {![regsub -all -line {^set_driving_cell .*$} $common_text {} common_text]} {
  error "tce_top_views.sdc: no driving cell found in tce_top_common.sdc"
}
eval $common_text
