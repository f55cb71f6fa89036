# ============================================================================
# power.mk : idle against full-load power check
# ============================================================================

POWER_DIR      = $(abspath $(BUILD)/power)
POWER_ODB     ?= $(FINAL_ODB)

# The extracted parasitics belong to the final database only. Another
# database given as POWER_ODB gets placement estimates unless POWER_SPEF is
# named as well.
POWER_SPEF    ?= $(if $(filter $(abspath $(FINAL_ODB)),$(abspath $(POWER_ODB))),$(FINAL_SPEF))
POWER_THREADS  = 2
POWER_SIM      = $(POWER_DIR)/sim/rtb_power_sim
POWER_ACTIVITY = $(POWER_DIR)/activity

POWER_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

POWER_SIM_SOURCES = scripts/power/rtb_power_trace.vlt $(POWER_DIR)/cells_tt.v \
                    scripts/power/rtb_power_models.sv $(POWER_DIR)/netlist.v \
                    $(POWER_BENCH_FILES) scripts/power/rtb_power_top.sv

POWER_CHECK_INPUTS = $(POWER_ODB) $(POWER_ACTIVITY)/idle.vcd.gz scripts/power/power_ratio.tcl \
                     constraints/cholet_rtb_func.sdc $(wildcard $(POWER_SPEF))

POWER_RATIO_ENV = env PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) POWER_ODB=$(POWER_ODB) \
                  POWER_SPEF=$(POWER_SPEF)
POWER_OPENROAD  = openroad -exit -no_splash -threads $(POWER_THREADS)

.PHONY: power-check power-check-selftest

# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------

$(POWER_DIR)/netlist.v: $(POWER_ODB) scripts/power/power_netlist.tcl
	@mkdir -p $(POWER_DIR)
	env POWER_ODB=$(POWER_ODB) POWER_NETLIST=$@ openroad -exit -no_splash scripts/power/power_netlist.tcl

$(POWER_DIR)/cells_tt.v: $(PLATFORM_STAMP) scripts/power/cell_models.tcl
	@mkdir -p $(POWER_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) CELL_MODELS=$@ yosys -q -l $(POWER_DIR)/cell_models.log \
	    -c scripts/power/cell_models.tcl

# ----------------------------------------------------------------------------
# Workload on the netlist
# ----------------------------------------------------------------------------

# Gate optimization stays off: with tracing on, Verilator 5.046 stops with
# an internal error (V3Localize) on the testbench otherwise. The C++ is
# compiled without optimization, because its build takes minutes and the
# runs take seconds.
$(POWER_SIM): $(POWER_SIM_SOURCES)
	verilator --binary --timing -j $(POWER_THREADS) --top-module rtb_power_top \
	    --trace-vcd --trace-underscore -fno-gate -Wno-fatal -Wno-lint -Wno-style \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    -Mdir $(POWER_DIR)/sim -o rtb_power_sim $(POWER_SIM_SOURCES) \
	    > $(POWER_DIR)/sim_build.log 2>&1 || { grep -m5 %Error $(POWER_DIR)/sim_build.log; exit 1; }

$(POWER_ACTIVITY)/idle.vcd.gz: $(POWER_SIM) scripts/power/power_activity.sh
	bash scripts/power/power_activity.sh $(POWER_SIM) $(POWER_ACTIVITY)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

power-check: $(POWER_CHECK_INPUTS)
	set -o pipefail; $(POWER_RATIO_ENV) POWER_REPORT_DIR=$(POWER_DIR)/reports \
	    POWER_FULL_VCD=$(POWER_ACTIVITY)/full.vcd.gz POWER_IDLE_VCD=$(POWER_ACTIVITY)/idle.vcd.gz \
	    $(POWER_OPENROAD) scripts/power/power_ratio.tcl 2>&1 | tee $(POWER_DIR)/power_check.log

# The idle dump given as full load and the other way round must fail on the
# ratio, and an idle dump without the clock tree's nets on its annotation
power-check-selftest: $(POWER_CHECK_INPUTS) tests/cases/power_tree_nets_dropped.sh
	if $(POWER_RATIO_ENV) POWER_REPORT_DIR=$(POWER_DIR)/reports_swapped \
	    POWER_FULL_VCD=$(POWER_ACTIVITY)/idle.vcd.gz POWER_IDLE_VCD=$(POWER_ACTIVITY)/full.vcd.gz \
	    $(POWER_OPENROAD) scripts/power/power_ratio.tcl > $(POWER_DIR)/power_check_swapped.log 2>&1; then \
	    echo "power check passed with the activities swapped"; exit 1; fi
	grep "FAIL idle power is" $(POWER_DIR)/power_check_swapped.log
	@echo "power check failed on the swapped activities, as it must"
	@mkdir -p $(POWER_DIR)/bad
	bash tests/cases/power_tree_nets_dropped.sh $(POWER_ACTIVITY)/idle.vcd.gz $(POWER_DIR)/bad/idle_no_tree.vcd.gz
	if $(POWER_RATIO_ENV) POWER_REPORT_DIR=$(POWER_DIR)/reports_no_tree \
	    POWER_FULL_VCD=$(POWER_ACTIVITY)/full.vcd.gz POWER_IDLE_VCD=$(POWER_DIR)/bad/idle_no_tree.vcd.gz \
	    $(POWER_OPENROAD) scripts/power/power_ratio.tcl > $(POWER_DIR)/power_check_no_tree.log 2>&1; then \
	    echo "power check passed an idle dump without the clock tree"; exit 1; fi
	grep "FAIL idle activity leaves [0-9]* clock network pins unannotated" $(POWER_DIR)/power_check_no_tree.log
	@echo "power check failed on the dump without the clock tree, as it must"

# ----------------------------------------------------------------------------
# IR drop record
# ----------------------------------------------------------------------------

# IR_OUT is the --out folder of a sign-off run that held the ir check, for
# example make ir-report IR_OUT=build/signoff IR_RUN=S3
IR_RUN       ?= N1
IR_RUN_LOWER  = $(shell echo $(IR_RUN) | tr A-Z a-z)
IR_RECORD    ?= runs/ir_report_$(IR_RUN_LOWER).rst
IR_IMAGE     ?= doc/images/ir_drop_$(IR_RUN_LOWER).png

.PHONY: ir-report

ir-report: scripts/power/ir_report.py signoff/cholet_rtb.limits.toml signoff/cholet_rtb_feed.toml
	@test -n "$(IR_OUT)" || { echo "ir-report needs IR_OUT, the sign-off output folder"; exit 1; }
	python3 scripts/power/ir_report.py --out $(IR_OUT) --run $(IR_RUN) --rst $(IR_RECORD) --image $(IR_IMAGE)
