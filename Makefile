# ============================================================
# Makefile
# Build, check and sign off both levels of the engine
# ============================================================

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD   ?= $(PROJECT)/build
JOBS    ?= 4

include $(PROJECT)/tools/tools.mk

SIGNOFF := signoff run
CHECK   := openroad -no_splash -exit

.PHONY: help ci bench lane-bench cycle-model xprop mutants arb-bench arb-bench-fault signoff-b \
        early-slice early-top check-floorplan check-floorplan-faults scan scan-faults equivalence-slice \
        equivalence-slice-final equivalence-slice-final-fault equivalence-slice-b \
        equivalence-slice-b-fault equivalence-slice-b-final flat-timing flat-timing-fault clock-report signoff

help:
	@echo "make ci               the checks that CI runs"
	@echo "make bench            sign-off lock, design and bench at each level"
	@echo "make lane-bench       lane RTL against the lane model, cycle by cycle"
	@echo "make cycle-model      merge throughput of the allocation"
	@echo "make xprop            four-state reset check of the top"
	@echo "make slice-place      slice synthesis, floorplan and placement"
	@echo "make top-place        top synthesis, floorplan and placement"
	@echo "make early-slice      sign-off early checks on the placed slice"
	@echo "make early-top        sign-off early checks on the placed top"
	@echo "make check-floorplan  floorplan and scan targets of the placed levels"
	@echo "make equivalence-slice-final  laid-out slice netlist proved equal to the RTL"
	@echo "make flat-timing      flat timing of the top with the slices' netlists"
	@echo "make flat-timing-fault  the flat check on a cut clock period, which must fail"
	@echo "make clock-report     clock insertion delay and skew of each level"
	@echo "make signoff          every level to GDS, sign-off and the own checks"
	@echo "make arb-bench        bank arbiter bench of the base and stepping B"
	@echo "make signoff-b        stepping B: slice ECO, top GDS and sign-off of both"

# ------------------------------------------------------------
# Function
# ------------------------------------------------------------

bench:
	$(SIGNOFF) signoff/tce_slice.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/tce_slice.bench
	$(SIGNOFF) signoff/tce_top.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/tce_top.bench

lane-bench:
	bash scripts/run_lane_bench.sh

cycle-model:
	bash scripts/run_lane_bench.sh --cycle-model --lanes 4

xprop:
	bash scripts/check_xprop.sh

arb-bench:
	bash scripts/run_arb_bench.sh

# The stepping B rules must fail on the base arbiter
arb-bench-fault:
	bash scripts/run_arb_bench.sh --fault

mutants:
	$(SIGNOFF) signoff/tce_top.toml -j $(JOBS) --only mutants --out $(BUILD)/signoff/tce_top.mutants

# ------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------

early-slice: slice-place
	$(SIGNOFF) signoff/tce_slice.toml -j $(JOBS) --early $(SLICE_PLACED_DEF) --out $(BUILD)/signoff/tce_slice.early

early-top: top-place
	$(SIGNOFF) signoff/tce_top.toml -j $(JOBS) --early $(TOP_PLACED_DEF) --out $(BUILD)/signoff/tce_top.early

SLICE_LEF ?= $(BUILD)/tce_slice/views/tce_slice.lef

check-floorplan:
	CHECK_CONFIG=flow/tce_slice/config.mk CHECK_STAGE=place CHECK_DEF=$(SLICE_PLACED_DEF) \
	  $(CHECK) scripts/check_floorplan.tcl
	CHECK_CONFIG=flow/tce_top/config.mk CHECK_STAGE=place CHECK_DEF=$(TOP_PLACED_DEF) \
	  CHECK_SLICE_LEF=$(SLICE_LEF) $(CHECK) scripts/check_floorplan_top.tcl

# Each check must refuse its kept bad input
check-floorplan-faults:
	! CHECK_CONFIG=tests/cases/check_floorplan/top_layer_m7.mk CHECK_STAGE=place CHECK_DEF=$(SLICE_PLACED_DEF) \
	  $(CHECK) scripts/check_floorplan.tcl
	! CHECK_CONFIG=tests/cases/check_floorplan/top_layer_m6.mk CHECK_STAGE=place CHECK_DEF=$(TOP_PLACED_DEF) \
	  CHECK_SLICE_LEF=$(SLICE_LEF) $(CHECK) scripts/check_floorplan_top.tcl

SCAN_SLICE_DEF ?= $(BUILD)/tce_slice/final/tce_slice.def
SCAN_TOP_DEF   ?= $(BUILD)/tce_top/final/tce_top.def

scan:
	BUILD_DIR=$(BUILD)/scan-sim bash scripts/check_scan.sh slice $(SCAN_SLICE_DEF)
	BUILD_DIR=$(BUILD)/scan-sim bash scripts/check_scan.sh top $(SCAN_TOP_DEF)

# Each kept fault must break its chain, and nothing else may end the run
scan-faults:
	for fault in tests/faults/scan_*.tcl; do \
	  BUILD_DIR=$(BUILD)/scan-sim bash scripts/check_scan.sh --fault $$fault slice $(SCAN_SLICE_DEF); \
	  test $$? -eq 1 || exit 1; \
	done

# Equivalence of the slice's synthesized and laid-out netlists with its RTL
equivalence-slice: eqcheck-slice

equivalence-slice-final: eqcheck-slice-final

# The proof must refuse a netlist with one gate changed
equivalence-slice-final-fault: eqcheck-slice-final-fault

# The stepping B synthesis against the stepping B RTL, and the base
# synthesis, which that proof must refuse. Sign-off's equivalence check
# proves the patched slice equal to the stepping B synthesis.
equivalence-slice-b: eqcheck-slice-b

equivalence-slice-b-fault: eqcheck-slice-b-fault

# The patched slice against the stepping B RTL directly, which ends with no
# answer (a listed miss, see eco/stepping_b/README.rst)
equivalence-slice-b-final: eqcheck-slice-b-final

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------

# Both levels are built to GDS first, the slice with its views, and each
# whole run is followed by the project's own checks across the levels.
signoff:
	$(MAKE) slice-final slice-views
	$(MAKE) top-final
	$(SIGNOFF) signoff/tce_slice.toml -j $(JOBS) --out $(BUILD)/signoff/tce_slice
	$(SIGNOFF) signoff/tce_top.toml -j $(JOBS) --out $(BUILD)/signoff/tce_top
	$(MAKE) flat-timing flat-timing-fault clock-report scan check-floorplan

# Stepping B starts from the routed base slice and the base top, which
# 'make signoff' builds, and signs off the slice before the top.
signoff-b:
	$(MAKE) slice-b-final
	$(MAKE) slice-b-views
	$(MAKE) top-b-final
	$(SIGNOFF) signoff/tce_slice_b.toml -j $(JOBS) --out $(BUILD)/signoff/tce_slice-b
	$(SIGNOFF) signoff/tce_top_b.toml -j $(JOBS) --out $(BUILD)/signoff/tce_top-b
	$(MAKE) equivalence-slice-b equivalence-slice-b-fault
