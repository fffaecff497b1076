# PARTITION VIEWS
# One Liberty view a corner, each written in a session of its own, from the
# partition's placed database.
VIEW_CORNERS = slow typical fast
VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_typical = $(TYPICAL_LIB_FILES)
VIEW_LIBS_fast = $(FAST_LIB_FILES)
PORT_VIEWS = $(TOP)/views
PORT_VIEW_SLOW = $(PORT_VIEWS)/rda_port_slow.lib

view = env VIEW_CORNER=$(1) VIEW_LIB_FILES="$(VIEW_LIBS_$(1))" PARTITION=rda_port DESIGN_DB=$(PORT)/place/placed.odb \
  SDC_DIR=constraints RESULTS_DIR=$(PORT_VIEWS) $(PNR) flow/kaslo_rda/partition_views.tcl > $(PORT_VIEWS)/$(1).log 2>&1

views-rda_port: place-rda_port
	$(call stage,$(PORT_VIEWS),$(foreach corner,$(VIEW_CORNERS),$(call view,$(corner)) &&) true,\
	  $(PORT)/place/placed.odb flow/kaslo_rda/partition_views.tcl constraints/rda_port.*.sdc $(SETTINGS))

# TOP SYNTHESIS
# The partitions stay black boxes, timed by their slow view.
TOP_SYNTH_ENV += MACRO_LIB_FILES="$(SRAM_LIB) $(PORT_VIEW_SLOW)"
synth-kaslo_rda: views-rda_port

# TOP LAYOUT
# The partitions stand in as their abstract and slow view.
TOP_LAYOUT_ENV = $(shell sed -n 's/^export \([A-Z0-9_]*\) *= *\(.*\)$$/\1="\2"/p' flow/kaslo_rda/config.mk) \
  ADDITIONAL_LEFS="$(SRAM_LEF) $(PORT)/abstract/rda_port.lef" ADDITIONAL_LIBS="$(SRAM_LIB) $(PORT_VIEW_SLOW)" \
  SDC_DIR=constraints
TOP_FLOW = flow/read_design.tcl flow/kaslo_rda/long_nets.tcl flow/kaslo_rda/repeaters.tcl flow/scan_insert.tcl flow/reports.tcl flow/checks.tcl flow/kaslo_rda/config.mk \
  flow/kaslo_rda/floorplan.py flow/kaslo_rda/floorplan.tcl flow/kaslo_rda/pdn.tcl constraints/kaslo_rda.*.sdc $(TOOL_HOOKS)
TOP_NETLIST = $(TOP)/synth/netlist.v
PLAN = python3 flow/kaslo_rda/floorplan.py --config flow/kaslo_rda/config.mk \
  --partition-lef $(PORT)/abstract/rda_port.lef --partition-def $(PORT)/place/placed.def --sram-lef $(SRAM_LEF) \
  --netlist $(TOP_NETLIST) --cell-lef $(SC_LEF)

floorplan-kaslo_rda: synth-kaslo_rda abstract-rda_port views-rda_port
	$(call stage,$(TOP)/floorplan,$(PLAN) --tcl $(TOP)/floorplan/plan.tcl --report $(TOP)/floorplan/plan.txt \
	  > $(TOP)/floorplan/plan.log 2>&1 \
	  && env $(TOP_LAYOUT_ENV) NETLIST=$(TOP_NETLIST) PLAN_TCL=$(TOP)/floorplan/plan.tcl \
	  RESULTS_DIR=$(TOP)/floorplan REPORTS_DIR=$(TOP)/floorplan $(PNR) flow/kaslo_rda/floorplan.tcl \
	  > $(TOP)/floorplan/floorplan.log 2>&1,$(TOP_NETLIST) $(PORT)/abstract/rda_port.lef $(PORT)/place/placed.def \
	  $(PORT_VIEW_SLOW) $(TOP_FLOW) $(SETTINGS))

# The partition's core chain length is read from its placement log.
PARTITION_CORE_FLOPS = $$(sed -n 's/^Scan chain 2 on core_clk: \([0-9]*\) flops/\1/p' $(PORT)/place/place.log)

global-kaslo_rda: floorplan-kaslo_rda
	$(call stage,$(TOP)/global,env $(TOP_LAYOUT_ENV) DESIGN_DB=$(TOP)/floorplan/floorplan.odb \
	  PARTITION_CORE_FLOPS=$(PARTITION_CORE_FLOPS) \
	  RESULTS_DIR=$(TOP)/global REPORTS_DIR=$(TOP)/global $(PNR) flow/kaslo_rda/global_place.tcl \
	  > $(TOP)/global/global.log 2>&1,$(TOP)/floorplan/floorplan.odb flow/kaslo_rda/global_place.tcl \
	  flow/scan_stitch.tcl $(PORT)/place/place.log $(TOP_FLOW) $(SETTINGS))

repair-kaslo_rda: global-kaslo_rda
	$(call stage,$(TOP)/repair,env $(TOP_LAYOUT_ENV) DESIGN_DB=$(TOP)/global/global.odb \
	  RESULTS_DIR=$(TOP)/repair REPORTS_DIR=$(TOP)/repair $(PNR) flow/kaslo_rda/repair.tcl \
	  > $(TOP)/repair/repair.log 2>&1,$(TOP)/global/global.odb flow/kaslo_rda/repair.tcl $(TOP_FLOW) $(SETTINGS))

place-kaslo_rda: repair-kaslo_rda
	$(call stage,$(TOP)/place,env $(TOP_LAYOUT_ENV) DESIGN_DB=$(TOP)/repair/repaired.odb PLAN_TCL=$(TOP)/floorplan/plan.tcl \
	  RESULTS_DIR=$(TOP)/place REPORTS_DIR=$(TOP)/place $(PNR) flow/kaslo_rda/place.tcl \
	  > $(TOP)/place/place.log 2>&1 && ! grep -E "$(PNR_UNMATCHED)" $(TOP)/place/place.log,\
	  $(TOP)/repair/repaired.odb flow/kaslo_rda/place.tcl flow/kaslo_rda/place_reports.tcl $(TOP_FLOW) $(SETTINGS))

# PICTURE
# Macros in grey and cells coloured by unit, half a micron a pixel.
TOP_IMAGE ?= doc/images/kaslo_rda_placed.png
image-kaslo_rda: place-kaslo_rda
	python3 flow/kaslo_rda/picture.py --def $(TOP)/place/placed.def \
	  --lef $(SC_LEF) $(SRAM_LEF) $(PORT)/abstract/rda_port.lef --scale 0.5 --png $(TOP_IMAGE)
