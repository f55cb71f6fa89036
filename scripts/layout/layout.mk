# ============================================================================
# layout.mk : layout report and GDS layer check
# ============================================================================

BUILD            ?= build
PYTHON_EXE       ?= python3
PNR_DIR          ?= $(abspath $(BUILD)/pnr)
FINAL_ODB        ?= $(PNR_DIR)/6_final.odb
FINAL_GDS        ?= $(PNR_DIR)/6_final.gds

LAYOUT_DIR        = $(abspath $(BUILD)/layout)
LAYOUT_ODB       ?= $(FINAL_ODB)
LAYOUT_GDS       ?= $(FINAL_GDS)
LAYOUT_LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
LAYOUT_WORK       = $(LAYOUT_DIR)/$(basename $(notdir $(LAYOUT_ODB)))
GDS_WORK          = $(LAYOUT_DIR)/$(basename $(notdir $(LAYOUT_GDS)))_gds
LAYOUT_OPENROAD   = openroad -exit -no_splash -threads 2

.PHONY: layout-report layout-report-selftest gds-layers gds-layers-selftest

# ----------------------------------------------------------------------------
# Threshold flavours, utilization and outline
# ----------------------------------------------------------------------------

layout-report: $(LAYOUT_ODB) scripts/layout/layout_report.tcl
	@mkdir -p $(LAYOUT_WORK)
	set -o pipefail; env LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_REPORT=$(LAYOUT_WORK)/layout_report.txt \
	    $(LAYOUT_OPENROAD) scripts/layout/layout_report.tcl 2>&1 | tee $(LAYOUT_WORK)/layout_report.log

$(LAYOUT_WORK)/slvt_swap.odb: $(LAYOUT_ODB) tests/cases/layout_slvt_swap.tcl
	@mkdir -p $(@D)
	env BAD_SOURCE=$(LAYOUT_ODB) BAD_TARGET=$@.tmp $(LAYOUT_OPENROAD) tests/cases/layout_slvt_swap.tcl
	mv $@.tmp $@

# A copy with 41 % of its logic cells swapped to SLVT must fail
layout-report-selftest: $(LAYOUT_WORK)/slvt_swap.odb scripts/layout/layout_report.tcl
	if env LAYOUT_ODB=$< LAYOUT_REPORT=$(LAYOUT_WORK)/slvt_swap_report.txt \
	    $(LAYOUT_OPENROAD) scripts/layout/layout_report.tcl > $(LAYOUT_WORK)/slvt_swap_report.log 2>&1; then \
	    echo "layout report passed a database with 41 % SLVT cells"; exit 1; fi
	grep "^FAIL SLVT share 41.0% " $(LAYOUT_WORK)/slvt_swap_report.log
	@echo "layout report failed on the SLVT swap, as it must"

# ----------------------------------------------------------------------------
# No shape above M7 in the GDS
# ----------------------------------------------------------------------------

gds-layers: $(LAYOUT_GDS) scripts/layout/gds_layers.py
	@mkdir -p $(GDS_WORK)
	set -o pipefail; $(PYTHON_EXE) scripts/layout/gds_layers.py --gds $(LAYOUT_GDS) --map $(LAYOUT_LAYER_MAP) \
	    2>&1 | tee $(GDS_WORK)/gds_layers.log

$(GDS_WORK)/m8_box.gds: $(LAYOUT_GDS) tests/cases/layout_gds_m8_box.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) tests/cases/layout_gds_m8_box.py --map $(LAYOUT_LAYER_MAP) $(LAYOUT_GDS) $(@D)/m8_box.tmp.gds
	mv $(@D)/m8_box.tmp.gds $@

# A copy with one box on M8 must fail
gds-layers-selftest: $(GDS_WORK)/m8_box.gds scripts/layout/gds_layers.py
	if $(PYTHON_EXE) scripts/layout/gds_layers.py --gds $< --map $(LAYOUT_LAYER_MAP) \
	    > $(GDS_WORK)/m8_box.log 2>&1; then \
	    echo "GDS layer check passed a GDS with an M8 box"; exit 1; fi
	grep "^FAIL M8: 1 shapes in 1 cells" $(GDS_WORK)/m8_box.log
	@echo "GDS layer check failed on the M8 box, as it must"

# ----------------------------------------------------------------------------
# Clock figures per corner
# ----------------------------------------------------------------------------

# An empty CLOCK_SPEF times a placed database, such as 4_1_cts.odb, on
# placement parasitics with the tree stage's wire settings
CLOCK_ODB  ?= $(FINAL_ODB)
CLOCK_SPEF ?= $(PNR_DIR)/6_final.spef
CLOCK_WORK  = $(LAYOUT_DIR)/$(basename $(notdir $(CLOCK_ODB)))_clocks

.PHONY: clock-report

clock-report: $(CLOCK_ODB) $(CLOCK_SPEF) scripts/layout/clock_report.tcl
	@mkdir -p $(CLOCK_WORK)
	set -o pipefail; env PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(CLOCK_WORK) FLOW_THREADS=2 \
	    CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(CLOCK_WORK)/clock_report.txt \
	    $(LAYOUT_OPENROAD) scripts/layout/clock_report.tcl 2>&1 | tee $(CLOCK_WORK)/clock_report.log
