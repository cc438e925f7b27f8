# ============================================================
# stepping_b.mk
# Stepping B: patched RTL, its synthesis and the slice ECO
# ============================================================

# The ECO starts from the routed base slice (5_2_route) and writes its own
# flow variant beside the base, which it never changes. The slice pins,
# outline and clock tree stay; the top is the base top with the new slice.

STEPPING_B       = $(BUILD)/stepping_b
SB_RTL_STAMP     = $(STEPPING_B)/rtl/.applied
SB_SLICE_SYNTH   = $(STEPPING_B)/tce_slice/synth/tce_slice.v
SB_SLICE_FINAL   = $(STEPPING_B)/tce_slice/final
SB_SLICE_VIEWS   = $(STEPPING_B)/tce_slice/views
SB_SLICE_RESULTS = $(SLICE_FLOW)/results/asap7/tce_slice/stepping_b
SB_SLICE_LAYOUT  = $(SLICE_LAYOUT) FLOW_VARIANT=stepping_b

$(SB_RTL_STAMP): $(RTL_FILES) $(PROJECT)/eco/stepping_b/rtl.patch $(PROJECT)/eco/stepping_b/apply.sh
	bash $(PROJECT)/eco/stepping_b/apply.sh $(STEPPING_B)
	touch $@

$(SB_SLICE_SYNTH): $(SB_RTL_STAMP) $(wildcard $(PROJECT)/constraints/tce_slice_*.sdc) \
                   $(PROJECT)/designs/tce_slice_b.json $(PROJECT)/tools/synth.tcl
	mkdir -p $(dir $@)
	cd $(PROJECT) && SYNTH_DESIGN_FILE=designs/tce_slice_b.json \
	  $(GATESYN) tools/synth.tcl tce_slice $(dir $@) \
	  > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	cat $(dir $@)tce_slice.flavours

.PHONY: stepping-b-rtl stepping-b-synth slice-b-eco slice-b-final slice-b-views
stepping-b-rtl:   $(SB_RTL_STAMP)
stepping-b-synth: $(SB_SLICE_SYNTH)

# The patch points are found in the base's final netlist, which has the
# routed database's names, and patched into its routed database.
slice-b-eco: $(SB_SLICE_SYNTH)
	test -f $(SLICE_RESULTS)/5_2_route.odb || { echo "slice-b-eco: no routed base slice, run slice-final"; exit 1; }
	mkdir -p $(SB_SLICE_RESULTS)
	python3 $(PROJECT)/scripts/eco_stepping_b.py $(SLICE_RESULTS)/6_final.v \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM $(SB_SLICE_RESULTS)/eco_nets.tcl
	$(SB_SLICE_LAYOUT) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_stepping_b.tcl RUN_LOG_NAME_STEM=5_2_eco \
	  ECO_BASE_DB=$(SLICE_RESULTS)/5_2_route.odb ECO_BASE_SDC=$(SLICE_RESULTS)/5_1_grt.sdc \
	  ECO_NETS=$(SB_SLICE_RESULTS)/eco_nets.tcl > /dev/null

