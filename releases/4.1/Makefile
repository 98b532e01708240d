# Daleth-BVH build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_TOP := daleth_bvh
EVALUATOR_COUNT ?= 3
THREADS ?= 4

BUILD := build
LIBRARIES := $(BUILD)/lib

# Releases
# Release 4.0, the 1.2 GHz grade of the compact derivative, has release 3.0's function, outline and pins with clk at
# 1.2 GHz and hclk at 300 MHz, and is built from this tree's sources by every stage. Release 4.1 is that layout
# with an ECO on its routed database that gives command_valid the settling time of the specification, which the
# functional mode's settling bounds then hold. Its netlist before the ECO, and every stage before it, are release
# 4.0's. Release 4.2 is release 4.1's final layout with a metal-only ECO: its sources are this tree's with a patch
# applied to a copy, its reference netlist is that copy synthesized, and its constraints are release 4.1's.
RELEASE ?= 4.1
DESIGN_FILE := design_compact.json
BASE := $(BUILD)/release40
BASE_MAKE := $(MAKE) --no-print-directory RELEASE=4.0
RELEASE41 := $(BUILD)/release41
RELEASE41_MAKE := $(MAKE) --no-print-directory RELEASE=4.1
SHIFT_SDC := constraints/shift.sdc
ifeq ($(RELEASE),4.0)
RESULTS := $(BASE)
FUNC_SDC := constraints/func.sdc
else ifeq ($(RELEASE),4.1)
RESULTS := $(RELEASE41)
FUNC_SDC := $(RESULTS)/func.sdc
else ifeq ($(RELEASE),4.2)
RESULTS := $(BUILD)/release42
FUNC_SDC := $(RESULTS)/func.sdc
SOURCES := $(RESULTS)/sources
DESIGN_FILE := $(SOURCES)/design.json
ECO_PATCH := eco/release42.patch
ECO_CHANGES := eco/release42_changes.txt
RELEASE_CHANGES := $(ECO_CHANGES)
else
$(error RELEASE must be 4.0, 4.1 or 4.2)
endif
STAMPS := $(RESULTS)/stamps
LOGS := $(RESULTS)/logs
REPORTS := $(RESULTS)/reports

# The synthesized netlist, which release 4.1 takes from release 4.0 and release 4.2 makes from its patched sources
SYNTH_RESULTS := $(if $(SOURCES),$(RESULTS),$(BASE))

# The post-route ECO: release 4.0's on its own routes, release 4.1's on the layout its settling ECO left, release
# 4.2's on release 4.1's final layout
ifeq ($(RELEASE),4.0)
ECO_SOURCE_DB := $(RESULTS)/5_route.odb
ECO_ITEM_FILE := flow/eco_items.txt
else ifeq ($(RELEASE),4.1)
ECO_SOURCE_DB := $(RESULTS)/5_settle.odb
ECO_ITEM_FILE := flow/settle_repair_items.txt
else
ECO_SOURCE_DB := $(RELEASE41)/6_final.odb
endif

# The sign-off configurations stay in the project's root, where the sign-off command runs. Releases 4.0 and 4.1 read
# release 4.1's.
PROJECT := ../..
SIGNOFF_NAME := $(DESIGN_TOP)_compact_1g2$(if $(SOURCES),,_release41)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml

# Sources, as the design file lists them. A release's patched copy keeps the same files under its own folder.
FROZEN_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_compact.json"))["files"]))')
RTL_FILES := $(if $(SOURCES),$(addprefix $(SOURCES)/,$(FROZEN_RTL_FILES)),$(FROZEN_RTL_FILES))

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
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/floorplan.py flow/pins.py flow/pdn.tcl flow/libraries.tcl flow/scan.tcl \
	flow/slice_place.tcl flow/spares.tcl
PLACE_SCRIPTS := flow/place.tcl flow/slice_place.tcl flow/spares.tcl flow/libraries.tcl flow/scan.tcl
CTS_SCRIPTS := flow/cts.tcl flow/session.tcl flow/clock_report.tcl flow/slice_place.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/session.tcl flow/routing_layers.tcl flow/slice_place.tcl
ECO_SCRIPTS := flow/eco.tcl $(ECO_ITEM_FILE) flow/session.tcl flow/slice_place.tcl
METAL_ECO_SCRIPTS := flow/metal_eco.tcl flow/session.tcl flow/slice_place.tcl
FINAL_SCRIPTS := flow/final.tcl flow/session.tcl flow/clock_report.tcl

