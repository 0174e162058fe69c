# Nahanni-DPD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := flow-ci

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PROJECT_ROOT := $(CURDIR)
export PYTHON_EXE ?= python3

RTL_FILES ?= rtl/nahanni_pkg.sv $(filter-out rtl/nahanni_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

include flow/config.mk
include flow/clock_route.mk
include flow/route.mk
include flow/eco.mk

FLOW_DIR ?= build/flow
STAMP_DIR := $(FLOW_DIR)/stamps
LOG_DIR := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports
ORFS_WORK := $(CURDIR)/$(FLOW_DIR)/orfs
export FLOW_DIR LOG_DIR REPORT_DIR
export SYNTH_NETLIST := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK)
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

# Content keys
# A stage is keyed on the content of its inputs and on the key of the stage before it, so a touched but unchanged file redoes nothing.
content_key = $(shell (echo '$(2)'; cat $(1)) | sha256sum | cut -c1-16)

CONSTRAINT_FILES := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
SYNTH_KEY := $(call content_key,$(RTL_FILES) flow/config.mk,$(RTL_FILES))
FLOORPLAN_KEY := $(call content_key,flow/scripts/open_design.tcl flow/scripts/floorplan.tcl flow/scripts/pin_groups.tcl flow/scripts/power_grid.tcl,$(SYNTH_KEY))
PLACE_KEY := $(call content_key,flow/scripts/place.tcl flow/scripts/macro_loads.tcl flow/scripts/scan_stitch.tcl flow/scripts/report_timing.tcl $(CONSTRAINT_FILES),$(FLOORPLAN_KEY))
CTS_KEY := $(call content_key,flow/scripts/cts_trial.tcl flow/scripts/clock_tools.tcl flow/clock_route.mk,$(PLACE_KEY))
CLOCK_KEY := $(call content_key,flow/clock_route.mk flow/scripts/cts.tcl flow/scripts/cts_shift.tcl flow/scripts/clock_tools.tcl flow/scripts/report_clocks.tcl,$(PLACE_KEY))
ROUTE_KEY := $(call content_key,flow/route.mk flow/scripts/global_route.tcl flow/scripts/macro_loads.tcl,$(CLOCK_KEY))
DETAIL_KEY := $(call content_key,flow/scripts/detail_route.tcl,$(ROUTE_KEY))
ECO_KEY := $(call content_key,flow/eco.mk flow/scripts/parasitics.tcl flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/eco_test_clock.tcl,$(DETAIL_KEY))
HOLD_KEY := $(call content_key,flow/scripts/eco.tcl flow/scripts/extract.tcl flow/eco.mk,eco_hold $(ECO_KEY))
FINAL_KEY := $(call content_key,flow/scripts/final.tcl,$(HOLD_KEY))
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export FINAL_DEF := $(ORFS_RESULTS)/6_final.def

# Run a stage and keep its log and time
define run_stage
	@mkdir -p $(STAMP_DIR) $(LOG_DIR) $(REPORT_DIR)
	@echo "[$(1)] started, log in $(LOG_DIR)/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
	  tail -n 40 $(LOG_DIR)/$(1).log; echo "[$(1)] failed"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(LOG_DIR)/times.txt; \
	echo "[$(1)] done in $$(( $$(date +%s) - start )) s"
	@rm -f $(STAMP_DIR)/$(1)-*
endef

# Report setup at the slow corner in both modes
define report_setup
	@for mode in func shift; do \
	  TIMING_DB=$(1) TIMING_TREE_BUILT=$(3) TIMING_MODE=$$mode $(OPENROAD) flow/scripts/report_timing.tcl > $(LOG_DIR)/$(2)_timing_$$mode.log 2>&1 || exit 1; \
	  grep "setup slow" $(LOG_DIR)/$(2)_timing_$$mode.log; \
	done
endef

# Report the clocks, setup and hold at the slow and fast corners in both modes
define report_clocks
	@for corner in slow fast; do \
	  for mode in func shift; do \
	    TIMING_DB=$(1) REPORT_CORNER=$$corner TIMING_MODE=$$mode $(OPENROAD) flow/scripts/report_clocks.tcl \
	      > $(LOG_DIR)/$(2)_clocks_$${mode}_$$corner.log 2>&1 || exit 1; \
	    grep -E "^[0-9]_[0-9a-z_]+[ :]" $(LOG_DIR)/$(2)_clocks_$${mode}_$$corner.log; \
	  done; \
	done
