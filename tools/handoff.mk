# ============================================================
# handoff.mk
# Hand-off views of both levels and revisions
# ============================================================

# Every level is taken from the layout and extraction that its whole
# sign-off run judged, and each corner's views are written by laypnr in a
# session of their own.

HANDOFF        ?= $(BUILD)/handoff
HANDOFF_WORK    = $(HANDOFF)/work
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = slow:SS typical:TT fast:FF
ASAP7           = $(FLOW_HOME)/platforms/asap7

HANDOFF_CELL_LEFS  = $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                     $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                     $(ASAP7)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
                     $(ASAP7)/lef/fakeram_256x128.lef \
                     $(ASAP7)/lef/fakeram7_2048x39.lef \
                     $(ASAP7)/lef/fakeram_256x64.lef
HANDOFF_LEFS       = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(HANDOFF_CELL_LEFS)

# Standard cells of one corner (SS, TT or FF), every threshold flavour. The
# releases are named, because the platform holds two of some groups.
HANDOFF_CELL_GROUPS = AO:211120.lib.gz INVBUF:220122.lib.gz OA:211120.lib.gz SEQ:220123.lib SIMPLE:211120.lib.gz
handoff_cells = $(foreach flavour,LVT RVT SLVT,$(foreach group,$(HANDOFF_CELL_GROUPS), \
                  $(ASAP7)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(flavour)_$(1)_nldm_$(word 2,$(subst :, ,$(group)))))

export HANDOFF_CELLS_SS = $(call handoff_cells,SS)
export HANDOFF_CELLS_TT = $(call handoff_cells,TT)
export HANDOFF_CELLS_FF = $(call handoff_cells,FF)

# ------------------------------------------------------------
# One level of one revision
# ------------------------------------------------------------

