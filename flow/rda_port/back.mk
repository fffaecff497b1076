# PARTITION BACK END
# Clock trees and repair at both corners, routing, then the final database,
# DEF, netlist and GDS. Each stage starts from the one before it.
BACK_FLOW = $(PORT_FLOW) flow/rda_port/scenes.tcl flow/rda_port/back.mk

cts-rda_port: place-rda_port
	$(call stage,$(PORT)/cts,env $(PORT_LAYOUT_ENV) DESIGN_DB=$(PORT)/place/placed.odb \
	  RESULTS_DIR=$(PORT)/cts REPORTS_DIR=$(PORT)/cts $(PNR) flow/rda_port/cts.tcl \
	  > $(PORT)/cts/cts.log 2>&1 && ! grep -E "$(PNR_UNMATCHED)" $(PORT)/cts/cts.log,\
	  $(PORT)/place/placed.odb flow/rda_port/cts.tcl $(BACK_FLOW) $(SETTINGS))

route-rda_port: cts-rda_port
	$(call stage,$(PORT)/route,env $(PORT_LAYOUT_ENV) DESIGN_DB=$(PORT)/cts/cts.odb \
	  RESULTS_DIR=$(PORT)/route REPORTS_DIR=$(PORT)/route $(PNR) flow/rda_port/route.tcl \
	  > $(PORT)/route/route.log 2>&1 && ! grep -E "$(PNR_UNMATCHED)" $(PORT)/route/route.log,\
	  $(PORT)/cts/cts.odb flow/rda_port/route.tcl $(BACK_FLOW) $(SETTINGS))

# The GDS is the DEF merged with the kit's cell layouts by KLayout, on the
# platform's layer map, through the flow's own scripts. The LEF paths in the
# technology file count from the DEF's folder.
KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
PORT_GDS_FILES = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PORT_GDS = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
  --output $(PORT)/final/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) --reference-dir $(PORT)/final \
  && klayout -zz -rd design_name=rda_port -rd in_def=$(PORT)/final/final.def -rd in_files="$(PORT_GDS_FILES)" \
  -rd seal_file= -rd out_file=$(PORT)/final/final.gds -rd tech_file=$(PORT)/final/klayout.lyt -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py > $(PORT)/final/gds.log 2>&1

final-rda_port: route-rda_port
	$(call stage,$(PORT)/final,env $(PORT_LAYOUT_ENV) DESIGN_DB=$(PORT)/route/routed.odb \
	  RESULTS_DIR=$(PORT)/final REPORTS_DIR=$(PORT)/final $(PNR) flow/rda_port/finish.tcl \
	  > $(PORT)/final/final.log 2>&1 && ! grep -E "$(PNR_UNMATCHED)" $(PORT)/final/final.log && $(PORT_GDS),\
	  $(PORT)/route/routed.odb flow/rda_port/finish.tcl $(BACK_FLOW) $(SETTINGS))

# PICTURE
# The routed partition for the documents, drawn by OpenROAD's viewer.
PICTURE = doc/images/rda_port_routed.png
picture-rda_port: final-rda_port
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PORT)/final/final.def PICTURE_PNG=$(PICTURE) PICTURE_WIDTH=480 \
	  openroad -no_init -exit flow/rda_port/picture.tcl > $(PORT)/final/picture.log 2>&1
	klayout -zz -rd picture=$(PICTURE) -r flow/rda_port/palette.py

# HAND-OFF VIEWS
# The routed partition as the top and chip integration read it: abstract,
# one Liberty view a corner from the extracted wires, each written in a
# session of its own, and the GDS, netlist and SPEF beside them. The
# constraints that the views were written from, without driving cells, stay
# in view_constraints. PORT_FINAL can name a copy of the final stage's
# results, which is then taken as it stands.
PORT_FINAL ?= $(PORT)/final
HANDOFF = $(PORT)/handoff
handoff_view = env VIEW_CORNER=$(1) VIEW_LIB_FILES="$(VIEW_LIBS_$(1))" PARTITION=rda_port \
  DESIGN_DB=$(PORT_FINAL)/final.odb SPEF_FILE=$(PORT_FINAL)/final.spef SDC_DIR=constraints RESULTS_DIR=$(HANDOFF) \
  $(PNR) flow/rda_port/handoff.tcl > $(HANDOFF)/$(1).log 2>&1

handoff-rda_port: $(if $(filter $(PORT)/final,$(PORT_FINAL)),final-rda_port)
	$(call stage,$(HANDOFF),rm -f $(HANDOFF)/*.sdc && $(foreach corner,slow typical fast,$(call handoff_view,$(corner)) &&) \
	  cp $(PORT_FINAL)/final.gds $(HANDOFF)/rda_port.gds && cp $(PORT_FINAL)/final.v $(HANDOFF)/rda_port.v \
	  && cp $(PORT_FINAL)/final.spef $(HANDOFF)/rda_port.spef,\
	  $(PORT_FINAL)/final.odb $(PORT_FINAL)/final.spef $(PORT_FINAL)/final.gds flow/rda_port/handoff.tcl \
	  constraints/rda_port.*.sdc $(SETTINGS))
