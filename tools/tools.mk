# ============================================================
# tools.mk
# Rules that run gatesyn, laypnr and eqcheck
# ============================================================

PROJECT   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD     ?= $(PROJECT)/build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

GATESYN   ?= gatesyn
LAYPNR    ?= $(shell command -v laypnr)
EQCHECK   ?= eqcheck
THREADS   ?= 4

# Lanes of each slice, one value for both levels through the TCE_LANES macro
# (the RTL's default if empty)
LANES     ?=
LANES_DEFINE = $(if $(LANES),+define+TCE_LANES=$(LANES))

RTL_FILES  = $(wildcard $(PROJECT)/rtl/*.sv)
comma      = ,

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

SLICE_SYNTH = $(BUILD)/tce_slice/synth/tce_slice.v
TOP_SYNTH   = $(BUILD)/tce_top/synth/tce_top.v

$(SLICE_SYNTH): $(RTL_FILES) $(wildcard $(PROJECT)/constraints/tce_slice_*.sdc) \
                $(PROJECT)/designs/tce_slice.json $(PROJECT)/tools/synth.tcl
	mkdir -p $(dir $@)
	cd $(PROJECT) && sha256sum $(SLICE_SOURCES) > $(dir $@)sources.sha256
	cd $(PROJECT) && $(GATESYN) tools/synth.tcl tce_slice $(dir $@) $(LANES_DEFINE) \
	  > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	cat $(dir $@)tce_slice.flavours

$(TOP_SYNTH): $(RTL_FILES) $(wildcard $(PROJECT)/constraints/tce_top_*.sdc) \
              $(PROJECT)/designs/tce_top.json $(PROJECT)/tools/synth.tcl
	mkdir -p $(dir $@)
	cd $(PROJECT) && $(GATESYN) tools/synth.tcl tce_top $(dir $@) $(LANES_DEFINE) \
	  > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	cat $(dir $@)tce_top.flavours

.PHONY: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)
synth-top:   $(TOP_SYNTH)

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

# The flow takes each level's netlist as its synthesis result, so make is told
# that the copied netlist and constraints are up to date. The platform's own
# list of barred cells is replaced, because it bars the scan flops and clock
# gates that the design instantiates.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# Arguments: variable prefix, design, netlist, rule prefix
define layout_rules
$(1)_FLOW          = $$(BUILD)/$(2)/flow
$(1)_RESULTS       = $$($(1)_FLOW)/results/asap7/$(2)/base
$(1)_FLOORPLAN_DEF = $$(BUILD)/$(2)/floorplan/$(2).def
$(1)_PLACED_DEF    = $$(BUILD)/$(2)/place/$(2).def

$(1)_LAYOUT = $$(MAKE) -C $$(PROJECT) -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(PROJECT)/flow/$(2)/config.mk \
  PROJECT=$$(PROJECT) BUILD=$$(BUILD) WORK_HOME=$$($(1)_FLOW) \
  OPENROAD_EXE=$$(LAYPNR) NUM_CORES=$$(THREADS) \
  DONT_USE_CELLS='$$(LAYOUT_DONT_USE)' \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# The flow's netlist database is removed with a new netlist, because make
# takes the copied netlist for older than anything and keeps the database.
$$($(1)_RESULTS)/1_2_yosys.v: $(3) $$(PROJECT)/constraints/$(2)_flow.sdc
	mkdir -p $$(dir $$@)
	rm -f $$($(1)_RESULTS)/1_synth.odb
	cp $(3) $$@
	cp $$(PROJECT)/constraints/$(2)_flow.sdc $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: $(4)-floorplan $(4)-place
$(4)-floorplan: $$($(1)_RESULTS)/1_2_yosys.v
	$$($(1)_LAYOUT) floorplan
	mkdir -p $$(dir $$($(1)_FLOORPLAN_DEF))
	LAYOUT_DB=$$($(1)_RESULTS)/2_floorplan.odb LAYOUT_DEF=$$($(1)_FLOORPLAN_DEF) \
	  $$(LAYPNR) -exit $$(PROJECT)/flow/scripts/write_layout_def.tcl

$(4)-place: $(4)-floorplan
	$$($(1)_LAYOUT) place
	mkdir -p $$(dir $$($(1)_PLACED_DEF))
	LAYOUT_DB=$$($(1)_RESULTS)/3_place.odb LAYOUT_DEF=$$($(1)_PLACED_DEF) \
	  $$(LAYPNR) -exit $$(PROJECT)/flow/scripts/write_layout_def.tcl
endef

$(eval $(call layout_rules,SLICE,tce_slice,$(SLICE_SYNTH),slice))
$(eval $(call layout_rules,TOP,tce_top,$(TOP_SYNTH),top))

# ------------------------------------------------------------
# Slice clock tree, routing and final stages
# ------------------------------------------------------------

# Arguments: saved stage, folder of its DEF
define slice_stage_def
	mkdir -p $(BUILD)/tce_slice/$(2)
	LAYOUT_DB=$(SLICE_RESULTS)/$(1).odb LAYOUT_DEF=$(BUILD)/tce_slice/$(2)/tce_slice.def \
	  $(LAYPNR) -exit $(PROJECT)/flow/scripts/write_layout_def.tcl
endef

SLICE_FINAL = $(BUILD)/tce_slice/final

.PHONY: slice-cts slice-grt slice-route slice-final
slice-cts: slice-place
	$(SLICE_LAYOUT) cts
	$(call slice_stage_def,4_cts,cts)

slice-grt: slice-cts
	$(SLICE_LAYOUT) grt
	$(call slice_stage_def,5_1_grt,grt)

slice-route: slice-grt
	$(SLICE_LAYOUT) route
	$(call slice_stage_def,5_route,route)

slice-final: slice-route
	$(SLICE_LAYOUT) finish
	mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_FINAL)/tce_slice.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_FINAL)/tce_slice.gds

# ------------------------------------------------------------
# Slice views
# ------------------------------------------------------------

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow corner's clock-to-output. A placed
# or clock tree stage can be named for an early abstract.
SLICE_VIEW_STAGE ?= 6_final

.PHONY: slice-views
slice-views: $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),slice-final)
	for corner in slow typical fast; do \
	  $(SLICE_LAYOUT) run RUN_SCRIPT=$(PROJECT)/flow/scripts/slice_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) \
	    > /dev/null || exit 1; \
	done
	ls -l $(BUILD)/tce_slice/views

# ------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder,
# so the job runs in the real build folder with its inputs one level down.
SLICE_PROOF     = $(realpath $(BUILD))/tce_slice/proof
PROOF_LIBRARIES = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
                  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
SLICE_SOURCES   = $(shell python3 -c 'import json, sys; print(*json.load(sys.stdin)["files"])' \
                    < $(PROJECT)/designs/tce_slice.json)

# A netlist proved against a reference from later RTL fails at whatever
# changed in between, so the sources must still be those that synthesis read.
.PHONY: equivalence-slice
equivalence-slice: $(SLICE_SYNTH)
	cd $(PROJECT) && sha256sum --quiet -c $(dir $(SLICE_SYNTH))sources.sha256 \
	  || { echo "equivalence-slice: the RTL changed after synthesis, run synth-slice again"; exit 1; }
	rm -rf $(SLICE_PROOF) && mkdir -p $(SLICE_PROOF)/in
	cd $(PROJECT) && $(GATESYN) ref --top tce_slice $(if $(LANES),-D TCE_LANES=$(LANES)) \
	  $(foreach library,$(PROOF_LIBRARIES),--lib $(library)) \
	  -o $(SLICE_PROOF)/in/reference.v $(SLICE_SOURCES)
	cp $(SLICE_SYNTH) $(SLICE_PROOF)/in/netlist.v
	cp -r $(dir $(SLICE_SYNTH))stages $(SLICE_PROOF)/in/stages
	sed -e "s|@LIBRARIES@|$(subst $() ,$(comma) ,$(foreach library,$(PROOF_LIBRARIES),'$(library)'))|" \
	  $(PROJECT)/tools/eqcheck_slice.yaml > $(SLICE_PROOF)/job.yaml
	cd $(SLICE_PROOF) && $(EQCHECK) --config job.yaml


# Top rules beyond the layout macro
-include $(PROJECT)/tools/top.mk

# ------------------------------------------------------------
# Equivalence of the laid-out slice
# ------------------------------------------------------------

# The final netlist holds the stitched chains, so the proof holds scan_en low
# and leaves the scan outputs out on both sides. Its sources must still be
# those of the synthesis that the layout started from.
SLICE_FINAL_PROOF   = $(realpath $(BUILD))/tce_slice/proof-final
SLICE_FINAL_NETLIST = $(SLICE_RESULTS)/6_final.v

.PHONY: equivalence-slice-final
equivalence-slice-final:
	test -f $(SLICE_FINAL_NETLIST) || { echo "equivalence-slice-final: no final netlist, run slice-final"; exit 1; }
	cd $(PROJECT) && sha256sum --quiet -c $(dir $(SLICE_SYNTH))sources.sha256 \
	  || { echo "equivalence-slice-final: the RTL changed after synthesis, run the slice flow again"; exit 1; }
	rm -rf $(SLICE_FINAL_PROOF) && mkdir -p $(SLICE_FINAL_PROOF)/in
	cd $(PROJECT) && $(GATESYN) ref --top tce_slice $(if $(LANES),-D TCE_LANES=$(LANES)) \
	  $(foreach library,$(PROOF_LIBRARIES),--lib $(library)) --remove-port scan_out \
	  -o $(SLICE_FINAL_PROOF)/in/reference.v $(SLICE_SOURCES)
	python3 $(PROJECT)/scripts/drop_output.py $(SLICE_FINAL_NETLIST) tce_slice scan_out \
	  > $(SLICE_FINAL_PROOF)/in/netlist.v
	sed -e "s|@LIBRARIES@|$(subst $() ,$(comma) ,$(foreach library,$(PROOF_LIBRARIES),'$(library)'))|" \
	  $(PROJECT)/tools/eqcheck_slice_final.yaml > $(SLICE_FINAL_PROOF)/job.yaml
	cd $(SLICE_FINAL_PROOF) && $(EQCHECK) --config job.yaml

# The proof must fail once on a netlist with one AND gate turned into an OR.
.PHONY: equivalence-slice-final-fault
equivalence-slice-final-fault:
	test -f $(SLICE_FINAL_PROOF)/job.yaml || { echo "equivalence-slice-final-fault: run equivalence-slice-final first"; exit 1; }
	rm -rf $(SLICE_FINAL_PROOF)-fault && mkdir -p $(SLICE_FINAL_PROOF)-fault/in
	cp $(SLICE_FINAL_PROOF)/job.yaml $(SLICE_FINAL_PROOF)-fault/
	cp $(SLICE_FINAL_PROOF)/in/reference.v* $(SLICE_FINAL_PROOF)-fault/in/
	sed -e '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(SLICE_FINAL_PROOF)/in/netlist.v \
	  > $(SLICE_FINAL_PROOF)-fault/in/netlist.v
	! cmp -s $(SLICE_FINAL_PROOF)/in/netlist.v $(SLICE_FINAL_PROOF)-fault/in/netlist.v
	cd $(SLICE_FINAL_PROOF)-fault && $(EQCHECK) --config job.yaml; \
	  status=$$?; test $$status -eq 1 || { echo "equivalence-slice-final-fault: exit $$status, not 1"; exit 1; }
	echo "equivalence-slice-final-fault: the changed netlist was refused"

# ------------------------------------------------------------
# Equivalence of the laid-out top
# ------------------------------------------------------------

# The slices are boxes on both sides, as are the task queue and count
# macros, so the proof covers the top's own logic and every pin of them.
# The scan outputs carry the top's chains and the slices' chains, and are
# left out on both sides.
TOP_FINAL_PROOF     = $(realpath $(BUILD))/tce_top/proof-final
TOP_FINAL_NETLIST   = $(TOP_RESULTS)/6_final.v
TOP_SOURCES         = $(shell python3 -c 'import json, sys; print(*json.load(sys.stdin)["files"])' \
                        < $(PROJECT)/designs/tce_top.json)
TOP_PROOF_LIBRARIES = $(filter-out %/fakeram_256x128.lib,$(PROOF_LIBRARIES)) \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib

.PHONY: equivalence-top-final
equivalence-top-final:
	test -f $(TOP_FINAL_NETLIST) || { echo "equivalence-top-final: no final netlist, run top-final"; exit 1; }
	rm -rf $(TOP_FINAL_PROOF) && mkdir -p $(TOP_FINAL_PROOF)/in
	cd $(PROJECT) && $(GATESYN) ref --top tce_top --blackbox tce_slice $(if $(LANES),-D TCE_LANES=$(LANES)) \
	  $(foreach library,$(TOP_PROOF_LIBRARIES),--lib $(library)) --remove-port scan_out \
	  -o $(TOP_FINAL_PROOF)/in/reference.v $(TOP_SOURCES)
	python3 $(PROJECT)/scripts/drop_output.py $(TOP_FINAL_NETLIST) tce_top scan_out \
	  > $(TOP_FINAL_PROOF)/in/netlist.v
	sed -e "s|@LIBRARIES@|$(subst $() ,$(comma) ,$(foreach library,$(TOP_PROOF_LIBRARIES),'$(library)'))|" \
	  -e "s|@THREADS@|$(THREADS)|" $(PROJECT)/tools/eqcheck_top_final.yaml > $(TOP_FINAL_PROOF)/job.yaml
	cd $(TOP_FINAL_PROOF) && $(EQCHECK) --config job.yaml

# The proof must fail once on a netlist with one AND gate turned into an OR.
.PHONY: equivalence-top-final-fault
equivalence-top-final-fault:
	test -f $(TOP_FINAL_PROOF)/job.yaml || { echo "equivalence-top-final-fault: run equivalence-top-final first"; exit 1; }
	rm -rf $(TOP_FINAL_PROOF)-fault && mkdir -p $(TOP_FINAL_PROOF)-fault/in
	cp $(TOP_FINAL_PROOF)/job.yaml $(TOP_FINAL_PROOF)-fault/
	cp $(TOP_FINAL_PROOF)/in/reference.v* $(TOP_FINAL_PROOF)-fault/in/
	sed -e '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(TOP_FINAL_PROOF)/in/netlist.v \
	  > $(TOP_FINAL_PROOF)-fault/in/netlist.v
	! cmp -s $(TOP_FINAL_PROOF)/in/netlist.v $(TOP_FINAL_PROOF)-fault/in/netlist.v
	cd $(TOP_FINAL_PROOF)-fault && $(EQCHECK) --config job.yaml; \
	  status=$$?; test $$status -eq 1 || { echo "equivalence-top-final-fault: exit $$status, not 1"; exit 1; }
	echo "equivalence-top-final-fault: the changed netlist was refused"

# ------------------------------------------------------------
# Flat timing and clock trees across the levels
# ------------------------------------------------------------

# Both read the netlists and extraction of the last whole sign-off run of
# each level, from build/signoff/tce_slice and build/signoff/tce_top, or
# with REVISION=b from the stepping B runs tce_slice-b and tce_top-b.
SIGNOFF_OUT ?= $(BUILD)/signoff
REVISION    ?=
RUN_SUFFIX   = $(if $(REVISION),-$(REVISION))
FLAT_DIR     = $(BUILD)/flat$(RUN_SUFFIX)
CLOCKS_DIR   = $(BUILD)/clocks$(RUN_SUFFIX)
RUN_NAMES    = FLAT_SLICE_RUN=tce_slice$(RUN_SUFFIX) FLAT_TOP_RUN=tce_top$(RUN_SUFFIX) \
               CLOCK_SLICE_RUN=tce_slice$(RUN_SUFFIX) CLOCK_TOP_RUN=tce_top$(RUN_SUFFIX)

.PHONY: flat-timing clock-report
flat-timing:
	mkdir -p $(FLAT_DIR)
	status=0; for corner in slow fast; do \
	  cd $(PROJECT) && $(RUN_NAMES) FLAT_CORNER=$$corner FLAT_SIGNOFF=$(SIGNOFF_OUT) \
	    FLAT_SDC=constraints/tce_top_func.sdc FLAT_REPORT=$(FLAT_DIR)/$$corner.rpt \
	    $(LAYPNR) -threads $(THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$$corner.log 2>&1; \
	  result=$$?; grep "^flat_timing:" $(FLAT_DIR)/$$corner.log || tail -20 $(FLAT_DIR)/$$corner.log; \
	  test $$result -eq 0 || status=1; \
	done; exit $$status

clock-report:
	mkdir -p $(CLOCKS_DIR)
	cd $(PROJECT) && for level in tce_slice tce_top; do \
	  printf "%-8s %-6s %-24s %6s %8s %8s %8s %8s\n" Corner Clock Sinks Count Min Mean Max Skew \
	    > $(CLOCKS_DIR)/$$level.rpt; \
	  for corner in slow typical fast; do \
	    $(RUN_NAMES) CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_SIGNOFF=$(SIGNOFF_OUT) \
	      CLOCK_SDC=constraints/$${level}_func.sdc CLOCK_REPORT=$(CLOCKS_DIR)/$$level.rpt \
	      $(LAYPNR) -threads $(THREADS) -exit scripts/clock_report.tcl \
	      > $(CLOCKS_DIR)/$$level.$$corner.log 2>&1 \
	      || { tail -20 $(CLOCKS_DIR)/$$level.$$corner.log; exit 1; }; \
	  done; \
	  cat $(CLOCKS_DIR)/$$level.rpt; \
	done

# The flat check must fail on constraints with the core clock cut to 600 ps
.PHONY: flat-timing-fault
flat-timing-fault:
	mkdir -p $(FLAT_DIR)
	cd $(PROJECT) && $(RUN_NAMES) FLAT_CORNER=slow FLAT_SIGNOFF=$(SIGNOFF_OUT) \
	  FLAT_SDC=tests/cases/flat_timing/short_period.sdc FLAT_REPORT=$(FLAT_DIR)/fault.rpt \
	  $(LAYPNR) -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/fault.log 2>&1; \
	  status=$$?; grep "^flat_timing:" $(FLAT_DIR)/fault.log; \
	  test $$status -eq 1 || { echo "flat-timing-fault: exit $$status, not 1"; exit 1; }

# Stepping B rules
-include $(PROJECT)/tools/stepping_b.mk

# Hand-off views
-include $(PROJECT)/tools/handoff.mk
