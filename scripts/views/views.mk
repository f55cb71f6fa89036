# ============================================================================
# views.mk : hand-off views of the block and their check
# ============================================================================

VIEWS_DIR      = $(abspath $(BUILD)/views)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift
VIEWS_SCRIPT  := scripts/views/write_views.tcl
VIEWS_ODB     ?= $(FINAL_ODB)
VIEWS_SPEF    ?= $(FINAL_SPEF)

VIEWS_RUN = env PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) FLOW_THREADS=1 \
            VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) \
            openroad -exit -no_splash -threads 1 $(VIEWS_SCRIPT)

VIEWS := $(VIEWS_DIR)/cholet_rtb.gds $(VIEWS_DIR)/cholet_rtb.lef $(VIEWS_DIR)/cholet_rtb.v \
         $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cholet_rtb_$(corner).lib $(VIEWS_DIR)/cholet_rtb_$(corner)_early.lib \
                                           $(VIEWS_DIR)/cholet_rtb_$(corner).spef) \
         $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/cholet_rtb_$(mode).sdc)

# Runs one session of the views script, keeps its log and its run time
define run_views
	@mkdir -p $(VIEWS_DIR)/logs
	set -o pipefail; start=$$(date +%s); \
	VIEWS_STEP=$(1) $(VIEWS_RUN) 2>&1 | tee $(VIEWS_DIR)/logs/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(VIEWS_DIR)/logs/runtime.txt
endef

.PHONY: views view-check view-check-selftest

views: $(VIEWS)

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics, as the flow wrote them
# ----------------------------------------------------------------------------

# The flow extracts once, with the kit's single rule set, so every corner's
# parasitics are the same file
$(VIEWS_DIR)/cholet_rtb.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	ln -sfr $< $@

$(VIEWS_DIR)/cholet_rtb.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	ln -sfr $< $@

$(VIEWS_DIR)/cholet_rtb_%.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	ln -sfr $< $@

# ----------------------------------------------------------------------------
# Abstract, timing models and constraints
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/cholet_rtb.lef: $(VIEWS_ODB) $(VIEWS_SCRIPT)
	$(call run_views,lef)

# One session for each corner. With several corners loaded, a model takes
# the clock-to-output of the slowest one. The session also writes the early
# model, for min analysis at the top.
$(VIEWS_DIR)/cholet_rtb_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SCRIPT) $(FUNC_SDC)
	$(call run_views,model_$(shell echo $* | tr A-Z a-z))

$(VIEWS_DIR)/cholet_rtb_%_early.lib: $(VIEWS_DIR)/cholet_rtb_%.lib
	test -s $@

$(VIEWS_DIR)/cholet_rtb_%.sdc: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SCRIPT) constraints/cholet_rtb_%.sdc \
                               constraints/cholet_rtb_crossings.sdc
	$(call run_views,sdc_$*)

# ----------------------------------------------------------------------------
# View check: the block in a top of one instance against the flat block
# ----------------------------------------------------------------------------

CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
CHECK_WORK       = $(VIEWS_DIR)/check
CHECK_SCRIPT    := scripts/views/check_views.tcl
CHECK_CORNERS   := ss ff

CHECK_RUN = env PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) FLOW_THREADS=1 \
            CHECK_DIR=$(CHECK_WORK) CHECK_ODB=$(VIEWS_ODB) CHECK_SPEF=$(VIEWS_SPEF) \
            openroad -exit -no_splash -threads 1 $(CHECK_SCRIPT)

# Runs one abstract session: corner, LEF, Liberty, log
define check_abstract
	CHECK_STEP=abstract CHECK_CORNER=$(1) CHECK_LEF=$(2) CHECK_LIB=$(3) $(CHECK_RUN) > $(4) 2>&1
endef

$(CHECK_WORK)/flat_%.txt: $(VIEWS_ODB) $(VIEWS_SPEF) $(CHECK_SCRIPT) $(FUNC_SDC)
	@mkdir -p $(@D)
	set -o pipefail; start=$$(date +%s); \
	CHECK_STEP=flat CHECK_CORNER=$* $(CHECK_RUN) 2>&1 | tee $(@D)/flat_$*.log && \
	echo "flat_$* $$(( $$(date +%s) - start )) s" >> $(@D)/runtime.txt

# Both corners run, and the target fails if either did
view-check: $(foreach corner,$(CHECK_CORNERS),$(CHECK_WORK)/flat_$(corner).txt) \
            $(CHECK_VIEWS_DIR)/cholet_rtb.lef $(CHECK_VIEWS_DIR)/cholet_rtb_SS.lib $(CHECK_VIEWS_DIR)/cholet_rtb_FF.lib \
            $(CHECK_VIEWS_DIR)/cholet_rtb_SS_early.lib $(CHECK_VIEWS_DIR)/cholet_rtb_FF_early.lib
	failed=0; for corner in $(CHECK_CORNERS); do \
	    $(call check_abstract,$$corner,$(CHECK_VIEWS_DIR)/cholet_rtb.lef,$(CHECK_VIEWS_DIR)/cholet_rtb_$${corner^^}.lib,$(CHECK_WORK)/abstract_$$corner.log) \
	        || failed=1; \
	    cat $(CHECK_WORK)/abstract_$$corner.log | grep -v -E '^(\[(INFO|WARNING)|  )'; \
	done; exit $$failed

$(CHECK_WORK)/bad/driver/cholet_rtb_SS.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SCRIPT) \
                                            tests/cases/views_model_with_driver.sh $(FUNC_SDC)
	@mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) FLOW_THREADS=1 \
	    tests/cases/views_model_with_driver.sh $(@D) $(VIEWS_ODB) $(VIEWS_SPEF) > $(@D)/model_ss.log 2>&1

$(CHECK_WORK)/bad/cholet_rtb_in_valid_east.lef: $(VIEWS_DIR)/cholet_rtb.lef tests/cases/views_pin_wrong_side.py
	@mkdir -p $(@D)
	python3 tests/cases/views_pin_wrong_side.py $< $@ in_valid

# A model written with the port drivers in, and an abstract with in_valid
# moved to the east edge, must each fail
view-check-selftest: $(CHECK_WORK)/flat_ss.txt $(CHECK_WORK)/bad/driver/cholet_rtb_SS.lib \
                     $(CHECK_WORK)/bad/cholet_rtb_in_valid_east.lef $(VIEWS_DIR)/cholet_rtb.lef $(VIEWS_DIR)/cholet_rtb_SS.lib \
                     $(VIEWS_DIR)/cholet_rtb_SS_early.lib
	if $(call check_abstract,ss,$(VIEWS_DIR)/cholet_rtb.lef,$(CHECK_WORK)/bad/driver/cholet_rtb_SS.lib,$(CHECK_WORK)/bad/driver.log); then \
	    echo "view check passed a model with the port drivers in"; exit 1; fi
	grep -E "^FAIL .* slack at SS" $(CHECK_WORK)/bad/driver.log
	@echo "view check failed on the model with the port drivers, as it must"
	if $(call check_abstract,ss,$(CHECK_WORK)/bad/cholet_rtb_in_valid_east.lef,$(VIEWS_DIR)/cholet_rtb_SS.lib,$(CHECK_WORK)/bad/side.log); then \
	    echo "view check passed an abstract with in_valid on the east edge"; exit 1; fi
	grep -E "^FAIL pin in_valid on side \{east\}" $(CHECK_WORK)/bad/side.log
	@echo "view check failed on the pin moved to the east edge, as it must"
