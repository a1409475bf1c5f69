model_src := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
model_out := $(model_src)/../build/model
model_rumur := rumur --deadlock-detection stuck --threads 4
model_limit := 300

.PHONY: model model-faults

# build and run one verifier: $(1) is the model path without .m
# the verifier exits with zero when a cover is not hit, so the summary line decides
define model_check
	$(model_rumur) $(1).m -o $(1).c
	cc -O2 -mcx16 -o $(1) $(1).c -lpthread
	status=0; timeout $(model_limit) $(1) > $(1).log 2>&1 || status=$$?; \
	  grep -E 'cover|states,' $(1).log || true; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(1).log; then \
	    echo "model $(notdir $(1)) failed, see $(1).log"; exit 1; fi
endef

# rerun with one design rule cleared: $(1) model, $(2) constant, $(3) text the failure must show
define model_fault
	sed 's/^  $(2) : true;/  $(2) : false;/' $(model_out)/$(1).m > $(model_out)/faults/$(1)_$(2).m
	grep -q '^  $(2) : false;' $(model_out)/faults/$(1)_$(2).m
	$(call model_expect,$(1)_$(2),$(3))
endef

# rerun a mutated copy: $(1) copy name, $(2) text the failure must show
define model_expect
	$(model_rumur) $(model_out)/faults/$(1).m -o $(model_out)/faults/$(1).c
	cc -O2 -mcx16 -o $(model_out)/faults/$(1) $(model_out)/faults/$(1).c -lpthread
	timeout $(model_limit) $(model_out)/faults/$(1) > $(model_out)/faults/$(1).log 2>&1 || true; \
	  if grep -q 'No error found' $(model_out)/faults/$(1).log; then \
	    echo "$(1): no counterexample"; exit 1; fi; \
	  if ! grep -q "$(2)" $(model_out)/faults/$(1).log; then \
	    echo "$(1): failed without \"$(2)\""; exit 1; fi; \
	  echo "$(1): $(2)"
endef

$(model_out)/messages.m: $(model_src)/messages.m
	mkdir -p $(model_out)
	cp $< $@

# two ways let a stale entry and a live entry of one line coexist; one beat and
# no L2 error keep the run inside the time limit
$(model_out)/messages_two_way.m: $(model_src)/messages.m
	mkdir -p $(model_out)
	sed -e 's/^  WAYS : 1;/  WAYS : 2;/' -e 's/^  BEATS : 2;/  BEATS : 1;/' \
	    -e 's/^  L2_ERRORS : 1;/  L2_ERRORS : 0;/' $< > $@
	test $$(grep -cE '^  (WAYS : 2|BEATS : 1|L2_ERRORS : 0);' $@) -eq 3

$(model_out)/bank_pipeline.m: $(model_src)/bank_pipeline.m
	mkdir -p $(model_out)
	cp $< $@

# two walks let two unlocked entries compete for one way; two fetches per port
# keep the run inside the time limit
$(model_out)/bank_pipeline_walks.m: $(model_src)/bank_pipeline.m
	mkdir -p $(model_out)
	sed -e 's/^  WALKS : 1;/  WALKS : 2;/' -e 's/^  BUDGET : 3;/  BUDGET : 2;/' $< > $@
	test $$(grep -cE '^  (WALKS : 2|BUDGET : 2);' $@) -eq 2

# a shared entry lets a lost wake-up be rescued by a later free, so the
# faults are run without one
$(model_out)/bank_pipeline_shared.m: $(model_src)/bank_pipeline.m
	mkdir -p $(model_out)
	sed -e 's/^  SHARED : 0;/  SHARED : 1;/' -e 's/^  WALKS : 1;/  WALKS : 2;/' \
	    -e 's/^  BUDGET : 3;/  BUDGET : 2;/' $< > $@
	test $$(grep -cE '^  (SHARED : 1|WALKS : 2|BUDGET : 2);' $@) -eq 3

model: $(model_out)/messages.m $(model_out)/messages_two_way.m $(model_out)/bank_pipeline.m \
       $(model_out)/bank_pipeline_walks.m $(model_out)/bank_pipeline_shared.m
	$(call model_check,$(model_out)/messages)
	$(call model_check,$(model_out)/messages_two_way)
	$(call model_check,$(model_out)/bank_pipeline)
	$(call model_check,$(model_out)/bank_pipeline_walks)
	$(call model_check,$(model_out)/bank_pipeline_shared)

