# Hand-off views of the block

ifndef FINAL_KEY
$(error flow/views.mk must be included after the flow's stage keys)
endif

# The views come from the final database in VIEWS_DB. Given on the command line, it is read as it stands and the flow is not run.
VIEWS_DB ?= $(FLOW_DIR)
VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_STAGE := $(if $(filter file,$(origin VIEWS_DB)),$(STAMP_DIR)/final-$(FINAL_KEY))
VIEWS_OPENROAD := openroad -exit -no_init -threads 4
export VIEWS_DB VIEWS_DIR VIEWS_WORK

VIEWS_FINAL := $(VIEWS_DB)/6_final.odb $(VIEWS_DB)/6_final.spef $(VIEWS_DB)/6_final.gds
VIEWS_LEF := $(VIEWS_DIR)/nahanni_dpd.lef
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/nahanni_dpd_$(mode).sdc)
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/nahanni_dpd_func_$(corner).lib)
VIEWS_BUDGETS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/nahanni_dpd_func_$(corner)_budgets.sdc)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/nahanni_dpd_$(corner).spef)

# Run a views step with its log and time
define run_views
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	@echo "[views $(1)] started, log in $(VIEWS_LOGS)/$(1).log"
	@start=$$(date +%s); \
	if ! ( $(2) ) 2>&1 | tee $(VIEWS_LOGS)/$(1).log | grep --line-buffered -E '^views'; then \
	  tail -n 20 $(VIEWS_LOGS)/$(1).log; echo "[views $(1)] FAIL"; exit 1; \
	fi; \
	echo "[views $(1)] done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: views views-lef views-sdc views-lib views-check views-test

views: $(VIEWS_DIR)/nahanni_dpd.gds $(VIEWS_LEF) $(VIEWS_DIR)/nahanni_dpd.v $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIB) $(VIEWS_BUDGETS) $(VIEWS_DIR)/readback.txt
	@echo "[views] PASS, in $(VIEWS_DIR):"
	@cd $(VIEWS_DIR) && ls -l --time-style=+ nahanni_dpd* readback.txt | awk '{printf "  %12d  %s\n", $$5, $$NF}'

views-lef: $(VIEWS_LEF)
views-sdc: $(VIEWS_SDC)
views-lib: $(VIEWS_LIB)
views-check: $(VIEWS_DIR)/readback.txt

$(VIEWS_FINAL): $(VIEWS_STAGE)

# GDS and parasitics as the flow wrote them
# The flow extracts one set of parasitics with the kit's rules, so every corner's file is that extraction with the corner's capacitance scale (RCX_CAP_SCALES) in its unit.
$(VIEWS_DIR)/nahanni_dpd.gds: $(VIEWS_DB)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/nahanni_dpd_%.spef: $(VIEWS_DB)/6_final.spef flow/eco.mk
	@mkdir -p $(VIEWS_DIR)
	scale=$$(echo "$(RCX_CAP_SCALES)" | tr ' ' '\n' | sed -n '/^$*$$/{n;p;}'); \
	test -n "$$scale" || { echo "views: RCX_CAP_SCALES has no factor for corner $*"; exit 1; }; \
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT '"$$scale"' PF/' $< > $@.tmp && grep -q "^\*C_UNIT $$scale PF$$" $@.tmp && mv $@.tmp $@

# Netlists and abstract
$(VIEWS_DIR)/nahanni_dpd.v $(VIEWS_WORK)/ports.txt $(VIEWS_WORK)/straps.txt &: $(VIEWS_DB)/6_final.odb flow/scripts/views_abstract.tcl
	$(call run_views,abstract,$(VIEWS_OPENROAD) flow/scripts/views_abstract.tcl)

$(VIEWS_LEF): $(VIEWS_WORK)/ports.txt flow/scripts/views_lef.py flow/scripts/views_lef_check.tcl
	$(call run_views,lef,$(PYTHON_EXE) flow/scripts/views_lef.py --abstract $(VIEWS_WORK)/nahanni_dpd_abstract.lef \
	  --straps $(VIEWS_WORK)/straps.txt --output $(VIEWS_WORK)/nahanni_dpd.lef)
	$(call run_views,lef_check,VIEWS_CHECK_LEF=$(VIEWS_WORK)/nahanni_dpd.lef $(VIEWS_OPENROAD) flow/scripts/views_lef_check.tcl)
	cp $(VIEWS_WORK)/nahanni_dpd.lef $@

