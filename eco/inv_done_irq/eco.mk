# Release 1.1: the invalidation-done interrupt, as a change on the routed top of release 1.0.1
# The frozen design is rebuilt as it was. The change is patched into copies of its RTL and testbench,
# synthesised with the same script, and made on the routed, filled top by a scripted stage.
# The RTL now holds the change and both levels are laid out from it, so these files are outside the
# build and CI. They run at commit 3469137, whose Makefile includes this file and whose sign-off
# configuration of the change is signoff/icache_inv_irq.toml (here icache_inv_irq.toml, beside
# designs/icache_inv_irq.json).
ECO_LEVEL := icache_inv_irq
ECO_DIR := eco/inv_done_irq
ECO_BUILD := $(BUILD)/$(ECO_LEVEL)
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch

# the changed design as a level of its own, for the synthesis and equivalence rules
TOP_$(ECO_LEVEL) := icache
RTL_$(ECO_LEVEL) = $(addprefix $(ECO_SOURCES)/,$(RTL_icache))
BLACKBOXES_$(ECO_LEVEL) := icache_bank
SDC_$(ECO_LEVEL) = $(SDC_icache)
CLOCKS_$(ECO_LEVEL) = $(CLOCKS_icache)
SCAN_OUT_$(ECO_LEVEL) = $(SCAN_OUT_icache)
MACROS_$(ECO_LEVEL) = $(MACROS_icache)

