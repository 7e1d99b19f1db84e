# Clock tree, routing and layout of cda
# Included by the Makefile after BUILD, TECH, STAMP and SIGNOFF_CONFIG.

ROUTE := build/route
ROUTE_PLACED := $(BUILD)/detail_place.odb
ROUTE_COMMON := flow/corners.tcl flow/checks.tcl constraints/func.sdc constraints/shift.sdc
ROUTE_ENV := TECH_DIR=$(TECH) FLOW_DIR=$(ROUTE) CONSTRAINTS_DIR=constraints PLACED_DB=$(ROUTE_PLACED) \
	CTS_OPTIONS="$(PNR_CTS_OPTIONS)" ROUTE_OPTIONS="$(PNR_ROUTE_OPTIONS)"
ROUTE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
ROUTE_SIGNOFF_CONFIG ?= $(SIGNOFF_CONFIG)

.PHONY: cts global-route route finish gds signoff-slack

# Clock tree
# The skew bound is an option of the router's own, so it comes from tools.mk.
$(ROUTE)/cts.stamp: FORCE $(BUILD)/detail_place.def
	@test -n "$(PNR_CTS_OPTIONS)" || { echo "FAIL: PNR_CTS_OPTIONS, the skew bound of the tree, is not set"; exit 1; }
	@STAMP_SETTINGS="$(PNR_CTS_OPTIONS)" $(STAMP) $@ $(ROUTE_PLACED) $(ROUTE_COMMON) flow/cts.tcl
$(ROUTE)/cts.def: $(ROUTE)/cts.stamp
	$(ROUTE_ENV) $(PNR) flow/cts.tcl 2>&1 | tee $(ROUTE)/cts.log
	$(PNR_LOG_CHECK) $(ROUTE)/cts.log

# Timing and hold repair at both corners
cts: $(ROUTE)/repair.def
$(ROUTE)/repair.stamp: FORCE $(ROUTE)/cts.def
	@$(STAMP) $@ $(ROUTE)/cts.odb $(ROUTE_COMMON) flow/repair.tcl
$(ROUTE)/repair.def: $(ROUTE)/repair.stamp
	$(ROUTE_ENV) $(PNR) flow/repair.tcl 2>&1 | tee $(ROUTE)/repair.log
	$(PNR_LOG_CHECK) $(ROUTE)/repair.log

# Global routing, antennas and fill
global-route: $(ROUTE)/global_route.def
$(ROUTE)/global_route.stamp: FORCE $(ROUTE)/repair.def
	@$(STAMP) $@ $(ROUTE)/repair.odb $(ROUTE_COMMON) flow/global_route.tcl
$(ROUTE)/global_route.def: $(ROUTE)/global_route.stamp
	$(ROUTE_ENV) $(PNR) flow/global_route.tcl 2>&1 | tee $(ROUTE)/global_route.log
	$(PNR_LOG_CHECK) $(ROUTE)/global_route.log

# Detailed routing
route: $(ROUTE)/route.def
$(ROUTE)/route.stamp: FORCE $(ROUTE)/global_route.def
	@STAMP_SETTINGS="$(PNR_ROUTE_OPTIONS)" $(STAMP) $@ $(ROUTE)/global_route.odb $(ROUTE_COMMON) flow/route.tcl
$(ROUTE)/route.def: $(ROUTE)/route.stamp
	$(ROUTE_ENV) $(PNR) flow/route.tcl 2>&1 | tee $(ROUTE)/route.log
	$(PNR_LOG_CHECK) $(ROUTE)/route.log

# Slew and load repair on the extracted wires
$(ROUTE)/eco.stamp: FORCE $(ROUTE)/route.def
	@STAMP_SETTINGS="$(PNR_ROUTE_OPTIONS)" $(STAMP) $@ $(ROUTE)/route.odb $(ROUTE)/route.spef $(ROUTE_COMMON) flow/eco.tcl
$(ROUTE)/eco.def: $(ROUTE)/eco.stamp
	$(ROUTE_ENV) $(PNR) flow/eco.tcl 2>&1 | tee $(ROUTE)/eco.log
	$(PNR_LOG_CHECK) $(ROUTE)/eco.log

# Final DEF and netlist
$(ROUTE)/finish.stamp: FORCE $(ROUTE)/eco.def
	@$(STAMP) $@ $(ROUTE)/eco.odb $(ROUTE_COMMON) flow/finish.tcl
$(ROUTE)/final.def: $(ROUTE)/finish.stamp
	$(ROUTE_ENV) $(PNR) flow/finish.tcl 2>&1 | tee $(ROUTE)/finish.log
	$(PNR_LOG_CHECK) $(ROUTE)/finish.log

# GDS with the cells' and macros' layouts
$(ROUTE)/final.gds: $(ROUTE)/final.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$(ROUTE)/final.def -rd gds_file=$@ \
		-rd macros="$(ROUTE_MACROS)" 2>&1 | tee $(ROUTE)/merge.log

# Picture of the routed design
$(ROUTE)/routed.png: $(ROUTE)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ROUTE)/final.def IMAGE=$@ openroad -exit flow/picture.tcl

finish gds: $(ROUTE)/final.gds $(ROUTE)/routed.png

# Slack and electrical checks on the routed layout
signoff-slack: $(ROUTE)/final.def
	signoff run $(ROUTE_SIGNOFF_CONFIG) --only slack,electrical --out build/signoff-slack