# Hand-off views of the final stage
FINAL_VIEWS := $(addprefix $(RESULTS)/6_final,.odb .def .v .lef _slow.spef _fast.spef _func.sdc _shift.sdc _model.sdc)
CELL_GDS := $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PYTHON_EXE ?= python3

# What the layout scripts read
export DESIGN_TOP EVALUATOR_COUNT THREADS PLATFORM_DIR FUNC_SDC SHIFT_SDC
export RESULTS_DIR := $(RESULTS)
export LOGS_DIR := $(LOGS)
export REPORTS_DIR := $(REPORTS)
export TECH_LEF CELL_LEFS MACRO_LEFS
export SLOW_LIBRARIES FAST_LIBRARIES TYPICAL_LIBRARIES MACRO_LIBRARIES

include tools/tools.mk

# Stages
final: $(FINAL_VIEWS) $(RESULTS)/6_final_slow.lib $(RESULTS)/6_final_fast.lib $(RESULTS)/6_final.gds $(RESULTS)/6_final.png \
	$(RESULTS)/6_final_spares.csv

eco: $(RESULTS)/5_eco.odb

ifeq ($(RELEASE),4.0)
synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
else
# Checksums of the layout that the run release40_signoff signed off
RELEASE40_DEF_SHA256 := be6036070183dd1b563709cda9038fb83926b1c2266c37eb6a4b9dd45a065c93
RELEASE40_GDS_SHA256 := 0027ba724cee887bc40e15c7e5bf09a23dd5131fab7a51b39da1ae33d39ea82c

# Build release 4.0 and show that its layout is the one signed off
release40:
	$(BASE_MAKE) final
	echo "$(RELEASE40_DEF_SHA256)  $(BASE)/6_final.def" | sha256sum --check
	echo "$(RELEASE40_GDS_SHA256)  $(BASE)/6_final.gds" | sha256sum --check

# Read release 4.0's functional constraints and the settling bounds as one file
$(FUNC_SDC): constraints/func.sdc constraints/settle.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# Hand the slice placement's inputs over with the release, as release 4.0 made them
$(RESULTS)/2_floorplan_%.tcl: $(BASE)/2_floorplan_%.tcl
	@mkdir -p $(@D)
	cp $< $@

.PHONY: release40
endif

ifeq ($(RELEASE),4.1)
# Take the stages before the ECO, and the checks of what the ECO can't change, from release 4.0
synth floorplan place cts route check-place early check-floorplan check-utilization report-units grid-estimate:
	$(BASE_MAKE) $@

# Give command_valid its settling time on release 4.0's routed database
settle: $(RESULTS)/5_settle.odb

$(RESULTS)/5_settle.odb $(RESULTS)/5_settle.def &: $(STAMPS)/settle.sha | $(LAYOUT_LIBRARIES) $(LOGS) $(REPORTS)
	@echo "settling ECO: log in $(LOGS)/5_settle.log"
	ECO_SOURCE=$(BASE)/6_final.odb ECO_ITEMS=flow/settle_eco_items.txt ECO_OUTPUT=5_settle $(call layout,eco,5_settle)

$(STAMPS)/settle.sha: release40 $(FUNC_SDC) FORCE
	@$(stamp) --text "$(PNR_VERSION)" $(BASE)/6_final.odb $(BASE)/3_place_slots.txt flow/settle_eco_items.txt \
		$(filter-out $(ECO_ITEM_FILE),$(ECO_SCRIPTS)) $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(LAYOUT_SOURCES)

.PHONY: settle
endif

ifeq ($(RELEASE),4.2)
# Checksums of the layout that the run release41_signoff signed off
RELEASE41_DEF_SHA256 := c22db84fe2809c0281d783cb4c5939aa24e83fea32f99b576d2135ad46d33f62
RELEASE41_GDS_SHA256 := 9e147122e395e497b1b0669504c21a9390a50ae00869b4b86774639e9e03d043

