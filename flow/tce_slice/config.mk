# ============================================================
# config.mk
# Slice partition settings for the flow
# ============================================================

PROJECT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(PROJECT)/build
SCRIPTS  = $(PROJECT)/flow/scripts

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

export DESIGN_NAME           = tce_slice
export DESIGN_NICKNAME       = tce_slice
export PLATFORM              = asap7

export SYNTH_NETLIST_FILES   = $(BUILD)/tce_slice/synth/tce_slice.v
export SDC_FILE              = $(PROJECT)/constraints/tce_slice_flow.sdc

# ------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------

export ASAP7_USE_VT          = LVT RVT SLVT
export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# The slices stand two by two east of the top's west column, which sets
# their shape at 154 by 245 um in the first cut.
export PRE_FLOORPLAN_TCL     = $(SCRIPTS)/slice_outline.tcl
export SLICE_UTILIZATION     = 62
export CORE_ASPECT_RATIO     = 0.6286
export CORE_MARGIN           = 2.16

export POST_FLOORPLAN_TCL    = $(SCRIPTS)/scan_swap.tcl

export IO_CONSTRAINTS        = $(SCRIPTS)/slice_pins.tcl
export SLICE_PIN_LAYER       = M5
export SLICE_PIN_CLEARANCE   = 25

export MACRO_PLACEMENT_TCL   = $(SCRIPTS)/slice_banks.tcl
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08

export TAPCELL_TCL           = $(SCRIPTS)/slice_tapcell.tcl
export SLICE_TAP_DISTANCE    = 40

export PDN_TCL               = $(SCRIPTS)/slice_pdn.tcl

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

export PLACE_DENSITY         = 0.68
export BUFFER_PORTS_ARGS     = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
