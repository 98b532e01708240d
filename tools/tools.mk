# Tools of the Daleth-BVH flow

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

PNR_FLAGS := -no_init -no_splash -exit -threads $(THREADS)

# Keep the eqcheck work area out of build/, which is a link the checker refuses
EQUIV_DIR ?= /var/cache/$(DESIGN_TOP)/equiv
EQUIV_BUDGET := 600

SYNTH_VERSION = $(shell $(SYNTH) --version)
PNR_VERSION = $(shell $(PNR) --version)

# Check that every tool is installed, and print its version
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
		echo "tools: $$($$tool --version | head -1)"; \
	done

# Synthesis
$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha | $(SYNTH_LIBRARIES) $(LOGS) $(REPORTS)
	@echo "synthesis: $(DESIGN_TOP) with EVALUATOR_COUNT=$(EVALUATOR_COUNT), log in $(LOGS)/1_synth.log"
	@DESIGN_TOP=$(DESIGN_TOP) \
	SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_PARAMETERS="EVALUATOR_COUNT=$(EVALUATOR_COUNT)" \
	SYNTH_LIBS="$(SYNTH_LIBRARIES)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(REPORTS) \
	SYNTH_STAGES=$(RESULTS)/synth_stages \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log | grep --line-buffered -E '^(synthesis:|ERROR|Note: \[FLOW-04[02]\])'

# Layout stages, each a script of flow/ under the router
layout = $(PNR) $(PNR_FLAGS) -log $(LOGS)/$(2).log flow/$(1).tcl

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(LAYOUT_LIBRARIES) $(LOGS) $(REPORTS)
	@echo "floorplan: log in $(LOGS)/2_floorplan.log"
	$(call layout,floorplan,2_floorplan)

$(RESULTS)/3_place.odb $(RESULTS)/3_place.def &: $(STAMPS)/place.sha | $(LAYOUT_LIBRARIES) $(LOGS) $(REPORTS)
	@echo "placement: log in $(LOGS)/3_place.log"
	$(call layout,place,3_place)

$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.def &: $(STAMPS)/cts.sha | $(LAYOUT_LIBRARIES) $(LOGS) $(REPORTS)
	@echo "clock trees: log in $(LOGS)/4_cts.log"
	$(call layout,cts,4_cts)

$(RESULTS)/5_1_global_route.odb $(RESULTS)/5_1_global_route.def &: $(STAMPS)/global_route.sha | $(LAYOUT_LIBRARIES) \
		$(LOGS) $(REPORTS)
	@echo "global routing: log in $(LOGS)/5_1_global_route.log"
	$(call layout,global_route,5_1_global_route)

$(RESULTS)/5_route.odb $(RESULTS)/5_route.def &: $(STAMPS)/route.sha | $(LAYOUT_LIBRARIES) $(LOGS) $(REPORTS)
	@echo "routing: log in $(LOGS)/5_route.log"
	$(call layout,route,5_route)

ifeq ($(ECO_CHANGES),)
$(RESULTS)/5_eco.odb $(RESULTS)/5_eco.def &: $(STAMPS)/eco.sha | $(LAYOUT_LIBRARIES) $(LOGS) $(REPORTS)
	@echo "post-route ECO: log in $(LOGS)/5_eco.log"
	ECO_SOURCE=$(ECO_SOURCE_DB) ECO_ITEMS=$(ECO_ITEM_FILE) ECO_OUTPUT=5_eco $(call layout,eco,5_eco)
else
$(RESULTS)/5_eco.odb $(RESULTS)/5_eco.def &: $(STAMPS)/metal_eco.sha | $(LAYOUT_LIBRARIES) $(LOGS) $(REPORTS)
	@echo "metal-only ECO: log in $(LOGS)/5_eco.log"
	ECO_SOURCE=$(ECO_SOURCE_DB) ECO_CHANGES=$(ECO_CHANGES) ECO_OUTPUT=5_eco $(call layout,metal_eco,5_eco)