# Build release 4.1 and show that its layout is the one signed off
release41:
	$(RELEASE41_MAKE) final
	echo "$(RELEASE41_DEF_SHA256)  $(RELEASE41)/6_final.def" | sha256sum --check
	echo "$(RELEASE41_GDS_SHA256)  $(RELEASE41)/6_final.gds" | sha256sum --check

# Take the layout stages before the ECO, and the checks of what the ECO can't change, from release 4.0
floorplan place cts route check-place early check-floorplan check-utilization report-units grid-estimate:
	$(BASE_MAKE) $@

# Patch a copy of the tree's sources
# The copy's design file names its sources by full paths, so the stamp holds those paths too.
sources: $(SOURCES)/design.json

$(STAMPS)/sources.sha: FORCE
	@$(stamp) --text "$(abspath $(SOURCES)) $(CURDIR)" $(ECO_PATCH) flow/eco_sources.py design_compact.json \
		$(shell find rtl tb model -type f -not -name '*.pyc' | sort)

$(SOURCES)/design.json: $(STAMPS)/sources.sha
	python3 flow/eco_sources.py --patch $(ECO_PATCH) --design design_compact.json --output $(SOURCES)

# Synthesize the release's RTL, as the reference that the changed layout is proved equal to
synth: $(RESULTS)/1_synth.v

$(STAMPS)/synth.sha: $(SOURCES)/design.json $(FUNC_SDC)

