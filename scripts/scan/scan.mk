# ============================================================================
# scan.mk : scan shift simulation of the final netlist
# ============================================================================

PNR_DIR        ?= $(abspath $(BUILD)/pnr)
FINAL_ODB      ?= $(PNR_DIR)/6_final.odb
POWER_DIR      ?= $(abspath $(BUILD)/power)

# The chain list of the clock tree stage by default. A database from before
# the tree is named with its own list (reports/scan_chains.txt).
SCAN_ODB         ?= $(FINAL_ODB)
SCAN_CHAIN_LIST  ?= $(dir $(SCAN_ODB))reports/scan_chains_cts.txt
SCAN_CELL_MODELS ?= $(POWER_DIR)/cells_tt.v
SCAN_THREADS      = 2
SCAN_DIR          = $(abspath $(BUILD)/scan)
SCAN_WORK         = $(SCAN_DIR)/$(basename $(notdir $(SCAN_ODB)))
SCAN_BAD          = $(SCAN_WORK)/bad_exchanged_flops

SCAN_MODELS     = $(SCAN_CELL_MODELS) scripts/power/rtb_power_models.sv
SCAN_SOURCES    = scripts/scan/scan_netlist.tcl $(PLATFORM_STAMP)

.PHONY: scan-shift scan-shift-selftest scan-source

# ----------------------------------------------------------------------------
# Steps for one database: $(1) database, $(2) work folder
# ----------------------------------------------------------------------------

define scan_trace
	@mkdir -p $(2)
	set -o pipefail; env SCAN_ODB=$(1) SCAN_WORK=$(2) SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_splash -threads $(SCAN_THREADS) scripts/scan/scan_netlist.tcl 2>&1 | tee $(2)/trace.log
	test -f $(2)/scan_chains.svh
endef

define scan_build
	verilator --binary --timing -j $(SCAN_THREADS) --top-module rtb_scan_top \
	    -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    -Mdir $(1)/sim -o rtb_scan_sim +incdir+$(1) $(SCAN_MODELS) $(1)/netlist.v scripts/scan/rtb_scan_top.sv \
	    > $(1)/sim_build.log 2>&1 || { grep -m5 %Error $(1)/sim_build.log; exit 1; }
endef

# A run that stops before its verdict line fails
define scan_run
	(set -o pipefail; timeout 600 $(1)/sim/rtb_scan_sim 2>&1 | tee $(1)/shift.log) && \
	    grep -q '^scan shift PASS' $(1)/shift.log
endef

# ----------------------------------------------------------------------------
# Shift test
# ----------------------------------------------------------------------------

# Rewritten only when another database or chain list is named, so that a
# switch between databases rebuilds the netlist
$(SCAN_WORK)/source.txt: scan-source
	@mkdir -p $(@D)
	@echo "$(SCAN_ODB) $(SCAN_CHAIN_LIST)" | cmp -s - $@ || echo "$(SCAN_ODB) $(SCAN_CHAIN_LIST)" > $@

scan-source:

$(SCAN_WORK)/scan_chains.svh: $(SCAN_ODB) $(SCAN_WORK)/source.txt $(SCAN_SOURCES) \
                              $(wildcard $(SCAN_CHAIN_LIST))
	$(call scan_trace,$(SCAN_ODB),$(SCAN_WORK))

$(SCAN_WORK)/sim/rtb_scan_sim: $(SCAN_WORK)/scan_chains.svh $(SCAN_MODELS) scripts/scan/rtb_scan_top.sv
	$(call scan_build,$(SCAN_WORK))

scan-shift: $(SCAN_WORK)/sim/rtb_scan_sim
	$(call scan_run,$(SCAN_WORK))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

$(SCAN_BAD).odb: $(SCAN_ODB) $(SCAN_WORK)/source.txt tests/cases/scan_shift_exchanged_flops.tcl
	env BAD_SOURCE=$(SCAN_ODB) BAD_TARGET=$@ SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) \
	    openroad -exit -no_splash -threads $(SCAN_THREADS) tests/cases/scan_shift_exchanged_flops.tcl

$(SCAN_BAD)/scan_chains.svh: $(SCAN_BAD).odb $(SCAN_SOURCES)
	$(call scan_trace,$(SCAN_BAD).odb,$(SCAN_BAD))

$(SCAN_BAD)/sim/rtb_scan_sim: $(SCAN_BAD)/scan_chains.svh $(SCAN_MODELS) scripts/scan/rtb_scan_top.sv
	$(call scan_build,$(SCAN_BAD))

# Chains 3 and 4 with two flops' scan inputs exchanged must fail the trace
# against the chain list and the simulation
scan-shift-selftest: $(SCAN_BAD)/sim/rtb_scan_sim
	if $(call scan_run,$(SCAN_BAD)); then \
	    echo "scan shift passed a netlist with two flops exchanged between chains"; exit 1; fi
	grep "^FAIL chain 3 does not run from scan_in\[3\] to scan_out\[3\]" $(SCAN_BAD)/trace.log
	grep "^FAIL chain 4 does not run from scan_in\[4\] to scan_out\[4\]" $(SCAN_BAD)/trace.log
	grep -E "^chain  3: .*, [1-9][0-9]* mismatches" $(SCAN_BAD)/shift.log
	grep -E "^chain  4: .*, [1-9][0-9]* mismatches" $(SCAN_BAD)/shift.log
	grep "^scan shift FAIL: 2 chains with mismatches, 2 unlike the chain list" $(SCAN_BAD)/shift.log
	@echo "scan shift failed on the exchanged flops, as it must"
