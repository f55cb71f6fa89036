# ============================================================================
# Makefile : build, test and sign-off targets of cholet_rtb
# ============================================================================

SHELL       := /bin/bash
CONFIG      := signoff/cholet_rtb.toml
SIGNOFF     := signoff run $(CONFIG)
THREADS     ?= 8
BUILD       := build

export TMPDIR := /tmp

.PHONY: all test bench function early signoff clean help picture picture-routed

all: test

help:
	@echo "make test      what CI runs: bench and mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make bench     signoff lock, design and bench groups"
	@echo "make model     Murphi models of the replay protocol and the pipeline (outside CI)"
	@echo "make place     technology, synthesis and own stages through global placement"
	@echo "make views     hand-off views of the final database in build/views"
	@echo "make signoff   the whole flow to GDS and a complete sign-off run"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# ----------------------------------------------------------------------------
# Flow and checks
# ----------------------------------------------------------------------------

include flow/flow.mk
include model/murphi/model.mk
include scripts/power/power.mk
include scripts/scan/scan.mk
include scripts/reset/reset.mk
include scripts/layout/layout.mk
include scripts/views/views.mk

early: place
	$(SIGNOFF) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Checks of the project's own, for what the sign-off command does not judge
OWN_CHECKS    := scan-shift reset-check power-check layout-report gds-layers view-check
OWN_SELFTESTS := $(addsuffix -selftest,$(OWN_CHECKS))
SIGNOFF_OUT   := $(BUILD)/signoff/full
SIGNOFF_FLAGS ?=

# The command's verdict and exit status are kept in its log folder. Every
# own check runs whatever the verdict, and the target fails if the command
# or any own check failed.
signoff: final $(FEED_TOML) views
	mkdir -p $(SIGNOFF_OUT)-log
	set -o pipefail; $(SIGNOFF) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 \
	    | tee $(SIGNOFF_OUT)-log/signoff.log; echo $$? > $(SIGNOFF_OUT)-log/signoff.status
	failed=""; for check in $(OWN_CHECKS) $(OWN_SELFTESTS); do \
	    $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)-log/$$check.log 2>&1 \
	        && echo "PASS $$check" || { echo "FAIL $$check"; failed="$$failed $$check"; }; \
	done | tee $(SIGNOFF_OUT)-log/own_checks.txt
	! grep -q '^FAIL' $(SIGNOFF_OUT)-log/own_checks.txt
	test "$$(cat $(SIGNOFF_OUT)-log/signoff.status)" = 0

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

test: function platform-selftest ci-flow early check-floorplan check-floorplan-selftest
	@echo "$(words $^) passed, 0 failed"

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# README pictures, generated from the placement and final stages' pictures
# ----------------------------------------------------------------------------

picture: place
	klayout -zz -rd source=$(PNR_DIR)/placed.png -rd target=doc/images/placed.png -r scripts/layout_picture.py

picture-routed: $(FINAL_ODB)
	klayout -zz -rd source=$(PNR_DIR)/routed.png -rd target=doc/images/routed.png -r scripts/layout_picture.py
