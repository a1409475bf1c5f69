# views of the partition for the top, written from the partition's own layout
PARTITION_SOURCE := 4_place
PARTITION_VIEWS := $(BUILD)/icache/partition
PARTITION_VIEW_FILES := $(addprefix $(PARTITION_VIEWS)/icache_bank,.lef $(foreach corner,slow typical fast,_$(corner).lib _$(corner).power))
KIT_FF_LIB ?= $(subst _SS_,_FF_,$(KIT_SS_LIB))
KIT_TT_LIB ?= $(subst _SS_,_TT_,$(KIT_SS_LIB))

# Each corner is written in a session of its own, since a session with both gives every arc the slow
# corner's delays.
view_session = mkdir -p $(PARTITION_VIEWS); \
  VIEW_CORNER=$(1) VIEW_LIBERTY='$(2) $(call macro_lib,icache_bank)' VIEW_DIR=$(PARTITION_VIEWS) \
  VIEW_SOURCE=$(PARTITION_SOURCE) $(call layout,icache_bank,flow/icache/views.tcl,$(PARTITION_VIEWS)/$(1).log)

$(PARTITION_VIEWS)/key: $(BUILD)/icache_bank/$(PARTITION_SOURCE).odb FORCE
	@$(call write_key,$@,$< flow/icache/views.tcl $(SDC_icache_bank),$(KIT_SS_LIB) $(KIT_TT_LIB) $(KIT_FF_LIB) $(call macro_lib,icache_bank) $(THREADS))

$(PARTITION_VIEW_FILES) &: $(PARTITION_VIEWS)/key
	@echo "icache: views of icache_bank from its $(PARTITION_SOURCE) stage"
	@$(call view_session,slow,$(KIT_SS_LIB))
	@$(call view_session,typical,$(KIT_TT_LIB))
	@$(call view_session,fast,$(KIT_FF_LIB))
	@for view in $(notdir $(PARTITION_VIEW_FILES)); do mv $(PARTITION_VIEWS)/$$view.new $(PARTITION_VIEWS)/$$view; done

$(BUILD)/icache/1_floorplan.odb: $(PARTITION_VIEWS)/icache_bank.lef
$(BUILD)/icache/4_place.odb: $(PARTITION_VIEWS)/icache_bank_slow.lib flow/icache/regions.tcl

# first global route and static drop of the placed top, outside the stages
$(BUILD)/icache/bands/overflow.rpt: $(BUILD)/icache/4_place.odb flow/icache/bands.tcl
	@echo "icache: global route of the bands"
	@mkdir -p $(@D)
	@$(call layout,icache,flow/icache/bands.tcl,$(@D)/bands.log)
	@cat $@

$(BUILD)/icache/drop/drop.rpt: $(BUILD)/icache/4_place.odb flow/icache/drop.tcl
	@echo "icache: static drop"
	@mkdir -p $(@D)
	@$(call layout,icache,flow/icache/drop.tcl,$(@D)/drop.log)
	@cat $@

.PHONY: icache-partition-views icache-bands icache-drop
icache-partition-views: $(PARTITION_VIEW_FILES)
icache-bands: $(BUILD)/icache/bands/overflow.rpt
icache-drop: $(BUILD)/icache/drop/drop.rpt
