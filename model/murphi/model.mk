# ============================================================================
# model.mk : Murphi model checks of the replay protocol
# ============================================================================

MODEL_MK      := $(lastword $(MAKEFILE_LIST))
MODEL_SRC     ?= model/murphi
MODEL_OUT     ?= build/model
MODEL_RUNS    ?= rtb_messages rtb_pipeline rtb_pipeline_progress rtb_pipeline_inputs
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model model-selftest model-tool

# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

model-tool:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

# The progress run is the pipeline model with its PROGRESS switch set, and the
# inputs run the same model with BOTH_INPUTS set.
$(MODEL_OUT)/rtb_pipeline_progress.m: $(MODEL_SRC)/rtb_pipeline.m
	@mkdir -p $(MODEL_OUT)
	sed 's/^  PROGRESS    : false;/  PROGRESS    : true;/' $< > $@
	grep -q '^  PROGRESS    : true;' $@

$(MODEL_OUT)/rtb_pipeline_inputs.m: $(MODEL_SRC)/rtb_pipeline.m
	@mkdir -p $(MODEL_OUT)
	sed 's/^  BOTH_INPUTS : false;/  BOTH_INPUTS : true;/' $< > $@
	grep -q '^  BOTH_INPUTS : true;' $@

$(MODEL_OUT)/rtb_pipeline_progress.c: $(MODEL_OUT)/rtb_pipeline_progress.m | model-tool
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/rtb_pipeline_inputs.c: $(MODEL_OUT)/rtb_pipeline_inputs.m | model-tool
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m | model-tool
	@mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/rtb_pipeline_progress.m $(MODEL_OUT)/rtb_pipeline_inputs.m

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Every run must end with no error within the time limit. A verifier exits
# non-zero on an error, and timeout ends a run that is still going.
model: $(foreach run,$(MODEL_RUNS),$(MODEL_OUT)/$(run).bin)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_OUT)/$$run.bin > $(MODEL_OUT)/$$run.log 2>&1; \
	  rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$$run.log | tail -1 | cut -d' ' -f1); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$$run.log; then \
	    printf '%-24s PASS  %10s states  %4d s\n' $$run "$$states" $$seconds; \
	  else \
	    printf '%-24s FAIL  exit %d after %d s, see %s\n' $$run $$rc $$seconds $(MODEL_OUT)/$$run.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each planted fault switches rules off in a copy of a model, and make model
# must fail on that copy with the error that the rules prevent. Arguments:
# model, switches, name of the copy, expected error, further sed edits. The
# copies run on one thread, so the search is breadth first and the error
# found is the one of the shortest trace.
MODEL_TEST := $(MODEL_OUT)/selftest

define model_fault
	sed $(foreach switch,$(2),-e 's/^  $(switch) : true;/  $(switch) : false;/') $(5) \
	  $(MODEL_SRC)/$(1).m > $(MODEL_TEST)/$(1)_$(3).m
	$(foreach switch,$(2),grep -q '^  $(switch) : false;' $(MODEL_TEST)/$(1)_$(3).m &&) true
	if $(MAKE) --no-print-directory -f $(MODEL_MK) model MODEL_THREADS=1 \
	     MODEL_SRC=$(MODEL_TEST) MODEL_OUT=$(MODEL_TEST)/out MODEL_RUNS=$(1)_$(3); \
	  then echo 'model-selftest: planted fault $(3) not found'; exit 1; fi
	grep -q '$(4)' $(MODEL_TEST)/out/$(1)_$(3).log

endef

# A write that meets a full buffer needs more rows than the model's banks
# have, so that fault is planted in a copy with 8 flits.
MODEL_FLITS_8 := -e 's/^  ROWS        : 2;/  ROWS        : 4;/' -e 's/^  FLITS       : 4;/  FLITS       : 8;/'

model-selftest: | model-tool
	rm -rf $(MODEL_TEST)
	mkdir -p $(MODEL_TEST)
	$(call model_fault,rtb_messages,IMPLICIT_CLOSE,close,deadlock)
	$(call model_fault,rtb_messages,ACK_LEAVES_OUT,leave,packet left to send again after an ack)
	$(call model_fault,rtb_pipeline,REWIND_BYPASS,bypass,rewind to another epoch)
	$(call model_fault,rtb_pipeline,WALKER_FOLLOWS,follow,packet leaves out of sequence order)
	$(call model_fault,rtb_pipeline,STOP_AT_ISSUE,stop,flit without its packet start)
	$(call model_fault,rtb_pipeline,WALK_AFTER_START,start,packet sent again without a rewind)
	$(call model_fault,rtb_pipeline,NEW_SKIPS_REPLAY END_LATCHED,latch,packet sent again as new)
	$(call model_fault,rtb_pipeline,ISSUE_CHECK_ONLY,egress,first replayed flit dropped)
	$(call model_fault,rtb_pipeline,FIRST_FLIT_AHEAD,ahead,first replayed flit later than 8 cycles)
	$(call model_fault,rtb_pipeline,END_WAITS_FOR_PACKET,wait,replay flit issued after its replay ended)
	$(call model_fault,rtb_pipeline,COMMIT_HOLD,hold,rewind lookup missed a committed packet)
	$(call model_fault,rtb_pipeline,LATE_PACKET,late,rewind found no epoch for an unacknowledged packet)
	$(call model_fault,rtb_pipeline,WALK_PASSES_ACKED,pass,packet sent again after an ack that covers it)
	$(call model_fault,rtb_pipeline,KEPT_DROP,drop,packet sent again after an ack that covers it)
	$(call model_fault,rtb_pipeline,WRITE_READY_FROM_BUFFER,ready,read meets a full write buffer,$(MODEL_FLITS_8))
	@echo 'model-selftest: every planted fault found'
