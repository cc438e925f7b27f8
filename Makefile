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

.PHONY: help ci bench lane-bench lanes-id cycle-model xprop mutants arb-bench arb-bench-fault \
        early-slice early-top check-floorplan check-floorplan-faults scan scan-faults equivalence-slice \
        equivalence-slice-final equivalence-slice-final-fault equivalence-slice-b \
        equivalence-slice-b-fault equivalence-slice-b-final flat-timing flat-timing-fault clock-report signoff

help:
	@echo "make ci               the checks that CI runs"
	@echo "make bench            sign-off lock, design and bench at each level"
	@echo "make lane-bench       lane RTL against the lane model, cycle by cycle"
	@echo "make lanes-id         ID.LANES against the slices of tops built at 4 and 8 lanes"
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
	@echo "make signoff          both revisions to GDS, sign-off of all four and the own checks"
	@echo "make arb-bench        bank arbiter bench of the base and stepping B"
	@echo "make layouts          base and stepping B layouts of both levels, to GDS"
	@echo "make check-routed     floorplan targets, SLVT share and clocks of the final layouts"
	@echo "make handoff          hand-off views of both levels and revisions, with a manifest"
	@echo "make equivalence-top-final  laid-out top netlist proved equal to its RTL, slices as boxes"
	@echo "make layout-picture   picture of the routed top for the README"

# ------------------------------------------------------------
# Function
# ------------------------------------------------------------

bench:
	$(SIGNOFF) signoff/tce_slice.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/tce_slice.bench
	$(SIGNOFF) signoff/tce_top.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/tce_top.bench

lane-bench:
	bash scripts/run_lane_bench.sh

lanes-id:
	bash scripts/run_lanes_id.sh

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
SCAN_BUILD     ?= $(BUILD)/scan-sim

scan:
	BUILD_DIR=$(SCAN_BUILD) bash scripts/check_scan.sh slice $(SCAN_SLICE_DEF)
	BUILD_DIR=$(SCAN_BUILD) bash scripts/check_scan.sh top $(SCAN_TOP_DEF)

# Each kept fault must break its chain, and nothing else may end the run
scan-faults:
	for fault in tests/faults/scan_*.tcl; do \
	  BUILD_DIR=$(SCAN_BUILD) bash scripts/check_scan.sh --fault $$fault slice $(SCAN_SLICE_DEF); \
	  test $$? -eq 1 || exit 1; \
	done

# ------------------------------------------------------------
# Own figures of the routed levels
# ------------------------------------------------------------

# The floorplan targets, the SLVT share and the clock arrivals of the final
# layouts and netlists, or with REVISION=b of stepping B. The stepping B top
# keeps the base top's netlist and writes none of its own, so its cells are
# counted from its DEF. The clock figures come from the sign-off runs, as in
# clock-report.
ROUTED_DIR       = $(BUILD)/routed$(RUN_SUFFIX)
ROUTED_TREE      = $(if $(REVISION),$(BUILD)/stepping_b,$(BUILD))
ROUTED_SLICE_DEF = $(ROUTED_TREE)/tce_slice/final/tce_slice.def
ROUTED_TOP_DEF   = $(ROUTED_TREE)/tce_top/final/tce_top.def
ROUTED_SLICE_LEF = $(ROUTED_TREE)/tce_slice/views/tce_slice.lef
ROUTED_SLICE_V   = $(if $(REVISION),$(ROUTED_TREE)/tce_slice/final/tce_slice.v,$(SLICE_RESULTS)/6_final.v)
ROUTED_TOP_V     = $(if $(REVISION),$(ROUTED_TOP_DEF),$(TOP_RESULTS)/6_final.v)
ROUTED_LABEL     = $(if $(REVISION),stepping-$(REVISION),base)
ROUTED_CASES     = $(PROJECT)/tests/cases
ROUTED_LINES     = grep -E '^(PASS|FAIL|FIGURE) |^check_floorplan'

.PHONY: check-routed routed-slice routed-top routed-cells routed-clocks check-routed-faults

# Every part runs and prints its figures before the exit status is given
check-routed:
	$(MAKE) -k routed-slice routed-top routed-cells routed-clocks

routed-slice:
	mkdir -p $(ROUTED_DIR)
	CHECK_CONFIG=flow/tce_slice/config.mk CHECK_STAGE=final CHECK_DEF=$(ROUTED_SLICE_DEF) \
	  $(CHECK) scripts/check_floorplan.tcl > $(ROUTED_DIR)/slice.log 2>&1; \
	  status=$$?; $(ROUTED_LINES) $(ROUTED_DIR)/slice.log || tail -20 $(ROUTED_DIR)/slice.log; exit $$status

routed-top:
	mkdir -p $(ROUTED_DIR)
	CHECK_CONFIG=flow/tce_top/config.mk CHECK_STAGE=final CHECK_DEF=$(ROUTED_TOP_DEF) \
	  CHECK_SLICE_LEF=$(ROUTED_SLICE_LEF) $(CHECK) scripts/check_floorplan_top.tcl > $(ROUTED_DIR)/top.log 2>&1; \
	  status=$$?; $(ROUTED_LINES) $(ROUTED_DIR)/top.log || tail -20 $(ROUTED_DIR)/top.log; exit $$status

