# views of the partition for the top
# The top reads the partition's routed hand-off views. With PARTITION_SOURCE=4_place it reads views written
# from the partition's placement instead, which lets the top start before the partition is routed.
PARTITION_SOURCE ?= routed
PARTITION_VIEWS := $(BUILD)/icache/partition
PARTITION_HANDOFF := $(BUILD)/icache_bank/views
PARTITION_HANDOFF_FILES := $(PARTITION_HANDOFF)/icache_bank.lef $(foreach corner,SS TT FF,$(PARTITION_HANDOFF)/icache_bank_$(corner).lib) \
  $(BUILD)/icache_bank/icache_bank.gds
PARTITION_VIEW_FILES := $(addprefix $(PARTITION_VIEWS)/icache_bank,.lef $(foreach corner,slow typical fast,_$(corner).lib _$(corner).power))
KIT_FF_LIB ?= $(subst _SS_,_FF_,$(KIT_SS_LIB))
KIT_TT_LIB ?= $(subst _SS_,_TT_,$(KIT_SS_LIB))

# Each corner is written in a session of its own, since a session with both gives every arc the slow
# corner's delays.
view_session = mkdir -p $(3); \
  VIEW_CORNER=$(1) VIEW_LIBERTY='$(2) $(call macro_lib,icache_bank)' VIEW_DIR=$(3) \
  VIEW_SOURCE=$(4) $(call layout,icache_bank,flow/icache/views.tcl,$(3)/$(1).log)

ifeq ($(PARTITION_SOURCE),routed)
# The hand-off views and the partition's stream are copied as one set, so that the top's layout, its
# stream and sign-off all see the same partition while the partition goes on. The partition's power at
# each corner comes from its routed database.
PARTITION_VIEW_FILES += $(PARTITION_VIEWS)/icache_bank.gds

$(PARTITION_VIEWS)/key: $(PARTITION_HANDOFF_FILES) $(BUILD)/icache_bank/8_fill.odb FORCE
	@$(call write_key,$@,$(PARTITION_HANDOFF_FILES) $(BUILD)/icache_bank/8_fill.odb flow/icache/views.tcl $(SDC_icache_bank),$(KIT_SS_LIB) $(KIT_TT_LIB) $(KIT_FF_LIB) $(THREADS))

$(PARTITION_VIEW_FILES) &: $(PARTITION_VIEWS)/key
	@echo "icache: routed views of icache_bank"
	@$(call view_session,slow,$(KIT_SS_LIB),$(PARTITION_VIEWS)/power,8_fill)
	@$(call view_session,typical,$(KIT_TT_LIB),$(PARTITION_VIEWS)/power,8_fill)
	@$(call view_session,fast,$(KIT_FF_LIB),$(PARTITION_VIEWS)/power,8_fill)
	@cp $(PARTITION_HANDOFF)/icache_bank.lef $(PARTITION_VIEWS)/icache_bank.lef
	@cp $(PARTITION_HANDOFF)/icache_bank_SS.lib $(PARTITION_VIEWS)/icache_bank_slow.lib
	@cp $(PARTITION_HANDOFF)/icache_bank_TT.lib $(PARTITION_VIEWS)/icache_bank_typical.lib
	@cp $(PARTITION_HANDOFF)/icache_bank_FF.lib $(PARTITION_VIEWS)/icache_bank_fast.lib
	@cp $(BUILD)/icache_bank/icache_bank.gds $(PARTITION_VIEWS)/icache_bank.gds
	@for corner in slow typical fast; do \
	  mv $(PARTITION_VIEWS)/power/icache_bank_$$corner.power.new $(PARTITION_VIEWS)/icache_bank_$$corner.power; done
else
$(PARTITION_VIEWS)/key: $(BUILD)/icache_bank/$(PARTITION_SOURCE).odb FORCE
	@$(call write_key,$@,$< flow/icache/views.tcl $(SDC_icache_bank),$(KIT_SS_LIB) $(KIT_TT_LIB) $(KIT_FF_LIB) $(call macro_lib,icache_bank) $(THREADS))