# Move the pins of release 4.1's final layout that the change list names
$(STAMPS)/metal_eco.sha: release41 $(FUNC_SDC) FORCE
	@$(stamp) --text "$(PNR_VERSION)" $(RELEASE41)/6_final.odb $(RELEASE41)/3_place_slots.txt $(ECO_CHANGES) \
		$(METAL_ECO_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(LAYOUT_SOURCES)

# Give the release its sources and reference netlist with its views, which sign-off reads together
final: $(SOURCES)/design.json $(RESULTS)/1_synth.v

# Slack of the paths through the changed nets and into the moved pins, in every mode and corner
report-eco: $(RESULTS)/6_final.odb $(RESULTS)/6_final_slow.spef $(ECO_CHANGES) flow/eco_paths.tcl \
		| $(LAYOUT_LIBRARIES) $(REPORTS)
	ECO_CHANGES=$(ECO_CHANGES) ECO_PATHS_REPORT=$(REPORTS)/6_final_eco_paths.txt \
		$(PNR) $(PNR_FLAGS) -log $(LOGS)/6_final_eco_paths.log flow/eco_paths.tcl

.PHONY: release41 sources report-eco
endif

.PHONY: synth floorplan place cts route eco final

# Older releases
# The project's root builds releases 1.1, 2.1 and 3.0 into the same build folder (make base, release21 and release30
# there). The pin table reads release 3.0's layout, the drop estimate and hold cell report release 1.1's, and the
# self-test release 2.1's.
RELEASE11 := $(BUILD)/daleth_bvh
RELEASE21 := $(BUILD)/release21
RELEASE30 := $(BUILD)/release30
RELEASE11_SDC := $(PROJECT)/releases/1.2/constraints/func.sdc

# Content stamps
# A stamp is rewritten only when its inputs' content changes, so a kept build/ under a fresh checkout, whose files
# all have new dates, rebuilds nothing.
stamp = python3 flow/stamp.py $@ --build $(BUILD)

$(STAMPS)/synth.sha: FORCE
	@$(stamp) --text "EVALUATOR_COUNT=$(EVALUATOR_COUNT)" --text "$(SYNTH_VERSION)" \
		$(DESIGN_FILE) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl $(call corner_sources,SS) $(MACRO_SOURCES)

$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.v FORCE
	@$(stamp) --text "$(PNR_VERSION)" $< $(FLOORPLAN_SCRIPTS) $(FUNC_SDC) /opt/signoff/sdc.tcl $(LAYOUT_SOURCES)

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	@$(stamp) --text "$(PNR_VERSION)" $< $(PLACE_SCRIPTS) $(FUNC_SDC) /opt/signoff/sdc.tcl $(LAYOUT_SOURCES)

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	@$(stamp) --text "$(PNR_VERSION)" $< $(CTS_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(LAYOUT_SOURCES)

$(STAMPS)/route.sha: $(RESULTS)/4_cts.odb FORCE
	@$(stamp) --text "$(PNR_VERSION)" $< $(ROUTE_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(LAYOUT_SOURCES)

$(STAMPS)/eco.sha: $(ECO_SOURCE_DB) FORCE
	@$(stamp) --text "$(PNR_VERSION)" $< $(ECO_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(LAYOUT_SOURCES)

$(STAMPS)/final.sha: $(RESULTS)/5_eco.odb FORCE
	@$(stamp) --text "$(PNR_VERSION)" $< $(FINAL_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(LAYOUT_SOURCES)

FORCE:

# GDS merge and pictures
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def flow/gds.py | $(LOGS)
	@echo "GDS merge: log in $(LOGS)/6_gds.log"
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		--gds $(CELL_GDS) --top $(DESIGN_TOP) --allow-empty 'fake*' --output $@ 2>&1 | tee $(LOGS)/6_gds.log

# Spare map for metal-only ECOs
$(RESULTS)/6_final_spares.csv: $(RESULTS)/6_final.def flow/spare_map.py checks/design_files.py $(RELEASE_CHANGES)
	python3 flow/spare_map.py --def $< --output $@ $(if $(RELEASE_CHANGES),--changes $(RELEASE_CHANGES))

# Pin table, every pin's place beside release 3.0's, on the same edges in the same order
$(RESULTS)/6_final_pins.csv: $(RESULTS)/6_final.def $(RELEASE30)/6_final.def flow/pin_table.py flow/pins.py
	python3 flow/pin_table.py --def $< --earlier $(RELEASE30)/6_final.def --output $@

PICTURES := $(addprefix $(RESULTS)/6_final,.png _small.png _congestion.png _congestion_small.png _floorplan.png)

$(PICTURES) &: $(RESULTS)/6_final.def flow/pictures.tcl flow/routing_layers.tcl flow/slice_place.tcl $(RELEASE_CHANGES) \
		| $(LOGS)
	@echo "pictures: log in $(LOGS)/6_pictures.log"
	QT_QPA_PLATFORM=offscreen ECO_CHANGES=$(RELEASE_CHANGES) openroad -no_init -no_splash -exit -threads $(THREADS) flow/pictures.tcl \
		2>&1 | tee $(LOGS)/6_pictures.log | grep --line-buffered '^pictures:'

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
ifeq ($(RELEASE),4.0)
early: $(RESULTS)/3_place.def
	cd $(PROJECT) && signoff run $(SIGNOFF_CONFIG) --early $(abspath $<)

# Hold release 4.0's floorplan and placement, which releases 4.1 and 4.2 keep, to the sheet's targets
check-floorplan: $(RESULTS)/3_place.odb
	python3 flow/check_floorplan.py --pending $(PROJECT)/tb/pending --key release42

# Worst slack of each unit at a stage, placement unless UNIT_STAGE names another
UNIT_STAGE ?= 3_place

report-units: $(RESULTS)/$(UNIT_STAGE).odb | $(LAYOUT_LIBRARIES) $(REPORTS)
	UNIT_STAGE=$(UNIT_STAGE) UNIT_REPORT=$(REPORTS)/$(UNIT_STAGE)_units.txt \
		$(PNR) $(PNR_FLAGS) -log $(LOGS)/$(UNIT_STAGE)_units.log flow/unit_slack.tcl

# Static IR drop estimate of the placed layout, beside release 1.1's placement, whose drop sign-off measured. Each
# layout is fed from the bumps of its own outline, release 1.1's from its sign-off configuration.
GRID_MACRO_MW := fakeram_256x128 2.4 fakeram_256x64 1.2 fakeram7_256x32 1.2 fakeregfile_64x64 1.2
RELEASE11_MACRO_MW := fakeram_256x128 2.0 fakeram_256x64 1.0 fakeram7_256x32 1.0 fakeregfile_64x64 1.0

grid-estimate: $(RESULTS)/3_place.odb $(RELEASE11)/3_place.odb flow/grid_estimate.tcl | $(LAYOUT_LIBRARIES) $(REPORTS)
	GRID_DATABASE=$(RELEASE11)/3_place.odb GRID_SDC=$(RELEASE11_SDC) \
		GRID_MACRO_MW="$(RELEASE11_MACRO_MW)" GRID_SOURCES=$(PROJECT)/signoff/$(DESIGN_TOP).toml GRID_REPORT=$(REPORTS)/3_place_grid_release11.txt \
		$(PNR) $(PNR_FLAGS) -log $(LOGS)/3_place_grid_release11.log flow/grid_estimate.tcl
	GRID_DATABASE=$< GRID_SDC=$(FUNC_SDC) GRID_MACRO_MW="$(GRID_MACRO_MW)" GRID_SOURCES=$(PROJECT)/$(SIGNOFF_CONFIG) \
		GRID_REPORT=$(REPORTS)/3_place_grid.txt $(PNR) $(PNR_FLAGS) -log $(LOGS)/3_place_grid.log flow/grid_estimate.tcl

# Placement picture, with the SAH core, the refit engine and the partitioner highlighted
$(RESULTS)/3_place.png: $(RESULTS)/3_place.def flow/picture.tcl | $(LOGS)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 \
		PICTURE_GROUPS="u_rebuild_scheduler.u_sah_core.* u_refit_engine.* u_rebuild_scheduler.u_partitioner.*" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture.tcl \
		2>&1 | tee $(LOGS)/3_place_picture.log | grep --line-buffered '^picture:'

endif

.PHONY: early check-floorplan report-units grid-estimate

# Project checks
# Work folders of the checks, apart from those of the root's sources, and release 4.2's apart from the others
CHECKS := $(BUILD)/checks/$(if $(SOURCES),release42,release41)

# Shift through the chains of the placed netlist, or of the final one after the ECO, against the chain report of the
# placement
SCAN_STAGE := $(if $(filter 4.0,$(RELEASE)),3_place,6_final)
SCAN_NETLIST := $(CHECKS)/scan_shift/release$(subst .,,$(RELEASE))_$(SCAN_STAGE).v

$(SCAN_NETLIST): $(RESULTS)/$(SCAN_STAGE).odb
	@mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_OUTPUT=$@ $(PNR) $(PNR_FLAGS) -log $(@D)/netlist.log flow/write_netlist.tcl

check-scan: $(SCAN_NETLIST)
	python3 checks/scan_shift.py --netlist $< --report $(BASE)/reports/scan_chains.txt --simulate "$(SIMULATE)" \
		--work $(CHECKS)/scan_shift

check-reset: $(SYNTH_RESULTS)/1_synth.v $(RESULTS)/6_final.v
	python3 checks/reset_x.py --design $(DESIGN_FILE) --netlist $(SYNTH_RESULTS)/1_synth.v --final $(RESULTS)/6_final.v \
		--simulate "$(SIMULATE)" --work $(CHECKS)/reset_x

check-idle: $(DESIGN_FILE)
	python3 checks/idle_late_sync.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)" --work $(CHECKS)/idle_late_sync

check-gates: $(DESIGN_FILE)
	python3 checks/clock_gates.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)" --work $(CHECKS)/clock_gates

check-slvt: $(RESULTS)/6_final.def
	python3 checks/slvt_share.py $<

check-slices: $(RESULTS)/6_final.def
	python3 checks/slice_slots.py --slots $(RESULTS)/3_place_slots.txt $<

check-sweep-latency: $(DESIGN_FILE)
	python3 checks/sweep_latency.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)" --work $(CHECKS)/sweep_latency

ifeq ($(RELEASE),4.0)
check-utilization: $(RESULTS)/2_floorplan.odb
	python3 checks/utilization.py $(RESULTS)/2_floorplan.def --pending $(PROJECT)/tb/pending --key release42
endif

check-spares: $(RESULTS)/6_final.def
	python3 checks/spares.py $< $(if $(RELEASE_CHANGES),--changes $(RELEASE_CHANGES))

check-decaps: $(RESULTS)/6_final.def
	python3 checks/decap_fill.py --work $(CHECKS)/decap_fill $<

# Hold cells of each stage, beside release 1.1's, with release 4.0's stages before the ECO
report-hold: $(RESULTS)/6_final.def $(RELEASE11)/6_final.def | $(REPORTS)
	for layout in $(BASE)/4_cts.def $(BASE)/5_route.def $(RESULTS)/6_final.def; do \
		python3 flow/hold_cells.py $$layout --lef $(CELL_LEFS) | tail -1; \
		python3 flow/hold_cells.py $(RELEASE11)/$$(basename $$layout) --lef $(CELL_LEFS) | tail -1; \
	done | tee $(REPORTS)/6_final_hold_cells.txt

# Access duty of each SRAM clock pin over the workload, on the RTL
report-duty: $(DESIGN_FILE) | $(REPORTS)
	python3 flow/macro_duty.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)" --report $(REPORTS)/macro_duty.txt \
		--work $(CHECKS)/macro_duty

# Power of a sign-off run by group, unit and macro, the release's whole run unless POWER_RUN names another
POWER_RUN ?= $(BUILD)/signoff/$(SIGNOFF_NAME)

report-power: | $(REPORTS)
	python3 flow/power_breakdown.py $(POWER_RUN) --report $(REPORTS)/power_breakdown.txt

# Time left to each synchronizer's first stage and to command_valid to settle before their next stage, from the routed
# delays of a final layout. SETTLE_RESULTS names another release's layout folder.
SETTLE_RESULTS ?= $(RESULTS)

report-settle: $(SETTLE_RESULTS)/6_final.odb $(SETTLE_RESULTS)/6_final_slow.spef $(SETTLE_RESULTS)/6_final_fast.spef \
		$(SETTLE_RESULTS)/6_final_func.sdc constraints/settle.sdc | $(LAYOUT_LIBRARIES)
	@mkdir -p $(SETTLE_RESULTS)/reports $(SETTLE_RESULTS)/logs
	SETTLE_RESULTS=$(SETTLE_RESULTS) SETTLE_CONFIG=$(PROJECT)/$(SIGNOFF_CONFIG) SETTLE_BOUNDS=constraints/settle.sdc \
		SETTLE_REPORT=$(SETTLE_RESULTS)/reports/6_final_settle.txt \
		$(PNR) $(PNR_FLAGS) -log $(SETTLE_RESULTS)/logs/6_final_settle.log flow/settle_report.tcl

.PHONY: report-settle

# Metastability of the synchronizer flops at SS, TT and FF in SPICE, and the failure rate of each first stage from
# the settling time report of report-settle, which must exist
MTBF_WORK = $(CHECKS)/metastability

report-mtbf:
	@mkdir -p $(SETTLE_RESULTS)/reports
	python3 checks/metastability.py --settle $(SETTLE_RESULTS)/reports/6_final_settle.txt \
		--netlist $(SETTLE_RESULTS)/6_final.v --work $(MTBF_WORK) --report $(SETTLE_RESULTS)/reports/6_final_mtbf.txt

.PHONY: report-mtbf

# Bus reset against the command crossing on the final layout, at gate level with the routed delays of each corner
RACE_WORK = $(CHECKS)/reset_race/$(notdir $(RESULTS))

check-race: $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef \
		$(RESULTS)/6_final_func.sdc flow/write_sdf.tcl $(LAYOUT_LIBRARIES)
	python3 checks/reset_race.py --results $(RESULTS) --work $(RACE_WORK) --simulate "$(SIMULATE)" \
		--router "$(PNR) $(PNR_FLAGS)"

# Bind the command field rules into the bench, and show that each part of the fix is needed
check-fields: $(DESIGN_FILE)
	python3 checks/command_fields.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)" --work $(CHECKS)/command_fields