routed-cells:
	status=0; \
	  python3 scripts/check_slvt.py --top tce_slice --label "slice $(ROUTED_LABEL)" $(ROUTED_SLICE_V) || status=1; \
	  python3 scripts/check_slvt.py --top tce_top --label "top $(ROUTED_LABEL)" $(ROUTED_TOP_V) $(ROUTED_SLICE_V) || status=1; \
	  exit $$status

routed-clocks: clock-report
	python3 scripts/check_clocks.py --slice $(CLOCKS_DIR)/tce_slice.rpt --top $(CLOCKS_DIR)/tce_top.rpt \
	  --label $(ROUTED_LABEL)

# Each check must refuse its kept bad input, with the verdict that the input
# breaks: an M7 wire in the slice, an M3 wire across the keep-out, three
# SLVT cells in ten, and a top clocked 60 ps after its slices.
check-routed-faults:
	mkdir -p $(ROUTED_DIR)
	CHECK_FAULT=$(ROUTED_CASES)/check_routed/slice_wire_m7.tcl CHECK_CONFIG=flow/tce_slice/config.mk \
	  CHECK_STAGE=final CHECK_DEF=$(ROUTED_SLICE_DEF) \
	  $(CHECK) scripts/check_floorplan.tcl > $(ROUTED_DIR)/slice_fault.log 2>&1; \
	  status=$$?; grep '^FAIL ' $(ROUTED_DIR)/slice_fault.log; \
	  test $$status -eq 1 && grep -q '^FAIL  signal_layers ' $(ROUTED_DIR)/slice_fault.log
	CHECK_FAULT=$(ROUTED_CASES)/check_routed/keepout_wire.tcl CHECK_CONFIG=flow/tce_top/config.mk \
	  CHECK_STAGE=final CHECK_DEF=$(ROUTED_TOP_DEF) CHECK_SLICE_LEF=$(ROUTED_SLICE_LEF) \
	  $(CHECK) scripts/check_floorplan_top.tcl > $(ROUTED_DIR)/top_fault.log 2>&1; \
	  status=$$?; grep '^FAIL ' $(ROUTED_DIR)/top_fault.log; \
	  test $$status -eq 1 && grep -q '^FAIL  keepout_signal_wires ' $(ROUTED_DIR)/top_fault.log
	python3 scripts/check_slvt.py --top slvt_heavy $(ROUTED_CASES)/check_slvt/slvt_heavy.v; test $$? -eq 1
	python3 scripts/check_clocks.py --slice $(ROUTED_CASES)/check_clocks/slice.rpt \
	  --top $(ROUTED_CASES)/check_clocks/top_level_gap.rpt --label fault > $(ROUTED_DIR)/clocks_fault.log; \
	  status=$$?; grep '^FAIL ' $(ROUTED_DIR)/clocks_fault.log; \
	  test $$status -eq 1 && grep -q '^FAIL  level_difference ' $(ROUTED_DIR)/clocks_fault.log
	echo "check-routed-faults: every check refused its bad input"

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------

# The layouts are built first: the base slice, then the base top beside the
# stepping B slice ECO, then the stepping B top. Thread counts are pinned,
# because the router's result depends on them. The flow's own rules are not
# safe under make -j, so the two middle builds run as background jobs.
LAYOUT_THREADS ?= 8
ECO_THREADS    ?= 4
SIGNOFF_JOBS   ?= 7
SIGNOFF_FLAGS  ?=
SIGNOFF_LOGS    = $(BUILD)/logs/signoff

.PHONY: layouts signoff-runs own-checks own-checks-b own-layout-checks own-layout-checks-b \
        own-run-checks own-run-checks-b \
        signoff-tce_slice signoff-tce_top signoff-tce_slice-b signoff-tce_top-b

layouts:
	$(MAKE) slice-final slice-views stepping-b-synth THREADS=$(LAYOUT_THREADS)
	$(MAKE) top-final THREADS=$(LAYOUT_THREADS) & top=$$!; \
	  { $(MAKE) slice-b-final THREADS=$(ECO_THREADS) && $(MAKE) slice-b-views THREADS=$(ECO_THREADS); }; \
	  eco=$$?; wait $$top; status=$$?; test $$eco -eq 0 && test $$status -eq 0
	$(MAKE) top-b-final THREADS=$(LAYOUT_THREADS)

# Whole sign-off runs, each top once its own slice has passed, since the
# top's power and levels checks read that run. The two slices run side by
# side, and so do the two tops. Each slice run builds its gate-level models
# and times five mode and corner pairs in its first half hour, beside a
# sign-off process of 9 to 11 GB. Started 20 minutes apart with seven jobs
# each, the two slices reached the machine's 47 GB and the stepping B run was
# killed. Started 36 minutes apart, the stepping B run with four jobs, they
# peaked at 42 GB, so the stepping B slice waits SIGNOFF_STAGGER minutes and
# runs with SIGNOFF_B_SLICE_JOBS.
SIGNOFF_STAGGER      ?= 36
SIGNOFF_B_SLICE_JOBS ?= 4

