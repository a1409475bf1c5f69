# the kit's fast and typical corners, in the same thresholds as the slow one
KIT_FF_LIB = $(subst _SS_,_FF_,$(KIT_SS_LIB))
KIT_TT_LIB = $(subst _SS_,_TT_,$(KIT_SS_LIB))
KIT_RCX = $(KIT_DIR)/rcx_patterns.rules
KIT_GDS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LYT = $(KIT_DIR)/KLayout/asap7.lyt
VIEW_CORNERS := SS TT FF

BACKEND = $(COMMON) flow/common/dfm.tcl flow/common/scan.tcl flow/common/report.tcl flow/common/corners.tcl settings.tcl
STAGE_FILES_5_cts = $(BACKEND) flow/common/clock.tcl flow/common/trunk.tcl flow/common/cts.tcl
STAGE_FILES_6_groute = $(BACKEND) flow/common/groute.tcl
STAGE_FILES_7_route = $(BACKEND) flow/common/clock.tcl flow/common/trunk.tcl flow/common/route.tcl
STAGE_FILES_8_fill = $(BACKEND) flow/common/fill.tcl

# a layout stage that times the slow and fast corners: $(call corner_layout,LEVEL,SCRIPT,LOG)
corner_layout = FLOW_LIBERTY_FAST='$(KIT_FF_LIB) $(call macro_lib,$(1))' KIT_RCX=$(KIT_RCX) \
  $(call layout,$(1),$(2),$(3))

# one corner's Liberty: $(call corner_lib,LEVEL,CORNER)
corner_lib = $(subst _SS_,_$(2)_,$(KIT_SS_LIB)) $(call macro_lib,$(1))

# $(call backend_stage,LEVEL,FROM,STAGE,TITLE,SCRIPT)
define backend_stage
$(BUILD)/$(1)/$(3).key: $(BUILD)/$(1)/$(2).odb FORCE
	@$$(call write_key,$$@,$$< $$(call stage_files,$(1),$(3)),$$(THREADS) $$(KIT_FF_LIB))

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).key
	@echo "$(1): $(4)"
	@$$(call corner_layout,$(1),flow/common/$(5),$(BUILD)/$(1)/$(3).log)
	@grep -h "^$(3) " $(BUILD)/$(1)/$(3).log
endef

# The router's own extraction reads about 9% more capacitance than the sign-off extraction, and views written
# from it were optimistic at the top. Views and the routed timing report take OpenROAD's extraction of the
# routed DEF instead, with the kit's rules and cut resistances, which equals the sign-off's net by net.
# $(call rc_extraction,LEVEL,LEF)
define rc_extraction
$(BUILD)/$(1)/8_fill.rcx.spef: $(BUILD)/$(1)/8_fill.odb flow/common/extract.tcl $(2)
	@echo "$(1): extraction with the kit's rules"
	@KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEF='$(KIT_CELL_LEF)' EXTRACT_LEF='$(2)' KIT_RCX=$(KIT_RCX) \
	  EXTRACT_DEF=$(BUILD)/$(1)/8_fill.def EXTRACT_SPEF=$$@.new \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/extract.tcl > $(BUILD)/$(1)/8_fill.rcx.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/8_fill.rcx.log; exit 1; }
	@mv $$@.new $$@

# worst setup and hold of the routed level on that extraction
$(BUILD)/$(1)/reports/8_fill.rcx.corners.rpt: $(BUILD)/$(1)/8_fill.rcx.spef flow/common/rc_timing.tcl
	@echo "$(1): routed timing on the kit's extraction"
	@$$(call corner_layout,$(1),flow/common/rc_timing.tcl,$(BUILD)/$(1)/reports/8_fill.rcx.log)
	@cat $$@
endef

# $(call view_rule,LEVEL,CORNER)
define view_rule
$(BUILD)/$(1)/views/$(1)_$(2).lib: $(BUILD)/$(1)/8_fill.odb $(BUILD)/$(1)/8_fill.rcx.spef flow/common/views.tcl
	@echo "$(1): $(2) timing view"
	@mkdir -p $$(@D)
	@FLOW_VIEW_CORNER=$(2) FLOW_VIEW_LIBERTY='$$(call corner_lib,$(1),$(2))' \
	  $$(call layout,$(1),flow/common/views.tcl,$(BUILD)/$(1)/views/$(2).log)
endef

define backend_rules
$(call backend_stage,$(1),4_place,5_cts,clock tree,cts.tcl)
$(call rc_extraction,$(1),$(call macro_lef,$(1)))
$(call backend_stage,$(1),5_cts,6_groute,global route,groute.tcl)
$(call backend_stage,$(1),6_groute,7_route,detailed route,route.tcl)
$(call backend_stage,$(1),7_route,8_fill,fill and extraction,fill.tcl)

