SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# versions, part of every stage key so that a new tool rebuilds what it made
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(EQUIV_TOOL) --version)

# synthesis: $(call synthesize,LEVEL,RESULTS)
# A constraint that names nothing is only a warning to both tools, so the logs are searched for it.
define synthesize
SYNTH_TOP=$(TOP_$(1)) \
SYNTH_SOURCES='$(RTL_$(1))' \
SYNTH_BLACKBOXES='$(BLACKBOXES_$(1))' \
SYNTH_LIBERTY='$(KIT_SS_LIB) $(call macro_lib,$(1))' \
SYNTH_DONT_USE='$(KIT_DONT_USE)' \
SYNTH_SDC='$(SDC_$(1))' \
SYNTH_SDC_DIR=/opt/signoff \
SYNTH_THREADS=$(THREADS) \
SYNTH_RESULTS=$(2) \
$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }; \
! grep "SDC-002" $(2)/synth.log
endef

# a layout stage: $(call layout,LEVEL,SCRIPT,LOG)
define layout
FLOW_LEVEL=$(1) \
FLOW_BUILD=$(BUILD)/$(1) \
FLOW_SETTINGS=flow/$(1) \
FLOW_HOOKS=tools/hooks \
FLOW_NETLIST=$(BUILD)/$(1)/synth/$(TOP_$(1)).v \
FLOW_SDC='$(SDC_$(1))' \
FLOW_LIBERTY='$(KIT_SS_LIB) $(call macro_lib,$(1))' \
FLOW_MACRO_LEF='$(call macro_lef,$(1))' \
KIT_TECH_LEF=$(KIT_TECH_LEF) \
KIT_CELL_LEF='$(KIT_CELL_LEF)' \
KIT_RC=$(KIT_RC) \
KIT_TRACKS=$(KIT_TRACKS) \
KIT_DONT_USE='$(KIT_DONT_USE)' \
$(PNR_TOOL) -threads $(THREADS) -no_splash -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }; \
! grep -E "^\[WARNING STA-[0-9]+\] .* not found" $(3)
endef

# equivalence of a level's placed netlist with its RTL: $(call equivalence,LEVEL,FOLDER)
define equivalence
EQUIV_TOP=$(TOP_$(1)) \
EQUIV_SOURCES='$(RTL_$(1))' \
EQUIV_LIBERTY='$(KIT_SS_LIB) $(call macro_lib,$(1))' \
EQUIV_NETLIST=$(BUILD)/$(1)/4_place.v \
EQUIV_STAGES=$(BUILD)/$(1)/synth/stages \
EQUIV_CLOCKS='$(CLOCKS_$(1))' \
EQUIV_SCAN_OUT='$(SCAN_OUT_$(1))' \
EQUIV_THREADS=$(THREADS) \
tools/equiv.sh $(2)
endef