signoff-runs: signoff-tce_top signoff-tce_top-b

signoff-tce_top:   signoff-tce_slice
signoff-tce_top-b: signoff-tce_slice-b

signoff-tce_slice signoff-tce_top signoff-tce_slice-b signoff-tce_top-b:
	mkdir -p $(SIGNOFF_LOGS)
	$(if $(filter signoff-tce_slice-b,$@),sleep $$(( $(SIGNOFF_STAGGER) * 60 )))
	config=signoff/$(subst -b,_b,$(patsubst signoff-%,%,$@)).toml; \
	  $(SIGNOFF) $$config -j $(if $(filter signoff-tce_slice-b,$@),$(SIGNOFF_B_SLICE_JOBS),$(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(patsubst signoff-%,%,$@) \
	  > $(SIGNOFF_LOGS)/$(patsubst signoff-%,%,$@).log 2>&1; \
	  status=$$?; tail -n 3 $(SIGNOFF_LOGS)/$(patsubst signoff-%,%,$@).log; exit $$status

# The project's own checks of both revisions. Those that read only the
# layouts run beside the sign-off runs on two threads, and those that read
# the runs' netlists and extraction (flat timing and the clock trees) after.
OWN_THREADS ?= 2

own-layout-checks:
	$(MAKE) scan check-floorplan equivalence-slice-final THREADS=$(OWN_THREADS)
	$(MAKE) equivalence-top-final equivalence-top-final-fault THREADS=$(OWN_THREADS)
	$(MAKE) -k routed-slice routed-top routed-cells check-routed-faults

own-layout-checks-b:
	$(MAKE) scan SCAN_BUILD=$(BUILD)/scan-sim-b SCAN_SLICE_DEF=$(BUILD)/stepping_b/tce_slice/final/tce_slice.def \
	  SCAN_TOP_DEF=$(BUILD)/stepping_b/tce_top/final/tce_top.def
	$(MAKE) equivalence-slice-b equivalence-slice-b-fault THREADS=$(OWN_THREADS)
	$(MAKE) -k routed-slice routed-top routed-cells REVISION=b

own-run-checks:
	$(MAKE) -k flat-timing flat-timing-fault routed-clocks

own-run-checks-b:
	$(MAKE) -k flat-timing flat-timing-fault routed-clocks REVISION=b

own-checks:   own-layout-checks own-run-checks
own-checks-b: own-layout-checks-b own-run-checks-b

# Everything from a clean checkout, with its wall time. SIGNOFF_FLAGS=--release
# gives the release bars, which compare the figures with runs/signoff.csv, so
# a release can't also --record.
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	date -u +%s > $(SIGNOFF_LOGS)/start
	$(MAKE) layouts
	$(MAKE) -j 4 -k signoff-runs own-layout-checks own-layout-checks-b > $(SIGNOFF_LOGS)/runs.log 2>&1; \
	  status=$$?; tail -n 40 $(SIGNOFF_LOGS)/runs.log; \
	  $(MAKE) -k own-run-checks own-run-checks-b || status=1; \
	  end=$$(date -u +%s); start=$$(cat $(SIGNOFF_LOGS)/start); \
	  echo "signoff: wall time $$(( (end - start) / 60 )) min, exit $$status" | tee $(SIGNOFF_LOGS)/wall_time; \
	  exit $$status

# ------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------

# GDS, abstract, timing views, netlist, extraction and constraints of each
# level and revision go to build/handoff, and MANIFEST.json there records
# their sums and the sign-off run that judged each layout. A level whose
# checks fail, or whose run is missing or not PASS, fails the rule.
.PHONY: handoff handoff-faults

handoff:
	$(MAKE) handoff-views; status=$$?; \
	  $(MAKE) handoff-manifest || status=1; \
	  exit $$status

# Each view check must refuse its kept bad input
handoff-faults:
	bash scripts/check_handoff_faults.sh

# ------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------

# The routed top is drawn off screen, then reduced to 640 pixels and 64
# colours for the README.
LAYOUT_PICTURE ?= $(PROJECT)/runs/layout.png
PICTURE_DIR     = $(BUILD)/picture

.PHONY: layout-picture
layout-picture:
	mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_DIR)/tce_top.png
	cd $(PROJECT) && QT_QPA_PLATFORM=offscreen LAYOUT_MACROS="fakeram7_2048x39 fakeram_256x64" \
	  LAYOUT_LEFS=$(BUILD)/tce_slice/views/tce_slice.lef LAYOUT_DEF=$(BUILD)/tce_top/final/tce_top.def \
	  LAYOUT_IMAGE=$(PICTURE_DIR)/tce_top.png LAYOUT_WIDTH=1280 \
	  $(CHECK) flow/scripts/layout_image.tcl > $(PICTURE_DIR)/layout.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/layout.log; exit 1; }
	test -s $(PICTURE_DIR)/tce_top.png || { tail -20 $(PICTURE_DIR)/layout.log; exit 1; }
	convert $(PICTURE_DIR)/tce_top.png -resize 640x -colors 64 $(LAYOUT_PICTURE)
