# ============================================================
# config.mk
# Engine top settings for the flow
# ============================================================

PROJECT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(PROJECT)/build
SCRIPTS  = $(PROJECT)/flow/scripts

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

export DESIGN_NAME           = tce_top
export DESIGN_NICKNAME       = tce_top
export PLATFORM              = asap7

export SYNTH_NETLIST_FILES  ?= $(BUILD)/tce_top/synth/tce_top.v
export SDC_FILE             ?= $(PROJECT)/constraints/tce_top_func.sdc

# ------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------

# The slice abstract and its timing views come from the slice flow.
SLICE_VIEWS                 ?= $(BUILD)/tce_slice/views
export TOP_SLICE_LEF        ?= $(SLICE_VIEWS)/tce_slice.lef
export TOP_SLICE_SLOW_LIB   ?= $(SLICE_VIEWS)/tce_slice_slow.lib
export TOP_SLICE_FAST_LIB   ?= $(SLICE_VIEWS)/tce_slice_fast.lib

export ASAP7_USE_VT          = LVT RVT SLVT
export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                               $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                               $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                               $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_SLICE_SLOW_LIB)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_SLICE_FAST_LIB)

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

export TOP_SLICE_MASTER      = tce_slice
export TOP_COUNT_BANK        = fakeram7_2048x39
export TOP_QUEUE_BANK        = fakeram_256x64

export PRE_FLOORPLAN_TCL     = $(SCRIPTS)/top_floorplan.tcl
export TOP_ASPECT            = 1.6
export TOP_MARGIN            = 2.16
export TOP_SPINE             = 70
export TOP_CHANNEL           = 12
export TOP_KEEPOUT           = 40

export POST_FLOORPLAN_TCL    = $(SCRIPTS)/scan_swap.tcl

# ------------------------------------------------------------
# Macros, keep-out and taps
# ------------------------------------------------------------

export PRE_MACRO_PLACE_TCL   = $(SCRIPTS)/top_keepout.tcl
export MACRO_PLACEMENT_TCL   = $(SCRIPTS)/top_macros.tcl
export TOP_MACRO_HALO        = 2
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2

export POST_MACRO_PLACE_TCL  = $(SCRIPTS)/top_regions.tcl
export TOP_STAGE_WIDTH       = 40
export TOP_SPINE_TRUNK       = u_spine_trunk.*
export TOP_SPINE_WEST        = u_spine_west.*
export TOP_SPINE_EAST        = u_spine_east.*
export TOP_SPINE_ENTRY       = u_axi_channel.beat_data* u_fill.fill_beat* u_dispatch.bus_* u_count_acc.g_fifo*

# ------------------------------------------------------------
# Power grid
# ------------------------------------------------------------

export PDN_TCL               = $(SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL          = $(SCRIPTS)/top_bumps.tcl
export TOP_BUMP_PITCH        = 40
export TOP_BUMP_PAD          = 16
export TOP_SUPPLY            = 0.70

# ------------------------------------------------------------
# Pins and placement
# ------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = $(SCRIPTS)/top_pins.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5 M7
export PLACE_PINS_ARGS       = -exclude top:* -exclude right:*

export PLACE_DENSITY         = 0.45

# Chains 32 to 35 of the top's own flops, by clock domain
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/top_scan.tcl
export TOP_SCAN_CHAINS       = clk {32 33 34} pclk {35}
export TOP_SCAN_BAND         = 10

export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/top_spine_check.tcl
export TOP_STAGE_SPAN        = 200

# ------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------

# With the tree builder's default skew limit, gated and free branches of the
# spine landed 150 ps apart, and hold repair took twice the buffers. Its own
# choice of cells put RVT BUFx5 and BUFx8 on the trunk, 310 ps from the port
# to the middle of the spine at SS, where LVT cells up to BUFx24 take 190.
export PRE_CTS_TCL            = $(SCRIPTS)/top_slice_clock.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
                                -root_buf BUFx24_ASAP7_75t_L \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                                           BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SCRIPTS)/top_clock_repair.tcl
export TOP_TIMING_SDC         = $(PROJECT)/constraints/tce_top_flow.sdc
export HOLD_SLACK_MARGIN      = 10
export TOP_APB_ROOT           = BUFx4_ASAP7_75t_L

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Routed, the top's tree spreads 4 to 5 ps over its 40 ps setting at SS, so
# the leaf buffers at its two ends change flavour on the routed wires. The
# aim leaves 5 ps for the fill's wires and sign-off's extraction.
export POST_DETAIL_ROUTE_TCL = $(SCRIPTS)/top_clock_eco.tcl
export TOP_CLOCK_ECO_SKEW    = 35
export TOP_CLOCK_ECO_ROUNDS  = 20
export TOP_CLOCK_ECO_BAND    = 2

# ------------------------------------------------------------
# Final report and GDS
# ------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(SCRIPTS)/top_final.tcl
TOP_SLICE_GDS               ?= $(BUILD)/tce_slice/final/tce_slice.gds
export ADDITIONAL_GDS        = $(TOP_SLICE_GDS)