# Constraints of each mode, written from the timed design and checked in a session of their own
$(VIEWS_DIR)/nahanni_dpd_%.sdc: $(VIEWS_DB)/6_final.odb $(VIEWS_DB)/6_final.spef flow/scripts/parasitics.tcl $(CONSTRAINT_FILES) flow/scripts/views_sdc.tcl flow/scripts/views_sdc_reasons.py
	$(call run_views,sdc_$*,VIEWS_MODE=$* VIEWS_SDC=constraints/$*.sdc VIEWS_FIGURES=$(VIEWS_WORK)/figures_$*.txt \
	  VIEWS_SDC_OUT=$(VIEWS_WORK)/written_$*.sdc $(VIEWS_OPENROAD) flow/scripts/views_sdc.tcl)
	$(call run_views,sdc_reasons_$*,$(PYTHON_EXE) flow/scripts/views_sdc_reasons.py --mode $* \
	  --written $(VIEWS_WORK)/written_$*.sdc --output $(VIEWS_WORK)/nahanni_dpd_$*.sdc constraints/$*.sdc constraints/boundary.sdc)
	$(call run_views,sdc_check_$*,VIEWS_MODE=$* VIEWS_SDC=$(VIEWS_WORK)/nahanni_dpd_$*.sdc VIEWS_FIGURES=$(VIEWS_WORK)/figures_$*_handoff.txt \
	  VIEWS_REFERENCE=$(VIEWS_WORK)/figures_$*.txt $(VIEWS_OPENROAD) flow/scripts/views_sdc.tcl)
	cp $(VIEWS_WORK)/nahanni_dpd_$*.sdc $@

# Timing models of func mode, one corner a session
$(VIEWS_WORK)/model_func.sdc $(VIEWS_WORK)/ports_func.sdc &: $(VIEWS_DIR)/nahanni_dpd_func.sdc
	grep -v -E '^(set_driving_cell|set_input_delay|set_output_delay) ' $< > $(VIEWS_WORK)/model_func.sdc
	grep -E '^(set_driving_cell|set_input_delay|set_output_delay) ' $< > $(VIEWS_WORK)/ports_func.sdc

$(VIEWS_DIR)/nahanni_dpd_func_%.lib: $(VIEWS_WORK)/model_func.sdc $(VIEWS_DB)/6_final.spef flow/scripts/parasitics.tcl flow/scripts/views_timing.tcl flow/scripts/views_ports.tcl flow/scripts/views_liberty.py
	$(call run_views,timing_$*,VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/scripts/views_timing.tcl)
	$(call run_views,liberty_$*,$(PYTHON_EXE) flow/scripts/views_liberty.py --raw $(VIEWS_WORK)/nahanni_dpd_func_$*_raw.lib \
	  --port-slacks $(VIEWS_WORK)/port_slacks_$*.txt --budgets $(VIEWS_WORK)/budgets_$*.sdc --output $@)

# Port budgets counted from the clock at the block's pin, for use with the models
$(VIEWS_DIR)/nahanni_dpd_func_%_budgets.sdc: $(VIEWS_DIR)/nahanni_dpd_func_%.lib
	{ echo "# Nahanni-DPD func port budgets at $*, counted from the clock at the block's pin"; \
	  echo "# Generated by flow/scripts/views_timing.tcl from the final database (make views); do not edit."; \
	  cat $(VIEWS_WORK)/budgets_$*.sdc; } > $@

# Read-back of the abstract and each model in a one-instance wrapper
$(VIEWS_WORK)/readback_%.txt: $(VIEWS_LEF) $(VIEWS_DIR)/nahanni_dpd_func_%.lib flow/scripts/views_readback.tcl flow/scripts/views_ports.tcl
	$(call run_views,readback_$*,VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/scripts/views_readback.tcl)

$(VIEWS_DIR)/readback.txt: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/readback_$(corner).txt)
	cat $^ > $@

# Each views check on a broken input, after make views
views-test:
	bash tests/views/run_negative.sh
