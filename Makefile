# Fieldwren-CDA build
include tools/tools.mk
include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
LANES ?= 16
BUILD := build/flow
TECH := build/tech
SIGNOFF_CONFIG := signoff/cda.toml
RTL := $(sort $(wildcard rtl/*.sv))
STAMP := scripts/stamp.sh
STAGE_ENV := TECH_DIR=$(TECH) FLOW_DIR=$(BUILD) CONSTRAINTS_DIR=constraints NETLIST=$(BUILD)/synth/cda.v $(FLOW_SETTINGS)
FLOW_COMMON := flow/config.mk flow/setup.tcl flow/checks.tcl constraints/func.sdc design.json

.PHONY: all ci tech synth floorplan place trees detail-place picture early bench bench-sim equiv \
	capture-latency withdrawn-shape floorplan-check timing-classes signoff clean FORCE
FORCE:

all: detail-place picture

# Technology set-up
tech: $(TECH)/memories.lef.list
$(TECH)/tech.stamp: FORCE
	@$(STAMP) $@ tools/tech_setup.tcl
$(TECH)/memories.lef.list: $(TECH)/tech.stamp
	tclsh tools/tech_setup.tcl $(TECH)

# Synthesis
synth: $(BUILD)/synth/cda.v
$(BUILD)/synth.stamp: FORCE $(TECH)/memories.lef.list
	@STAMP_SETTINGS="LANES=$(LANES)" $(STAMP) $@ $(RTL) tools/synth.tcl constraints/func.sdc design.json $(TECH)/memories.slow_1p08V_125C.list
$(BUILD)/synth/cda.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/synth
	@realpath $(RTL) > $(BUILD)/rtl.list
	$(SYNTH) $(BUILD)/synth $(LANES) $(TECH) $(BUILD)/rtl.list constraints/func.sdc 2>&1 | tee $(BUILD)/synth/synth.log
	@echo "synthesis: cells per unit in $(BUILD)/synth/cells_by_module.rpt"

# Floorplan, macros, pins and grid
floorplan: $(BUILD)/floorplan.def
$(BUILD)/floorplan.stamp: FORCE $(BUILD)/synth/cda.v
	@$(STAMP) $@ $(BUILD)/synth/cda.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins.txt flow/pdn.tcl flow/spares.tcl
$(BUILD)/floorplan.def: $(BUILD)/floorplan.stamp
	$(STAGE_ENV) $(PNR) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log
	$(PNR_LOG_CHECK) $(BUILD)/floorplan.log

# Scan swap, global placement and stitching
place: $(BUILD)/global_place.def
$(BUILD)/global_place.stamp: FORCE $(BUILD)/floorplan.def
	@$(STAMP) $@ $(BUILD)/floorplan.def $(FLOW_COMMON) flow/global_place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl
$(BUILD)/global_place.def: $(BUILD)/global_place.stamp
	$(STAGE_ENV) $(PNR) flow/global_place.tcl 2>&1 | tee $(BUILD)/global_place.log
	$(PNR_LOG_CHECK) $(BUILD)/global_place.log

# Trees of the resets and the test enables
trees: $(BUILD)/trees.def
$(BUILD)/trees.stamp: FORCE $(BUILD)/global_place.def
	@$(STAMP) $@ $(BUILD)/global_place.def $(FLOW_COMMON) flow/trees.tcl flow/tree_nets.tcl
$(BUILD)/trees.def: $(BUILD)/trees.stamp
	$(STAGE_ENV) $(PNR) flow/trees.tcl 2>&1 | tee $(BUILD)/trees.log
	$(PNR_LOG_CHECK) $(BUILD)/trees.log

# Repair and detailed placement
detail-place: $(BUILD)/detail_place.def
$(BUILD)/detail_place.stamp: FORCE $(BUILD)/trees.def
	@$(STAMP) $@ $(BUILD)/trees.odb $(FLOW_COMMON) flow/tree_nets.tcl flow/detail_place.tcl flow/capture_mux.tcl
$(BUILD)/detail_place.def: $(BUILD)/detail_place.stamp
	$(STAGE_ENV) $(PNR) flow/detail_place.tcl 2>&1 | tee $(BUILD)/detail_place.log
	$(PNR_LOG_CHECK) $(BUILD)/detail_place.log

# Worst paths by class at placement
timing-classes: $(BUILD)/detail_place.def
	$(STAGE_ENV) $(PNR) flow/timing_classes.tcl 2>&1 | tee $(BUILD)/timing_classes.rpt

# Setup slack by unit and path class on a layout and its extraction
# DB names a saved database and SPEF its slow extraction; without SPEF the
# placement estimates are timed.
.PHONY: slack-classes
slack-classes:
	@test -n "$(DB)" || { echo "FAIL: name a database with DB="; exit 1; }
	TECH_DIR=$(TECH) FLOW_DIR=$(BUILD) FLOW_SCRIPTS=flow CONSTRAINTS_DIR=constraints DB=$(DB) SPEF=$(SPEF) \
		$(PNR) scripts/slack_classes.tcl

# Picture of the placed design
picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/detail_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/detail_place.def IMAGE=$@ openroad -exit flow/picture.tcl

# Small pictures of the placed and routed block for runs/ and the README
.PHONY: run-pictures
run-pictures: $(BUILD)/detail_place.def build/route/final.def
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/detail_place.def IMAGE=runs/placed.png RESOLUTION=4.7 \
		openroad -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=build/route/final.def IMAGE=runs/routed.png RESOLUTION=4.7 \
		openroad -exit flow/picture.tcl

# Constraints and taps on the placed DEF
early: $(BUILD)/detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/detail_place.def --out build/signoff/cda.early

# Bench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/cda.bench

# Bench runs in the project's simulator
bench-sim:
	SIM=$(SIM) scripts/bench_sim.sh build/bench_sim

# Placed netlist against the RTL
equiv: $(BUILD)/detail_place.def
	$(EQUIV) $(BUILD)/equiv $(BUILD)/rtl.list $(BUILD)/detail_place.v $(BUILD)/synth/stages $(LANES) $(TECH)

# Capture read latency
capture-latency:
	$(SIM) capture_latency_tb tests/unit/capture_latency_tb.sv rtl/cda_sram_512x64.sv rtl/cda_capture.sv rtl/cda_descrambler.sv

# Withdrawn macro must stop synthesis
# The case passes only when synthesis fails, and fails for want of the
# withdrawn macro, which the run-time memory list leaves out.
withdrawn-shape: $(TECH)/memories.lef.list
	@mkdir -p $(BUILD)/withdrawn
	@realpath tests/cases/withdrawn_shape.sv > $(BUILD)/withdrawn/rtl.list
	@echo "withdrawn shape: synthesizing tests/cases/withdrawn_shape.sv"
	@if $(SYNTH) $(BUILD)/withdrawn 32 $(TECH) $(BUILD)/withdrawn/rtl.list constraints/func.sdc withdrawn_shape \
		> $(BUILD)/withdrawn/synth.log 2>&1; then \
		echo "FAIL: synthesis accepted RM_IHPSG13_1P_2048x64_c2_bm_bist"; exit 1; fi
	@if grep -q "$(SYNTH_MISSING_CELL) 'RM_IHPSG13_1P_2048x64_c2_bm_bist'" $(BUILD)/withdrawn/synth.log; then \
		echo "PASS: synthesis refused RM_IHPSG13_1P_2048x64_c2_bm_bist"; \
	else echo "FAIL: synthesis failed for another reason"; tail -5 $(BUILD)/withdrawn/synth.log; exit 1; fi

# Floorplan and scan targets
floorplan-check: $(BUILD)/detail_place.def
	STAGE=floorplan DEF=$(BUILD)/floorplan.def FLOW_DIR=flow TECH_DIR=$(TECH) CORE_SIZE="$(CORE_SIZE)" \
		openroad -exit -no_init scripts/check_floorplan.tcl
	STAGE=placed DEF=$(BUILD)/detail_place.def FLOW_DIR=flow TECH_DIR=$(TECH) \
		openroad -exit -no_init scripts/check_floorplan.tcl

# Continuous integration, in order
ci:
	$(MAKE) tool-versions
	$(MAKE) bench
	$(MAKE) bench-sim
	$(MAKE) detail-place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) capture-latency
	$(MAKE) withdrawn-shape
	$(MAKE) floorplan-check
	$(MAKE) spare-check SPARE_DEF=$(BUILD)/detail_place.def

# Whole build to GDS and hand-off views, sign-off, and the project's own checks
# on the routed block
# SIGNOFF_OPTIONS=--record renews runs/signoff.csv.
SIGNOFF_OPTIONS ?=
signoff: gds views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS)
	$(MAKE) own-checks CHECK_NETLIST=$(ROUTE)/final.v CHECK_DB=$(ROUTE)/final.odb
	$(MAKE) views-signoff-slack
	$(MAKE) views-check
	$(MAKE) lib-revisions
	$(MAKE) coupling-check

clean:
	rm -rf $(BUILD) $(TECH) $(ROUTE) $(VIEWS) $(CHECKS)

include flow/route.mk
include scripts/checks.mk
include flow/pictures.mk
include formal/formal.mk
include formal/units.mk
include scripts/views.mk
include scripts/capture.mk
include scripts/spares.mk
include scripts/trees.mk
include scripts/revisions.mk
include scripts/coupling.mk
