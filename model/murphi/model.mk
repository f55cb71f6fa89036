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

# Each model gets a known bug planted in a copy, and make model must fail on
# that copy with the expected error.
MODEL_TEST := $(MODEL_OUT)/selftest

model-selftest: | model-tool
	rm -rf $(MODEL_TEST)
	mkdir -p $(MODEL_TEST)
	sed 's/^  IMPLICIT_CLOSE : true;/  IMPLICIT_CLOSE : false;/' \
	  $(MODEL_SRC)/rtb_messages.m > $(MODEL_TEST)/rtb_messages.m
	grep -q '^  IMPLICIT_CLOSE : false;' $(MODEL_TEST)/rtb_messages.m
	sed 's/^  REWIND_BYPASS : true;/  REWIND_BYPASS : false;/' \
	  $(MODEL_SRC)/rtb_pipeline.m > $(MODEL_TEST)/rtb_pipeline.m
	grep -q '^  REWIND_BYPASS : false;' $(MODEL_TEST)/rtb_pipeline.m
	if $(MAKE) --no-print-directory -f $(MODEL_MK) model \
	     MODEL_SRC=$(MODEL_TEST) MODEL_OUT=$(MODEL_TEST)/out MODEL_RUNS=rtb_messages; \
	  then echo 'model-selftest: planted deadlock not found'; exit 1; fi
	grep -q 'deadlock' $(MODEL_TEST)/out/rtb_messages.log
	if $(MAKE) --no-print-directory -f $(MODEL_MK) model \
	     MODEL_SRC=$(MODEL_TEST) MODEL_OUT=$(MODEL_TEST)/out MODEL_RUNS=rtb_pipeline; \
	  then echo 'model-selftest: planted rewind fault not found'; exit 1; fi
	grep -q 'rewind to another epoch' $(MODEL_TEST)/out/rtb_pipeline.log
	@echo 'model-selftest: both planted faults found'
