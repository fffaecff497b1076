# PLATFORM
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# All three threshold flavours are offered to synthesis and repair. The SLVT
# share of the cells is checked after placement.
VT_TAGS = L R SL
lib_files = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export SLOW_LIB_FILES = $(call lib_files,SS)
export FAST_LIB_FILES = $(call lib_files,FF)
export TYPICAL_LIB_FILES = $(call lib_files,TT)
export LIB_FILES = $(SLOW_LIB_FILES)

# SRAM
export SRAM_NAME = fakeram7_256x256
export SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
export SRAM_LIB = $(LIB_DIR)/$(SRAM_NAME).lib

# LEF
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export PLACE_SITE = asap7sc7p5t

# CELLS
# DFFHQx4 has no scan twin, and the plain flops are swapped for SDFH after
# the floorplan, so only DFFHQN may stand in the netlist. The kit's small
# cells (xp, x1p) are barred as the platform bars them.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