endef

.PHONY: synth floorplan place cts-trial cts grt route eco eco-hold final flow-ci check-floorplan check-floorplan-negative image image-routed power-sources check-power-sources clean-flow

synth: $(STAMP_DIR)/synth-$(SYNTH_KEY)
floorplan: $(STAMP_DIR)/floorplan-$(FLOORPLAN_KEY)
place: $(STAMP_DIR)/place-$(PLACE_KEY)
cts-trial: $(STAMP_DIR)/cts_trial-$(CTS_KEY)
cts: $(STAMP_DIR)/cts-$(CLOCK_KEY)
grt: $(STAMP_DIR)/grt-$(ROUTE_KEY)
route: $(STAMP_DIR)/route-$(DETAIL_KEY)
eco: $(STAMP_DIR)/eco-$(ECO_KEY)
eco-hold: $(STAMP_DIR)/eco_hold-$(HOLD_KEY)
final: $(STAMP_DIR)/final-$(FINAL_KEY)

$(STAMP_DIR)/synth-$(SYNTH_KEY):
	$(call run_stage,synth,$(ORFS) clean_synth $(SYNTH_NETLIST))
	@touch $@

$(STAMP_DIR)/floorplan-$(FLOORPLAN_KEY): $(STAMP_DIR)/synth-$(SYNTH_KEY)
	$(call run_stage,floorplan,$(OPENROAD) flow/scripts/floorplan.tcl)
	@touch $@

$(STAMP_DIR)/place-$(PLACE_KEY): $(STAMP_DIR)/floorplan-$(FLOORPLAN_KEY)
	$(call run_stage,place,$(OPENROAD) flow/scripts/place.tcl)
	@grep -hE "^Memory outputs|memory output load" $(LOG_DIR)/place.log
	$(call report_setup,$(FLOW_DIR)/3_place.odb,place,0)
	@touch $@

$(STAMP_DIR)/cts_trial-$(CTS_KEY): $(STAMP_DIR)/place-$(PLACE_KEY)
	$(call run_stage,cts_trial,$(OPENROAD) flow/scripts/cts_trial.tcl)
	$(call report_setup,$(FLOW_DIR)/4_cts_trial.odb,cts_trial,1)
	@touch $@

$(STAMP_DIR)/cts-$(CLOCK_KEY): $(STAMP_DIR)/place-$(PLACE_KEY)
	$(call run_stage,cts,$(OPENROAD) flow/scripts/cts.tcl)
	$(call run_stage,cts_shift,$(OPENROAD) flow/scripts/cts_shift.tcl)
	$(call report_setup,$(FLOW_DIR)/4_cts.odb,cts,1)
	$(call report_clocks,$(FLOW_DIR)/4_cts.odb,cts)
	@touch $@

$(STAMP_DIR)/grt-$(ROUTE_KEY): $(STAMP_DIR)/cts-$(CLOCK_KEY)
	$(call run_stage,grt,$(OPENROAD) flow/scripts/global_route.tcl)
	@grep -E "^5_1_grt" $(LOG_DIR)/grt.log
	@touch $@

$(STAMP_DIR)/route-$(DETAIL_KEY): $(STAMP_DIR)/grt-$(ROUTE_KEY)
	$(call run_stage,route,$(OPENROAD) flow/scripts/detail_route.tcl)
	@grep -E "^Antenna round|violations" $(LOG_DIR)/route.log | tail -n 4
	@touch $@

