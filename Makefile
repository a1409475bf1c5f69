SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci-flow

THREADS := 6
BUILD := build

include flow/common/kit.mk
include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/common/backend.mk
-include flow/icache/top.mk
-include ci.mk
-include signoff.mk
-include flow/handoff.mk

# levels
TOP_icache_bank := icache_bank
RTL_icache_bank := rtl/icache_bank.sv $(sort $(wildcard rtl/bank_*.sv)) rtl/sram_tag.sv rtl/sram_data.sv rtl/clock_gate.sv
SDC_icache_bank := constraints/icache_bank/func.sdc constraints/icache_bank/scan.sdc
CLOCKS_icache_bank := gpu_clk
SCAN_OUT_icache_bank := scan_out

TOP_icache := icache
RTL_icache := $(sort $(wildcard rtl/*.sv))
BLACKBOXES_icache := icache_bank
SDC_icache := constraints/icache/func.sdc constraints/icache/scan.sdc
CLOCKS_icache := gpu_clk fab_clk
SCAN_OUT_icache := scan_out

# scripts read by each stage
COMMON := flow/common/load.tcl flow/common/settings.tcl
STAGE_FILES_1_floorplan := $(COMMON) flow/common/dfm.tcl flow/common/floorplan.tcl settings.tcl macros.tcl pins.tcl
STAGE_FILES_2_pdn := $(COMMON) flow/common/dfm.tcl flow/common/power.tcl flow/common/pdn.tcl settings.tcl grid.tcl
STAGE_FILES_3_scan := $(COMMON) flow/common/scan.tcl flow/common/scan_swap.tcl settings.tcl
STAGE_FILES_4_place := $(COMMON) flow/common/dfm.tcl flow/common/scan.tcl flow/common/report.tcl flow/common/place.tcl settings.tcl
stage_files = $(foreach file,$(STAGE_FILES_$(2)),$(if $(findstring /,$(file)),$(file),flow/$(1)/$(file))) \
  $(SDC_$(1)) $(wildcard tools/hooks/*.tcl)

# A stage is keyed on the content of its inputs, not their dates: the key file is rewritten only when
# the hash of the inputs, the settings words and the tool versions changes.
write_key = mkdir -p $(dir $(1)); \
  { sha256sum $(2) | cut -d' ' -f1; echo '$(3) $(TOOL_VERSIONS)'; } | sha256sum > $(1).new; \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: FORCE
FORCE:

define level_rules
# synthesis
$(BUILD)/$(1)/synth/key: FORCE
	@$$(call write_key,$$@,$$(RTL_$(1)) $$(SDC_$(1)) tools/synth.tcl,$$(KIT_SS_LIB) $$(call macro_lib,$(1)) $$(KIT_DONT_USE) $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/key
	@echo "$(1): synthesis"
	@rm -rf $$(@D)/stages
	@$$(call synthesize,$(1),$$(@D))
	@grep -h "FLOW-040\|PROOF-001" $$(@D)/synth.log

# layout stages, each from the one before
$(BUILD)/$(1)/1_floorplan.key: $(BUILD)/$(1)/synth/$(1).v FORCE
	@$$(call write_key,$$@,$$< $$(call stage_files,$(1),1_floorplan),$$(KIT_TECH_LEF) $$(KIT_CELL_LEF) $$(call macro_lef,$(1)) $$(THREADS))

$(BUILD)/$(1)/2_pdn.key: $(BUILD)/$(1)/1_floorplan.odb FORCE
	@$$(call write_key,$$@,$$< $$(call stage_files,$(1),2_pdn),$$(THREADS))

$(BUILD)/$(1)/3_scan.key: $(BUILD)/$(1)/2_pdn.odb FORCE
	@$$(call write_key,$$@,$$< $$(call stage_files,$(1),3_scan),$$(THREADS))

$(BUILD)/$(1)/4_place.key: $(BUILD)/$(1)/3_scan.odb FORCE
	@$$(call write_key,$$@,$$< $$(call stage_files,$(1),4_place),$$(THREADS))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.key
	@echo "$(1): floorplan"
	@$$(call layout,$(1),flow/common/floorplan.tcl,$(BUILD)/$(1)/1_floorplan.log)

$(BUILD)/$(1)/2_pdn.odb: $(BUILD)/$(1)/2_pdn.key
	@echo "$(1): pdn"
	@$$(call layout,$(1),flow/common/pdn.tcl,$(BUILD)/$(1)/2_pdn.log)

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/3_scan.key
	@echo "$(1): scan_swap"
	@$$(call layout,$(1),flow/common/scan_swap.tcl,$(BUILD)/$(1)/3_scan.log)

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.key
	@echo "$(1): place"
	@$$(call layout,$(1),flow/common/place.tcl,$(BUILD)/$(1)/4_place.log)
	@grep -h "wns" $(BUILD)/$(1)/4_place.log

# own checks of the placed level and its equivalence with the RTL
$(BUILD)/$(1)/check/key: $(BUILD)/$(1)/4_place.odb FORCE
	@$$(call write_key,$$@,$(BUILD)/$(1)/4_place.def scripts/check_layout.tcl flow/$(1)/settings.tcl flow/common/settings.tcl)

$(BUILD)/$(1)/equiv/key: $(BUILD)/$(1)/4_place.odb FORCE
	@$$(call write_key,$$@,$(BUILD)/$(1)/4_place.v $$(RTL_$(1)) tools/equiv.sh,$$(KIT_SS_LIB) $$(call macro_lib,$(1)))

$(BUILD)/$(1)/check/passed: $(BUILD)/$(1)/check/key
	@echo "$(1): layout check"
	@mkdir -p $$(@D)
	@CHECK_DEF=$(BUILD)/$(1)/4_place.def CHECK_SETTINGS=flow/$(1)/settings.tcl \
	  CHECK_LEF='$$(KIT_TECH_LEF) $$(KIT_CELL_LEF) $$(call macro_lef,$(1))' \
	  openroad -no_init -no_splash -threads $$(THREADS) -exit scripts/check_layout.tcl > $$(@D)/check.log 2>&1 \
	  || { grep "FAULT\|CHECK\|rror" $$(@D)/check.log | tail -30; exit 1; }
	@grep -v "^\[INFO" $$(@D)/check.log
	@touch $$@

$(BUILD)/$(1)/equiv/passed: $(BUILD)/$(1)/equiv/key
	@echo "$(1): equivalence of the placed netlist with the RTL"
	@$$(call equivalence,$(1),$(BUILD)/$(1)/equiv/run)
	@touch $$@

# pictures of the placed level
$(BUILD)/$(1)/images/4_place.png: $(BUILD)/$(1)/4_place.odb flow/common/image.tcl
	@echo "$(1): pictures"
	@mkdir -p $$(@D)
	@IMAGE_DEF=$(CURDIR)/$(BUILD)/$(1)/4_place.def IMAGE_OUT=$(CURDIR)/$$(@D) \
	  IMAGE_LEF='$$(KIT_TECH_LEF) $$(KIT_CELL_LEF) $$(call macro_lef,$(1))' \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $$(THREADS) -exit flow/common/image.tcl \
	  > $$(@D)/image.log 2>&1 || { tail -20 $$(@D)/image.log; exit 1; }

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-place $(1)-check $(1)-equiv $(1)-images
$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/2_pdn.odb
$(1)-scan: $(BUILD)/$(1)/3_scan.odb
$(1)-place: $(BUILD)/$(1)/4_place.odb
$(1)-check: $(BUILD)/$(1)/check/passed
$(1)-equiv: $(BUILD)/$(1)/equiv/passed
$(1)-images: $(BUILD)/$(1)/images/4_place.png
endef

$(foreach level,icache_bank icache,$(eval $(call level_rules,$(level))))

# the flow that CI runs on every landing: the partition through global placement, its own checks and
# its equivalence with the RTL
.PHONY: ci-flow
ci-flow: icache_bank-place icache_bank-check icache_bank-equiv

# Every tool call takes THREADS threads, so the flow's own steps run one at a time.
.NOTPARALLEL: ci-flow $(foreach level,icache_bank icache,$(level)-check $(level)-equiv $(level)-images)
