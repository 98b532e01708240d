# Daleth-BVH build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_TOP := daleth_bvh
EVALUATOR_COUNT ?= 3
THREADS ?= 4

BUILD := build
RESULTS ?= $(BUILD)/$(DESIGN_TOP)
LOGS := $(RESULTS)/logs
REPORTS := $(RESULTS)/reports
STAMPS ?= $(BUILD)/stamps
LIBRARIES := $(BUILD)/lib

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml

# Sources, as the design file lists them
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBRARIES := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Liberty copies under build/, unpacked, for one Vt and corner
kit_libraries = $(filter-out %_FAKE.lib,$(wildcard $(KIT_LIBRARIES)/asap7sc7p5t_*_$(1)_$(2)_nldm_*.lib*))
copies = $(patsubst %.gz,%,$(patsubst $(KIT_LIBRARIES)/%,$(LIBRARIES)/%,$(1)))

# Corner libraries: LVT first, SLVT, then the RVT buffer that models the port drivers
corner_sources = $(call kit_libraries,LVT,$(1)) $(call kit_libraries,SLVT,$(1)) \
	$(wildcard $(KIT_LIBRARIES)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_*.lib.gz)
MACRO_SOURCES := $(foreach macro,$(MACROS),$(KIT_LIBRARIES)/$(macro).lib)
SLOW_LIBRARIES := $(call copies,$(call corner_sources,SS))
FAST_LIBRARIES := $(call copies,$(call corner_sources,FF))
TYPICAL_LIBRARIES := $(call copies,$(call corner_sources,TT))
MACRO_LIBRARIES := $(call copies,$(MACRO_SOURCES))

# Synthesis reads the macros last, since the first library sets the units
SYNTH_LIBRARIES := $(SLOW_LIBRARIES) $(MACRO_LIBRARIES)
LAYOUT_LIBRARIES := $(SLOW_LIBRARIES) $(FAST_LIBRARIES) $(TYPICAL_LIBRARIES) $(MACRO_LIBRARIES)

# Kit files that the layout reads
LAYOUT_SOURCES = $(foreach corner,SS FF TT,$(call corner_sources,$(corner))) $(MACRO_SOURCES) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Layout scripts of each stage
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/floorplan.py flow/pins.py flow/pdn.tcl flow/libraries.tcl flow/scan.tcl
PLACE_SCRIPTS := flow/place.tcl flow/slice_place.tcl flow/libraries.tcl flow/scan.tcl

# What the layout scripts read
export DESIGN_TOP EVALUATOR_COUNT THREADS PLATFORM_DIR FUNC_SDC SHIFT_SDC
export RESULTS_DIR := $(RESULTS)
export LOGS_DIR := $(LOGS)
export REPORTS_DIR := $(REPORTS)
export TECH_LEF CELL_LEFS MACRO_LEFS
export SLOW_LIBRARIES FAST_LIBRARIES TYPICAL_LIBRARIES MACRO_LIBRARIES

include tools/tools.mk

# Stages
synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(RESULTS)/3_place.def

.PHONY: synth floorplan place

# Content stamps
# A stamp is rewritten only when its inputs' content changes, so a kept build/ under a fresh checkout, whose files
# all have new dates, rebuilds nothing.
stamp = python3 flow/stamp.py $@

$(STAMPS)/synth.sha: FORCE
	@$(stamp) --text "EVALUATOR_COUNT=$(EVALUATOR_COUNT)" --text "$(SYNTH_VERSION)" \
		design.json $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl $(call corner_sources,SS) $(MACRO_SOURCES)

$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.v FORCE
	@$(stamp) --text "$(PNR_VERSION)" $< $(FLOORPLAN_SCRIPTS) $(FUNC_SDC) /opt/signoff/sdc.tcl $(LAYOUT_SOURCES)

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	@$(stamp) --text "$(PNR_VERSION)" $< $(PLACE_SCRIPTS) $(FUNC_SDC) /opt/signoff/sdc.tcl $(LAYOUT_SOURCES)

FORCE:

# Liberty copies
$(LIBRARIES)/%.lib: $(KIT_LIBRARIES)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIBRARIES)/%.lib: $(KIT_LIBRARIES)/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(LOGS) $(REPORTS):
	mkdir -p $@

# Checks before routing
early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

check-floorplan: $(RESULTS)/3_place.odb
	python3 flow/check_floorplan.py

.PHONY: early check-floorplan

# Bench and test cases
bench:
	python3 flow/bench.py

cases:
	python3 model/gen_cases.py tests/cases

.PHONY: bench cases

# Continuous integration
# Add mutants to the sign-off checks once the bench passes.
CI_SIGNOFF_CHECKS ?= lock,design,bench

ci: check-tools
	python3 flow/ci.py --signoff-checks $(CI_SIGNOFF_CHECKS)

.PHONY: ci
