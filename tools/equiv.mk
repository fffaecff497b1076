# FINAL EQUIVALENCE
# Each level's routed netlist, scan chains and fillers included, against its
# RTL in functional mode, in a folder of its own. The netlist and the stage
# that writes it are variables, so that the check can be pointed at an
# earlier stage's netlist.
EQUIV_FINAL_FILES = tools/equiv.sh tools/equiv.yaml tools/equiv.mk $(SETTINGS)
.PHONY: equiv-final equiv-final-rda_port equiv-final-kaslo_rda

PORT_FINAL_NETLIST ?= $(PORT)/final/final.v
PORT_FINAL_STAGE ?= final-rda_port
PORT_CLOCKS = core_clk rxa_clk rxb_clk

equiv-final-rda_port: $(PORT_FINAL_STAGE) synth-rda_port
	$(call stage,$(PORT)/equiv_final,EQUIV_BUDGET=1800 $(EQUIV) rda_port $(PORT_FINAL_NETLIST) $(PORT)/synth/stages \
	  $(PORT)/equiv_final "$(PORT_CLOCKS)" -- $(PORT_RTL),$(PORT_FINAL_NETLIST) $(PORT_RTL) $(EQUIV_FINAL_FILES))

# The partitions are black boxes, proved on their own, and stand in as their
# slow view, which the top's synthesis stages name. The SRAMs are macros.
# Both are compared at their pins.
TOP_FINAL_NETLIST ?= $(TOP)/final/final.v
TOP_FINAL_STAGE ?= final-kaslo_rda
TOP_CLOCKS = core_clk hclk $(foreach lane,0 1 2 3 4 5 6 7,phy$(lane)_rxa_clk phy$(lane)_rxb_clk)

equiv-final-kaslo_rda: $(TOP_FINAL_STAGE) synth-kaslo_rda
	$(call stage,$(TOP)/equiv_final,EQUIV_BUDGET=3600 EQUIV_MACRO_LIBS=$(SRAM_LIB) EQUIV_VIEW_LIBS=$(PORT_VIEW_SLOW) \
	  $(EQUIV) kaslo_rda $(TOP_FINAL_NETLIST) $(TOP)/synth/stages $(TOP)/equiv_final "$(TOP_CLOCKS)" -- \
	  -G NUM_BANKS=4 --blackbox rda_port $(TOP_RTL),$(TOP_FINAL_NETLIST) $(TOP_RTL) $(EQUIV_FINAL_FILES))

equiv-final: equiv-final-rda_port equiv-final-kaslo_rda
