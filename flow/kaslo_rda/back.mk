# TOP BACK END
# The clock trunk and trees with repair at both corners, global route with
# repair on its wires, detailed route, repair on the routed layout, then
# extraction and the GDS. Each stage starts from the one before it.
TOP_BACK_ENV = $(TOP_LAYOUT_ENV) ADDITIONAL_LIBS="$(SRAM_LIB) $(HANDOFF)/rda_port_slow.lib" \
  FAST_MACRO_LIBS="$(SRAM_LIB) $(HANDOFF)/rda_port_fast.lib"
TOP_BACK_FLOW = $(TOP_FLOW) flow/kaslo_rda/scenes.tcl flow/reports.tcl flow/checks.tcl flow/kaslo_rda/back.mk \
  $(HANDOFF)/rda_port_slow.lib $(HANDOFF)/rda_port_fast.lib

cts-kaslo_rda: place-kaslo_rda handoff-rda_port
	$(call stage,$(TOP)/cts,env $(TOP_BACK_ENV) DESIGN_DB=$(TOP)/place/placed.odb \
	  RESULTS_DIR=$(TOP)/cts REPORTS_DIR=$(TOP)/cts $(PNR) flow/kaslo_rda/cts.tcl \
	  > $(TOP)/cts/cts.log 2>&1 && ! grep -E "$(PNR_UNMATCHED)" $(TOP)/cts/cts.log,\
	  $(TOP)/place/placed.odb flow/kaslo_rda/cts.tcl $(TOP_BACK_FLOW) $(SETTINGS))

groute-kaslo_rda: cts-kaslo_rda
	$(call stage,$(TOP)/groute,env $(TOP_BACK_ENV) DESIGN_DB=$(TOP)/cts/cts.odb \
	  RESULTS_DIR=$(TOP)/groute REPORTS_DIR=$(TOP)/groute $(PNR) flow/kaslo_rda/route.tcl \
	  > $(TOP)/groute/groute.log 2>&1 && ! grep -E "$(PNR_UNMATCHED)" $(TOP)/groute/groute.log,\
	  $(TOP)/cts/cts.odb flow/kaslo_rda/route.tcl $(TOP_BACK_FLOW) $(SETTINGS))

route-kaslo_rda: groute-kaslo_rda
	$(call stage,$(TOP)/route,env $(TOP_BACK_ENV) DESIGN_DB=$(TOP)/groute/global.odb \
	  RESULTS_DIR=$(TOP)/route REPORTS_DIR=$(TOP)/route $(PNR) flow/kaslo_rda/detail.tcl \
	  > $(TOP)/route/route.log 2>&1 && ! grep -E "$(PNR_UNMATCHED)" $(TOP)/route/route.log,\
	  $(TOP)/groute/global.odb flow/kaslo_rda/detail.tcl $(TOP_BACK_FLOW) $(SETTINGS))

eco-kaslo_rda: route-kaslo_rda
	$(call stage,$(TOP)/eco,env $(TOP_BACK_ENV) DESIGN_DB=$(TOP)/route/routed.odb \
	  RESULTS_DIR=$(TOP)/eco REPORTS_DIR=$(TOP)/eco $(PNR) flow/kaslo_rda/eco.tcl \
	  > $(TOP)/eco/eco.log 2>&1 && ! grep -E "$(PNR_UNMATCHED)" $(TOP)/eco/eco.log,\
	  $(TOP)/route/routed.odb flow/kaslo_rda/eco.tcl $(TOP_BACK_FLOW) $(SETTINGS))

# The top's GDS takes the partitions' layout from their hand-off GDS. The
# SRAM models have no layout, so their cells stay empty.
TOP_GDS = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
  --output $(TOP)/final/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(HANDOFF)/rda_port.lef \
  --reference-dir $(TOP)/final \
  && GDS_ALLOW_EMPTY="$(SRAM_NAME)" klayout -zz -rd design_name=kaslo_rda -rd in_def=$(TOP)/final/final.def \
  -rd in_files="$(PORT_GDS_FILES) $(HANDOFF)/rda_port.gds" -rd seal_file= -rd out_file=$(TOP)/final/final.gds \
  -rd tech_file=$(TOP)/final/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/final/gds.log 2>&1

final-kaslo_rda: eco-kaslo_rda
	$(call stage,$(TOP)/final,env $(TOP_BACK_ENV) DESIGN_DB=$(TOP)/eco/eco.odb \
	  RESULTS_DIR=$(TOP)/final REPORTS_DIR=$(TOP)/final $(PNR) flow/kaslo_rda/finish.tcl \
	  > $(TOP)/final/final.log 2>&1 && ! grep -E "$(PNR_UNMATCHED)" $(TOP)/final/final.log && $(TOP_GDS),\
	  $(TOP)/eco/eco.odb flow/kaslo_rda/finish.tcl $(HANDOFF)/rda_port.gds $(TOP_BACK_FLOW) $(SETTINGS))

# PICTURE
# The routed top for the documents, cells coloured by unit.
TOP_ROUTED_IMAGE = doc/images/kaslo_rda_routed.png
picture-kaslo_rda: final-kaslo_rda
	python3 flow/kaslo_rda/picture.py --def $(TOP)/final/final.def \
	  --lef $(SC_LEF) $(SRAM_LEF) $(PORT)/abstract/rda_port.lef --scale 0.5 --png $(TOP_ROUTED_IMAGE)

