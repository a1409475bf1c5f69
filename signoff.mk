# own checks of the routed levels, for what the sign-off tool does not measure
SIGNOFF_OUT := $(BUILD)/signoff
CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_TIMEOUT := 3600
CHECK_SCRIPTS := scripts/checks
CHECK_LAYOUT = timeout $(CHECK_TIMEOUT) $(PNR_TOOL) -threads $(CHECK_THREADS) -no_splash -exit
CHECK_CORNERS := SS TT FF
CHECK_MACROS := $(sort $(MACROS_icache) $(MACROS_icache_bank))
CHECK_MACRO_LIBS = $(sort $(call macro_lib,icache) $(call macro_lib,icache_bank))
CHECK_MACRO_MODELS := $(foreach macro,$(CHECK_MACROS),tb/models/$(macro).sv)
check_liberty = $(KIT_$(1)_LIB) $(CHECK_MACRO_LIBS)

# The top that the checks judge and the hand-off carries: the routed top's build folder.
RELEASE_TOP := icache
top_level = $(if $(filter icache,$(1)),$(RELEASE_TOP),$(1))

# The checks read what sign-off read and extracted. CHECK_SOURCE=flow reads the flow's own netlists and
# parasitics instead, while a sign-off run is missing or under way.
CHECK_SOURCE ?= signoff
ifeq ($(CHECK_SOURCE),flow)
check_netlist = $(BUILD)/$(call top_level,$(1))/8_fill.v
check_spef = $(BUILD)/$(call top_level,$(1))/8_fill.rcx.spef
else
check_netlist = $(SIGNOFF_OUT)/$(call top_level,$(1))/layout/final.v
check_spef = $(SIGNOFF_OUT)/$(call top_level,$(1))/parasitics/$(2).spef
endif
check_database = $(BUILD)/$(call top_level,$(1))/8_fill.odb

# a bad input for one run of a check (tests/cases/), as the check-faults target applies them
CHECK_CASE ?=
CHECK_EXTRA_SDC ?=
NETLIST_CASE ?=
SCAN_PLUSARGS ?=

# netlists without fill and taps, for timing and simulation
$(CHECKS)/netlists/%.v: FORCE
	@mkdir -p $(@D)
	@test -s $(call check_netlist,$*) || { echo "no netlist $(call check_netlist,$*)"; exit 1; }
	@python3 $(CHECK_SCRIPTS)/netlist.py $(call check_netlist,$*) $@
	@$(if $(NETLIST_CASE),sed -i -f $(NETLIST_CASE) $@ && echo "case: $(NETLIST_CASE) applied to $@")

# shared environment of the flat sessions
flat_environment = $(foreach corner,$(CHECK_CORNERS),CHECK_LIBERTY_$(corner)='$(call check_liberty,$(corner))') \
  CHECK_NETLISTS='$(CHECKS)/netlists/icache_bank.v $(CHECKS)/netlists/icache.v' \
  CHECK_TOP=icache CHECK_PARTITION=icache_bank \
  CHECK_TOP_SPEF=$(call check_spef,icache,$(1)) CHECK_PARTITION_SPEF=$(call check_spef,icache_bank,$(1)) \
  CHECK_CORNER=$(1) CHECK_CASE=$(CHECK_CASE)