# REFIT written in hresetn's release tail after a REFIT that hresetn met, at the design's clk period and at 0.909 ns
check-tail-refit: $(DESIGN_FILE)
	python3 checks/tail_refit.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)" --work $(CHECKS)/tail_refit

# The race check's bad input is release 2.1's final layout with a slower hold-off of command_valid
check-selftest: $(DESIGN_FILE) $(RELEASE21)/6_final.odb | $(LAYOUT_LIBRARIES)
	python3 checks/selftest.py --simulate "$(SIMULATE)" --router "$(PNR) $(PNR_FLAGS)" --work $(CHECKS)/selftest \
		--race-results $(RELEASE21)

# The self-test of every check whose bad input needs no layout, as CI runs it
check-selftest-cases: $(DESIGN_FILE)
	python3 checks/selftest.py --simulate "$(SIMULATE)" --skip reset_race_late_valid --work $(CHECKS)/selftest

checks: check-scan check-reset check-idle check-gates check-slvt check-slices check-sweep-latency check-utilization check-floorplan \
	check-spares check-decaps check-race check-fields check-tail-refit

.PHONY: check-race check-fields check-tail-refit report-hold report-duty report-power check-scan check-reset check-idle check-gates check-slvt check-slices check-sweep-latency check-utilization check-spares check-decaps \
	check-selftest check-selftest-cases checks