# HAND-OFF VIEWS
# The routed top as the processor's integration reads it: abstract, one
# Liberty view a corner, each written in a session of its own from the
# extracted wires, the GDS, netlist, SPEF under each corner's name, and each
# mode's constraints written whole from the final database. The kit's
# extraction rules hold one RC corner, so the three SPEF files are the same
# extraction. Each mode's constraints must stand alone and are then read
# back on the hand-off netlist, where they must time as the database does.
# TOP_FINAL can name a copy of the final stage's results, which is then
# taken as it stands.
TOP_FINAL ?= $(TOP)/final
TOP_HANDOFF ?= $(TOP)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_THREADS = 4
HANDOFF_TOLERANCE = 0.5
top_handoff_env = env DESIGN_NAME=kaslo_rda HANDOFF_THREADS=$(HANDOFF_THREADS) SDC_DIR=constraints \
  DESIGN_DB=$(TOP_FINAL)/final.odb SPEF_FILE=$(TOP_FINAL)/final.spef RESULTS_DIR=$(TOP_HANDOFF)
top_view = $(top_handoff_env) HANDOFF_STEP=$(1) VIEW_LIB_FILES="$(VIEW_LIBS_$(1)) $(SRAM_LIB) $(HANDOFF)/rda_port_$(1).lib" \
  $(PNR) flow/kaslo_rda/handoff.tcl > $(TOP_HANDOFF)/$(1).log 2>&1

top_constraints = env $(TOP_BACK_ENV) $(top_handoff_env) HANDOFF_STEP=constraints \
  $(PNR) flow/kaslo_rda/handoff.tcl > $(TOP_HANDOFF)/constraints.log 2>&1
top_check = $(top_handoff_env) HANDOFF_STEP=check CHECK_MODE=$(1) CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
  CHECK_LEF_FILES="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(HANDOFF)/rda_port.lef" \
  CHECK_LIB_FILES="$(SLOW_LIB_FILES) $(SRAM_LIB) $(HANDOFF)/rda_port_slow.lib" \
  $(PNR) flow/kaslo_rda/handoff.tcl > $(TOP_HANDOFF)/check_$(1).log 2>&1 && ! grep -E "$(PNR_UNMATCHED)" $(TOP_HANDOFF)/check_$(1).log

# STANDALONE CONSTRAINTS
# A handed-off SDC sources no file and calls none of the procedures that
# the project's constraints define or source. Plain Tcl runs the check.
HANDOFF_SDC = $(foreach mode,func shift,$(TOP_HANDOFF)/kaslo_rda.$(mode).sdc)
standalone_sdc = env HANDOFF_STEP=standalone SDC_DIR=constraints CHECK_SDC_FILES="$(1)" tclsh flow/kaslo_rda/handoff.tcl

handoff-kaslo_rda: $(if $(filter $(TOP)/final,$(TOP_FINAL)),final-kaslo_rda) handoff-rda_port
	$(call stage,$(TOP_HANDOFF),rm -rf $(TOP_HANDOFF)/* && cp $(TOP_FINAL)/final.gds $(TOP_HANDOFF)/kaslo_rda.gds \
	  && cp $(TOP_FINAL)/final.v $(TOP_HANDOFF)/kaslo_rda.v \
	  && $(foreach corner,$(HANDOFF_CORNERS),cp $(TOP_FINAL)/final.spef $(TOP_HANDOFF)/kaslo_rda_$(corner).spef &&) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call top_view,$(corner)) &&) $(top_constraints) \
	  && $(call standalone_sdc,$(HANDOFF_SDC)) > $(TOP_HANDOFF)/standalone.log 2>&1 \
	  && $(call top_check,func) && $(call top_check,shift),\
	  $(TOP_FINAL)/final.odb $(TOP_FINAL)/final.spef $(TOP_FINAL)/final.gds $(TOP_FINAL)/final.v \
	  $(HANDOFF)/rda_port_slow.lib $(HANDOFF)/rda_port_typical.lib $(HANDOFF)/rda_port_fast.lib $(HANDOFF)/rda_port.lef \
	  flow/kaslo_rda/handoff.tcl flow/read_design.tcl flow/kaslo_rda/scenes.tcl constraints/kaslo_rda.*.sdc \
	  flow/kaslo_rda/config.mk $(TOOL_HOOKS) $(SETTINGS))

check-handoff-sdc: handoff-kaslo_rda
	$(call standalone_sdc,$(HANDOFF_SDC))

# Each case under tests/cases/handoff must be refused, but for the one
# written as the final database writes it.
HANDOFF_SDC_CASES = $(wildcard tests/cases/handoff/*.sdc)
check-handoff-sdc-cases:
	@test -n "$(HANDOFF_SDC_CASES)" && for file in $(HANDOFF_SDC_CASES); do \
	  if $(call standalone_sdc,$$file) > /dev/null 2>&1; then result=accepted; else result=refused; fi; \
	  case $$file in */standalone*) expected=accepted;; *) expected=refused;; esac; \
	  echo "$$file: $$result"; test $$result = $$expected || exit 1; \
	done