model-faults: $(model_out)/messages.m $(model_out)/messages_two_way.m $(model_out)/bank_pipeline.m \
              $(model_out)/bank_pipeline_walks.m
	mkdir -p $(model_out)/faults

	$(call model_fault,messages,WAY_LOCK_TO_LAST_TARGET,block that holds no line)
	$(call model_fault,messages,VICTIM_BEFORE_MISS,another line's data)
	$(call model_fault,messages,STALE_WALK_IN_WINDOW,TLB holds an old mapping)
	$(call model_fault,messages,FAULT_WAIT_EXEMPT,deadlock)
	$(call model_fault,messages,RELOCK_ALONE,a locked way belongs to one entry)
	$(call model_fault,messages,DISPLACED_VICTIM,another line's data\|block that holds no line)
	$(call model_fault,messages,UNLOCKED_WAY_FREE,no entry or way to take)
	$(call model_fault,messages,WAKE_WITH_UNLOCK,no entry or way to take)
	$(call model_fault,bank_pipeline,MSHR_SEES_AHEAD,one entry per line)
	$(call model_fault,bank_pipeline,VICTIM_BEFORE_MISS,another line's data)
	$(call model_fault,bank_pipeline,WAKE_WITH_FREE,no entry or way to take)
	$(call model_fault,bank_pipeline,READY_AFTER_TAG_WRITE,every run can finish)
	$(call model_fault,bank_pipeline,CLAIM_HOLDS_WAY,one locked entry per way)
	$(call model_fault,bank_pipeline,DISPLACED_VICTIM,a way being filled is not valid)

	sed 's/  if !entries\[e\].stale & !entries\[e\].l2_error then/  if !entries[e].l2_error then/' \
	  $(model_out)/messages.m > $(model_out)/faults/messages_stale_tag.m
	$(call model_expect,messages_stale_tag,old mapping)
	sed '/sweeps the walk cache/,/^end;/s/if wc\[p\].valid then/if false then/' \
	  $(model_out)/messages.m > $(model_out)/faults/messages_no_walk_sweep.m
	$(call model_expect,messages_no_walk_sweep,walk cache holds an old mapping)
	sed 's/^  return entries\[e\].state = E_XLAT & !entries\[e\].sent & entries\[e\].locked;/  return entries[e].state = E_XLAT \& entries[e].locked;/' \
	  $(model_out)/messages.m > $(model_out)/faults/messages_resend.m
	$(call model_expect,messages_resend,one ID\|not waiting for one)
	sed 's/^    answer_fault(t);/    answer_fault(t); answer_fault(t);/' \
	  $(model_out)/messages.m > $(model_out)/faults/messages_double.m
	$(call model_expect,messages_double,not outstanding)
	sed 's/^  xq\[xq_count - 1\].wake := true;/  xq[xq_count - 1].wake := false;/' \
	  $(model_out)/messages.m > $(model_out)/faults/messages_no_wake.m
	$(call model_expect,messages_no_wake,deadlock)
	# no line is read once every walk is stale, so the cover goes too
	sed -e 's/  walker.stale := STALE_WALK_IN_WINDOW & inv.window;/  walker.stale := true;/' \
	    -e '/^cover "a walk waits/,/end end;/d' \
	  $(model_out)/messages.m > $(model_out)/faults/messages_always_stale.m
	$(call model_expect,messages_always_stale,every run can finish)
	sed 's/^    unlock(m.entry);/    entries[m.entry].sent := false;/' \
	  $(model_out)/messages.m > $(model_out)/faults/messages_walk_locked.m
	$(call model_expect,messages_walk_locked,holds no way)
	sed 's/^  return entries\[e\].state = E_XLAT & !entries\[e\].sent & entries\[e\].locked;/  return entries[e].state = E_XLAT \& !entries[e].sent;/' \
	  $(model_out)/messages.m > $(model_out)/faults/messages_send_unlocked.m
	$(call model_expect,messages_send_unlocked,no entry or way to take)
	sed '/^    displace(e);$$/d' \
	  $(model_out)/messages.m > $(model_out)/faults/messages_tag_keeps.m
	$(call model_expect,messages_tag_keeps,another line's data\|block that holds no line)
	sed '/^rule "bank locks a way again"/,/^end;/s/^  entries\[e\].locked := true;/&\n  displace(e);/' \
	  $(model_out)/messages.m > $(model_out)/faults/messages_relock_marks.m
	$(call model_expect,messages_relock_marks,no fill in between)
	sed 's/^       & !entries\[i\].stale then/       \& false then/' \
	  $(model_out)/messages_two_way.m > $(model_out)/faults/messages_no_merge.m
	$(call model_expect,messages_no_merge,one live entry per line)
	sed 's/^  targets\[t\].state := T_REPLAY;/  targets[t].state := T_READY;/' \
	  $(model_out)/bank_pipeline.m > $(model_out)/faults/bank_pipeline_regrant.m
	$(call model_expect,bank_pipeline_regrant,not in the pipeline)
	sed '/^    mark_way(s0.entry);$$/d' \
	  $(model_out)/bank_pipeline.m > $(model_out)/faults/bank_pipeline_tag_keeps.m
	$(call model_expect,bank_pipeline_tag_keeps,a way being filled is not valid)
	sed 's/^    touch(w);$$/    mark_way(e);\n    touch(w);/' \
	  $(model_out)/bank_pipeline_walks.m > $(model_out)/faults/bank_pipeline_alloc_marks.m
	$(call model_expect,bank_pipeline_alloc_marks,no fill in between)
