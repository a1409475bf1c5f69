# hand-off of both levels to chip integration
# The routed results are inputs here and are never rebuilt by these rules. Each folder is keyed on the
# content of what it copies and reads, so that a call with other settings words (THREADS) cannot start the
# layout stages again, whose keys hold those words.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LEVELS := icache_bank icache
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_SIGNOFF_CORNERS := SS TT FF
HANDOFF_RUN_icache_bank := r32
HANDOFF_RUN_icache := r32
HANDOFF_SUPPLY_LAYER := M9
HANDOFF_RESERVED := M6 5 M7 4
TOP_VIEWS := $(BUILD)/$(RELEASE_TOP)/views

# a layout session on a level as it is handed off: $(call handoff_layout,LEVEL,SCRIPT,LOG)
handoff_layout = $(call layout,$(1),$(2),$(3))

# the partition's views at each corner, as the top reads them
partition_corner_SS := slow
partition_corner_TT := typical
partition_corner_FF := fast
partition_lib = $(PARTITION_VIEWS)/icache_bank_$(partition_corner_$(1)).lib

# one corner's Liberty of a level, with the partition's view at the top
handoff_lib = $(call corner_lib,$(1),$(2)) $(if $(filter icache,$(1)),$(call partition_lib,$(2)))

handoff_gds_icache_bank := $(PARTITION_VIEWS)/icache_bank.gds
handoff_gds_icache := $(BUILD)/$(RELEASE_TOP)/icache.gds
handoff_views_icache_bank := $(PARTITION_VIEWS)/icache_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(call partition_lib,$(corner)))
handoff_sources = $(addprefix $(BUILD)/$(call top_level,$(1))/8_fill.,odb def v rcx.spef) $(handoff_gds_$(1)) \
  $(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),$(SIGNOFF_OUT)/$(call top_level,$(1))/parasitics/$(corner).spef) \
  $(if $(filter icache,$(1)),$(handoff_views_icache_bank))
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.odb .def .gds .lef _physical.v .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# the checkout that made the hand-off
HANDOFF_COMMIT = $(shell git describe --always --dirty --tags)

