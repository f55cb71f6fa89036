# ============================================================================
# flow.mk : technology, synthesis, placement and clock tree targets
# ============================================================================

SHELL          := /bin/bash
BUILD          ?= build
FLOW_THREADS   := 8
# ECO rounds that repair and route again (0 to 3); the stages of a round
# above the count keep their source database. A change of the count does
# not remake the ECO stages by itself.
ECO_ROUNDS     ?= 3
PYTHON_EXE     ?= python3

PLATFORM_SRC   := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR   := $(abspath $(BUILD)/platform/asap7)
PLATFORM_STAMP := $(BUILD)/platform/trim.log
SYNTH_DIR      := $(abspath $(BUILD)/synth)
SYNTH_NETLIST  := $(SYNTH_DIR)/results/asap7/cholet_rtb/base/1_2_yosys.v
PNR_DIR        := $(abspath $(BUILD)/pnr)
PLACED_ODB     := $(PNR_DIR)/3_6_scan_chains.odb

# The netlist that the floorplan reads; another one may be named for a trial
NETLIST        ?= $(SYNTH_NETLIST)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform's config.mk assigns DONT_USE_CELLS itself, so only a value
# given on make's command line reaches synthesis. DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

OPENROAD_RUN = env PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) \
               SYNTH_NETLIST=$(NETLIST) FLOW_THREADS=$(FLOW_THREADS) ECO_ROUNDS=$(ECO_ROUNDS) \
               QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(FLOW_THREADS)

STAGE_COMMON := flow/stages/settings.tcl flow/stages/setup.tcl

# Runs one stage script, keeps its log and adds its run time to runtime.txt
define run_stage
	@mkdir -p $(PNR_DIR)/logs
	set -o pipefail; start=$$(date +%s); \
	$(2) $(OPENROAD_RUN) flow/stages/$(1).tcl 2>&1 | tee $(PNR_DIR)/logs/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(PNR_DIR)/logs/runtime.txt
endef

.PHONY: platform platform-selftest synth floorplan place cts route final ci-flow check-floorplan check-floorplan-selftest

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): flow/scripts/trim_platform.py
	@mkdir -p $(dir $@)
	set -o pipefail; python3 flow/scripts/trim_platform.py --source $(PLATFORM_SRC) \
	    --target $(PLATFORM_DIR) | tee $@.tmp
	mv $@.tmp $@

# A copy of the trimmed platform with one M8 line put back must fail the check
platform-selftest: $(PLATFORM_STAMP)
	rm -rf $(BUILD)/platform/bad && mkdir -p $(BUILD)/platform/bad
	cp -a $(PLATFORM_DIR) $(BUILD)/platform/bad/asap7
	grep -m1 '^make_tracks M8 ' $(PLATFORM_SRC)/openRoad/make_tracks.tcl \
	    >> $(BUILD)/platform/bad/asap7/openRoad/make_tracks.tcl
	if python3 flow/scripts/trim_platform.py --check-only --source $(PLATFORM_SRC) \
	    --target $(BUILD)/platform/bad/asap7; then \
	    echo "platform check passed a platform with M8 left in it"; exit 1; \
	else echo "platform check failed on the bad copy, as it must"; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/cell_count.txt

$(SYNTH_NETLIST): $(PLATFORM_STAMP) flow/synth/config.mk flow/synth/canonicalize.tcl design.json $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	set -o pipefail; start=$$(date +%s); \
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/synth/config.mk \
	    PLATFORM_DIR=$(PLATFORM_DIR) WORK_HOME=$(SYNTH_DIR) NUM_CORES=$(FLOW_THREADS) \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(SYNTH_NETLIST) 2>&1 | tee $(SYNTH_DIR)/synth.log && \
	echo "synth $$(( $$(date +%s) - start )) s" > $(SYNTH_DIR)/runtime.txt
	touch $@

$(SYNTH_DIR)/cell_count.txt: $(SYNTH_NETLIST) flow/scripts/count_cells.py
	python3 flow/scripts/count_cells.py $(SYNTH_NETLIST) | tee $@

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(PNR_DIR)/3_1_scan_swap.odb

$(PNR_DIR)/2_1_floorplan.odb: $(NETLIST) flow/stages/2_1_floorplan.tcl $(STAGE_COMMON)
	$(call run_stage,2_1_floorplan)