# join the parts of a check into its result and fail on any failing line
finish_check = cat $(1)/*.part > $(1)/result.txt; \
  echo "$$(grep -c '^pass' $(1)/result.txt) passed, $$(grep -c '^FAIL' $(1)/result.txt) failed"; \
  ! grep -q '^FAIL' $(1)/result.txt

.PHONY: check-scan-shift check-flat-timing check-clock-tree check-slvt check-ir-stack check-floorplan check-dfm

# scan shift through every chain of each routed level
SCAN_LEVELS ?= icache_bank icache
scan_netlists_icache_bank = $(CHECKS)/netlists/icache_bank.v
scan_netlists_icache = $(CHECKS)/netlists/icache.v $(CHECKS)/netlists/icache_bank.v

define scan_level
@python3 $(CHECK_SCRIPTS)/scan_shift.py --key scan_shift_$(1) --top $(1) --netlist $(scan_netlists_$(1)) \
  --clocks $(CLOCKS_$(1)) --liberty $(KIT_SS_LIB) --macro-models $(CHECK_MACRO_MODELS) --bench tb/scan/scan_tb.sv \
  --simulator '$(FOUR_STATE_SIM) $(FOUR_STATE_SIM_FLAGS)' --plusargs '$(SCAN_PLUSARGS)' \
  --timeout $(CHECK_TIMEOUT) --folder $(CHECKS)/scan/$(1) || true
@cp $(CHECKS)/scan/$(1)/result.txt $(CHECKS)/scan/$(1).part || echo "FAIL scan_shift_$(1) run: no result" > $(CHECKS)/scan/$(1).part

endef

check-scan-shift: $(foreach level,$(SCAN_LEVELS),$(scan_netlists_$(level)))
	@rm -rf $(CHECKS)/scan
	@mkdir -p $(CHECKS)/scan
	$(foreach level,$(SCAN_LEVELS),$(call scan_level,$(level)))
	@$(call finish_check,$(CHECKS)/scan)

# setup and hold of both levels as one design, in each mode at the slow and fast corners
check-flat-timing: $(CHECKS)/netlists/icache_bank.v $(CHECKS)/netlists/icache.v
	@rm -rf $(CHECKS)/flat_timing
	@mkdir -p $(CHECKS)/flat_timing
	@for corner in SS FF; do for mode in func shift; do \
	  $(call flat_environment,$$corner) CHECK_KEY=flat_timing CHECK_MODE=$$mode \
	  CHECK_SDC="constraints/icache/$$mode.sdc constraints/icache/scan.sdc $(CHECK_EXTRA_SDC)" \
	  CHECK_REPORTS=$(CHECKS)/flat_timing CHECK_RESULT=$(CHECKS)/flat_timing/$${mode}_$$corner.part \
	  $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/flat_timing.tcl > $(CHECKS)/flat_timing/$${mode}_$$corner.log 2>&1 || true; \
	  test -s $(CHECKS)/flat_timing/$${mode}_$$corner.part || \
	    echo "FAIL flat_timing $$mode/$$corner/run: no result (see $${mode}_$$corner.log)" \
	    > $(CHECKS)/flat_timing/$${mode}_$$corner.part; \
	  cat $(CHECKS)/flat_timing/$${mode}_$$corner.part; done; done
	@$(call finish_check,$(CHECKS)/flat_timing)

# skew and insertion delay of gpu_clk over both levels, at every corner
CLOCK_MAX_SKEW := 100
CLOCK_MAX_INSERTION := 600

check-clock-tree: $(CHECKS)/netlists/icache_bank.v $(CHECKS)/netlists/icache.v
	@rm -rf $(CHECKS)/clock_tree
	@mkdir -p $(CHECKS)/clock_tree
	@for corner in $(CHECK_CORNERS); do \
	  $(call flat_environment,$$corner) CHECK_KEY=clock_tree CHECK_CLOCK=gpu_clk \
	  CHECK_MACROS='$(CHECK_MACROS)' CHECK_MAX_SKEW=$(CLOCK_MAX_SKEW) CHECK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	  CHECK_SDC="constraints/icache/func.sdc constraints/icache/scan.sdc" \
	  CHECK_REPORTS=$(CHECKS)/clock_tree CHECK_RESULT=$(CHECKS)/clock_tree/$$corner.part \
	  $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/clock_tree.tcl > $(CHECKS)/clock_tree/$$corner.log 2>&1 || true; \
	  test -s $(CHECKS)/clock_tree/$$corner.part || \
	    echo "FAIL clock_tree $$corner/run: no result (see $$corner.log)" > $(CHECKS)/clock_tree/$$corner.part; \
	  cat $(CHECKS)/clock_tree/$$corner.part; done
	@$(call finish_check,$(CHECKS)/clock_tree)

# share of SLVT cells at each level
MAX_SLVT_SHARE := 32

check-slvt: $(CHECKS)/netlists/icache_bank.v $(CHECKS)/netlists/icache.v
	@rm -rf $(CHECKS)/slvt
	@mkdir -p $(CHECKS)/slvt
	@python3 $(CHECK_SCRIPTS)/slvt_share.py --limit $(MAX_SLVT_SHARE) --out $(CHECKS)/slvt/result.part \
	  --level icache_bank icache_bank $(CHECKS)/netlists/icache_bank.v \
	  --level icache icache $(CHECKS)/netlists/icache.v || true
	@$(call finish_check,$(CHECKS)/slvt)

# static drop where the partition's own drop adds to the top's drop at its pins
IR_STACK_LIMIT := 2.5

check-ir-stack: $(CHECKS)/netlists/icache.v
	@rm -rf $(CHECKS)/ir_stack
	@mkdir -p $(CHECKS)/ir_stack
	@python3 $(CHECK_SCRIPTS)/ir_stack.py --key ir_stack --limit $(IR_STACK_LIMIT) \
	  --top-run $(IR_TOP_RUN) --partition-run $(IR_PARTITION_RUN) \
	  --top icache --partition icache_bank --netlist $(CHECKS)/netlists/icache.v \
	  --out $(CHECKS)/ir_stack/result.part || true
	@$(call finish_check,$(CHECKS)/ir_stack)

IR_TOP_RUN ?= $(SIGNOFF_OUT)/$(RELEASE_TOP)
IR_PARTITION_RUN ?= $(SIGNOFF_OUT)/icache_bank

# partition utilization at placement, and the channels between the partitions at the top
UTILIZATION_TARGET := 52
UTILIZATION_BELOW := 2
UTILIZATION_ABOVE := 8
MAX_CHANNEL := 12

floorplan_environment = CHECK_SITE_WIDTH=0.054 CHECK_PAD_PINS=5 CHECK_TARGET=$(UTILIZATION_TARGET) \
  CHECK_BELOW=$(UTILIZATION_BELOW) CHECK_ABOVE=$(UTILIZATION_ABOVE) CHECK_PARTITION=icache_bank \
  CHECK_MAX_CHANNEL=$(MAX_CHANNEL) CHECK_CASE=$(CHECK_CASE)

check-floorplan:
	@rm -rf $(CHECKS)/floorplan
	@mkdir -p $(CHECKS)/floorplan
	@$(floorplan_environment) CHECK_KEY=utilization_icache_bank CHECK_MEASURE=utilization CHECK_ITEM=placed \
	  CHECK_DATABASE=$(BUILD)/icache_bank/4_place.odb CHECK_RESULT=$(CHECKS)/floorplan/1.part \
	  $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/floorplan.tcl > $(CHECKS)/floorplan/utilization.log 2>&1 || true
	@$(floorplan_environment) CHECK_KEY=channels_icache CHECK_MEASURE=channels \
	  CHECK_DATABASE=$(call check_database,icache) CHECK_RESULT=$(CHECKS)/floorplan/2.part \
	  $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/floorplan.tcl > $(CHECKS)/floorplan/channels.log 2>&1 || true
	@$(floorplan_environment) CHECK_KEY=utilization_icache_bank CHECK_MEASURE=utilization CHECK_ITEM=routed \
	  CHECK_NOTE=1 CHECK_DATABASE=$(call check_database,icache_bank) CHECK_RESULT=$(CHECKS)/floorplan/3.part \
	  $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/floorplan.tcl > $(CHECKS)/floorplan/routed.log 2>&1 || true
	@for part in 1 2; do test -s $(CHECKS)/floorplan/$$part.part || \
	  echo "FAIL floorplan run$$part: no result" > $(CHECKS)/floorplan/$$part.part; done
	@cat $(CHECKS)/floorplan/*.part
	@$(call finish_check,$(CHECKS)/floorplan)

# DFM compliance of both routed levels and the die, with its report
dfm_environment = CHECK_OUT=$(CHECKS)/dfm CHECK_PARTITION=icache_bank CHECK_RESERVED='M6 5 M7 4' \
  CHECK_PIN_ACCESS=1.0 CHECK_SITE_WIDTH=0.054 CHECK_PAD_PINS=5 CHECK_PAD_SITES=1 CHECK_CASE=$(CHECK_CASE)

check-dfm:
	@rm -rf $(CHECKS)/dfm
	@mkdir -p $(CHECKS)/dfm
	@$(dfm_environment) CHECK_KEY=dfm_icache CHECK_LEVEL=icache CHECK_ROLE=top \
	  CHECK_DATABASE=$(call check_database,icache) CHECK_TRUNK_LAYERS='M6 M7' CHECK_CLOCK_PORTS='$(CLOCKS_icache)' \
	  CHECK_RESULT=$(CHECKS)/dfm/icache.run $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/dfm.tcl > $(CHECKS)/dfm/icache.log 2>&1 \
	  || { cat $(CHECKS)/dfm/icache.run; cp $(CHECKS)/dfm/icache.run $(CHECKS)/dfm/result.txt; exit 1; }
	@$(dfm_environment) CHECK_KEY=dfm_icache_bank CHECK_LEVEL=icache_bank CHECK_ROLE=partition \
	  CHECK_DATABASE=$(call check_database,icache_bank) CHECK_TRUNK_LAYERS='M5 M6' \
	  CHECK_CLOCK_PORTS='$(CLOCKS_icache_bank)' CHECK_RESULT=$(CHECKS)/dfm/icache_bank.run \
	  $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/dfm.tcl > $(CHECKS)/dfm/icache_bank.log 2>&1 \
	  || { cat $(CHECKS)/dfm/icache_bank.run; cp $(CHECKS)/dfm/icache_bank.run $(CHECKS)/dfm/result.txt; exit 1; }
	@python3 $(CHECK_SCRIPTS)/dfm_report.py --folder $(CHECKS)/dfm --top icache --partition icache_bank \
	  --databases $(call check_database,icache_bank) $(call check_database,icache) \
	  --out $(CHECKS)/dfm/result.part || true
	@$(call finish_check,$(CHECKS)/dfm)

# every own check, each run whatever the others gave
OWN_CHECKS := check-scan-shift check-flat-timing check-clock-tree check-slvt check-ir-stack check-floorplan check-dfm \
  check-partition-model check-top-model

.PHONY: checks
checks:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/checks.txt
	@for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then status=pass; else status=FAIL; fi; \
	  echo "$$status $$check $$(( $$(date +%s) - start )) s" >> $(CHECKS)/checks.txt; \
	done
	@cat $(CHECKS)/checks.txt
	@! grep -q '^FAIL' $(CHECKS)/checks.txt

# Both levels built to GDS and signed off: the partition's run as soon as it is built, beside the top's
# layout, and the top's once the top is built and the partition's run has ended, since the top's levels
# check reads that run's verdict. Then the hand-off, whose views the own checks judge, and the own checks.
# SIGNOFF_FLAGS passes --record or --release to every run.
SIGNOFF_THREADS ?= 12
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := icache_bank icache
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) \
  > $(CHECKS)/signoff_$(1).log 2>&1

.PHONY: signoff
signoff:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/signoff.txt $(foreach level,$(SIGNOFF_LEVELS),$(CHECKS)/signoff_$(level).log)
	$(MAKE) --no-print-directory icache_bank-gds icache_bank-views icache_bank-rc-timing
	{ $(call signoff_run,icache_bank) & partition=$$!; \
	  $(MAKE) --no-print-directory icache-partition-views icache-gds icache-rc-timing \
	    && { wait $$partition; $(call signoff_run,icache); }; \
	  wait; } || true
	@for level in $(SIGNOFF_LEVELS); do \
	  tail -1 $(CHECKS)/signoff_$$level.log 2>/dev/null | grep -q '^SIGNOFF PASS' && status=pass || status=FAIL; \
	  echo "$$status signoff $$level: $$(tail -1 $(CHECKS)/signoff_$$level.log 2>/dev/null)" >> $(CHECKS)/signoff.txt; \
	done
	@$(MAKE) --no-print-directory handoff && echo "pass hand-off" >> $(CHECKS)/signoff.txt \
	  || echo "FAIL hand-off" >> $(CHECKS)/signoff.txt
	@$(MAKE) --no-print-directory checks && echo "pass own checks" >> $(CHECKS)/signoff.txt \
	  || echo "FAIL own checks (see $(CHECKS)/checks.txt)" >> $(CHECKS)/signoff.txt
	@cat $(CHECKS)/signoff.txt
	@! grep -q '^FAIL' $(CHECKS)/signoff.txt

# Each check is run once on its bad input from tests/cases/, in a folder of its own, and must fail with
# the item named here.
FAULTS = $(CHECKS)/faults

define fault_case
@echo "== $(1)"
@$(MAKE) --no-print-directory $(2) CHECKS=$(FAULTS)/$(1) $(3) > $(FAULTS)/$(1).log 2>&1 \
  && echo "MISSED $(1): $(2) passed" >> $(FAULTS)/faults.txt \
  || { grep -m1 '^FAIL $(4)' $(FAULTS)/$(1).log | sed 's/^/caught $(1): /' | grep . >> $(FAULTS)/faults.txt \
  || echo "MISSED $(1): no item FAIL $(4)" >> $(FAULTS)/faults.txt; }

endef

.PHONY: check-faults
check-faults:
	@rm -rf $(FAULTS)
	@mkdir -p $(FAULTS)
	$(call fault_case,scan_se_tied_low,check-scan-shift,SCAN_LEVELS=icache_bank NETLIST_CASE=tests/cases/scan_se_tied_low.sed,scan_shift_icache_bank chain)
	$(call fault_case,scan_short_capture,check-scan-shift,SCAN_LEVELS=icache_bank SCAN_PLUSARGS=$$(cat tests/cases/scan_short_capture.args),scan_shift_icache_bank enable_held)
	$(call fault_case,flat_timing_uncertainty,check-flat-timing,CHECK_EXTRA_SDC=tests/cases/flat_timing_uncertainty.sdc,flat_timing func/SS/setup)
	$(call fault_case,clock_tree_late_leaf,check-clock-tree,CHECK_CASE=tests/cases/clock_tree_late_leaf.tcl,clock_tree SS/insertion)
	$(call fault_case,slvt_all_slvt,check-slvt,NETLIST_CASE=tests/cases/slvt_all_slvt.sed,slvt_share_icache_bank)
	$(call fault_case,ir_stack,check-ir-stack,IR_TOP_RUN=tests/cases/ir_stack/icache IR_PARTITION_RUN=tests/cases/ir_stack/icache_bank,ir_stack VDD/u_bank3)
	$(call fault_case,floorplan_channel,check-floorplan,CHECK_CASE=tests/cases/floorplan_moved_partition.tcl,channels_icache u_bank0-u_bank1)
	$(call fault_case,floorplan_utilization,check-floorplan,CHECK_CASE=tests/cases/floorplan_moved_partition.tcl,utilization_icache_bank placed)
	$(call fault_case,dfm_reserved_track,check-dfm,CHECK_CASE=tests/cases/dfm_violations.tcl,dfm_icache_bank reserved_tracks)
	$(call fault_case,dfm_padding,check-dfm,CHECK_CASE=tests/cases/dfm_violations.tcl,dfm_icache_bank padding)
	@cat $(FAULTS)/faults.txt
	@! grep -q '^MISSED' $(FAULTS)/faults.txt
