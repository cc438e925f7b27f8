# ============================================================
# top_pdn.tcl
# Top power grid on M1 to M9
# ============================================================

source [file join [file dirname [info script]] top_outline.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------
# M7 straps run over the slices to their M6 supply pins, and M8 and M9 form
# the mesh that the bumps feed.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 3.400 -pitch 10.00 -offset 2.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 3.400 -pitch 10.00 -offset 2.000

# V6 and V8 cuts get their own pitch, because the default pitches break the
# V6 spacing rule and the GDS check.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------
# Slices
# ------------------------------------------------------------
define_pdn_grid -name slices -macro -cells $::env(TOP_SLICE_MASTER) -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------
# The banks have their supply pins on M4, reached by the core M5 straps.
define_pdn_grid -name memories -macro -cells [list $::env(TOP_COUNT_BANK) $::env(TOP_QUEUE_BANK)] \
  -voltage_domains CORE -halo [list $::env(TOP_MACRO_HALO) $::env(TOP_MACRO_HALO)]
add_pdn_connect -grid memories -layers {M4 M5}

# ------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------
# pdngen builds no strap over an obstruction, so a temporary M6 obstruction
# keeps the spine's M6 straps out of the keep-out, whose M6 tracks carry the
# signals that cross it. top_bumps.tcl removes it after pdngen.
lassign $keepout_box keepout_llx keepout_lly keepout_urx keepout_ury
odb::dbObstruction_create $block [$tech findLayer M6] \
  [expr {round($keepout_llx * $dbu)}] [expr {round($keepout_lly * $dbu)}] \
  [expr {round($keepout_urx * $dbu)}] [expr {round($keepout_ury * $dbu)}]