$(STAMP_DIR)/eco-$(ECO_KEY): $(STAMP_DIR)/route-$(DETAIL_KEY)
	$(call run_stage,extract_route,EXTRACT_INPUT=5_2_route $(OPENROAD) flow/scripts/extract.tcl)
	$(call run_stage,eco_func,ECO_MODE=func ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco_func $(OPENROAD) flow/scripts/eco.tcl)
	$(call run_stage,extract_eco_func,EXTRACT_INPUT=5_3_eco_func $(OPENROAD) flow/scripts/extract.tcl)
	$(call run_stage,eco_shift,ECO_MODE=shift ECO_INPUT=5_3_eco_func ECO_OUTPUT=5_3_eco_shift $(OPENROAD) flow/scripts/eco.tcl)
	$(call run_stage,extract_eco_shift,EXTRACT_INPUT=5_3_eco_shift $(OPENROAD) flow/scripts/extract.tcl)
	$(call run_stage,eco_test_clock,ECO_INPUT=5_3_eco_shift $(OPENROAD) flow/scripts/eco_test_clock.tcl)
	$(call run_stage,eco_final,ECO_MODE=func ECO_FINAL=1 ECO_INPUT=5_3_eco_shift ECO_OUTPUT=5_3_eco $(OPENROAD) flow/scripts/eco.tcl)
	@grep -hE "^5_3_eco|^ECO|^Test clock" $(LOG_DIR)/eco_func.log $(LOG_DIR)/eco_shift.log $(LOG_DIR)/eco_test_clock.log $(LOG_DIR)/eco_final.log
	@touch $@

# A last shift round on the database of the final round
# The final round puts the test clock plan's delay buffers in front of the obs and reg muxes, which delays those domains in shift alone, after the shift round has repaired shift hold. Shift input delays count from a register at the mean clk_test arrival, so the inputs of the delayed domains lose hold slack: without this round, sign-off read -0.006 ns at slow from obs_i[10] to u_capture.obs_sample[26] (layout of commit 204aa18). This round extracts the final round's wires and runs the shift round again on them: slew, capacitance and hold in shift, with a reroute of what it changed.
$(STAMP_DIR)/eco_hold-$(HOLD_KEY): $(STAMP_DIR)/eco-$(ECO_KEY)
	$(call run_stage,extract_eco,EXTRACT_INPUT=5_3_eco $(OPENROAD) flow/scripts/extract.tcl)
	$(call run_stage,eco_hold,ECO_MODE=shift ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco_hold $(OPENROAD) flow/scripts/eco.tcl)
	@grep -hE "^5_3_eco|^ECO" $(LOG_DIR)/eco_hold.log
	@touch $@

# Final database and GDS, merged with the kit's cell and memory layouts by the ORFS stream-out
$(STAMP_DIR)/final-$(FINAL_KEY): $(STAMP_DIR)/eco_hold-$(HOLD_KEY)
	@mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
	$(call run_stage,final,$(OPENROAD) flow/scripts/final.tcl)
	$(call run_stage,gds,$(ORFS) do-gds)
	cp $(ORFS_RESULTS)/6_final.gds $(FLOW_DIR)/6_final.gds
	@touch $@

# Continuous integration: through global placement, then the floorplan check
flow-ci: place check-floorplan check-floorplan-negative

check-floorplan: $(STAMP_DIR)/place-$(PLACE_KEY)
	openroad -exit -no_init -python flow/check_floorplan.py --settings flow/config.mk \
	  --floorplan $(FLOW_DIR)/2_floorplan.odb --placed $(FLOW_DIR)/3_place.odb

# Pass only when the floorplan check refuses the PLL clock pins of release 1.0
check-floorplan-negative: $(STAMP_DIR)/place-$(PLACE_KEY)
	CASE_INPUT=$(FLOW_DIR)/3_place.odb CASE_OUTPUT=$(FLOW_DIR)/3_place_pins_1_0.odb \
	  openroad -exit -no_init tests/cases/pll_pins_release_1_0.tcl > $(LOG_DIR)/check_floorplan_negative.log 2>&1
	@if openroad -exit -no_init -python flow/check_floorplan.py --settings flow/config.mk \
	  --floorplan $(FLOW_DIR)/2_floorplan.odb --placed $(FLOW_DIR)/3_place_pins_1_0.odb >> $(LOG_DIR)/check_floorplan_negative.log 2>&1; then \
	  echo "check-floorplan-negative: FAIL, the check passed the pins of release 1.0"; exit 1; fi
	@grep "^FAIL" $(LOG_DIR)/check_floorplan_negative.log
	@if [ "$$(grep -c '^FAIL  clk_\(core\|tx\|test\) at x' $(LOG_DIR)/check_floorplan_negative.log)" -ne 3 ]; then \
	  echo "check-floorplan-negative: FAIL, the check did not name all three PLL clock pins"; exit 1; fi
	@echo "check-floorplan-negative: PASS, the check refused the pins of release 1.0"

