# Clock tree, routing and layout of cda
# Included by the Makefile after BUILD, TECH, STAMP and SIGNOFF_CONFIG.

ROUTE := build/route
ROUTE_PLACED := $(BUILD)/detail_place.odb
ROUTE_COMMON := flow/corners.tcl flow/macro_clocks.tcl flow/checks.tcl flow/tree_nets.tcl constraints/func.sdc constraints/shift.sdc design.json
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

# Hand-off views: GDS, LEF abstract, netlists, and SPEF, Liberty and SDC for
# each corner
# The extraction runs in OpenROAD from the final DEF with the kit's rules, as
# the sign-off's does, and the slow and fast SPEF scale its capacitance by
# 1.12 and 0.88, the sign-off's factors. Each corner's Liberty models are
# written in a session of their own, from the mode SDCs without their
# set_driving_cell lines (generated copies). That session also measures the
# clock arrivals that the corner's hand-off SDC counts its port budgets from.
VIEWS := build/views
VIEW_CONSTRAINTS ?= constraints
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_RC_SCALE := slow_1p08V_125C=1.12 typ_1p20V_25C=1 fast_1p32V_m40C=0.88
VIEWS_ENV := TECH_DIR=$(TECH) FLOW_DIR=$(ROUTE) VIEWS_DIR=$(VIEWS) CONSTRAINTS_DIR=$(VIEW_CONSTRAINTS) \
	VIEW_SDC=$(VIEWS)/func_views.sdc VIEW_SHIFT_SDC=$(VIEWS)/shift_views.sdc
VIEW_FILES := $(VIEWS)/cda.gds $(VIEWS)/cda.lef $(VIEWS)/cda.v $(VIEWS)/cda_pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cda_$(corner).spef $(VIEWS)/cda_$(corner).lib $(VIEWS)/cda_shift_$(corner).lib \
		$(VIEWS)/cda_func_$(corner).sdc $(VIEWS)/cda_shift_$(corner).sdc)

.PHONY: views
views: $(VIEW_FILES)

$(VIEWS)/views.stamp: FORCE $(ROUTE)/final.def
	@$(STAMP) $@ $(ROUTE)/final.odb $(ROUTE)/final.def $(VIEW_CONSTRAINTS)/func.sdc $(VIEW_CONSTRAINTS)/shift.sdc flow/views.tcl \
		scripts/views_extract.tcl scripts/views_sdc.tcl scripts/views_lef.py
$(VIEWS)/%_views.sdc: $(VIEWS)/views.stamp
	@echo "# Generated by flow/route.mk from $(VIEW_CONSTRAINTS)/$*.sdc: set_driving_cell lines left out" > $@
	grep -v '^set_driving_cell' $(VIEW_CONSTRAINTS)/$*.sdc >> $@

# Extraction at nominal, and each corner's scaled copy
$(VIEWS)/work/cda_nominal.spef: $(VIEWS)/views.stamp
	@mkdir -p $(VIEWS)/work
	TECH_DIR=$(TECH) DEF=$(ROUTE)/final.def SPEF=$@ openroad -exit -no_init scripts/views_extract.tcl \
		2>&1 | tee $(VIEWS)/extract.log
$(VIEWS)/cda_%.spef: $(VIEWS)/work/cda_nominal.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(patsubst $*=%,%,$(filter $*=%,$(VIEW_RC_SCALE))) PF/' $< > $@
	@grep -q '^\*C_UNIT $(patsubst $*=%,%,$(filter $*=%,$(VIEW_RC_SCALE))) PF$$' $@ || { echo "FAIL: $@ is not scaled"; exit 1; }

# One session for each corner; the slow one also writes the abstract and the
# netlist with supplies
$(VIEW_CORNERS:%=$(VIEWS)/cda_shift_%.lib): $(VIEWS)/cda_shift_%.lib: $(VIEWS)/cda_%.lib ;
$(VIEWS)/cda_%.lib: $(VIEWS)/cda_%.spef $(VIEWS)/func_views.sdc $(VIEWS)/shift_views.sdc
	$(VIEWS_ENV) VIEW_CORNER=$(firstword $(subst _, ,$*)) $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS)/$*.log
	$(PNR_LOG_CHECK) $(VIEWS)/$*.log
$(VIEWS)/work/cda_abstract.lef $(VIEWS)/cda_pg.v: $(VIEWS)/cda_slow_1p08V_125C.lib ;
$(VIEWS)/cda.lef: $(VIEWS)/work/cda_abstract.lef scripts/views_lef.py
	python3 scripts/views_lef.py $< $(KIT_STDCELL)/lef/sg13g2_tech.lef $@

# Hand-off SDC of each mode and corner, against ports and clocks only
$(VIEWS)/cda_func_%.sdc: $(VIEWS)/cda_%.lib scripts/views_sdc.tcl
	tclsh scripts/views_sdc.tcl $(VIEW_CONSTRAINTS)/func.sdc $(VIEWS)/work/arrivals_$(firstword $(subst _, ,$*)).txt $@
$(VIEWS)/cda_shift_%.sdc: $(VIEWS)/cda_%.lib scripts/views_sdc.tcl
	tclsh scripts/views_sdc.tcl $(VIEW_CONSTRAINTS)/shift.sdc $(VIEWS)/work/arrivals_$(firstword $(subst _, ,$*)).txt $@

$(VIEWS)/cda.v: $(ROUTE)/final.def
	@mkdir -p $(VIEWS)
	cp $(ROUTE)/final.v $@
$(VIEWS)/cda.gds: $(ROUTE)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@