# patched copies of the RTL and the testbench
$(ECO_SOURCES)/key: FORCE
	@$(call write_key,$@,$(sort $(wildcard rtl/* tb/*.sv tb/*.f tb/models/* tb/unit/*)) $(ECO_PATCHES))

$(ECO_SOURCES)/patched: $(ECO_SOURCES)/key
	@echo "$(ECO_LEVEL): patched sources"
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	@cp -r rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCES) -p1 < $$patch || exit 1; done
	@touch $@

# synthesis of the patched RTL with the frozen script
$(ECO_BUILD)/synth/key: $(ECO_SOURCES)/patched FORCE
	@$(call write_key,$@,$(RTL_$(ECO_LEVEL)) $(SDC_icache) tools/synth.tcl,$(KIT_SS_LIB) $(call macro_lib,icache) $(KIT_DONT_USE) icache_bank)

$(ECO_BUILD)/synth/icache.v: $(ECO_BUILD)/synth/key
	@echo "$(ECO_LEVEL): synthesis"
	@rm -rf $(@D)/stages
	@$(call synthesize,$(ECO_LEVEL),$(@D))

# registers and pins that the change moves, their cones, and the routed cells it leaves dead
ECO_START := $(BUILD)/icache
ECO_COMPARE_LIBERTY = $(KIT_SS_LIB) $(call macro_lib,icache)
ECO_BLOCKS := rtl/icache_bank.sv $(foreach macro,$(MACROS_icache),tb/models/$(macro).sv)

$(ECO_BUILD)/compare/edits.tsv: $(ECO_BUILD)/synth/icache.v $(ECO_START)/8_fill.v scripts/eco_compare.py
	@echo "$(ECO_LEVEL): netlist comparison"
	@mkdir -p $(@D)
	@python3 scripts/eco_compare.py --old $(ECO_START)/8_fill.v --new $(ECO_BUILD)/synth/icache.v --top icache \
	  --liberty $(ECO_COMPARE_LIBERTY) --blocks $(ECO_BLOCKS) \
	  --scan-flops $$(sed -n 's/^set scan_flops {\(.*\)}/\1/p' flow/common/settings.tcl) \
	  --held scan_en=0 test_mode=0 --inserted "scan_out*" "*/scan_in*" --edits $@.new --report $(@D)/compare.rpt
	@mv $@.new $@

.PHONY: eco-sources eco-synth eco-compare
eco-sources: $(ECO_SOURCES)/patched
eco-synth: $(ECO_BUILD)/synth/icache.v
eco-compare: $(ECO_BUILD)/compare/edits.tsv

# the change on the routed, filled top of the release, with the partition views it was laid out with
ECO_LAYOUT_FILES := $(ECO_DIR)/layout.tcl $(ECO_DIR)/edits.tcl $(TOP_BACKEND) flow/icache/buses.tcl

$(ECO_BUILD)/8_fill.key: $(ECO_BUILD)/compare/edits.tsv $(ECO_START)/8_fill.odb FORCE
	@$(call write_key,$@,$(filter-out FORCE,$^) $(ECO_LAYOUT_FILES),$(ECO_THREADS) $(KIT_FF_LIB))

# a layout session on the changed top: $(call eco_layout,SCRIPT,LOG)
# The thread count is pinned, since the router's result depends on it.
ECO_THREADS := 8

eco_layout = FLOW_LEVEL=icache FLOW_BUILD=$(ECO_BUILD) FLOW_SETTINGS=flow/icache FLOW_HOOKS=tools/hooks \
  FLOW_SDC='$(SDC_icache)' FLOW_LIBERTY='$(KIT_SS_LIB) $(call macro_lib,icache)' \
  FLOW_LIBERTY_FAST='$(KIT_FF_LIB) $(call macro_lib,icache)' FLOW_MACRO_LEF='$(call macro_lef,icache)' \
  KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEF='$(KIT_CELL_LEF)' KIT_RC=$(KIT_RC) KIT_RCX=$(KIT_RCX) \
  KIT_TRACKS=$(KIT_TRACKS) KIT_DONT_USE='$(KIT_DONT_USE)' \
  $(PNR_TOOL) -threads $(ECO_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

$(ECO_BUILD)/8_fill.odb: $(ECO_BUILD)/8_fill.key
	@echo "$(ECO_LEVEL): change on the routed top"
	@rm -rf $(ECO_BUILD)/partition && cp -r $(ECO_START)/partition $(ECO_BUILD)/partition
	@ECO_DIR=$(ECO_DIR) ECO_START_DB=$(ECO_START)/8_fill.odb ECO_EDITS=$(ECO_BUILD)/compare/edits.tsv \
	  $(call eco_layout,$(ECO_DIR)/layout.tcl,$(ECO_BUILD)/8_fill.log)
	@grep -h "^eco: \|^8_fill " $(ECO_BUILD)/8_fill.log

.PHONY: eco-layout
eco-layout: $(ECO_BUILD)/8_fill.odb

# stream of the changed top: its cells from the filled DEF, then the partition's own stream
ECO_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call macro_lef,icache) $(CURDIR)/$(ECO_BUILD)/partition/icache_bank.lef

$(ECO_BUILD)/icache.gds: $(ECO_BUILD)/8_fill.odb flow/icache/merge_partition.py
	@echo "$(ECO_LEVEL): gds"
	@mkdir -p $(ECO_BUILD)/gds
	@sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(ECO_LEFS),<lef-files>$(lef)</lef-files>)#' $(KIT_LYT) > $(ECO_BUILD)/gds/icache.lyt
	@GDS_ALLOW_EMPTY='fakeram.*|icache_bank$$' klayout -zz -rd design_name=icache -rd in_def=$(ECO_BUILD)/8_fill.def \
	  -rd in_files='$(KIT_GDS)' -rd seal_file= -rd layer_map= -rd out_file=$(ECO_BUILD)/gds/cells.gds \
	  -rd tech_file=$(ECO_BUILD)/gds/icache.lyt -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/gds/merge.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/gds/merge.log; exit 1; }
	@klayout -zz -rd top_gds=$(ECO_BUILD)/gds/cells.gds -rd partition_gds=$(ECO_BUILD)/partition/icache_bank.gds \
	  -rd partition_name=icache_bank -rd out_gds=$@ -r flow/icache/merge_partition.py >> $(ECO_BUILD)/gds/merge.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/gds/merge.log; exit 1; }
	@tail -1 $(ECO_BUILD)/gds/merge.log

.PHONY: eco-gds
eco-gds: $(ECO_BUILD)/icache.gds

# the kit's extraction of the changed top, which its timing views read
$(eval $(call rc_extraction,$(ECO_LEVEL),$(call macro_lef,icache) $(CURDIR)/$(ECO_BUILD)/partition/icache_bank.lef))

# equivalence of the changed netlist with the patched RTL
$(ECO_BUILD)/equiv/passed: $(ECO_BUILD)/synth/icache.v tools/equiv.sh
	@echo "$(ECO_LEVEL): equivalence of the synthesized netlist with the patched RTL"
	@EQUIV_TOP=icache EQUIV_SOURCES='$(RTL_$(ECO_LEVEL))' EQUIV_LIBERTY='$(KIT_SS_LIB) $(call macro_lib,icache)' \
	  EQUIV_NETLIST=$< EQUIV_STAGES=$(ECO_BUILD)/synth/stages EQUIV_CLOCKS='$(CLOCKS_icache)' \
	  EQUIV_SCAN_OUT='$(SCAN_OUT_icache)' EQUIV_BLACKBOXES=icache_bank EQUIV_THREADS=$(THREADS) tools/equiv.sh $(ECO_BUILD)/equiv/run
	@touch $@

.PHONY: eco-equiv
eco-equiv: $(ECO_BUILD)/equiv/passed