# Synthesized area by class and unit, and the starting utilization it gives in the frozen outline
# 3,814,927 um2 is the core less the keep-out of the 2307.36 x 1776.60 um die, as the floorplan stage measures it.
# A hierarchical run (FLOW_DIR=build/hier SYNTH_HIERARCHICAL=1, SYNTH_AREA_ARGS="--hierarchical --total u_solver") also splits logic by unit.
SYNTH_AREA_CORE ?= 3814927
SYNTH_AREA_ARGS ?=
.PHONY: synth-area
synth-area: $(STAMP_DIR)/synth-$(SYNTH_KEY)
	$(PYTHON_EXE) flow/synth_area.py $(SYNTH_NETLIST) --liberty $(LIB_FILES) --core $(SYNTH_AREA_CORE) $(SYNTH_AREA_ARGS)

image: $(STAMP_DIR)/place-$(PLACE_KEY)
	@mkdir -p runs
	$(PYTHON_EXE) flow/save_image.py $(FLOW_DIR)/3_place.def runs/nahanni_dpd_placed.png

# Supply feed points from the final grid
# The file is committed, because sign-off reads it, and the check fails when the grid has moved under it.
POWER_SOURCES := signoff/power_sources.toml
export CHIP_STRAP_PITCH := 150
power-sources: $(STAMP_DIR)/final-$(FINAL_KEY)
	SOURCES_DB=$(FLOW_DIR)/6_final.odb SOURCES_FILE=$(POWER_SOURCES) $(OPENROAD) flow/scripts/power_sources.tcl

check-power-sources: $(STAMP_DIR)/final-$(FINAL_KEY)
	SOURCES_DB=$(FLOW_DIR)/6_final.odb SOURCES_FILE=$(FLOW_DIR)/power_sources.toml $(OPENROAD) flow/scripts/power_sources.tcl
	@if diff -q $(POWER_SOURCES) $(FLOW_DIR)/power_sources.toml; then echo "power sources: PASS"; \
	else echo "power sources: FAIL, $(POWER_SOURCES) does not match the final grid (make power-sources)"; exit 1; fi

image-routed: $(STAMP_DIR)/final-$(FINAL_KEY)
	@mkdir -p runs
	$(PYTHON_EXE) flow/save_image.py --units $(FINAL_DEF) runs/nahanni_dpd_routed.png

clean-flow:
	rm -rf $(FLOW_DIR)

# Run a Tcl script in OpenROAD with the flow's settings
run-tcl:
	$(OPENROAD) $(SCRIPT)

print-%:
	@echo '$($*)'

