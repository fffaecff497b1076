# SCAN SHIFT AND RESET SIMULATION
# Gate-level runs of each level's netlist in the four-state simulator: a
# shift through every scan chain, and the control outputs after every reset
# from an unknown start. Each run has a folder of its own and fails on any
# error, or when its closing line is missing.
SCAN_SIM = poppy sim -nospecify --threads 3 --build-threads 3
SCAN_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS = $(sort $(wildcard $(SCAN_KIT)/asap7sc7p5t_*.v)) $(SCAN_KIT)/empty.v
SCAN_LOCAL_MODELS = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x256.sv
SCAN_CHAINS = python3 scripts/scan_chains.py --models $(SCAN_KIT_MODELS) --local-models $(SCAN_LOCAL_MODELS)

# NETLISTS
# The top's netlist is written from its latest database until the final
# stage leaves one of its own.
SCAN_PORT_NETLIST ?= $(BUILD)/rda_port/final/final.v
SCAN_TOP_DB ?= $(BUILD)/kaslo_rda/cts/cts.odb
SCAN_TOP_WRITTEN = $(BUILD)/kaslo_rda/scan_netlist/kaslo_rda.v
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/kaslo_rda/final/final.v) $(SCAN_TOP_WRITTEN))

SCAN_NETLISTS_rda_port = $(SCAN_PORT_NETLIST)
SCAN_NETLISTS_kaslo_rda = $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST)

$(SCAN_PORT_NETLIST):
	@echo "$@ is missing: build it with make final-rda_port"; exit 1

$(SCAN_TOP_WRITTEN): $(SCAN_TOP_DB)
	@mkdir -p $(@D)
	printf 'set_thread_count 3\nread_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(@D)/write.tcl
	laypnr -exit $(@D)/write.tcl > $(@D)/write.log 2>&1 || { tail -n 20 $(@D)/write.log; rm -f $@; exit 1; }

# One simulator run in FOLDER with the level's cell library and netlists:
# folder, level, testbench, options, closing line.
scan_run = cd $(1) && { echo cells.v; for file in $(abspath $(SCAN_LOCAL_MODELS) $(SCAN_NETLISTS_$(2)) tb/$(3).sv); \
  do echo $$file; done; } > files.f \
  && start=$$(date +%s) && $(SCAN_SIM) -f files.f --top $(3) $(4) > $(3).log 2>&1; status=$$?; \
  last=$$(grep -v '^ *$$' $(3).log | grep -v '^FATAL\|^ *Time:' | tail -n 1); \
  echo "$(3) on $(2): $$last in $$(( $$(date +%s) - start )) s, exit $$status"; \
  test $$status -eq 0 && test "$$last" = "$(5)"

# The chains are traced first, which gives the shift testbench its lengths
# and parities; a broken, merged or missing chain stops the target there.
define scan_shift
@rm -rf $(BUILD)/$(1)/scan_shift && mkdir -p $(BUILD)/$(1)/scan_shift
$(SCAN_CHAINS) --top $(1) --netlist $(SCAN_NETLISTS_$(1)) --report $(BUILD)/$(1)/scan_shift/chains.txt \
  --svh $(BUILD)/$(1)/scan_shift/scan_chains.svh --cells $(BUILD)/$(1)/scan_shift/cells.v
@$(call scan_run,$(BUILD)/$(1)/scan_shift,$(1),scan_shift_tb,-I .,SCAN SHIFT PASS)
endef

define reset_x
@rm -rf $(BUILD)/$(1)/reset_x && mkdir -p $(BUILD)/$(1)/reset_x
$(SCAN_CHAINS) --top $(1) --netlist $(SCAN_NETLISTS_$(1)) --cells $(BUILD)/$(1)/reset_x/cells.v --cells-only
@$(call scan_run,$(BUILD)/$(1)/reset_x,$(1),reset_x_tb,-G TOP=$(2),RESET X PASS)
endef

.PHONY: scan-shift-rda_port scan-shift-kaslo_rda reset-x-rda_port reset-x-kaslo_rda

scan-shift-rda_port: $(SCAN_NETLISTS_rda_port) scripts/scan_chains.py tb/scan_shift_tb.sv
	$(call scan_shift,rda_port)

scan-shift-kaslo_rda: $(SCAN_NETLISTS_kaslo_rda) scripts/scan_chains.py tb/scan_shift_tb.sv
	$(call scan_shift,kaslo_rda)

reset-x-rda_port: $(SCAN_NETLISTS_rda_port) scripts/scan_chains.py tb/reset_x_tb.sv
	$(call reset_x,rda_port,0)

reset-x-kaslo_rda: $(SCAN_NETLISTS_kaslo_rda) scripts/scan_chains.py tb/reset_x_tb.sv
	$(call reset_x,kaslo_rda,1)