$(PNR_DIR)/2_2_macros.odb: $(PNR_DIR)/2_1_floorplan.odb flow/stages/2_2_macros.tcl $(STAGE_COMMON)
	$(call run_stage,2_2_macros)

$(PNR_DIR)/2_3_pins.odb: $(PNR_DIR)/2_2_macros.odb flow/stages/2_3_pins.tcl $(STAGE_COMMON)
	$(call run_stage,2_3_pins)

$(PNR_DIR)/2_4_pdn.odb: $(PNR_DIR)/2_3_pins.odb flow/stages/2_4_pdn.tcl $(STAGE_COMMON)
	$(call run_stage,2_4_pdn)

$(PNR_DIR)/2_5_taps.odb: $(PNR_DIR)/2_4_pdn.odb flow/stages/2_5_taps.tcl $(STAGE_COMMON)
	$(call run_stage,2_5_taps)

$(PNR_DIR)/3_1_scan_swap.odb: $(PNR_DIR)/2_5_taps.odb flow/stages/3_1_scan_swap.tcl $(STAGE_COMMON)
	$(call run_stage,3_1_scan_swap)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

FUNC_SDC := constraints/cholet_rtb_func.sdc $(wildcard constraints/cholet_rtb_crossings.sdc)

place: $(PLACED_ODB)

$(PNR_DIR)/3_3_place_gp.odb: $(PNR_DIR)/3_1_scan_swap.odb flow/stages/3_3_place_gp.tcl $(STAGE_COMMON) $(FUNC_SDC)
	$(call run_stage,3_3_place_gp)

$(PNR_DIR)/3_4_resized.odb: $(PNR_DIR)/3_3_place_gp.odb flow/stages/3_4_resize.tcl $(STAGE_COMMON) $(FUNC_SDC)
	$(call run_stage,3_4_resize)

$(PNR_DIR)/3_5_placed.odb: $(PNR_DIR)/3_4_resized.odb flow/stages/3_5_placed_timing.tcl $(STAGE_COMMON) $(FUNC_SDC)
	$(call run_stage,3_5_placed_timing)

# The placed design that CI, the floorplan check and early sign-off read has
# its scan chains stitched
$(PLACED_ODB): $(PNR_DIR)/3_5_placed.odb flow/stages/3_6_scan_chains.tcl $(STAGE_COMMON) $(FUNC_SDC)
	$(call run_stage,3_6_scan_chains)

# ----------------------------------------------------------------------------
# Clock tree, routing and final views, outside CI
# ----------------------------------------------------------------------------

ROUTE_COMMON := $(STAGE_COMMON) flow/stages/settings_route.tcl

CTS_ODB := $(PNR_DIR)/4_1_cts.odb

cts: $(CTS_ODB)

$(CTS_ODB): $(PLACED_ODB) flow/stages/4_1_cts.tcl flow/stages/clock_common.tcl $(ROUTE_COMMON) $(FUNC_SDC)
	$(call run_stage,4_1_cts)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

ci-flow: $(SYNTH_DIR)/cell_count.txt $(PLACED_ODB) flow/stages/ci_checks.tcl
	$(call run_stage,ci_checks)

check-floorplan: $(PLACED_ODB) scripts/check_floorplan.tcl
	CHECK_ODB=$(PLACED_ODB) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The check must reject a database with one macro turned away from its pair,
# and one with a scan flop moved from one chain to another
check-floorplan-selftest: $(PLACED_ODB) scripts/check_floorplan.tcl tests/cases/floorplan_bad_macro.tcl \
                          tests/cases/scan_chain_moved_flop.tcl
	BAD_SOURCE=$(PLACED_ODB) BAD_TARGET=$(PNR_DIR)/bad_macro.odb \
	    $(OPENROAD_RUN) tests/cases/floorplan_bad_macro.tcl
	if CHECK_ODB=$(PNR_DIR)/bad_macro.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/logs/check_floorplan_bad.log; then \
	    echo "floorplan check passed a database with a turned macro"; exit 1; fi
	grep "FAIL bank 2 orientations" $(PNR_DIR)/logs/check_floorplan_bad.log
	@echo "floorplan check failed on the turned macro, as it must"
	BAD_SOURCE=$(PLACED_ODB) BAD_TARGET=$(PNR_DIR)/bad_chain.odb \
	    $(OPENROAD_RUN) tests/cases/scan_chain_moved_flop.tcl
	if CHECK_ODB=$(PNR_DIR)/bad_chain.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/logs/check_floorplan_bad_chain.log; then \
	    echo "floorplan check passed a database with unbalanced chains"; exit 1; fi
	grep "FAIL scan chain lengths" $(PNR_DIR)/logs/check_floorplan_bad_chain.log
	@echo "floorplan check failed on the unbalanced chains, as it must"

