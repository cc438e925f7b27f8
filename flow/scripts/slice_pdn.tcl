# ============================================================
# slice_pdn.tcl
# Slice power grid on M1 to M6 with M6 pins
# ============================================================

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------

# The top feeds the slice where its M7 straps cross the M6 straps, which are
# therefore the slice's supply pins.
define_pdn_grid -name slice -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid slice -layer M5 -width 0.120 -spacing 0.216 -pitch 4.320 -offset 1.080
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.352 -pitch 4.320 -offset 0.960

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# ------------------------------------------------------------
# List banks
# ------------------------------------------------------------

# The banks' supply pins run along M4 under the M5 straps, which cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -halo 1.0
add_pdn_connect -grid banks -layers {M4 M5}