# GDS from the filled DEF, with the kit's cells; the macros have no layout and stay empty
$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/8_fill.odb
	@echo "$(1): gds"
	@mkdir -p $(BUILD)/$(1)/gds
	@sed 's#<lef-files>.*</lef-files>#$$(foreach lef,$$(KIT_TECH_LEF) $$(KIT_CELL_LEF) $$(call macro_lef,$(1)),<lef-files>$$(lef)</lef-files>)#' \
	  $$(KIT_LYT) > $(BUILD)/$(1)/gds/$(1).lyt
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$$(TOP_$(1)) -rd in_def=$(BUILD)/$(1)/8_fill.def \
	  -rd in_files='$$(KIT_GDS)' -rd seal_file= -rd layer_map= -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/gds/$(1).lyt \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/gds/merge.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds/merge.log; exit 1; }

# hand-off views: the abstract, and Liberty for each corner in a session of its own
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/8_fill.odb flow/common/abstract.tcl
	@echo "$(1): abstract"
	@mkdir -p $$(@D)
	@$$(call layout,$(1),flow/common/abstract.tcl,$(BUILD)/$(1)/views/abstract.log)
	@for net in VDD VSS; do awk "/PIN $$$$net\$$$$/,/END $$$$net\$$$$/" $$@ | grep -q "LAYER M6" \
	  || { echo "$$@: $$$$net has no pin on M6"; exit 1; }; done

$(call view_rule,$(1),SS)
$(call view_rule,$(1),TT)
$(call view_rule,$(1),FF)

# static drop of the routed level at the typical corner, an estimate with the tool's default activity
$(BUILD)/$(1)/ir/drop.rpt: $(BUILD)/$(1)/8_fill.odb flow/common/ir.tcl flow/$(1)/settings.tcl
	@echo "$(1): static drop"
	@mkdir -p $$(@D)
	@FLOW_VIEW_LIBERTY='$$(call corner_lib,$(1),TT)' $$(call layout,$(1),flow/common/ir.tcl,$(BUILD)/$(1)/ir/ir.log)
	@cat $$@

# hold buffers by the pins they delay, and scan hops by the clock branches at their ends, at FF
$(BUILD)/$(1)/reports/%.hold_classes.rpt: $(BUILD)/$(1)/%.odb scripts/hold_classes.tcl flow/common/scan.tcl
	@HOLD_STAGE=$$* HOLD_LIBERTY='$$(call corner_lib,$(1),FF)' HOLD_OUT=$$@ \
	  $$(call layout,$(1),scripts/hold_classes.tcl,$(BUILD)/$(1)/reports/$$*.hold_classes.log)
	@cat $$@

# pictures of the routed level
$(BUILD)/$(1)/images/8_fill.png: $(BUILD)/$(1)/8_fill.odb flow/common/route_image.tcl
	@echo "$(1): routed pictures"
	@mkdir -p $$(@D)
	@IMAGE_DEF=$(CURDIR)/$(BUILD)/$(1)/8_fill.def IMAGE_OUT=$(CURDIR)/$$(@D) \
	  IMAGE_LEF='$$(KIT_TECH_LEF) $$(KIT_CELL_LEF) $$(call macro_lef,$(1))' \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $$(THREADS) -exit flow/common/route_image.tcl \
	  > $$(@D)/route_image.log 2>&1 || { tail -20 $$(@D)/route_image.log; exit 1; }

.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-fill $(1)-gds $(1)-views $(1)-ir $(1)-route-images $(1)-backend \
  $(1)-hold-classes $(1)-rc-timing
$(1)-cts: $(BUILD)/$(1)/5_cts.odb
$(1)-groute: $(BUILD)/$(1)/6_groute.odb
$(1)-route: $(BUILD)/$(1)/7_route.odb
$(1)-fill: $(BUILD)/$(1)/8_fill.odb
$(1)-gds: $(BUILD)/$(1)/$(1).gds
$(1)-views: $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
$(1)-ir: $(BUILD)/$(1)/ir/drop.rpt
$(1)-rc-timing: $(BUILD)/$(1)/reports/8_fill.rcx.corners.rpt
$(1)-route-images: $(BUILD)/$(1)/images/8_fill.png
$(1)-hold-classes: $(foreach stage,5_cts 8_fill,$(BUILD)/$(1)/reports/$(stage).hold_classes.rpt)
$(1)-backend: $(1)-gds $(1)-views $(1)-ir $(1)-route-images $(1)-rc-timing
endef

$(eval $(call backend_rules,icache_bank))

.NOTPARALLEL: icache_bank-backend icache_bank-views
