# PARTITION VIEWS WITH TREES
# The back end times the partition through its own clock trees, so its views
# are written again from the partition's tree database, one corner a
# session. The placed views have the whole core clock net on the pin.
TREE_VIEWS = $(TOP)/tree_views
tree_view = env VIEW_CORNER=$(1) VIEW_LIB_FILES="$(VIEW_LIBS_$(1))" PARTITION=rda_port DESIGN_DB=$(PORT)/cts/cts.odb \
  CTS_WIRE_LAYER=M5 SDC_DIR=constraints RESULTS_DIR=$(TREE_VIEWS) $(PNR) flow/kaslo_rda/tree_views.tcl \
  > $(TREE_VIEWS)/$(1).log 2>&1

tree-views-rda_port: cts-rda_port
	$(call stage,$(TREE_VIEWS),$(call tree_view,slow) && $(call tree_view,fast),\
	  $(PORT)/cts/cts.odb flow/kaslo_rda/tree_views.tcl constraints/rda_port.*.sdc $(SETTINGS))

# TOP BACK END
# The clock trunk and trees with repair at both corners, then a global route
# that keeps its overflow for study. Each stage starts from the one before it.
TOP_BACK_ENV = $(TOP_LAYOUT_ENV) ADDITIONAL_LIBS="$(SRAM_LIB) $(TREE_VIEWS)/rda_port_slow.lib" \
  FAST_MACRO_LIBS="$(SRAM_LIB) $(TREE_VIEWS)/rda_port_fast.lib"
TOP_BACK_FLOW = $(TOP_FLOW) flow/kaslo_rda/scenes.tcl flow/reports.tcl flow/checks.tcl flow/kaslo_rda/back.mk \
  $(TREE_VIEWS)/rda_port_slow.lib $(TREE_VIEWS)/rda_port_fast.lib

cts-kaslo_rda: place-kaslo_rda tree-views-rda_port
	$(call stage,$(TOP)/cts,env $(TOP_BACK_ENV) DESIGN_DB=$(TOP)/place/placed.odb \
	  RESULTS_DIR=$(TOP)/cts REPORTS_DIR=$(TOP)/cts $(PNR) flow/kaslo_rda/cts.tcl \
	  > $(TOP)/cts/cts.log 2>&1 && ! grep -E "$(PNR_UNMATCHED)" $(TOP)/cts/cts.log,\
	  $(TOP)/place/placed.odb flow/kaslo_rda/cts.tcl $(TOP_BACK_FLOW) $(SETTINGS))

groute-kaslo_rda: cts-kaslo_rda
	$(call stage,$(TOP)/groute,env $(TOP_BACK_ENV) DESIGN_DB=$(TOP)/cts/cts.odb \
	  RESULTS_DIR=$(TOP)/groute REPORTS_DIR=$(TOP)/groute $(PNR) flow/kaslo_rda/route.tcl \
	  > $(TOP)/groute/groute.log 2>&1 && ! grep -E "$(PNR_UNMATCHED)" $(TOP)/groute/groute.log,\
	  $(TOP)/cts/cts.odb flow/kaslo_rda/route.tcl $(TOP_BACK_FLOW) $(SETTINGS))