$(PARTITION_VIEW_FILES) &: $(PARTITION_VIEWS)/key
	@echo "icache: views of icache_bank from its $(PARTITION_SOURCE) stage"
	@$(call view_session,slow,$(KIT_SS_LIB),$(PARTITION_VIEWS),$(PARTITION_SOURCE))
	@$(call view_session,typical,$(KIT_TT_LIB),$(PARTITION_VIEWS),$(PARTITION_SOURCE))
	@$(call view_session,fast,$(KIT_FF_LIB),$(PARTITION_VIEWS),$(PARTITION_SOURCE))
	@for view in $(notdir $(PARTITION_VIEW_FILES)); do mv $(PARTITION_VIEWS)/$$view.new $(PARTITION_VIEWS)/$$view; done
endif

$(BUILD)/icache/1_floorplan.odb: $(PARTITION_VIEWS)/icache_bank.lef
$(BUILD)/icache/4_place.odb: $(PARTITION_VIEWS)/icache_bank_slow.lib flow/icache/regions.tcl

# first global route and static drop of the top, outside the stages
$(BUILD)/icache/bands/overflow.rpt: $(BUILD)/icache/4_place.odb flow/icache/bands.tcl
	@echo "icache: global route of the bands"
	@mkdir -p $(@D)
	@$(call layout,icache,flow/icache/bands.tcl,$(@D)/bands.log)
	@cat $@

# The drop is solved by OpenROAD as at sign-off, since the router's own solver spreads a partition's
# current over the whole of its pins. DROP_STAGE=4_place judges a grid before routing.
DROP_STAGE ?= 8_fill
DROP_PARTITION_REPORT ?= $(BUILD)/signoff/icache_bank/report.json

$(BUILD)/icache/drop/%/drop.rpt: $(BUILD)/icache/%.odb flow/icache/drop.tcl flow/icache/settings.tcl $(PARTITION_VIEWS)/icache_bank.lef \
  $(DROP_PARTITION_REPORT)
	@echo "icache: static drop of $*"
	@mkdir -p $(@D)
	@FLOW_LEVEL=icache FLOW_BUILD=$(BUILD)/icache FLOW_SETTINGS=flow/icache FLOW_HOOKS=tools/hooks FLOW_SDC='$(SDC_icache)' \
	  FLOW_LIBERTY='$(KIT_TT_LIB) $(call macro_lib,icache)' FLOW_MACRO_LEF='$(call macro_lef,icache)' \
	  KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEF='$(KIT_CELL_LEF)' KIT_RC=$(KIT_RC) KIT_DONT_USE='$(KIT_DONT_USE)' \
	  DROP_DEF=$(BUILD)/icache/$*.def DROP_DIR=$(@D) DROP_PARTITION_REPORT=$(DROP_PARTITION_REPORT) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/icache/drop.tcl > $(@D)/drop.log 2>&1 \
	  || { tail -20 $(@D)/drop.log; exit 1; }
	@cat $@

# hold buffers of the top by the pins they delay, and scan hops by the clock branches at their ends, at FF
$(BUILD)/icache/reports/%.hold_classes.rpt: $(BUILD)/icache/%.odb scripts/hold_classes.tcl flow/common/scan.tcl
	@HOLD_STAGE=$* HOLD_LIBERTY='$(call corner_lib,icache,FF) $(PARTITION_VIEWS)/icache_bank_fast.lib' HOLD_OUT=$@ \
	  $(call layout,icache,scripts/hold_classes.tcl,$(BUILD)/icache/reports/$*.hold_classes.log)
	@cat $@

.PHONY: icache-hold-classes
icache-hold-classes: $(BUILD)/icache/reports/8_fill.hold_classes.rpt

.PHONY: icache-partition-views icache-bands icache-drop
icache-partition-views: $(PARTITION_VIEW_FILES)
icache-bands: $(BUILD)/icache/bands/overflow.rpt
icache-drop: $(BUILD)/icache/drop/$(DROP_STAGE)/drop.rpt