GRT_CLOCKS_ODB := $(PNR_DIR)/5_0_grt_clocks.odb
GRT_ODB       := $(PNR_DIR)/5_1_grt.odb
ROUTE_ODB     := $(PNR_DIR)/5_2_route.odb
ECO_ODB       := $(PNR_DIR)/5_3_eco.odb
ECO_ROUTE_ODB := $(PNR_DIR)/5_4_eco_route.odb
ECO2_ODB      := $(PNR_DIR)/5_5_eco2.odb
ECO2_ROUTE_ODB := $(PNR_DIR)/5_6_eco2_route.odb
ECO3_ODB      := $(PNR_DIR)/5_7_eco3.odb
ECO3_ROUTE_ODB := $(PNR_DIR)/5_8_eco3_route.odb
ECO_SWAP_ODB  := $(PNR_DIR)/5_9_eco_swap.odb
FILL_ODB      := $(PNR_DIR)/6_1_fill.odb
FINAL_ODB     := $(PNR_DIR)/6_final.odb
FINAL_DEF     := $(PNR_DIR)/6_final.def
FINAL_NETLIST := $(PNR_DIR)/6_final.v
FINAL_SPEF    := $(PNR_DIR)/6_final.spef
FINAL_GDS     := $(PNR_DIR)/6_final.gds
RCX_RULES     := $(PLATFORM_SRC)/rcx_patterns.rules
KLAYOUT_TECH  := $(PNR_DIR)/klayout.lyt

LATE_REPORTS  := flow/stages/late_reports.tcl

route: $(ROUTE_ODB)

final: $(FINAL_GDS)

$(GRT_CLOCKS_ODB): $(CTS_ODB) flow/stages/5_0_grt_clocks.tcl flow/stages/clock_common.tcl flow/stages/clock_route_balance.tcl $(ROUTE_COMMON) $(LATE_REPORTS) $(FUNC_SDC)
	$(call run_stage,5_0_grt_clocks)

$(GRT_ODB): $(GRT_CLOCKS_ODB) flow/stages/5_1_grt.tcl $(ROUTE_COMMON) $(LATE_REPORTS) $(FUNC_SDC)
	$(call run_stage,5_1_grt)

$(ROUTE_ODB): $(GRT_ODB) flow/stages/5_2_drt.tcl $(ROUTE_COMMON)
	$(call run_stage,5_2_drt)

$(FILL_ODB): $(ECO_SWAP_ODB) flow/stages/6_1_fill.tcl $(ROUTE_COMMON)
	$(call run_stage,6_1_fill)

# The ECO stages repair the routed design on its extracted parasitics
# (5_3_eco: slow leaf gates copied, slew, setup and hold repaired, changed
# nets routed globally) and route the whole die again in detail from the
# guides, every signal wire destroyed (5_4_eco_route). Rounds 2 and 3
# (5_5_eco2 and 5_6_eco2_route, 5_7_eco3 and 5_8_eco3_route) do the same on
# the route of the round before: round 1's estimate of -8.5 ps read -35.5 ps
# routed, with 43 slew misses on new wires, and round 2's +0.4 ps read
# -3.5 ps, with 10 slew misses on two long nets that repair_design left
# (run X10). The last round repairs setup with a margin and splits those
# nets (settings_route.tcl). A last stage (5_9_eco_swap) swaps the cells of
# the setup paths under 15 ps on the last route to a faster threshold
# flavour, which changes no wire, since paths from input ports read 6.6 ps
# worse in the sign-off command's one-corner sessions than here (X10). Fill
# reads its database. Routing
# only the changed nets beside the kept wires failed: the router's first
# pass read 4.4 million violations between kept nets that the stage did not
# touch (runs X9 and E11). The route stages fail when detailed routing
# leaves violations.
.PHONY: eco
eco: $(ECO_SWAP_ODB)