# Own sign-off checks
# The clock checks read the sign-off command's extraction of each corner from CHECK_SIGNOFF/parasitics, which make signoff writes first.
# The stamp is keyed on the scripts' content but only on the size and time of the database and SPEF files, because hashing those would slow every make call.
CHECK_DB ?= $(FLOW_DIR)/6_final.odb
CHECK_SIGNOFF ?= build/signoff/nahanni_dpd
CHECK_DIR := $(FLOW_DIR)/checks
CHECK_FILES := $(sort $(wildcard flow/checks/*)) flow/scripts/open_design.tcl flow/scripts/clock_tools.tcl $(CONSTRAINT_FILES)
CHECK_PARASITICS := $(sort $(wildcard $(CHECK_SIGNOFF)/parasitics/*.spef)) $(CHECK_SPEF)
CHECK_KEY := $(call content_key,$(CHECK_FILES),$(CHECKS) $(CHECK_CORNERS) $(CHECK_SIGNOFF) $(shell stat -c '%n %s %Y' $(CHECK_DB) $(CHECK_PARASITICS) 2>/dev/null))
CHECK_STAGE := $(if $(filter file,$(origin CHECK_DB)),$(STAMP_DIR)/final-$(FINAL_KEY))

.PHONY: signoff-own test-checks

signoff-own: $(STAMP_DIR)/signoff_own-$(CHECK_KEY)

$(STAMP_DIR)/signoff_own-$(CHECK_KEY): $(CHECK_STAGE)
	$(call run_stage,signoff_own,CHECK_DB=$(CHECK_DB) CHECK_SIGNOFF=$(CHECK_SIGNOFF) CHECK_OUT=$(CHECK_DIR) bash flow/checks/signoff_own.sh)
	@cat $(CHECK_DIR)/summary.txt
	@touch $@

# clk_core/clk_tx alignment window at the pins, from the final database and the sign-off extraction, one session a corner
ALIGNMENT_REPORT := $(CHECK_DIR)/alignment_window.txt
.PHONY: alignment-window
alignment-window: $(CHECK_STAGE)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(ALIGNMENT_REPORT)
	@for corner in slow typ fast; do \
	  status=0; CHECK_DB=$(CHECK_DB) CHECK_SIGNOFF=$(CHECK_SIGNOFF) CHECK_MODE=func CHECK_CORNER=$$corner \
	    openroad -exit -no_init -threads 4 flow/scripts/alignment_window.tcl > $(CHECK_DIR)/alignment_$$corner.log 2>&1 || status=1; \
	  grep '^alignment' $(CHECK_DIR)/alignment_$$corner.log | tee -a $(ALIGNMENT_REPORT) || true; \
	  if [ $$status -ne 0 ] || ! grep -q "^alignment $$corner: PASS" $(CHECK_DIR)/alignment_$$corner.log; then \
	    tail -n 5 $(CHECK_DIR)/alignment_$$corner.log; echo "alignment-window: FAIL"; exit 1; fi; \
	done

# Cases that each check must pass or fail
test-checks:
	bash flow/checks/test_checks.sh

# Verification
UNIT_SCRIPTS := $(sort $(wildcard tests/unit/run_*.sh))
SIGNOFF_CONFIG := signoff/nahanni_dpd.toml
SIGNOFF_JOBS ?= 8

.PHONY: test test-units test-model test-reset signoff-function signoff-early signoff signoff-extra-rules ci

# Run every unit bench, each of which ends in PASS or FAIL
test-units:
	@mkdir -p build/unit
	@for script in $(UNIT_SCRIPTS); do \
	  name=$$(basename $$script .sh); \
	  if bash $$script > build/unit/$$name.log 2>&1; then \
	    echo "[unit] $$name PASS"; \
	  else \
	    tail -n 20 build/unit/$$name.log; echo "[unit] $$name FAIL"; exit 1; \
	  fi; \
	done

# Check that no control output is unknown after reset, in four-state simulation
test-reset:
	bash tests/reset/run_reset_x.sh

# Check the stored cases against the bit-exact model, then the accuracy against double precision
test-model:
	python3 model/cases.py --check
	bash flow/scripts/listed_miss.sh model_accuracy python3 model/accuracy.py

test: test-model test-units test-reset

# Scan shift through every chain of the layout netlist
# SCAN_NETLIST can also name a database, from which the netlist is written first.
SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_REPORT ?= $(REPORT_DIR)/scan_chains.txt

.PHONY: test-scan test-scan-negative

test-scan:
	bash tests/scan/run_scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) build/scan/shift

# Pass only when the test fails the chains that a script breaks in the same netlist
test-scan-negative:
	bash tests/scan/run_negative.sh $(SCAN_NETLIST) $(SCAN_REPORT) build/scan/negative

# Lock, design, bench, coverage and mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-function

# Constraints and taps on the placed design, every mode and corner
signoff-early: $(STAMP_DIR)/place-$(PLACE_KEY)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.odb --out build/signoff-early

# The kit's extra rule decks alone, on the final GDS, from a run-time copy of the configuration that turns them on
EXTRA_RULES_DIR := build/extra-rules
signoff-extra-rules: final
	@mkdir -p $(EXTRA_RULES_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(EXTRA_RULES_DIR)/nahanni_dpd.toml
	grep -q '^extra_rules = true$$' $(EXTRA_RULES_DIR)/nahanni_dpd.toml
	signoff run $(EXTRA_RULES_DIR)/nahanni_dpd.toml -D flow=$(FLOW_DIR) --only drc -j $(SIGNOFF_JOBS) --out $(EXTRA_RULES_DIR)/out

# Full sign-off: the hand-off views, the command in both modes at every corner, then the own checks of what it does not measure
SIGNOFF_OUT := build/signoff/nahanni_dpd
signoff: final check-power-sources views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory signoff-own CHECK_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory test-scan || status=1; \
	$(MAKE) --no-print-directory test-reset || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; exit 1; fi; \
	echo "make signoff: PASS"

ci: test signoff-function flow-ci signoff-early

# Hand-off views
include flow/views.mk