.PHONY: eco-rc-extraction
eco-rc-extraction: $(ECO_BUILD)/8_fill.rcx.spef

# unit benches and the four-state reset check on the patched copies
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_MODEL_FILES = $(addprefix $(ECO_SOURCES)/,$(MODEL_FILES))

.PHONY: eco-unit eco-reset-check
eco-unit: $(ECO_SOURCES)/patched
	@mkdir -p $(ECO_BUILD)/unit
	@for unit in $(UNIT_BENCHES); do \
	  verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --Mdir $(ECO_BUILD)/unit/$$unit \
	    --top-module $$unit -o $$unit $(ECO_MODEL_FILES) $(ECO_RTL_FILES) $(ECO_SOURCES)/tb/unit/$$unit.sv \
	    >$(ECO_BUILD)/unit/$$unit.build.log 2>&1 || { echo "$$unit: build failed"; exit 1; }; \
	  $(ECO_BUILD)/unit/$$unit/$$unit >$(ECO_BUILD)/unit/$$unit.log 2>&1; \
	  if grep -q "BENCH FAIL" $(ECO_BUILD)/unit/$$unit.log || ! grep -q "BENCH PASS" $(ECO_BUILD)/unit/$$unit.log; then \
	    echo "$$unit: FAIL"; exit 1; fi; \
	  echo "$$unit: pass"; \
	done

eco-reset-check: $(ECO_SOURCES)/patched
	@mkdir -p $(ECO_BUILD)/reset_check
	@cd $(ECO_BUILD)/reset_check && $(FOUR_STATE_SIM) $(FOUR_STATE_SIM_FLAGS) --top reset_check_tb \
	  $(addprefix $(CURDIR)/,$(ECO_MODEL_FILES) $(ECO_RTL_FILES) $(ECO_SOURCES)/tb/reset_check_tb.sv) >log.txt 2>&1 \
	  && status=0 || status=$$?; tail -3 log.txt; grep -q "RESET CHECK PASS" log.txt && test $$status -eq 0

# every bench run of the change with the bound checks of the mutants' survivors, which the sign-off bench
# leaves out because they reach inside the design
ECO_BENCH_TESTS := $(BENCH_TESTS) inv_irq inv_irq_reset
ECO_CHECKED_BENCH := $(addprefix $(ECO_SOURCES)/,$(BENCH_FILES)) $(ECO_SOURCES)/tb/icache_checks.sv

.PHONY: eco-bench-checks
eco-bench-checks: $(ECO_SOURCES)/patched
	@mkdir -p $(ECO_BUILD)/bench_checks
	@verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --Mdir $(ECO_BUILD)/bench_checks/obj --top-module icache_tb -o ../icache_tb \
	  $(ECO_MODEL_FILES) $(ECO_RTL_FILES) $(ECO_CHECKED_BENCH) >$(ECO_BUILD)/bench_checks/build.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/bench_checks/build.log; exit 1; }
	@failed=0; for test in $(ECO_BENCH_TESTS); do \
	  $(ECO_BUILD)/bench_checks/icache_tb +test=$$test +period_ns=1.176 >$(ECO_BUILD)/bench_checks/$$test.log 2>&1 || true; \
	  if grep -q "^BENCH PASS" $(ECO_BUILD)/bench_checks/$$test.log && ! grep -q "BENCH FAIL" $(ECO_BUILD)/bench_checks/$$test.log \
	    && ! grep -qi "assertion failed\|%Error" $(ECO_BUILD)/bench_checks/$$test.log; then \
	    echo "$$test: pass"; else echo "$$test: FAIL"; failed=1; fi; \
	done; exit $$failed

# the new cells in their window of the routed top
$(ECO_BUILD)/images/eco.png: $(ECO_BUILD)/8_fill.odb $(ECO_DIR)/image.tcl
	@mkdir -p $(@D)
	@IMAGE_DEF=$(CURDIR)/$(ECO_BUILD)/8_fill.def IMAGE_OUT=$(CURDIR)/$@ IMAGE_WIDTH=900 IMAGE_LEF='$(ECO_LEFS)' \
	  IMAGE_FLOPS="$$(awk -F'\t' '$$1 == "flop" { print $$2 }' $(ECO_BUILD)/compare/edits.tsv | tr '\n' ' ')" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) $(ECO_DIR)/image.tcl \
	  > $(@D)/eco_image.log 2>&1 || { tail -20 $(@D)/eco_image.log; exit 1; }
	@tail -1 $(@D)/eco_image.log

.PHONY: eco-image
eco-image: $(ECO_BUILD)/images/eco.png