endif

$(FINAL_VIEWS) &: $(STAMPS)/final.sha | $(LAYOUT_LIBRARIES) $(LOGS) $(REPORTS)
	@echo "final views: log in $(LOGS)/6_final.log"
	$(call layout,final,6_final)

# Timing models, one corner a session, with the router's own settings for them
MODEL_SETTINGS := tools/model_settings.tcl

$(RESULTS)/6_final_%.lib: $(RESULTS)/6_final.odb $(RESULTS)/6_final_%.spef $(RESULTS)/6_final_model.sdc flow/timing_model.tcl \
		$(MODEL_SETTINGS) | $(LOGS)
	@echo "timing model, $* corner: log in $(LOGS)/6_model_$*.log"
	MODEL_CORNER=$* MODEL_SETTINGS=$(MODEL_SETTINGS) $(call layout,timing_model,6_model_$*)

# Simulator for the project checks
SIMULATE := bash tools/simulate.sh

# Placement checks, on the saved database of a release placed here rather than taken from an earlier one
ifeq ($(BASE),)
check-place: $(RESULTS)/3_place.odb $(LAYOUT_LIBRARIES)
	@echo "placement checks: log in $(LOGS)/3_place_check.log"
	$(PNR) $(PNR_FLAGS) -log $(LOGS)/3_place_check.log flow/check_placement.tcl
endif

# Equivalence with the RTL, scan included, of the final netlist, or of another stage's (CI: EQUIV_STAGE=3_place)
EQUIV_STAGE ?= 6_final

equiv: $(RESULTS)/$(EQUIV_STAGE).odb $(SYNTH_RESULTS)/1_synth.v $(SYNTH_LIBRARIES)
	@echo "equivalence: $(RESULTS)/$(EQUIV_STAGE).odb against the RTL, in $(EQUIV_DIR)"
	@DESIGN_TOP=$(DESIGN_TOP) \
	RTL_FILES="$(RTL_FILES)" \
	EVALUATOR_COUNT=$(EVALUATOR_COUNT) \
	EQUIV_LIBRARIES="$(SYNTH_LIBRARIES)" \
	EQUIV_DESIGN=$(RESULTS)/$(EQUIV_STAGE).odb \
	EQUIV_HINTS=$(SYNTH_RESULTS)/synth_stages \
	EQUIV_DIR=$(EQUIV_DIR) \
	EQUIV_THREADS=$(THREADS) \
	EQUIV_BUDGET=$(EQUIV_BUDGET) \
	SYNTH=$(SYNTH) PNR=$(PNR) EQUIV=$(EQUIV) \
	bash tools/eqcheck/run.sh

.PHONY: check-tools check-place equiv

# Equivalence of the RTL at 512 instances (design_compact.json) with release 4.2's final netlist, scan included
COMPACT_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_compact.json"))["files"]))')
RELEASE42_EQUIV_DIR ?= /var/cache/daleth_bvh/equiv_release42

equiv-release42: release42 $(SYNTH_LIBRARIES)
	@echo "equivalence: the RTL at 512 instances against release 4.2's final netlist, in $(RELEASE42_EQUIV_DIR)"
	@DESIGN_TOP=daleth_bvh \
	RTL_FILES="$(COMPACT_RTL_FILES)" \
	EVALUATOR_COUNT=$(EVALUATOR_COUNT) \
	EQUIV_LIBRARIES="$(SYNTH_LIBRARIES)" \
	EQUIV_DESIGN=$(BUILD)/release42/6_final.odb \
	EQUIV_HINTS=$(BUILD)/release42/synth_stages \
	EQUIV_DIR=$(RELEASE42_EQUIV_DIR) \
	EQUIV_THREADS=$(THREADS) \
	EQUIV_BUDGET=$(EQUIV_BUDGET) \
	SYNTH=$(SYNTH) PNR=$(PNR) EQUIV=$(EQUIV) \
	bash tools/eqcheck/run.sh

.PHONY: equiv-release42
