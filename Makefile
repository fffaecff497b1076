FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD ?= build
export NUM_CORES ?= 8

include flow/platform.mk
include tools/tools.mk
include tools/hooks.mk
include tb/unit/unit.mk
include model/murphi/model.mk
include scripts/reports.mk
include tools/scan.mk
include tools/equiv.mk
include tools/sustained.mk

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PORT_RTL := $(call design_files,designs/rda_port.json)
TOP_RTL := $(call design_files,designs/kaslo_rda.json)
PORT = $(BUILD)/rda_port
TOP = $(BUILD)/kaslo_rda

.PHONY: all ci signoff synth floorplan place equiv early bench handoff clean

all: place

# STAGES
# A stage runs again only when the hash of its command and of the contents of
# its inputs differs from the one kept beside its results.
define stage
	@mkdir -p $(1)
	@sum=$$( ( echo '$(2)'; cat $(3) ) | sha256sum | cut -c1-64 ); \
	if [ -f $(1)/.stamp ] && [ "$$(cat $(1)/.stamp)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1)/.stamp; echo "$(1): running"; \
	  ( $(2) ) && echo $$sum > $(1)/.stamp || tail -n 20 $(1)/*.log; \
	fi; \
	test -f $(1)/.stamp
endef

# The Makefile's own recipes are hashed as commands; these files also set
# the environment that the tools read.
SETTINGS = flow/platform.mk tools/tools.mk

# SYNTHESIS
PORT_SYNTH_ENV = DESIGN_NAME=rda_port VERILOG_FILES="$(PORT_RTL)" VERILOG_TOP_PARAMS= SYNTH_BLACKBOXES= \
  MACRO_LIB_FILES= SDC_INCLUDE_DIR=/opt/signoff SDC_FILE=constraints/rda_port.func.sdc RESULTS_DIR=$(PORT)/synth
synth-rda_port:
	$(call stage,$(PORT)/synth,env $(PORT_SYNTH_ENV) $(SYNTH) > $(PORT)/synth/synth.log 2>&1,\
	  $(PORT_RTL) constraints/rda_port.*.sdc tools/synth.tcl $(SETTINGS))

TOP_SYNTH_ENV = DESIGN_NAME=kaslo_rda VERILOG_FILES="$(TOP_RTL)" VERILOG_TOP_PARAMS=NUM_BANKS=4 SYNTH_BLACKBOXES=rda_port \
  MACRO_LIB_FILES=$(SRAM_LIB) SDC_INCLUDE_DIR=/opt/signoff SDC_FILE=constraints/kaslo_rda.func.sdc RESULTS_DIR=$(TOP)/synth
synth-kaslo_rda:
	$(call stage,$(TOP)/synth,env $(TOP_SYNTH_ENV) $(SYNTH) > $(TOP)/synth/synth.log 2>&1,\
	  $(TOP_RTL) constraints/kaslo_rda.*.sdc tools/synth.tcl $(SETTINGS))

synth: synth-rda_port synth-kaslo_rda

# PARTITION LAYOUT
PORT_LAYOUT_ENV = $(shell sed -n 's/^export \([A-Z0-9_]*\) *= *\(.*\)$$/\1="\2"/p' flow/rda_port/config.mk) \
  ADDITIONAL_LEFS= ADDITIONAL_LIBS= SDC_DIR=constraints
PORT_FLOW = flow/read_design.tcl flow/pins.tcl flow/scan_insert.tcl flow/scan_stitch.tcl flow/reports.tcl flow/checks.tcl \
  flow/rda_port/config.mk flow/rda_port/pdn.tcl constraints/rda_port.*.sdc

floorplan-rda_port: synth-rda_port
	$(call stage,$(PORT)/floorplan,env $(PORT_LAYOUT_ENV) NETLIST=$(PORT)/synth/netlist.v \
	  RESULTS_DIR=$(PORT)/floorplan REPORTS_DIR=$(PORT)/floorplan $(PNR) flow/rda_port/floorplan.tcl \
	  > $(PORT)/floorplan/floorplan.log 2>&1,$(PORT)/synth/netlist.v flow/rda_port/floorplan.tcl $(PORT_FLOW) $(SETTINGS))

place-rda_port: floorplan-rda_port
	$(call stage,$(PORT)/place,env $(PORT_LAYOUT_ENV) DESIGN_DB=$(PORT)/floorplan/floorplan.odb \
	  RESULTS_DIR=$(PORT)/place REPORTS_DIR=$(PORT)/place $(PNR) flow/rda_port/place.tcl \
	  > $(PORT)/place/place.log 2>&1 && ! grep -E "$(PNR_UNMATCHED)" $(PORT)/place/place.log,\
	  $(PORT)/floorplan/floorplan.odb flow/rda_port/place.tcl $(PORT_FLOW) $(SETTINGS))

abstract-rda_port: place-rda_port
	$(call stage,$(PORT)/abstract,env $(PORT_LAYOUT_ENV) DESIGN_DB=$(PORT)/place/placed.odb \
	  RESULTS_DIR=$(PORT)/abstract $(PNR) flow/rda_port/abstract.tcl > $(PORT)/abstract/abstract.log 2>&1,\
	  $(PORT)/place/placed.odb flow/rda_port/abstract.tcl $(SETTINGS))

include flow/rda_port/back.mk

# TOP LAYOUT
include flow/kaslo_rda/top.mk
include flow/kaslo_rda/back.mk

floorplan: floorplan-rda_port floorplan-kaslo_rda
place: place-rda_port place-kaslo_rda

# EQUIVALENCE
# The placed netlist, scan chains included, against the RTL in functional mode.
equiv-rda_port: place-rda_port
	$(call stage,$(PORT)/equiv,$(EQUIV) rda_port $(PORT)/place/functional.v $(PORT)/synth/stages \
	  $(PORT)/equiv "core_clk rxa_clk rxb_clk" -- $(PORT_RTL),$(PORT)/place/functional.v $(PORT_RTL) \
	  tools/equiv.sh tools/equiv.yaml $(SETTINGS))

equiv: equiv-rda_port

# CHECKS
# Sign-off runs each have a folder of their own.
CI_FUNCTION ?= lock,design,bench,mutants,coverage
SIGNOFF_OUT = $(BUILD)/signoff

function-rda_port function-kaslo_rda: function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION) --out $(SIGNOFF_OUT)/$*.function