# back end of the top
# The top's stages read the partition's view at each corner and put its long buses and clock trunk on the
# upper layers, so they run scripts of their own in place of the partition's, with the shared procedures.
TOP_BACKEND = $(COMMON) flow/common/dfm.tcl flow/common/scan.tcl flow/common/report.tcl flow/common/corners.tcl \
  flow/common/clock.tcl flow/common/trunk.tcl flow/icache/levels.tcl flow/icache/trunk.tcl flow/icache/buses.tcl flow/icache/settings.tcl \
  $(SDC_icache) $(wildcard tools/hooks/*.tcl) \
  $(PARTITION_VIEWS)/icache_bank_slow.lib $(PARTITION_VIEWS)/icache_bank_fast.lib

# $(call top_stage,FROM,STAGE,TITLE,SCRIPT)
define top_stage
$(BUILD)/icache/$(2).key: $(BUILD)/icache/$(1).odb $(PARTITION_VIEWS)/icache_bank_fast.lib FORCE
	@$$(call write_key,$$@,$$< $$(TOP_BACKEND) flow/icache/$(4),$$(THREADS) $$(KIT_FF_LIB))

$(BUILD)/icache/$(2).odb: $(BUILD)/icache/$(2).key
	@echo "icache: $(3)"
	@$$(call corner_layout,icache,flow/icache/$(4),$(BUILD)/icache/$(2).log)
	@grep -h "^$(2) " $(BUILD)/icache/$(2).log
endef

$(eval $(call top_stage,4_place,5_cts,clock tree,cts.tcl))
$(eval $(call top_stage,5_cts,6_groute,global route,groute.tcl))
$(eval $(call top_stage,6_groute,7_route,detailed route,route.tcl))
$(eval $(call top_stage,7_route,8_fill,fill and extraction,fill.tcl))
$(eval $(call rc_extraction,icache,$(call macro_lef,icache) $(CURDIR)/$(PARTITION_VIEWS)/icache_bank.lef))

# GDS of the top: the kit's cells from the filled DEF, then the partition's own stream in its empty cell
PARTITION_GDS := $(if $(filter routed,$(PARTITION_SOURCE)),$(PARTITION_VIEWS),$(BUILD)/icache_bank)/icache_bank.gds
TOP_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call macro_lef,icache) $(CURDIR)/$(PARTITION_VIEWS)/icache_bank.lef

$(BUILD)/icache/icache.gds: $(BUILD)/icache/8_fill.odb $(PARTITION_GDS) flow/icache/merge_partition.py
	@echo "icache: gds"
	@mkdir -p $(BUILD)/icache/gds
	@sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(TOP_LEFS),<lef-files>$(lef)</lef-files>)#' $(KIT_LYT) > $(BUILD)/icache/gds/icache.lyt
	@GDS_ALLOW_EMPTY='fakeram.*|icache_bank$$' klayout -zz -rd design_name=icache -rd in_def=$(BUILD)/icache/8_fill.def \
	  -rd in_files='$(KIT_GDS)' -rd seal_file= -rd layer_map= -rd out_file=$(BUILD)/icache/gds/cells.gds \
	  -rd tech_file=$(BUILD)/icache/gds/icache.lyt -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/icache/gds/merge.log 2>&1 \
	  || { tail -20 $(BUILD)/icache/gds/merge.log; exit 1; }
	@klayout -zz -rd top_gds=$(BUILD)/icache/gds/cells.gds -rd partition_gds=$(PARTITION_GDS) -rd partition_name=icache_bank \
	  -rd out_gds=$@ -r flow/icache/merge_partition.py >> $(BUILD)/icache/gds/merge.log 2>&1 \
	  || { tail -20 $(BUILD)/icache/gds/merge.log; exit 1; }
	@tail -1 $(BUILD)/icache/gds/merge.log

# pictures of the routed top
$(BUILD)/icache/images/8_fill.png: $(BUILD)/icache/8_fill.odb flow/icache/route_image.tcl
	@echo "icache: routed picture"
	@mkdir -p $(@D)
	@IMAGE_DEF=$(CURDIR)/$(BUILD)/icache/8_fill.def IMAGE_OUT=$(CURDIR)/$@ IMAGE_WIDTH=960 IMAGE_LEF='$(TOP_LEFS)' \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/icache/route_image.tcl \
	  > $(@D)/route_image.log 2>&1 || { tail -20 $(@D)/route_image.log; exit 1; }

.PHONY: icache-cts icache-groute icache-route icache-fill icache-gds icache-route-images icache-rc-timing
icache-rc-timing: $(BUILD)/icache/reports/8_fill.rcx.corners.rpt
icache-cts: $(BUILD)/icache/5_cts.odb
icache-groute: $(BUILD)/icache/6_groute.odb
icache-route: $(BUILD)/icache/7_route.odb
icache-fill: $(BUILD)/icache/8_fill.odb
icache-gds: $(BUILD)/icache/icache.gds
icache-route-images: $(BUILD)/icache/images/8_fill.png
