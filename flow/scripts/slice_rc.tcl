# ============================================================
# slice_rc.tcl
# Wire estimates for every stage of the slice
# ============================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire values are those of the thin lower layers. The
# tree runs on the upper layers, so its wires are estimated as M5.
set_wire_rc -clock -layer M5