define handoff_rules
$(HANDOFF_WORK)/$(1)/key: FORCE
	@$$(call write_key,$$@,$$(call handoff_sources,$(1)) $(SDC_$(1)) $(wildcard constraints/$(1)/*.sdc) flow/handoff/sdc.tcl \
	  flow/handoff/logical_netlist.py,$$(call handoff_lib,$(1),SS) $$(call handoff_lib,$(1),FF))

# the routed results as they are
$(addprefix $(HANDOFF)/$(1)/$(1),.odb .def .gds _physical.v $(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),_$(corner).spef)) &: \
    $(HANDOFF_WORK)/$(1)/key
	@echo "$(1): routed database, stream, netlist and parasitics"
	@mkdir -p $(HANDOFF)/$(1)
	@cp $(BUILD)/$(call top_level,$(1))/8_fill.odb $(HANDOFF)/$(1)/$(1).odb
	@cp $(BUILD)/$(call top_level,$(1))/8_fill.def $(HANDOFF)/$(1)/$(1).def
	@cp $(handoff_gds_$(1)) $(HANDOFF)/$(1)/$(1).gds
	@cp $(BUILD)/$(call top_level,$(1))/8_fill.v $(HANDOFF)/$(1)/$(1)_physical.v
	@$(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),cp $(SIGNOFF_OUT)/$(call top_level,$(1))/parasitics/$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef;)

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/$(1)_physical.v flow/handoff/logical_netlist.py
	@python3 flow/handoff/logical_netlist.py $$< $$@

# each mode's constraints as the final database is timed, with the port budgets resolved
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1)/key flow/handoff/sdc.tcl
	@echo "$(1): $$* constraints"
	@mkdir -p $(HANDOFF)/$(1)
	@test -f constraints/$(1)/$$*.sdc || { echo "no constraints/$(1)/$$*.sdc"; exit 1; }
	@HANDOFF_LIBERTY_SLOW='$$(call handoff_lib,$(1),SS)' HANDOFF_LIBERTY_FAST='$$(call handoff_lib,$(1),FF)' \
	  HANDOFF_SDC='constraints/$(1)/$$*.sdc constraints/$(1)/scan.sdc' HANDOFF_OUT=$$@ \
	  $$(call handoff_layout,$(1),flow/handoff/sdc.tcl,$(HANDOFF_WORK)/$(1)/sdc_$$*.log)

# The manifest is written on every call, since it names the checkout.
$(HANDOFF)/$(1)/manifest.rst: $(call handoff_files,$(1)) flow/handoff/manifest.py FORCE
	@python3 flow/handoff/manifest.py --level $(1) --build $(call top_level,$(1)) --folder $(HANDOFF)/$(1) --run $(HANDOFF_RUN_$(1)) \
	  --commit '$$(HANDOFF_COMMIT)' --threads $(THREADS) \
	  --signoff $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RUN_$(level))=$(SIGNOFF_OUT)/$(call top_level,$(level))/report.json) \
	  $(if $(filter icache,$(1)),--checks $(HANDOFF_WORK)/icache/abstract_check.txt) --out $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/manifest.rst
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# The partition's abstract and timing views are those that the top was laid out and signed off with.
$(addprefix $(HANDOFF)/icache_bank/icache_bank,.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) &: \
    $(HANDOFF_WORK)/icache_bank/key
	@echo "icache_bank: abstract and timing views of the top's sign-off"
	@mkdir -p $(HANDOFF)/icache_bank
	@cp $(PARTITION_VIEWS)/icache_bank.lef $(HANDOFF)/icache_bank/icache_bank.lef
	@$(foreach corner,$(HANDOFF_CORNERS),cp $(call partition_lib,$(corner)) $(HANDOFF)/icache_bank/icache_bank_$(corner).lib;)

# The top's abstract leaves the reserved tracks open for the L2 routing over it and has its supply pins on
# M9. Its timing views are written as the partition's are, one corner to a session, with the partition's
# view of that corner.
$(TOP_VIEWS)/icache.lef: $(HANDOFF_WORK)/icache/key flow/common/abstract.tcl
	@echo "icache: abstract"
	@mkdir -p $(@D)
	@FLOW_ABSTRACT_OPEN_TRACKS=1 $(call handoff_layout,icache,flow/common/abstract.tcl,$(TOP_VIEWS)/abstract.log)

$(TOP_VIEWS)/icache_%.lib: $(HANDOFF_WORK)/icache/key $(BUILD)/$(RELEASE_TOP)/8_fill.rcx.spef flow/common/views.tcl
	@echo "icache: $* timing view"
	@mkdir -p $(@D)
	@FLOW_VIEW_CORNER=$* FLOW_VIEW_LIBERTY='$(call handoff_lib,icache,$*)' \
	  $(call handoff_layout,icache,flow/common/views.tcl,$(TOP_VIEWS)/$*.log)

# A reserved track under an obstruction or a pin, or a supply pin off M9, fails the abstract.
$(HANDOFF)/icache/icache.lef: $(TOP_VIEWS)/icache.lef scripts/checks/abstract_tracks.py
	@mkdir -p $(@D)
	@python3 $(CHECK_SCRIPTS)/abstract_tracks.py --key abstract_icache --lef $< \
	  --def $(BUILD)/$(RELEASE_TOP)/8_fill.def --tech-lef $(KIT_TECH_LEF) --reserved $(HANDOFF_RESERVED) \
	  --supply-layer $(HANDOFF_SUPPLY_LAYER) --supplies VDD VSS --out $(HANDOFF_WORK)/icache/abstract_check.txt
	@cp $< $@

.PRECIOUS: $(TOP_VIEWS)/icache_%.lib

$(HANDOFF)/icache/icache_%.lib: $(TOP_VIEWS)/icache_%.lib
	@mkdir -p $(@D)
	@cp $< $@

.PHONY: handoff handoff-abstract-fault
handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))

# The abstract's check, run once on a copy with one reserved M7 track closed and the first VDD pin shape
# on M8, must fail on both.
handoff-abstract-fault: $(TOP_VIEWS)/icache.lef
	@mkdir -p $(HANDOFF_WORK)/faults
	@sed -f tests/cases/abstract_closed_track.sed $(TOP_VIEWS)/icache.lef > $(HANDOFF_WORK)/faults/icache.lef
	@python3 $(CHECK_SCRIPTS)/abstract_tracks.py --key abstract_icache --lef $(HANDOFF_WORK)/faults/icache.lef \
	  --def $(BUILD)/$(RELEASE_TOP)/8_fill.def --tech-lef $(KIT_TECH_LEF) --reserved $(HANDOFF_RESERVED) \
	  --supply-layer $(HANDOFF_SUPPLY_LAYER) --supplies VDD VSS --out $(HANDOFF_WORK)/faults/abstract_check.txt \
	  && { echo "MISSED abstract_closed_track: the check passed"; exit 1; } || true
	@grep -q '^FAIL abstract_icache reserved/M7' $(HANDOFF_WORK)/faults/abstract_check.txt \
	  && grep -q '^FAIL abstract_icache supply/VDD' $(HANDOFF_WORK)/faults/abstract_check.txt \
	  && echo "caught abstract_closed_track: reserved/M7 and supply/VDD" \
	  || { echo "MISSED abstract_closed_track: no FAIL on reserved/M7 and supply/VDD"; exit 1; }

# Every tool call takes THREADS threads, so the hand-off runs one at a time.
.NOTPARALLEL: handoff $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))

# the partition's timing views against its own netlist and parasitics, at every pin the top's paths cross
# The flat session of each corner runs first, since the model session takes the port budgets it resolved.
MODEL_CHECKS = $(CHECKS)/partition_model
MODEL_CORNERS := SS FF
MODEL_TOLERANCE := 1.0
MODEL_RUNS := r17

define model_session
@$(call flat_environment,$(1)) CHECK_KEY=partition_model CHECK_VIEW=$(2) \
  CHECK_PARTITION_LIBERTY=$(call partition_lib,$(1)) CHECK_SKIP_PORTS=gpu_clk \
  CHECK_SDC="constraints/icache/func.sdc constraints/icache/scan.sdc" \
  CHECK_REPORTS=$(MODEL_CHECKS) CHECK_RESULT=$(MODEL_CHECKS)/$(2)_$(1).part \
  $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/partition_model.tcl > $(MODEL_CHECKS)/$(2)_$(1).log 2>&1 || true
@test -s $(MODEL_CHECKS)/$(2)_$(1).part || echo "FAIL partition_model $(2)/$(1)/run: no result" > $(MODEL_CHECKS)/$(2)_$(1).part
@cat $(MODEL_CHECKS)/$(2)_$(1).part

endef

.PHONY: check-partition-model
check-partition-model: $(CHECKS)/netlists/icache_bank.v $(CHECKS)/netlists/icache.v
	@rm -rf $(MODEL_CHECKS)
	@mkdir -p $(MODEL_CHECKS)
	$(foreach corner,$(MODEL_CORNERS),$(foreach view,flat model,$(call model_session,$(corner),$(view))))
	@python3 $(CHECK_SCRIPTS)/partition_model.py --key partition_model --folder $(MODEL_CHECKS) \
	  --corners $(MODEL_CORNERS) --tolerance $(MODEL_TOLERANCE) --run '$(MODEL_RUNS)' --out $(MODEL_CHECKS)/result.part || true
	@$(call finish_check,$(MODEL_CHECKS))

# Trial: the partition's views written from the sign-off tool's own extraction of the partition
# (its parasitics/CORNER.spef) in place of the layout tool's, and compared as above. Nothing else reads
# these views, and the top is not laid out on them.
TRIAL_VIEWS = $(BUILD)/icache_bank/views_signoff_rc

.PHONY: check-partition-model-signoff-rc
check-partition-model-signoff-rc: $(CHECKS)/netlists/icache_bank.v $(CHECKS)/netlists/icache.v
	@rm -rf $(TRIAL_VIEWS) $(CHECKS)/model_signoff_rc
	@mkdir -p $(TRIAL_VIEWS) $(CHECKS)/model_signoff_rc/netlists
	@$(foreach corner,$(MODEL_CORNERS),FLOW_VIEW_CORNER=$(corner) FLOW_VIEW_LIBERTY='$(call corner_lib,icache_bank,$(corner))' \
	  FLOW_VIEW_SPEF=$(SIGNOFF_OUT)/icache_bank/parasitics/$(corner).spef FLOW_VIEW_OUT=$(TRIAL_VIEWS) \
	  $(call layout,icache_bank,flow/common/views.tcl,$(TRIAL_VIEWS)/$(corner).log);)
	@cp $(CHECKS)/netlists/icache_bank.v $(CHECKS)/netlists/icache.v $(CHECKS)/model_signoff_rc/netlists/
	@$(MAKE) --no-print-directory check-partition-model CHECKS=$(CHECKS)/model_signoff_rc \
	  'partition_lib=$(TRIAL_VIEWS)/icache_bank_$$(1).lib'

# The comparison, run once with the view of u_bank2 made too fast, must find 10 ps or more at a pin of u_bank2.
.PHONY: check-partition-model-fault
check-partition-model-fault:
	@mkdir -p $(HANDOFF_WORK)/faults
	@$(MAKE) --no-print-directory check-partition-model CHECKS=$(HANDOFF_WORK)/faults MODEL_CORNERS=SS \
	  CHECK_CASE=tests/cases/partition_model_fast_view.tcl > $(HANDOFF_WORK)/faults/partition_model.log 2>&1 \
	  && { echo "MISSED partition_model_fast_view: the check passed"; exit 1; } || true
	@grep -m1 -E '^FAIL partition_model SS/setup: .* at most \+[0-9]{2,}\.[0-9] ps .* at u_bank2/' \
	  $(HANDOFF_WORK)/faults/partition_model.log \
	  | sed 's/^/caught partition_model_fast_view: /' | grep . \
	  || { echo "MISSED partition_model_fast_view: no FAIL of 10 ps or more at a pin of u_bank2"; exit 1; }

# the DFM compliance report that chip integration reads, written from the check's own output
dfm_setting = $(patsubst $(1)=%,%,$(filter $(1)=%,$(dfm_environment)))
DFM_RUNS := $(HANDOFF_RUN_icache_bank) $(HANDOFF_RUN_icache)

.PHONY: dfm-doc
dfm-doc:
	@$(MAKE) --no-print-directory check-dfm || true
	@python3 $(CHECK_SCRIPTS)/dfm_doc.py --folder $(CHECKS)/dfm --top icache --partition icache_bank --runs $(DFM_RUNS) \
	  --window $(call dfm_setting,CHECK_PIN_ACCESS) --site $(call dfm_setting,CHECK_SITE_WIDTH) \
	  --pins $(call dfm_setting,CHECK_PAD_PINS) --clocks-partition '$(CLOCKS_icache_bank)' \
	  --clocks-top '$(CLOCKS_icache)' --out doc/dfm.rst

# the figures of the integration notes, from the hand-off abstract, the sign-off reports and the own checks
.PHONY: integration-figures
integration-figures: $(HANDOFF)/icache/icache.lef
	@python3 scripts/integration_figures.py --lef $< --def $(BUILD)/$(RELEASE_TOP)/8_fill.def --tech-lef $(KIT_TECH_LEF) \
	  --reserved $(HANDOFF_RESERVED) --die-facts $(CHECKS)/dfm/die.tcl --top-report $(SIGNOFF_OUT)/$(RELEASE_TOP)/report.json \
	  --partition-report $(SIGNOFF_OUT)/icache_bank/report.json --checks $(CHECKS) --runs $(DFM_RUNS) \
	  --shift-sdc constraints/icache/shift.sdc --out doc/figures

# the top's own timing views against flat timing of the routed top, port by port, at the slow and fast corners
TOP_MODEL_CHECKS = $(CHECKS)/top_model
TOP_MODEL_VIEWS = $(HANDOFF)/icache
TOP_MODEL_CORNERS := SS FF
TOP_MODEL_TOLERANCE := 1.0
TOP_MODEL_RUN := $(HANDOFF_RUN_icache)

define top_model_session
@$(call flat_environment,$(1)) CHECK_KEY=top_model CHECK_VIEW=$(2) CHECK_SKIP_PORTS='$(CLOCKS_icache)' \
  CHECK_TOP_LIBERTY=$(TOP_MODEL_VIEWS)/icache_$(1).lib \
  CHECK_SDC="constraints/icache/func.sdc constraints/icache/scan.sdc" \
  CHECK_REPORTS=$(TOP_MODEL_CHECKS) CHECK_RESULT=$(TOP_MODEL_CHECKS)/$(2)_$(1).part \
  $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/top_model.tcl > $(TOP_MODEL_CHECKS)/$(2)_$(1).log 2>&1 || true
@test -s $(TOP_MODEL_CHECKS)/$(2)_$(1).part || echo "FAIL top_model $(2)/$(1)/run: no result" > $(TOP_MODEL_CHECKS)/$(2)_$(1).part
@cat $(TOP_MODEL_CHECKS)/$(2)_$(1).part

endef

# The views are read where they lie and are no prerequisite, so that the check never starts the layout
# stages behind them. A missing view fails the check.
.PHONY: check-top-model
check-top-model: $(CHECKS)/netlists/icache_bank.v $(CHECKS)/netlists/icache.v
	@rm -rf $(TOP_MODEL_CHECKS)
	@mkdir -p $(TOP_MODEL_CHECKS)
	$(foreach corner,$(TOP_MODEL_CORNERS),$(foreach view,flat model,$(call top_model_session,$(corner),$(view))))
	@python3 $(CHECK_SCRIPTS)/top_model.py --key top_model --folder $(TOP_MODEL_CHECKS) --corners $(TOP_MODEL_CORNERS) \
	  --tolerance $(TOP_MODEL_TOLERANCE) --run $(TOP_MODEL_RUN) --out $(TOP_MODEL_CHECKS)/result.part \
	  > $(TOP_MODEL_CHECKS)/compare.log || true
	@grep -v -E '^FAIL top_model [A-Z]+/(setup|hold)/' $(TOP_MODEL_CHECKS)/result.part || true
	@$(call finish_check,$(TOP_MODEL_CHECKS))

# The comparison, run once at FF on a copy of the view whose hold arcs at ahb_haddr[10] and
# clock-to-output at ahb_hresp are 20 ps optimistic, must fail at both ports by 10 ps or more.
TOP_MODEL_FAULT = $(HANDOFF_WORK)/faults/top_model_views

.PHONY: check-top-model-fault
check-top-model-fault:
	@rm -rf $(TOP_MODEL_FAULT)
	@mkdir -p $(TOP_MODEL_FAULT)
	@awk -f tests/cases/top_model_optimistic_view.awk $(TOP_MODEL_VIEWS)/icache_FF.lib > $(TOP_MODEL_FAULT)/icache_FF.lib
	@! cmp -s $(TOP_MODEL_VIEWS)/icache_FF.lib $(TOP_MODEL_FAULT)/icache_FF.lib \
	  || { echo "MISSED top_model_optimistic_view: the case changed nothing"; exit 1; }
	@$(MAKE) --no-print-directory check-top-model CHECKS=$(HANDOFF_WORK)/faults TOP_MODEL_CORNERS=FF \
	  TOP_MODEL_VIEWS=$(TOP_MODEL_FAULT) > $(HANDOFF_WORK)/faults/top_model.log 2>&1 \
	  && { echo "MISSED top_model_optimistic_view: the check passed"; exit 1; } || true
	@for item in 'FF/hold/ahb_haddr\[10\]' 'FF/setup/ahb_hresp'; do \
	  grep -m1 -E "^FAIL top_model $$item: view \+[0-9]{2,}\.[0-9] ps optimistic" \
	    $(HANDOFF_WORK)/faults/top_model/result.txt | sed 's/^/caught top_model_optimistic_view: /' | grep . \
	  || { echo "MISSED top_model_optimistic_view: no FAIL of 10 ps or more at $$item"; exit 1; }; done