# Hand-off to chip integration
HANDOFF := $(RESULTS)/handoff
READBACK := $(RESULTS)/readback
HANDOFF_COMMIT ?=
HANDOFF_RUN ?=
HANDOFF_SOURCES := $(FINAL_VIEWS) $(RESULTS)/6_final_slow.lib $(RESULTS)/6_final_fast.lib $(RESULTS)/6_final.gds \
	$(RESULTS)/6_final_spares.csv $(RESULTS)/6_final_pins.csv $(RESULTS)/2_floorplan_pins.tcl \
	$(RESULTS)/2_floorplan_geometry.tcl flow/slice_place.tcl flow/handoff.py $(RELEASE_CHANGES)
export HANDOFF_DIR := $(HANDOFF)
export READBACK_DIR := $(READBACK)

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_SOURCES)
	python3 flow/handoff.py --results $(RESULTS) --output $(HANDOFF) --top $(DESIGN_TOP) \
		$(if $(RELEASE_CHANGES),--changes $(RELEASE_CHANGES)) \
		$(if $(HANDOFF_COMMIT),--commit $(HANDOFF_COMMIT)) $(if $(HANDOFF_RUN),--run "$(HANDOFF_RUN)")

handoff: $(HANDOFF)/MANIFEST.txt

# Read the hand-off back as integration will: the abstract, then flat and model timing one corner a session
$(READBACK)/lef.txt: $(HANDOFF)/MANIFEST.txt flow/readback_lef.tcl flow/pins.py
	@mkdir -p $(@D)
	@echo "read-back of the abstract: log in $(@D)/lef.log"
	openroad -no_init -no_splash -exit -threads $(THREADS) flow/readback_lef.tcl \
		2>&1 | tee $(@D)/lef.log | grep --line-buffered -E '^(readback:|Error)'

