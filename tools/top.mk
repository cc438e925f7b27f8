# ============================================================
# top.mk
# Top clock tree, routing and GDS rules
# ============================================================

TOP_CTS_DEF   = $(BUILD)/tce_top/cts/tce_top.def
TOP_ROUTE_DEF = $(BUILD)/tce_top/route/tce_top.def
TOP_FINAL_DEF = $(BUILD)/tce_top/final/tce_top.def
TOP_FINAL_GDS = $(BUILD)/tce_top/final/tce_top.gds

# Arguments: stage database, DEF
define top_def
	mkdir -p $(dir $(2))
	LAYOUT_DB=$(TOP_RESULTS)/$(1) LAYOUT_DEF=$(2) \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/flow/scripts/write_layout_def.tcl
endef

.PHONY: top-cts top-route top-final

top-cts: top-place
	$(TOP_LAYOUT) cts
	$(call top_def,4_cts.odb,$(TOP_CTS_DEF))

top-route: top-cts
	$(TOP_LAYOUT) route
	$(call top_def,5_route.odb,$(TOP_ROUTE_DEF))

top-final: top-route
	$(TOP_LAYOUT) finish
	$(call top_def,6_final.odb,$(TOP_FINAL_DEF))
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL_GDS)