# Filler cells, metal fill, the final report and the GDS, as in the base
slice-b-final: slice-b-eco
	$(SB_SLICE_LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	mkdir -p $(SB_SLICE_FINAL)
	cp $(SB_SLICE_RESULTS)/6_final.def $(SB_SLICE_FINAL)/tce_slice.def
	cp $(SB_SLICE_RESULTS)/6_final.gds $(SB_SLICE_FINAL)/tce_slice.gds
	cp $(SB_SLICE_RESULTS)/6_final.v   $(SB_SLICE_FINAL)/tce_slice.v

slice-b-views:
	for corner in slow typical fast; do \
	  $(SB_SLICE_LAYOUT) run RUN_SCRIPT=$(PROJECT)/flow/scripts/slice_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner SLICE_VIEW_STAGE=6_final \
	    SLICE_VIEWS=$(SB_SLICE_VIEWS) > /dev/null || exit 1; \
	done
	ls -l $(SB_SLICE_VIEWS)

# ------------------------------------------------------------
# Equivalence of the patched slice with the stepping B RTL
# ------------------------------------------------------------

# As for the base: scan_en held low, the scan outputs left out on both sides.
# The stepping B synthesis stages go in as hints, because their register
# ladder names the RTL register of every flop of the patched slice, the
# eight refill_turn flops included, which the ECO names as synthesis would.
# The proof still ends with no answer (exit 2 after 1,094 s on 3416177, no
# relation between the registers found), as it did without hints and with
# the reset named, so it stays a listed miss. The proof of the stepping B
# synthesis below and sign-off's equivalence check of the patched slice
# against that synthesis stand in for it.
SB_SLICE_PROOF   = $(realpath $(BUILD))/stepping_b/tce_slice/proof-final
SB_SLICE_SOURCES = $(shell python3 -c 'import json, sys; print(*json.load(sys.stdin)["files"])' \
                     < $(PROJECT)/designs/tce_slice_b.json)

.PHONY: equivalence-slice-b-final
equivalence-slice-b-final:
	test -f $(SB_SLICE_FINAL)/tce_slice.v || { echo "equivalence-slice-b-final: no patched netlist, run slice-b-final"; exit 1; }
	test -d $(dir $(SB_SLICE_SYNTH))stages || { echo "equivalence-slice-b-final: no stepping B synthesis, run stepping-b-synth"; exit 1; }
	rm -rf $(SB_SLICE_PROOF) && mkdir -p $(SB_SLICE_PROOF)/in
	cd $(PROJECT) && $(GATESYN) ref --top tce_slice \
	  $(foreach library,$(PROOF_LIBRARIES),--lib $(library)) --remove-port scan_out \
	  -o $(SB_SLICE_PROOF)/in/reference.v $(SB_SLICE_SOURCES)
	python3 $(PROJECT)/scripts/drop_output.py $(SB_SLICE_FINAL)/tce_slice.v tce_slice scan_out \
	  > $(SB_SLICE_PROOF)/in/netlist.v
	cp -r $(dir $(SB_SLICE_SYNTH))stages $(SB_SLICE_PROOF)/in/stages
	sed -e "s|@LIBRARIES@|$(subst $() ,$(comma) ,$(foreach library,$(PROOF_LIBRARIES),'$(library)'))|" \
	  -e "s|^threads: .*|threads: $(THREADS)|" -e "s|^constants: .*|&\nhints: ['in/stages']|" \
	  $(PROJECT)/tools/eqcheck_slice_final.yaml > $(SB_SLICE_PROOF)/job.yaml
	cd $(SB_SLICE_PROOF) && $(EQCHECK) --config job.yaml

# ------------------------------------------------------------
# Stepping B top
# ------------------------------------------------------------

# The base top's final layout, streamed with the stepping B slice's GDS in
# place of the base slice's. Its DEF is the base top's DEF of record, which
# keeps the keep-out's M1 to M4 routing blockages that the flow's 6_final.def
# lacks.
SB_TOP_RESULTS = $(TOP_FLOW)/results/asap7/tce_top/stepping_b
SB_TOP_FINAL   = $(STEPPING_B)/tce_top/final

.PHONY: top-b-final
top-b-final:
	test -f $(TOP_RESULTS)/6_final.def || { echo "top-b-final: no base top, run top-final"; exit 1; }
	test -f $(SB_SLICE_FINAL)/tce_slice.gds || { echo "top-b-final: no stepping B slice, run slice-b-final"; exit 1; }
	cmp -s $(BUILD)/tce_slice/views/tce_slice.lef $(SB_SLICE_VIEWS)/tce_slice.lef \
	  || { echo "top-b-final: the stepping B slice's LEF differs from the base's"; exit 1; }
	mkdir -p $(SB_TOP_RESULTS) $(TOP_FLOW)/logs/asap7/tce_top/stepping_b
	cp $(TOP_RESULTS)/6_final.def $(SB_TOP_RESULTS)/6_final.def
	$(TOP_LAYOUT) FLOW_VARIANT=stepping_b SLICE_VIEWS=$(SB_SLICE_VIEWS) \
	  TOP_SLICE_GDS=$(SB_SLICE_FINAL)/tce_slice.gds do-gds
	mkdir -p $(SB_TOP_FINAL)
	cp $(TOP_FINAL_DEF) $(SB_TOP_FINAL)/tce_top.def
	cp $(SB_TOP_RESULTS)/6_final.gds $(SB_TOP_FINAL)/tce_top.gds

# The stepping B synthesis against the stepping B RTL, with the synthesis
# stages as hints, as for the base. Sign-off's equivalence check proves the
# patched slice equal to this netlist register by register.
SB_SYNTH_PROOF = $(realpath $(BUILD))/stepping_b/tce_slice/proof

.PHONY: equivalence-slice-b
equivalence-slice-b: $(SB_SLICE_SYNTH)
	rm -rf $(SB_SYNTH_PROOF) && mkdir -p $(SB_SYNTH_PROOF)/in
	cd $(PROJECT) && $(GATESYN) ref --top tce_slice \
	  $(foreach library,$(PROOF_LIBRARIES),--lib $(library)) \
	  -o $(SB_SYNTH_PROOF)/in/reference.v $(SB_SLICE_SOURCES)
	cp $(SB_SLICE_SYNTH) $(SB_SYNTH_PROOF)/in/netlist.v
	cp -r $(dir $(SB_SLICE_SYNTH))stages $(SB_SYNTH_PROOF)/in/stages
	sed -e "s|@LIBRARIES@|$(subst $() ,$(comma) ,$(foreach library,$(PROOF_LIBRARIES),'$(library)'))|" \
	  $(PROJECT)/tools/eqcheck_slice.yaml > $(SB_SYNTH_PROOF)/job.yaml
	cd $(SB_SYNTH_PROOF) && $(EQCHECK) --config job.yaml

# The same proof must refuse the base synthesis against the stepping B RTL
.PHONY: equivalence-slice-b-fault
equivalence-slice-b-fault:
	test -f $(SB_SYNTH_PROOF)/job.yaml || { echo "equivalence-slice-b-fault: run equivalence-slice-b first"; exit 1; }
	rm -rf $(SB_SYNTH_PROOF)-fault && mkdir -p $(SB_SYNTH_PROOF)-fault/in
	cp $(SB_SYNTH_PROOF)/job.yaml $(SB_SYNTH_PROOF)-fault/
	cp $(SB_SYNTH_PROOF)/in/reference.v* $(SB_SYNTH_PROOF)-fault/in/
	cp $(SLICE_SYNTH) $(SB_SYNTH_PROOF)-fault/in/netlist.v
	cp -r $(dir $(SLICE_SYNTH))stages $(SB_SYNTH_PROOF)-fault/in/stages
	cd $(SB_SYNTH_PROOF)-fault && $(EQCHECK) --config job.yaml; \
	  status=$$?; test $$status -eq 1 || { echo "equivalence-slice-b-fault: exit $$status, not 1"; exit 1; }
	echo "equivalence-slice-b-fault: the base synthesis was refused against the stepping B RTL"
