FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7

# layout views
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEF := $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_RC := $(KIT_DIR)/setRC.tcl
KIT_TRACKS := $(KIT_DIR)/openRoad/make_tracks.tcl

# slow corner, three thresholds
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_SS_LIB := $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# macros of each level
MACROS_icache_bank := fakeram_256x128 fakeram_32x46
MACROS_icache := fakeram7_128x64 fakeram_32x46
macro_lef = $(foreach m,$(MACROS_$(1)),$(KIT_DIR)/lef/$(m).lef)
macro_lib = $(foreach m,$(MACROS_$(1)),$(KIT_LIB_DIR)/$(m).lib)

# cells kept out of synthesis and repair
# The tiny xp cells are barred as the kit does, for pin access. Scan flops come in by swap after the
# floorplan, DFFHQx4 has no scan twin, and flops are held to LVT so that every one has an SDFH twin of
# the same threshold. The flop with a clear is left for the release stages of the reset synchronizers.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* \
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL
