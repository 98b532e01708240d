# Daleth-BVH build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_TOP := daleth_bvh_large
EVALUATOR_COUNT ?= 3
THREADS ?= 4

BUILD := build
LIBRARIES := $(BUILD)/lib

# Releases
# Release 5.2 is release 5.1 with a metal-only ECO on its final layout that feeds engine_was_in_reset the hclk copy of
# rst_n on every edge, so that it follows the root's RTL. Release 5.1 is release 5.0, the large-scene derivative
# (release 4.1's function for scenes of up to 1,024 instances, with seventeen macros, its top wrapping daleth_bvh as
# u_bvh), with an ECO on its final layout that clocks seven SRAMs earlier and repairs hold at the SRAM inputs as
# sign-off times them. Both ECOs run here; release 5.1 is built only as the layout that release 5.2 starts from, and
# its checks and sign-off ran at commit a9ace06. Release 5.0 builds from its frozen tree under releases/5.0, and every
# stage before the ECOs is its own. Releases 4.0, 4.1 and 4.2 build from the compact derivative's tree under
# releases/4.1.
RELEASE ?= 5.2
DESIGN_FILE := design_large.json
BASE := $(BUILD)/release50
ifeq ($(RELEASE),5.1)
RESULTS := $(BUILD)/release51
ECO_START := $(BASE)
SYNTH_RESULTS := $(BASE)
SIGNOFF_CONFIG :=
else ifeq ($(RELEASE),5.2)
RESULTS := $(BUILD)/release52
ECO_START := $(BUILD)/release51
ECO_CHANGES := eco/release52_changes.txt
SYNTH_RESULTS := $(RESULTS)
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml
else
$(error RELEASE must be 5.1 or 5.2; make release50, release40, release41 and release42 build the earlier releases)
endif
STAMPS := $(RESULTS)/stamps
LOGS := $(RESULTS)/logs
REPORTS := $(RESULTS)/reports

# Functional constraints and the settling bounds, read as one file
FUNC_SDC := $(RESULTS)/func.sdc
SHIFT_SDC := constraints/shift.sdc

# The ECO on the final layout that each release starts from: release 5.1's items on release 5.0's, release 5.2's
# metal changes on release 5.1's
ECO_SOURCE_DB := $(ECO_START)/6_final.odb
ECO_ITEM_FILE := flow/lead_eco_items.txt

# Floorplan targets: the north pin count of the specification (section Release 5.0, the large-scene derivative) and
# the sheet's starting utilization, which the checks hold within a point
NORTH_PINS := 241
STARTING_UTILIZATION := 54

# Sources, as the design file lists them
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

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

# Take the stages before the ECOs, and the checks of what the ECOs can't change, from release 5.0
floorplan place cts groute route check-place early report-units grid-estimate pictures-groute: release50-design
	$(RELEASE50_MAKE) $@

# Release 5.2's synthesis is the reference that its changed layout is proved equal to; release 5.1 has release 5.0's
synth: $(SYNTH_RESULTS)/1_synth.v

# Hold release 5.0's floorplan and placement, which the ECOs keep, to the sheet's targets
check-floorplan: place
	python3 flow/check_floorplan.py --def $(BASE)/3_place.def --floorplan-def $(BASE)/2_floorplan.def \
		--utilization $(STARTING_UTILIZATION) --north-pins $(NORTH_PINS) --pending tb/pending --key release52

check-utilization: floorplan
	python3 checks/utilization.py $(BASE)/2_floorplan.def --target $(STARTING_UTILIZATION) --pending tb/pending \
		--key release52

# Prove release 5.0's placed netlist equal to the RTL, as CI does before routing
equiv-place:
	$(RELEASE50_MAKE) equiv EQUIV_STAGE=3_place

$(BASE)/1_synth.v $(BASE)/3_place_slots.txt $(BASE)/4_cts.def $(BASE)/5_route.def $(BASE)/6_final.odb $(BASE)/6_final.def:
	$(MAKE) --no-print-directory release50

ifeq ($(RELEASE),5.2)
$(ECO_START)/6_final.odb $(ECO_START)/3_place_slots.txt:
	$(MAKE) --no-print-directory release51
endif

# Hand the slice placement's inputs over with the release, as release 5.0 made them
$(RESULTS)/2_floorplan_%.tcl: $(BASE)/6_final.odb
	@mkdir -p $(@D)
	cp $(BASE)/2_floorplan_$*.tcl $@

# Read the functional constraints and the settling bounds as one file
$(FUNC_SDC): constraints/func.sdc constraints/settle.sdc
	@mkdir -p $(@D)
	cat $^ > $@

.PHONY: synth floorplan place cts groute route eco final equiv-place

# Older releases
# Releases 1.1 and 1.2 build from their frozen tree under releases/1.2, release 2.0 from its own under releases/2.0,
# releases 2.1 and 2.2 from theirs under releases/2.2, release 3.0 from its own under releases/3.0, releases 4.0, 4.1
# and 4.2 from theirs under releases/4.1, and release 5.0 from its own under releases/5.0, each with its own make file,
# tool scripts and constraints, into this build folder. Their results keep the folders that their sign-off read.
OLD_RELEASES := releases/1.2
OLD_RELEASE_MAKE := $(MAKE) --no-print-directory -C $(OLD_RELEASES) BUILD=$(abspath $(BUILD)) THREADS=$(THREADS)
RELEASE20_TREE := releases/2.0
RELEASE20_MAKE := $(MAKE) --no-print-directory -C $(RELEASE20_TREE) BUILD=$(abspath $(BUILD)) THREADS=$(THREADS)
RELEASE20 := $(BUILD)/release20
RELEASE22_TREE := releases/2.2
RELEASE22_MAKE := $(MAKE) --no-print-directory -C $(RELEASE22_TREE) BUILD=$(abspath $(BUILD)) THREADS=$(THREADS)
RELEASE21 := $(BUILD)/release21
RELEASE22 := $(BUILD)/release22
RELEASE30_TREE := releases/3.0
RELEASE30_MAKE := $(MAKE) --no-print-directory -C $(RELEASE30_TREE) BUILD=$(abspath $(BUILD)) THREADS=$(THREADS)
RELEASE30 := $(BUILD)/release30
RELEASE41_TREE := releases/4.1
RELEASE41_MAKE := $(MAKE) --no-print-directory -C $(RELEASE41_TREE) BUILD=$(abspath $(BUILD)) THREADS=$(THREADS)
RELEASE40 := $(BUILD)/release40
RELEASE41 := $(BUILD)/release41
RELEASE42 := $(BUILD)/release42
RELEASE50_TREE := releases/5.0
RELEASE50_MAKE := $(MAKE) --no-print-directory -C $(RELEASE50_TREE) BUILD=$(abspath $(BUILD)) THREADS=$(THREADS)
RELEASE50 := $(BUILD)/release50
RELEASE51 := $(BUILD)/release51
RELEASE52 := $(BUILD)/release52

# Checksums of the layouts on which the runs release11_signoff, release12_signoff, release20_signoff,
# release21_signoff, release22_signoff, release30_signoff, release40_signoff, release41_signoff, release42_signoff,
# release50_signoff, release51_signoff and release52_signoff ended SIGNOFF PASS
RELEASE11_DEF_SHA256 := e7ca0133b2d906d9778fa2563ddf2b09f2646df03b7f87f923bceae05abbb33d
RELEASE12_DEF_SHA256 := 84083763b6e2974ad3f8937f2462546900b9fc3f5bdce3b1d68eb4bc8bc1d05b
RELEASE12_GDS_SHA256 := 90d7dcebbe7c7926ea969c6fdcbb0db6ddbda05ad24291d116677658042979aa
RELEASE20_DEF_SHA256 := 974c1f378a102dbf47c3483793f70d6db4fa68c4b6b8fe522f5d3cabed327f5f
RELEASE20_GDS_SHA256 := 3506570198c8e2d8594f98f4a2fbb6143f7bb1a56d6a9857b82e698f2772e13a
RELEASE21_DEF_SHA256 := da9465d6a41d098745699a87f7291880dfc2706bfdb9248a79c34ef688725430
RELEASE21_GDS_SHA256 := 044fa61a1bf61c0c2de37e898d505e6ef9307e782cde97bbd5480e3d88a49644
RELEASE22_DEF_SHA256 := d38cfa2ea5125eaf54c5fede9a8f5d075396b91c3e59b09f5aa191fd7fb8b882
RELEASE22_GDS_SHA256 := c14ce92141c506e1770e677cdf8a2dd6c3d27b9e006319c9e375a84917a0a790
RELEASE30_DEF_SHA256 := e534e86deba013e1ebec6e8e69d07fdc6382bb4ec569571f73388e7508ed3373
RELEASE30_GDS_SHA256 := a9457fe1d2791fc5b729c616a09342a57165323f48a6b0b39eb9c1ad93c34409
RELEASE40_DEF_SHA256 := be6036070183dd1b563709cda9038fb83926b1c2266c37eb6a4b9dd45a065c93
RELEASE40_GDS_SHA256 := 0027ba724cee887bc40e15c7e5bf09a23dd5131fab7a51b39da1ae33d39ea82c
RELEASE41_DEF_SHA256 := c22db84fe2809c0281d783cb4c5939aa24e83fea32f99b576d2135ad46d33f62
RELEASE41_GDS_SHA256 := 9e147122e395e497b1b0669504c21a9390a50ae00869b4b86774639e9e03d043
RELEASE42_DEF_SHA256 := e18b8d372843bd54c3d023d63c8fcef2d3f2c82e66af042183587c13b101e44a
RELEASE42_GDS_SHA256 := ab95f3c6ed24a3b172304662ac38d64105ad99b43853e19a2eb7493c31eeec89
RELEASE50_DEF_SHA256 := 396589c5d05e2c944e650854f07faadd7a233b9919aed624e8bc6f3d23436d5c
RELEASE50_GDS_SHA256 := 67ce6dc82f60e7e5cbea1e1662ab3c3e80cca38eaa818277a6b40ea9c3215881
RELEASE51_DEF_SHA256 := 7091154d1f3bcff5d902a0afe4818e33d4f70afee1ba2db29d9f19f023c6aaf0
RELEASE51_GDS_SHA256 := 0c2c0cbebd80f72b47e0f79e56e0fee164cfafd6bc9cb0e152d5958cca60c8dd
RELEASE52_DEF_SHA256 := 43a07ae098e6c2afc8281f5fadb1903de2984a53f299a1bdd124655cbb91732c
RELEASE52_GDS_SHA256 := 914b9766cf42eb387ad84e61e6b30c2e172390ee29f404cce59c723c24c774fe

# Build release 1.1, and show that it is the layout signed off
base:
	$(OLD_RELEASE_MAKE) base
	echo "$(RELEASE11_DEF_SHA256)  $(BUILD)/daleth_bvh/6_final.def" | sha256sum --check

# Build release 1.2, its sources and reference netlist included, and show that its layout is the one signed off
release12: base
	$(OLD_RELEASE_MAKE) final
	echo "$(RELEASE12_DEF_SHA256)  $(BUILD)/release12/6_final.def" | sha256sum --check
	echo "$(RELEASE12_GDS_SHA256)  $(BUILD)/release12/6_final.gds" | sha256sum --check

# Build release 2.0 and show that its layout is the one signed off. Its sign-off configuration reads the frozen
# sources through a design file whose paths lead into the tree.
release20:
	$(RELEASE20_MAKE) final
	echo "$(RELEASE20_DEF_SHA256)  $(RELEASE20)/6_final.def" | sha256sum --check
	echo "$(RELEASE20_GDS_SHA256)  $(RELEASE20)/6_final.gds" | sha256sum --check
	python3 flow/tree_design.py --tree $(RELEASE20_TREE) --design design_1g1.json --output $(RELEASE20)/design.json

# Build release 2.1 and show that its layout is the one signed off
release21:
	$(RELEASE22_MAKE) RELEASE=2.1 final
	echo "$(RELEASE21_DEF_SHA256)  $(RELEASE21)/6_final.def" | sha256sum --check
	echo "$(RELEASE21_GDS_SHA256)  $(RELEASE21)/6_final.gds" | sha256sum --check

# Build release 2.2, its patched sources and reference netlist included, and show that its layout is the one signed
# off. The tree writes the sources' design file with full paths, so that sign-off reads it from here.
release22: release21
	$(RELEASE22_MAKE) RELEASE=2.2 final
	echo "$(RELEASE22_DEF_SHA256)  $(RELEASE22)/6_final.def" | sha256sum --check
	echo "$(RELEASE22_GDS_SHA256)  $(RELEASE22)/6_final.gds" | sha256sum --check

# Build release 3.0 and show that its layout is the one signed off. Its sign-off configuration reads the frozen
# sources through a design file whose paths lead into the tree.
release30:
	$(RELEASE30_MAKE) final
	echo "$(RELEASE30_DEF_SHA256)  $(RELEASE30)/6_final.def" | sha256sum --check
	echo "$(RELEASE30_GDS_SHA256)  $(RELEASE30)/6_final.gds" | sha256sum --check
	python3 flow/tree_design.py --tree $(RELEASE30_TREE) --design design_compact.json --output $(RELEASE30)/design.json

# Build release 4.0 and show that its layout is the one signed off
release40:
	$(RELEASE41_MAKE) RELEASE=4.0 final
	echo "$(RELEASE40_DEF_SHA256)  $(RELEASE40)/6_final.def" | sha256sum --check
	echo "$(RELEASE40_GDS_SHA256)  $(RELEASE40)/6_final.gds" | sha256sum --check

# Build release 4.1, the ECO on release 4.0's layout, and show that its layout is the one signed off
release41: release40 release41-design
	$(RELEASE41_MAKE) RELEASE=4.1 final
	echo "$(RELEASE41_DEF_SHA256)  $(RELEASE41)/6_final.def" | sha256sum --check
	echo "$(RELEASE41_GDS_SHA256)  $(RELEASE41)/6_final.gds" | sha256sum --check

# Build release 5.0, the large-scene derivative, and show that its layout is the one signed off
release50: release50-design
	$(RELEASE50_MAKE) final
	echo "$(RELEASE50_DEF_SHA256)  $(RELEASE50)/6_final.def" | sha256sum --check
	echo "$(RELEASE50_GDS_SHA256)  $(RELEASE50)/6_final.gds" | sha256sum --check

# Build release 5.1, the ECO on release 5.0's final layout, at the root, and show that its layout is the one signed off
release51: release50
	$(MAKE) --no-print-directory RELEASE=5.1 final
	echo "$(RELEASE51_DEF_SHA256)  $(RELEASE51)/6_final.def" | sha256sum --check
	echo "$(RELEASE51_GDS_SHA256)  $(RELEASE51)/6_final.gds" | sha256sum --check

# Build release 5.2, the metal-only ECO on release 5.1's final layout, with its reference netlist, and show that its
# layout is the one that passed release52_signoff
release52: release51
	$(MAKE) --no-print-directory RELEASE=5.2 final synth
	echo "$(RELEASE52_DEF_SHA256)  $(RELEASE52)/6_final.def" | sha256sum --check
	echo "$(RELEASE52_GDS_SHA256)  $(RELEASE52)/6_final.gds" | sha256sum --check

# Release 4.1's sign-off configuration reads the frozen sources through a design file whose paths lead into the tree.
# It needs no layout, so that CI's bench can read it first.
release41-design:
	python3 flow/tree_design.py --tree $(RELEASE41_TREE) --design design_compact.json --output $(RELEASE41)/design.json

# Release 4.1's project checks and self-test, in the tree on its layout. The self-test's race case reads release
# 2.1's layout.
release41-checks: release41
	$(RELEASE41_MAKE) RELEASE=4.1 checks

release41-selftest: release41 release21
	$(RELEASE41_MAKE) RELEASE=4.1 check-selftest

# Release 4.1's hand-off and its read-back. The pin table compares the pins with release 3.0's.
release41-handoff: release41 release30
	$(RELEASE41_MAKE) RELEASE=4.1 handoff

release41-readback: release41-handoff
	$(RELEASE41_MAKE) RELEASE=4.1 readback

# Build release 4.2, the metal-only ECO on release 4.1's layout, with its patched sources and reference netlist, and
# show that its layout is the one that passed release42_signoff
release42: release41
	$(RELEASE41_MAKE) RELEASE=4.2 final
	echo "$(RELEASE42_DEF_SHA256)  $(RELEASE42)/6_final.def" | sha256sum --check
	echo "$(RELEASE42_GDS_SHA256)  $(RELEASE42)/6_final.gds" | sha256sum --check

# Release 4.2's patched sources, whose design file its sign-off configuration reads. They need no layout, so that
# CI's bench can read them first.
release42-sources:
	$(RELEASE41_MAKE) RELEASE=4.2 sources

# Release 4.2's project checks in the tree on its layout, the slack through its moved pins, its settling and
# failure-rate reports, and the equivalence of its final netlist with its patched RTL. The self-test's race case
# reads release 2.1's layout.
release42-checks: release42
	$(RELEASE41_MAKE) RELEASE=4.2 checks report-eco report-settle report-mtbf equiv

release42-selftest: release42 release21
	$(RELEASE41_MAKE) RELEASE=4.2 check-selftest

# Release 4.2's hand-off and its read-back
release42-handoff: release42 release30
	$(RELEASE41_MAKE) RELEASE=4.2 handoff

release42-readback: release42-handoff
	$(RELEASE41_MAKE) RELEASE=4.2 readback

# Release 5.0's design file with its paths led into the tree, for a sign-off configuration that reads the frozen
# sources, and its project checks in the tree on its layout
release50-design:
	python3 flow/tree_design.py --tree $(RELEASE50_TREE) --design design_large.json --output $(RELEASE50)/design.json

release50-checks: release50
	$(RELEASE50_MAKE) checks

.PHONY: base release12 release20 release21 release22 release30 release40 release41 release50 release51 release52 release41-design \
	release41-checks release41-selftest release41-handoff release41-readback release42 release42-sources release42-checks \
	release42-selftest release42-handoff release42-readback release50-design release50-checks

# Content stamps
# A stamp is rewritten only when its inputs' content changes, so a kept build/ under a fresh checkout, whose files
# all have new dates, rebuilds nothing.
stamp = python3 flow/stamp.py $@

$(STAMPS)/synth.sha: $(FUNC_SDC) FORCE
	@$(stamp) --text "EVALUATOR_COUNT=$(EVALUATOR_COUNT)" --text "$(SYNTH_VERSION)" \
		$(DESIGN_FILE) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl $(call corner_sources,SS) $(MACRO_SOURCES)

$(STAMPS)/eco.sha: $(ECO_SOURCE_DB) $(BASE)/3_place_slots.txt $(FUNC_SDC) FORCE
	@$(stamp) --text "$(PNR_VERSION)" $(ECO_SOURCE_DB) $(BASE)/3_place_slots.txt $(ECO_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(LAYOUT_SOURCES)

$(STAMPS)/metal_eco.sha: $(ECO_SOURCE_DB) $(ECO_START)/3_place_slots.txt $(FUNC_SDC) FORCE
	@$(stamp) --text "$(PNR_VERSION)" $(ECO_SOURCE_DB) $(ECO_START)/3_place_slots.txt $(ECO_CHANGES) $(METAL_ECO_SCRIPTS) \
		$(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(LAYOUT_SOURCES)

$(STAMPS)/final.sha: $(RESULTS)/5_eco.odb FORCE
	@$(stamp) --text "$(PNR_VERSION)" $< $(FINAL_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(LAYOUT_SOURCES)

FORCE:

# GDS merge and pictures
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def flow/gds.py | $(LOGS)
	@echo "GDS merge: log in $(LOGS)/6_gds.log"
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		--gds $(CELL_GDS) --top $(DESIGN_TOP) --allow-empty 'fake*' --output $@ 2>&1 | tee $(LOGS)/6_gds.log

# Spare map for metal-only ECOs
$(RESULTS)/6_final_spares.csv: $(RESULTS)/6_final.def flow/spare_map.py checks/design_files.py
	python3 flow/spare_map.py --def $< --output $@

# Pin table, every pin's place beside release 5.0's, on the same edges in the same order
$(RESULTS)/6_final_pins.csv: $(RESULTS)/6_final.def $(BASE)/6_final.def flow/pin_table.py flow/pins.py
	python3 flow/pin_table.py --def $< --earlier $(BASE)/6_final.def --output $@

PICTURES := $(addprefix $(RESULTS)/6_final,.png _small.png _congestion.png _congestion_small.png _floorplan.png)

$(PICTURES) &: $(RESULTS)/6_final.def flow/pictures.tcl flow/routing_layers.tcl flow/slice_place.tcl | $(LOGS)
	@echo "pictures: log in $(LOGS)/6_pictures.log"
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) flow/pictures.tcl \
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



# Project checks
CHECKS := $(BUILD)/checks

# Shift through the chains of the final netlist, against the chain report of release 5.0's placement
SCAN_STAGE := 6_final
SCAN_NETLIST := $(CHECKS)/scan_shift/release$(subst .,,$(RELEASE))_$(SCAN_STAGE).v

$(SCAN_NETLIST): $(RESULTS)/$(SCAN_STAGE).odb
	@mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_OUTPUT=$@ $(PNR) $(PNR_FLAGS) -log $(@D)/netlist.log flow/write_netlist.tcl

check-scan: $(SCAN_NETLIST)
	python3 checks/scan_shift.py --design $(DESIGN_FILE) --netlist $< --report $(BASE)/reports/scan_chains.txt \
		--simulate "$(SIMULATE)"

check-reset: $(SYNTH_RESULTS)/1_synth.v $(RESULTS)/6_final.v
	python3 checks/reset_x.py --design $(DESIGN_FILE) --netlist $(SYNTH_RESULTS)/1_synth.v --final $(RESULTS)/6_final.v \
		--simulate "$(SIMULATE)"

check-idle: $(DESIGN_FILE)
	python3 checks/idle_late_sync.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)"

check-gates: $(DESIGN_FILE)
	python3 checks/clock_gates.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)"

check-slvt: $(RESULTS)/6_final.def
	python3 checks/slvt_share.py $<

check-slices: $(RESULTS)/6_final.def
	python3 checks/slice_slots.py --slots $(RESULTS)/3_place_slots.txt $<

check-sweep-latency: $(DESIGN_FILE)
	python3 checks/sweep_latency.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)"

check-spares: $(RESULTS)/6_final.def
	python3 checks/spares.py $< $(if $(ECO_CHANGES),--changes $(ECO_CHANGES))

check-decaps: $(RESULTS)/6_final.def
	python3 checks/decap_fill.py --work $(CHECKS)/decap_fill $<

# Hold cells of each stage, beside release 1.1's
report-hold: $(RESULTS)/6_final.def $(BASE)/4_cts.def $(BASE)/5_route.def base | $(REPORTS)
	for layout in $(BASE)/4_cts.def $(BASE)/5_route.def $(RESULTS)/6_final.def; do \
		python3 flow/hold_cells.py $$layout --lef $(CELL_LEFS) | tail -1; \
		python3 flow/hold_cells.py $(BUILD)/daleth_bvh/$$(basename $$layout) --lef $(CELL_LEFS) | tail -1; \
	done | tee $(REPORTS)/6_final_hold_cells.txt

# Access duty of each SRAM clock pin over the workload, on the RTL
report-duty: $(DESIGN_FILE) | $(REPORTS)
	python3 flow/macro_duty.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)" --report $(REPORTS)/macro_duty.txt

# Power of a sign-off run by group, unit and macro, the release's whole run unless POWER_RUN names another
POWER_RUN ?= $(BUILD)/signoff/$(DESIGN_TOP)

report-power: | $(REPORTS)
	python3 flow/power_breakdown.py $(POWER_RUN) --report $(REPORTS)/power_breakdown.txt

# Time left to each synchronizer's first stage and to command_valid to settle before their next stage, from the routed
# delays of a final layout. SETTLE_RESULTS names another release's layout folder.
SETTLE_RESULTS ?= $(RESULTS)

report-settle: $(SETTLE_RESULTS)/6_final.odb $(SETTLE_RESULTS)/6_final_slow.spef $(SETTLE_RESULTS)/6_final_fast.spef \
		$(SETTLE_RESULTS)/6_final_func.sdc constraints/settle.sdc | $(LAYOUT_LIBRARIES)
	@mkdir -p $(SETTLE_RESULTS)/reports $(SETTLE_RESULTS)/logs
	SETTLE_RESULTS=$(SETTLE_RESULTS) SETTLE_CONFIG=$(SIGNOFF_CONFIG) SETTLE_BOUNDS=constraints/settle.sdc \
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
	python3 checks/reset_race.py --design $(DESIGN_FILE) --results $(RESULTS) --work $(RACE_WORK) \
		--simulate "$(SIMULATE)" --router "$(PNR) $(PNR_FLAGS)"

# Bind the command field rules into the bench, and show that each part of the fix is needed
check-fields: $(DESIGN_FILE)
	python3 checks/command_fields.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)"

# REFIT written in hresetn's release tail after a REFIT that hresetn met, also with the engine finishing inside the
# tail, and COMMAND writes behind a COUNT write of the tail, at the design's clk period and at 0.909 ns
check-tail-refit: $(DESIGN_FILE)
	python3 checks/tail_refit.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)"

# rst_n falling in half hclk periods around the edge on which hresetn releases the registers, and both resets
# released apart
check-engine-reset: $(DESIGN_FILE)
	python3 checks/engine_reset_edges.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)"

# The race check's bad input is release 2.1's final layout with a slower hold-off of command_valid, the stage slack
# check's is release 5.0's final layout with a crossing bound tightened below its paths, and the settling report's
# are release 5.1's final layout with a bound that holds a scan path or leaves a functional path out
check-selftest: $(DESIGN_FILE) release21 | $(LAYOUT_LIBRARIES)
	python3 checks/selftest.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)" --router "$(PNR) $(PNR_FLAGS)" \
		--utilization $(STARTING_UTILIZATION)

# The self-test of every check whose bad input needs no layout, as CI runs it
check-selftest-cases: $(DESIGN_FILE)
	python3 checks/selftest.py --design $(DESIGN_FILE) --simulate "$(SIMULATE)" \
		--skip reset_race_late_valid,stage_slack_tight_crossing,settle_scan_bounded,settle_uncovered,settle_crossing_bounded,settle_port_budget \
		--utilization $(STARTING_UTILIZATION)

# Worst slack of every path group at each stage after its repair, none of them negative. Release 5.1 makes only the
# ECO and the final views; the stages before them are release 5.0's, whose tree wrote their reports.
SLACK_STAGES := 5_eco 6_final

check-slack: $(RESULTS)/6_final.odb
	python3 checks/stage_slack.py $(foreach stage,$(SLACK_STAGES),$(REPORTS)/$(stage)_slack.txt)

# Every D pin that shift mode leaves without a hold check between the clocks: each must be a scan flop's, which scan_en
# deselects, or a synchronizer's first stage
SHIFT_FIRST_STAGES := u_bvh.u_command_crossing.u_toggle_sync.first_stage u_bvh.u_completion_crossing.u_toggle_sync.first_stage \
	u_bvh.u_idle_sync.first_stage

check-shift-crossings: $(RESULTS)/6_final.odb | $(LAYOUT_LIBRARIES) $(REPORTS)
	CROSSING_REPORT=$(REPORTS)/6_final_shift_crossings.txt CROSSING_FIRST_STAGES="$(SHIFT_FIRST_STAGES)" \
		$(PNR) $(PNR_FLAGS) -log $(LOGS)/6_final_shift_crossings.log flow/shift_crossings.tcl \
		| grep --line-buffered '^shift_crossings:'

# Every register whose input an asynchronously asserted reset copy reaches through logic, in the final netlist: each
# must be cleared with the copy, held in reset with its loads, or bounded in constraints/settle.sdc
check-reset-copies: $(RESULTS)/6_final.v constraints/settle.sdc | $(LAYOUT_LIBRARIES) $(REPORTS)
	python3 checks/reset_copies.py $< --bounds constraints/settle.sdc --liberty $(SLOW_LIBRARIES) $(MACRO_LIBRARIES) \
		--report $(REPORTS)/6_final_reset_copies.txt

checks: check-slack check-reset-copies check-shift-crossings check-scan check-reset check-idle check-gates check-slvt check-slices \
	check-sweep-latency check-utilization check-floorplan check-spares check-decaps check-race check-fields check-tail-refit \
	check-engine-reset

.PHONY: check-floorplan check-slack check-reset-copies check-shift-crossings check-race check-fields check-tail-refit check-engine-reset report-hold report-duty report-power check-scan check-reset check-idle check-gates check-slvt check-slices check-sweep-latency check-utilization check-spares check-decaps \
	check-selftest check-selftest-cases checks

# Every kept release, releases 4.1, 5.0 and 5.1 among them, then the whole sign-off of releases 4.2 and 5.2, their
# project checks, settling and failure-rate reports, their final netlists' equivalence (release 4.2's also with the
# root's RTL at 512 instances), release 5.2's hand-off read-back and each check on its bad input. A failing check
# doesn't stop the others; the target fails at the end.
signoff: release42 release12 release20 release21 release22 release30 release52
	signoff run signoff/daleth_bvh_compact_1g2.toml --out $(BUILD)/signoff/daleth_bvh_compact_1g2
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(DESIGN_TOP)
	status=0; $(MAKE) -k release42-checks || status=1; $(MAKE) release42-selftest || status=1; \
	$(MAKE) -k checks || status=1; $(MAKE) report-settle || status=1; $(MAKE) report-mtbf || status=1; \
	$(MAKE) equiv || status=1; $(MAKE) equiv-release42 || status=1; $(MAKE) readback || status=1; \
	$(MAKE) check-selftest || status=1; exit $$status

.PHONY: signoff

# Hand-off to chip integration
HANDOFF := $(RESULTS)/handoff
READBACK := $(RESULTS)/readback
HANDOFF_COMMIT ?=
HANDOFF_RUN ?=
HANDOFF_SOURCES := $(FINAL_VIEWS) $(RESULTS)/6_final_slow.lib $(RESULTS)/6_final_fast.lib $(RESULTS)/6_final.gds \
	$(RESULTS)/6_final_spares.csv $(RESULTS)/6_final_pins.csv $(RESULTS)/2_floorplan_pins.tcl \
	$(RESULTS)/2_floorplan_geometry.tcl flow/slice_place.tcl flow/handoff.py
export HANDOFF_DIR := $(HANDOFF)
export READBACK_DIR := $(READBACK)

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_SOURCES)
	python3 flow/handoff.py --results $(RESULTS) --output $(HANDOFF) --top $(DESIGN_TOP) \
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

# Continuous integration
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

ci: check-tools
	python3 flow/ci.py --signoff-checks $(CI_SIGNOFF_CHECKS)

.PHONY: ci
