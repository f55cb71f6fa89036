# ============================================================================
# reset.mk : four-state reset check of the RTL
# ============================================================================

RESET_DIR       = $(abspath $(BUILD)/reset)
RESET_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_BENCH     = scripts/reset/rtb_reset_top.sv
RESET_MODELS    = scripts/power/rtb_power_models.sv
RESET_BAD       = $(RESET_DIR)/bad_cpl_valid
RESET_BAD_FILES = $(addprefix $(RESET_BAD)/,$(RESET_RTL_FILES))

.PHONY: reset-check reset-check-selftest

# ----------------------------------------------------------------------------
# Steps: $(1) work folder, $(2) RTL files
# ----------------------------------------------------------------------------

# Icarus warns about part selects in always_comb sensitivity, which is
# harmless here, so only its exit code counts
define reset_compile
	@mkdir -p $(1)
	iverilog -g2012 -s rtb_reset_top -o $(1)/reset.vvp $(RESET_BENCH) $(2) $(RESET_MODELS) \
	    > $(1)/compile.log 2>&1 || { grep -v 'sorry: constant selects' $(1)/compile.log | head; exit 1; }
endef

# A run that stops before its verdict line fails
define reset_run
	(set -o pipefail; timeout 60 vvp -n $(1)/reset.vvp 2>&1 | tee $(1)/reset.log) && \
	    grep -q '^reset check PASS' $(1)/reset.log
endef

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

$(RESET_DIR)/rtl/reset.vvp: $(RESET_BENCH) $(RESET_RTL_FILES) $(RESET_MODELS) design.json
	$(call reset_compile,$(@D),$(RESET_RTL_FILES))

reset-check: $(RESET_DIR)/rtl/reset.vvp
	$(call reset_run,$(RESET_DIR)/rtl)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# A copy of the RTL in which cpl_valid_q has lost its reset
$(RESET_BAD)/copied.txt: $(RESET_RTL_FILES) tests/cases/reset_cpl_valid_unreset.py design.json
	rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD)
	cp --parents $(RESET_RTL_FILES) $(RESET_BAD)
	python3 tests/cases/reset_cpl_valid_unreset.py $(RESET_BAD)/rtl/rtb_completion.sv
	echo "$(RESET_RTL_FILES)" > $@

$(RESET_BAD)/reset.vvp: $(RESET_BAD)/copied.txt $(RESET_BENCH) $(RESET_MODELS)
	$(call reset_compile,$(@D),$(RESET_BAD_FILES))

reset-check-selftest: $(RESET_BAD)/reset.vvp
	if $(call reset_run,$(RESET_BAD)); then \
	    echo "reset check passed the RTL with cpl_valid_q not reset"; exit 1; fi
	grep "^FAIL cpl_valid unknown" $(RESET_BAD)/reset.log
	grep "^reset check FAIL: unknown after reset:.* cpl_valid\b" $(RESET_BAD)/reset.log
	@echo "reset check failed on cpl_valid without its reset, as it must"