early-rda_port: place-rda_port
	signoff run signoff/rda_port.toml --early $(PORT)/place/placed.def --out $(SIGNOFF_OUT)/rda_port.early

early-kaslo_rda: synth-kaslo_rda
	signoff run signoff/kaslo_rda.toml --early $(TOP)/synth/netlist.v -D port_views=$(TOP)/views \
	  --out $(SIGNOFF_OUT)/kaslo_rda.early

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --floorplan $(PORT)/floorplan/floorplan.def \
  --placed $(PORT)/place/placed.def --config flow/rda_port/config.mk --limits signoff/rda_port.limits.toml \
  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(PORT)/abstract/rda_port.lef

check-floorplan-rda_port: abstract-rda_port
	$(CHECK_FLOORPLAN)

check-floorplan-kaslo_rda: abstract-rda_port floorplan-kaslo_rda
	$(CHECK_FLOORPLAN) --top $(TOP)/floorplan/floorplan.def --top-config flow/kaslo_rda/config.mk \
	  --top-limits signoff/kaslo_rda.limits.toml

# The nets across every vertical cut of the placed top, against 70% of the
# horizontal tracks in each region.
check-cuts-kaslo_rda: place-kaslo_rda
	python3 scripts/check_cuts.py --def $(TOP)/place/placed.def --config flow/kaslo_rda/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(PORT)/abstract/rda_port.lef --out $(TOP)/place/cut_check.txt

early: early-rda_port early-kaslo_rda

# HAND-OFF
# Every view of both levels that goes to the processor's integration, and
# the check that the top's constraints stand alone.
handoff: handoff-rda_port handoff-kaslo_rda check-handoff-sdc

# The pin map of the integration notes, from the routed top.
INTEGRATION_PINS = doc/integration_pins.rst
pins-kaslo_rda: $(if $(filter $(TOP)/final,$(TOP_FINAL)),final-kaslo_rda)
	python3 scripts/pin_map.py --def $(TOP_FINAL)/final.def --rst $(INTEGRATION_PINS) --title "Kaslo-RDA pin map"

bench: function-rda_port function-kaslo_rda

# SIGN-OFF
# Every level to GDS from this checkout, the whole sign-off run of each level,
# the project's own reports and the hand-off views. Every step runs, and the
# closing line counts the failures.
SIGNOFF_STEPS = handoff-rda_port final-kaslo_rda signoff-rda_port signoff-kaslo_rda reports-rda_port reports-kaslo_rda \
  scan-shift-rda_port scan-shift-kaslo_rda reset-x-rda_port reset-x-kaslo_rda check-cuts-kaslo_rda equiv-final-rda_port equiv-final-kaslo_rda \
  sustained-final handoff-kaslo_rda check-handoff-sdc
# A level passes only on the verdict SIGNOFF PASS, since an OPEN verdict also
# exits with 0. SIGNOFF_ARGS=--record makes the runs record their figures in
# runs/signoff.csv, to be committed after a change that moves them.
SIGNOFF_ARGS ?=
signoff-rda_port signoff-kaslo_rda: signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; status=$$?; \
	  cat $(SIGNOFF_OUT)/$*.log; test $$status -eq 0
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$*.log

signoff:
	@mkdir -p $(BUILD); rm -f $(BUILD)/signoff.log; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) -k --no-print-directory $$step; then result=passed; else result=FAILED; failed=$$((failed + 1)); fi; \
	  echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s" >> $(BUILD)/signoff.log; \
	done; \
	cat $(BUILD)/signoff.log; echo "$$failed failed"; test $$failed -eq 0

# CI
# Each step runs and is timed on its own, and the closing line counts them.
CI_STEPS = model-test unit place-rda_port equiv-rda_port check-floorplan-rda_port early-rda_port synth-kaslo_rda \
  early-kaslo_rda check-floorplan-kaslo_rda function-rda_port function-kaslo_rda
ci:
	@mkdir -p $(BUILD); rm -f $(BUILD)/ci.log; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=FAILED; failed=$$((failed + 1)); fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s" >> $(BUILD)/ci.log; \
	done; \
	cat $(BUILD)/ci.log; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(PORT) $(TOP)