$(ECO_ODB): $(ROUTE_ODB) flow/stages/5_3_eco.tcl flow/stages/eco_common.tcl flow/stages/clock_common.tcl $(ROUTE_COMMON) $(LATE_REPORTS) $(FUNC_SDC)
	$(call run_stage,5_3_eco,RCX_RULES=$(RCX_RULES))

$(ECO_ROUTE_ODB): $(ECO_ODB) flow/stages/5_4_eco_route.tcl flow/stages/eco_common.tcl flow/stages/clock_common.tcl $(ROUTE_COMMON) $(LATE_REPORTS) $(FUNC_SDC)
	$(call run_stage,5_4_eco_route,RCX_RULES=$(RCX_RULES))

$(ECO2_ODB): $(ECO_ROUTE_ODB) flow/stages/5_5_eco2.tcl flow/stages/5_3_eco.tcl flow/stages/eco_common.tcl flow/stages/clock_common.tcl $(ROUTE_COMMON) $(LATE_REPORTS) $(FUNC_SDC)
	$(call run_stage,5_5_eco2,RCX_RULES=$(RCX_RULES))

$(ECO2_ROUTE_ODB): $(ECO2_ODB) flow/stages/5_6_eco2_route.tcl flow/stages/5_4_eco_route.tcl flow/stages/eco_common.tcl flow/stages/clock_common.tcl $(ROUTE_COMMON) $(LATE_REPORTS) $(FUNC_SDC)
	$(call run_stage,5_6_eco2_route,RCX_RULES=$(RCX_RULES))

$(ECO3_ODB): $(ECO2_ROUTE_ODB) flow/stages/5_7_eco3.tcl flow/stages/5_3_eco.tcl flow/stages/eco_common.tcl flow/stages/clock_common.tcl $(ROUTE_COMMON) $(LATE_REPORTS) $(FUNC_SDC)
	$(call run_stage,5_7_eco3,RCX_RULES=$(RCX_RULES))

$(ECO3_ROUTE_ODB): $(ECO3_ODB) flow/stages/5_8_eco3_route.tcl flow/stages/5_4_eco_route.tcl flow/stages/eco_common.tcl flow/stages/clock_common.tcl $(ROUTE_COMMON) $(LATE_REPORTS) $(FUNC_SDC)
	$(call run_stage,5_8_eco3_route,RCX_RULES=$(RCX_RULES))

$(ECO_SWAP_ODB): $(ECO3_ROUTE_ODB) flow/stages/5_9_eco_swap.tcl flow/stages/5_9_eco_swap_apply.tcl flow/stages/eco_common.tcl $(ROUTE_COMMON) $(LATE_REPORTS) $(FUNC_SDC)
	$(call run_stage,5_9_eco_swap,RCX_RULES=$(RCX_RULES))
	$(call run_stage,5_9_eco_swap_apply)

$(FINAL_ODB): $(FILL_ODB) flow/stages/6_2_final.tcl $(ROUTE_COMMON) $(LATE_REPORTS) $(FUNC_SDC)
	$(call run_stage,6_2_final,RCX_RULES=$(RCX_RULES))

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_ODB)

# The layout of every cell comes from the kit's GDS; the SRAMs have none and
# stay empty cells, black boxes to the checks
GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LEF_CELLS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(KLAYOUT_TECH): $(PLATFORM_STAMP)
	@mkdir -p $(PNR_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $@ --lef-files $(LEF_CELLS) --reference-dir $(PNR_DIR)

$(FINAL_GDS): $(FINAL_ODB) $(KLAYOUT_TECH)
	set -o pipefail; start=$$(date +%s); \
	env GDS_ALLOW_EMPTY='fakeram_.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=cholet_rtb \
	    -rd in_def=$(FINAL_DEF) -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	    2>&1 | tee $(PNR_DIR)/logs/6_3_gds.log && \
	echo "6_3_gds $$(( $$(date +%s) - start )) s" >> $(PNR_DIR)/logs/runtime.txt

# Sign-off's power sources, checked against the committed copy by 'rebuilt'
FEED_TOML := $(PNR_DIR)/reports/cholet_rtb_feed.toml

$(FEED_TOML): $(PNR_DIR)/2_4_pdn.odb flow/scripts/feed_points_toml.py
	python3 flow/scripts/feed_points_toml.py $(PNR_DIR)/reports/feed_points.txt $@