$(READBACK)/flat_%.txt: $(HANDOFF)/MANIFEST.txt flow/readback_flat.tcl | $(LAYOUT_LIBRARIES)
	@mkdir -p $(@D)
	@echo "read-back, flat timing at the $* corner: log in $(@D)/flat_$*.log"
	READBACK_CORNER=$* sta -no_init -no_splash -exit -threads $(THREADS) flow/readback_flat.tcl \
		2>&1 | tee $(@D)/flat_$*.log | grep --line-buffered -E '^(readback:|Error)'

$(READBACK)/model_%.txt: $(READBACK)/flat_%.txt flow/readback_model.tcl | $(LAYOUT_LIBRARIES)
	@echo "read-back, model timing at the $* corner: log in $(@D)/model_$*.log"
	READBACK_CORNER=$* sta -no_init -no_splash -exit -threads $(THREADS) flow/readback_model.tcl \
		2>&1 | tee $(@D)/model_$*.log | grep --line-buffered -E '^(readback:|Error)'

readback: $(READBACK)/lef.txt $(foreach corner,slow fast,$(READBACK)/flat_$(corner).txt $(READBACK)/model_$(corner).txt)
	tclsh flow/readback_compare.tcl $(READBACK) | tee $(READBACK)/readback.txt

.PHONY: handoff readback

# Bench and test cases
bench: $(DESIGN_FILE)
	python3 flow/bench.py --design $(DESIGN_FILE) --build $(RESULTS)/bench

cases: $(DESIGN_FILE)
	python3 model/gen_cases.py tests/cases/release12

.PHONY: bench cases