# The abstract obstructs every layer in use over the whole block. For the
# engine, scripts/handoff_lef.py then opens the keep-out on M1 to M4 and
# turns the M8 and M9 straps into the supply pins, with no obstruction over
# them. The constraints of each mode are written once, at SS, with each port
# budget tied to the register clock pin that sign-off's helper chose.
#
# Arguments: revision, level, DEF, GDS, netlist, sign-off run, sign-off
# configuration, views SDC, SRAM views, slice views folder (top only)
define handoff_level
HANDOFF_TARGETS += handoff-$(1)-$(2)

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2):
	for input in $(3) $(4) $(5); do \
	  test -f $$$$input || { echo "handoff-$(1)-$(2): $$$$input is missing, run make signoff"; exit 1; }; \
	done
	ls $(SIGNOFF_OUT)/$(6)/parasitics/*.spef > /dev/null \
	  || { echo "handoff-$(1)-$(2): sign-off run $(6) has no extraction"; exit 1; }
	rm -rf $(HANDOFF)/$(1)/$(2) $(HANDOFF_WORK)/$(1)/$(2)
	mkdir -p $(HANDOFF)/$(1)/$(2) $(HANDOFF_WORK)/$(1)/$(2)
	cp $(4) $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(5) $(HANDOFF)/$(1)/$(2)/$(2).v
	printf "%s %s\n" $(2).gds $(4) $(2).v $(5) > $(HANDOFF_WORK)/$(1)/$(2)/sources
	for spef in $(SIGNOFF_OUT)/$(6)/parasitics/*.spef; do \
	  corner=$$$$(basename $$$$spef .spef); \
	  cp $$$$spef $(HANDOFF)/$(1)/$(2)/$(2)_$$$$corner.spef; \
	  echo "$(2)_$$$$corner.spef $$$$spef" >> $(HANDOFF_WORK)/$(1)/$(2)/sources; \
	done
	cd $(PROJECT) && for pair in $(HANDOFF_CORNERS); do \
	  corner=$$$${pair%%:*}; tag=$$$${pair##*:}; \
	  eval cells=\"\$$$$HANDOFF_CELLS_$$$$tag\"; \
	  HANDOFF_DESIGN=$(2) HANDOFF_CORNER=$$$$corner HANDOFF_DIR=$(HANDOFF_WORK)/$(1)/$(2)/$$$$corner \
	  HANDOFF_LEFS="$(HANDOFF_LEFS) $(if $(10),$(10)/tce_slice.lef)" \
	  HANDOFF_LIBS="$$$$cells $(foreach sram,$(9),$(ASAP7)/lib/NLDM/$(sram).lib) $(if $(10),$(10)/tce_slice_$$$$corner.lib)" \
	  HANDOFF_DEF=$(3) HANDOFF_SPEF=$(SIGNOFF_OUT)/$(6)/parasitics/$$$$tag.spef HANDOFF_SDC=$(8) \
	    $(LAYPNR) -threads $(THREADS) -exit flow/scripts/handoff_views.tcl \
	    > $(HANDOFF_WORK)/$(1)/$(2)/views_$$$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/$(2)/views_$$$$corner.log; exit 1; }; \
	  mv $(HANDOFF_WORK)/$(1)/$(2)/$$$$corner/$(2)_$$$$corner.lib $(HANDOFF)/$(1)/$(2)/; \
	  echo "$(2)_$$$$corner.lib $(3) $(SIGNOFF_OUT)/$(6)/parasitics/$$$$tag.spef $(PROJECT)/$(8)" >> $(HANDOFF_WORK)/$(1)/$(2)/sources; \
	done
	cmp $(HANDOFF_WORK)/$(1)/$(2)/slow/$(2).abstract.lef $(HANDOFF_WORK)/$(1)/$(2)/typical/$(2).abstract.lef
	cmp $(HANDOFF_WORK)/$(1)/$(2)/slow/$(2).abstract.lef $(HANDOFF_WORK)/$(1)/$(2)/fast/$(2).abstract.lef
	$(if $(10),cd $(PROJECT) && python3 scripts/handoff_lef.py $(HANDOFF_WORK)/$(1)/$(2)/slow/$(2).abstract.lef $(3) \
	  $(HANDOFF)/$(1)/$(2)/$(2).lef --supply-layers M8 M9 --open-layers M1 M2 M3 M4, \
	  cp $(HANDOFF_WORK)/$(1)/$(2)/slow/$(2).abstract.lef $(HANDOFF)/$(1)/$(2)/$(2).lef)
	echo "$(2).lef $(3)" >> $(HANDOFF_WORK)/$(1)/$(2)/sources
	cd $(PROJECT) && for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DESIGN=$(2) HANDOFF_MODE=$$$$mode HANDOFF_DIR=$(HANDOFF)/$(1)/$(2) \
	  HANDOFF_LEFS="$(HANDOFF_LEFS) $(if $(10),$(10)/tce_slice.lef)" \
	  HANDOFF_LIBS="$$$$HANDOFF_CELLS_SS $(foreach sram,$(9),$(ASAP7)/lib/NLDM/$(sram).lib) $(if $(10),$(10)/tce_slice_slow.lib)" \
	  HANDOFF_DEF=$(3) HANDOFF_SPEF=$(SIGNOFF_OUT)/$(6)/parasitics/SS.spef HANDOFF_SDC=constraints/$(2)_$$$$mode.sdc \
	    $(LAYPNR) -threads $(THREADS) -exit flow/scripts/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/$(1)/$(2)/sdc_$$$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/$(2)/sdc_$$$$mode.log; exit 1; }; \
	  echo "$(2)_$$$$mode.sdc $(PROJECT)/constraints/$(2)_$$$$mode.sdc $(PROJECT)/constraints/$(2)_common.sdc" \
	    >> $(HANDOFF_WORK)/$(1)/$(2)/sources; \
	done
	cd $(PROJECT) && status=0; \
	  python3 scripts/check_handoff.py lef $(2) $(HANDOFF)/$(1)/$(2)/$(2).lef $(3) --netlist $(5) \
	    $(if $(10),--closed-edges north east --supply-layers M8 M9 --open-layers M1 M2 M3 M4 \
	      --cell-lefs $(HANDOFF_CELL_LEFS) $(10)/tce_slice.lef) \
	    > $(HANDOFF_WORK)/$(1)/$(2)/check_lef.log 2>&1 || status=1; \
	  tail -1 $(HANDOFF_WORK)/$(1)/$(2)/check_lef.log; \
	  python3 scripts/check_handoff.py lib $(2) $(foreach corner,slow typical fast,--lib $(corner)=$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib) \
	    --lef $(HANDOFF)/$(1)/$(2)/$(2).lef --report $(SIGNOFF_OUT)/$(6)/report.json \
	    --clocks $(if $(10),clk pclk,clk) --config $(7) --sdc $(8) \
	    > $(HANDOFF_WORK)/$(1)/$(2)/check_lib.log 2>&1 || status=1; \
	  tail -1 $(HANDOFF_WORK)/$(1)/$(2)/check_lib.log; \
	  echo $$$$status > $(HANDOFF_WORK)/$(1)/$(2)/check_status
endef

# ------------------------------------------------------------
# Levels
# ------------------------------------------------------------

HANDOFF_TARGETS =

$(eval $(call handoff_level,base,tce_slice,$(BUILD)/tce_slice/final/tce_slice.def,$(BUILD)/tce_slice/final/tce_slice.gds, \
  $(SLICE_RESULTS)/6_final.v,tce_slice,signoff/tce_slice.toml,constraints/tce_slice_views.sdc,fakeram_256x128,))
$(eval $(call handoff_level,base,tce_top,$(BUILD)/tce_top/final/tce_top.def,$(BUILD)/tce_top/final/tce_top.gds, \
  $(TOP_RESULTS)/6_final.v,tce_top,signoff/tce_top.toml,constraints/tce_top_views.sdc, \
  fakeram7_2048x39 fakeram_256x64,$(BUILD)/tce_slice/views))
$(eval $(call handoff_level,b,tce_slice,$(STEPPING_B)/tce_slice/final/tce_slice.def,$(STEPPING_B)/tce_slice/final/tce_slice.gds, \
  $(STEPPING_B)/tce_slice/final/tce_slice.v,tce_slice-b,signoff/tce_slice_b.toml,constraints/tce_slice_views.sdc,fakeram_256x128,))
$(eval $(call handoff_level,b,tce_top,$(STEPPING_B)/tce_top/final/tce_top.def,$(STEPPING_B)/tce_top/final/tce_top.gds, \
  $(TOP_RESULTS)/6_final.v,tce_top-b,signoff/tce_top_b.toml,constraints/tce_top_views.sdc, \
  fakeram7_2048x39 fakeram_256x64,$(STEPPING_B)/tce_slice/views))

# ------------------------------------------------------------
# Manifest
# ------------------------------------------------------------

# Every level is built and checked before the manifest is written, and a
# failed level fails the rule only after that.
.PHONY: handoff-views handoff-manifest
handoff-views:
	status=0; for target in $(HANDOFF_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

handoff-manifest:
	cd $(PROJECT) && python3 scripts/handoff_manifest.py $(HANDOFF) --signoff $(SIGNOFF_OUT) \
	  base/tce_slice=tce_slice base/tce_top=tce_top b/tce_slice=tce_slice-b b/tce_top=tce_top-b
