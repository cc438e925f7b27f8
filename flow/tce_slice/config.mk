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
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

export LAYER_PARASITICS_FILE = $(SCRIPTS)/slice_rc.tcl

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# The slices stand two by two east of the top's west column, and a core of
# about 1.59 to 1 leaves that column about 100 um wide in the 1.6 to 1 die.
export PRE_FLOORPLAN_TCL     = $(SCRIPTS)/slice_outline.tcl
export SLICE_UTILIZATION     = 62
export SLICE_CORE_SIZE       = 262.062 165.240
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
# Clock tree
# ------------------------------------------------------------

# Sign-off allows 60 ps of clock slew at the typical corner and holds the
# port registers within 30 ps of the mean arrival, so the tree is bounded at
# both; without a skew bound it spends skew on setup. LVT buffers keep the
# insertion delay near 270 ps at SS, against 370 ps with the builder's own
# choice. The banks' clock pins stay on the tree as ordinary sinks, and each
# gets a leaf cell at its pin, balanced with the registers.
export CTS_ARGS              = -repair_clock_nets -max_slew 60 -max_skew 30 \
                               -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                                          BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(SCRIPTS)/slice_cts_repair.tcl
export SLICE_SDC             = $(SDC_FILE)

# Hold is repaired 10 ps past the limit, since flat timing across the levels
# reads hold inside the slice 4 to 6 ps worse than the slice alone does.
export HOLD_SLACK_MARGIN     = 10

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

export SLICE_VIEWS           = $(BUILD)/tce_slice/views
export SLICE_VIEWS_SDC       = $(PROJECT)/constraints/tce_slice_views.sdc
