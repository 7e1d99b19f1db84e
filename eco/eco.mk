# Clock gate test enable ECO on the routed release 1.1
# Included by the Makefile after flow/route.mk, eco/patch.mk and the checks.
# The stages read 1.1's routed database and write build/eco/route/, laid out
# as build/route/ is, so that the views and checks of the main flow run on it
# with ROUTE and VIEWS pointed there. Those calls leave the stage rules out.

ECO_ROUTE := build/eco/route
ECO_VIEWS := build/eco/views
ECO_CHECKS := build/eco/checks
ECO_SIGNOFF_CONFIG := signoff/cda_eco.toml
ECO_ENV := TECH_DIR=$(TECH) FLOW_DIR=$(ECO_ROUTE) CONSTRAINTS_DIR=$(ECO_SRC)/constraints
ECO_COMMON := flow/corners.tcl flow/checks.tcl eco/trees.tcl eco/measure.tcl $(ECO_SRC)/constraints/func.sdc \
	$(ECO_SRC)/constraints/shift.sdc

.PHONY: eco eco-picture eco-report eco-views eco-views-check eco-checks eco-test-pins eco-test-pins-bad eco-compare-bad eco-lef-bad eco-signoff eco-signoff-slack eco-lint

ifneq ($(ROUTE),$(ECO_ROUTE))

# Extract a layout and scale it as the sign-off does
# $(1) DEF, $(2) prefix of the SPEF files
define eco_extract
	TECH_DIR=$(TECH) DEF=$(1) SPEF=$(2)_nominal.spef openroad -exit -no_init scripts/views_extract.tcl \
		2>&1 | tee $(2)_extract.log
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(2)_nominal.spef > $(2)_slow.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(2)_nominal.spef > $(2)_fast.spef
	@grep -q '^\*C_UNIT 1.12 PF$$' $(2)_slow.spef && grep -q '^\*C_UNIT 0.88 PF$$' $(2)_fast.spef \
		|| { echo "FAIL: $(2) extraction is not scaled"; exit 1; }
endef

# Extraction of the release 1.1 layout
$(ECO_ROUTE)/start.stamp: FORCE $(ROUTE)/final.def
	@$(STAMP) $@ $(ROUTE)/final.def scripts/views_extract.tcl
$(ECO_ROUTE)/start_slow.spef: $(ECO_ROUTE)/start.stamp
	$(call eco_extract,$(ROUTE)/final.def,$(ECO_ROUTE)/start)

# Gate test pins onto scan_en
$(ECO_ROUTE)/edit.stamp: FORCE $(ECO_ROUTE)/start_slow.spef $(ECO_DESIGN)
	@$(STAMP) $@ $(ROUTE)/final.odb $(ECO_ROUTE)/start_slow.spef $(ECO_COMMON) eco/edit.tcl
$(ECO_ROUTE)/edit.def: $(ECO_ROUTE)/edit.stamp
	$(ECO_ENV) START_DB=$(ROUTE)/final.odb START_RC=$(ECO_ROUTE)/start $(PNR) eco/edit.tcl \
		2>&1 | tee $(ECO_ROUTE)/edit.log
	$(PNR_LOG_CHECK) $(ECO_ROUTE)/edit.log

# Touched nets alone, every other net held
$(ECO_ROUTE)/route.stamp: FORCE $(ECO_ROUTE)/edit.def
	@STAMP_SETTINGS="$(PNR_ECO_ROUTE_OPTIONS)" $(STAMP) $@ $(ECO_ROUTE)/edit.def $(ECO_ROUTE)/touched_nets.txt \
		flow/corners.tcl eco/route.tcl
$(ECO_ROUTE)/route.def: $(ECO_ROUTE)/route.stamp
	$(ECO_ENV) ROUTE_OPTIONS="$(PNR_ECO_ROUTE_OPTIONS)" $(PNR) eco/route.tcl 2>&1 | tee $(ECO_ROUTE)/route.log
	$(PNR_LOG_CHECK) $(ECO_ROUTE)/route.log

# New wiring into the edited layout, then the final database
$(ECO_ROUTE)/eco.def: $(ECO_ROUTE)/route.def eco/splice.py
	python3 eco/splice.py $(ROUTE)/final.def $(ECO_ROUTE)/edit.def $(ECO_ROUTE)/route.def \
		$(ECO_ROUTE)/touched_nets.txt $@
$(ECO_ROUTE)/finish.stamp: FORCE $(ECO_ROUTE)/eco.def
	@$(STAMP) $@ $(ECO_ROUTE)/eco.def $(ECO_COMMON) eco/finish.tcl
$(ECO_ROUTE)/final.def: $(ECO_ROUTE)/finish.stamp
	$(ECO_ENV) $(PNR) eco/finish.tcl 2>&1 | tee $(ECO_ROUTE)/finish.log
	$(PNR_LOG_CHECK) $(ECO_ROUTE)/finish.log

# GDS and picture
$(ECO_ROUTE)/final.gds: $(ECO_ROUTE)/final.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$(ECO_ROUTE)/final.def -rd gds_file=$@ \
		-rd macros="$(ROUTE_MACROS)" 2>&1 | tee $(ECO_ROUTE)/merge.log
$(ECO_ROUTE)/routed.png: $(ECO_ROUTE)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_ROUTE)/final.def IMAGE=$@ openroad -exit flow/picture.tcl

eco: $(ECO_ROUTE)/final.gds $(ECO_ROUTE)/routed.png

# Picture of the touched nets and the clock gates for runs/
eco-picture: $(ECO_ROUTE)/final.def eco/picture.py
	DEF=$(ECO_ROUTE)/final.def TOUCHED=$(ECO_ROUTE)/touched_nets.txt IMAGE=runs/eco_nets.png RESOLUTION=4.0 \
		python3 eco/picture.py

# Timing and scan_en figures before and after
$(ECO_ROUTE)/final_slow.spef: $(ECO_ROUTE)/final.def
	$(call eco_extract,$(ECO_ROUTE)/final.def,$(ECO_ROUTE)/final)
eco-report: $(ECO_ROUTE)/final_slow.spef
	$(ECO_ENV) LABEL=start DB=$(ROUTE)/final.odb $(PNR) eco/report.tcl 2>&1 | tee $(ECO_ROUTE)/report_start.log
	$(PNR_LOG_CHECK) $(ECO_ROUTE)/report_start.log
	$(ECO_ENV) LABEL=final DB=$(ECO_ROUTE)/final.odb $(PNR) eco/report.tcl 2>&1 | tee $(ECO_ROUTE)/report_final.log
	$(PNR_LOG_CHECK) $(ECO_ROUTE)/report_final.log

# Hand-off views of the ECO layout, by the main flow's rules
eco-views: eco
	$(MAKE) --no-print-directory views ROUTE=$(ECO_ROUTE) VIEWS=$(ECO_VIEWS) VIEW_CONSTRAINTS=$(ECO_SRC)/constraints \
		-o $(ECO_ROUTE)/final.def -o $(ECO_ROUTE)/final.gds

# Views checks against the ECO's own sign-off slack, and the abstract
# against that of 1.1, which a metal-only change must leave as it was
eco-views-check: eco-views $(VIEWS)/cda.lef
	$(MAKE) --no-print-directory views-signoff-slack views-check ROUTE=$(ECO_ROUTE) VIEWS=$(ECO_VIEWS) VIEW_CONSTRAINTS=$(ECO_SRC)/constraints \
		SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) VIEWS_SIGNOFF=build/eco/views_signoff_slack VIEWS_CHECK=build/eco/views_check \
		-o $(ECO_ROUTE)/final.def -o $(ECO_ROUTE)/final.gds
	python3 eco/compare_lef.py $(VIEWS)/cda.lef $(ECO_VIEWS)/cda.lef
	$(MAKE) --no-print-directory eco-lef-bad

# The abstract comparison on a copy with one pin shape changed
eco-lef-bad: eco-views $(VIEWS)/cda.lef
	@mkdir -p build/eco/lef_bad
	sed '0,/^\( *RECT .* \)\([0-9.]*\) ;$$/s//\1 0.0 ;/' $(ECO_VIEWS)/cda.lef > build/eco/lef_bad/cda.lef
	@! cmp -s $(ECO_VIEWS)/cda.lef build/eco/lef_bad/cda.lef || { echo "FAIL: no shape was changed"; exit 1; }
	@if python3 eco/compare_lef.py $(VIEWS)/cda.lef build/eco/lef_bad/cda.lef; \
		then echo "FAIL: eco lef accepted a changed pin shape"; exit 1; fi
	@echo "PASS: eco lef refuses a changed pin shape"

# Own checks on the ECO layout: the comparison with 1.1, the own checks of
# 1.1, the capture run, the equivalence of the patched RTL, each with its
# failing run where it has one, and the before-and-after timing report
ECO_CHECK_LIST := compare eco-compare-bad eco-test-pins eco-test-pins-bad own-checks scan-capture scan-capture-bad eco-equiv eco-equiv-bad eco-report
eco-checks: eco $(ECO_NETLIST)
	@failed=""; \
	for check in $(ECO_CHECK_LIST); do \
		echo "eco checks: $$check"; \
		case $$check in \
		compare) python3 eco/compare.py $(ROUTE)/final.def $(ECO_ROUTE)/final.def $(ECO_ROUTE)/touched_nets.txt ;; \
		own-checks) $(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(ECO_ROUTE)/final.v \
			CHECK_DB=$(ECO_ROUTE)/final.odb CHECKS=$(ECO_CHECKS) RTL_FILES="$(ECO_RTL)" \
			FLOW_NETLISTS="$(FLOW_NETLISTS) $(ECO_NETLIST) $(ECO_ROUTE)/final.v" ;; \
		scan-capture) $(MAKE) --no-print-directory scan-capture CHECK_NETLIST=$(ECO_ROUTE)/final.v CHECKS=$(ECO_CHECKS) ;; \
		scan-capture-bad) $(MAKE) --no-print-directory scan-capture-bad CAPTURE_OPEN_NETLIST=$(ROUTE)/final.v \
			CHECKS=$(ECO_CHECKS) ;; \
		*) $(MAKE) --no-print-directory $$check ;; \
		esac || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: eco checks failed:$$failed"; exit 1; fi; \
	echo "PASS: eco checks"

# Every gate's test pin on scan_en, and the same query failing on 1.1
eco-test-pins: eco
	TECH_DIR=$(TECH) DB=$(ECO_ROUTE)/final.odb $(PNR) eco/test_pins.tcl 2>&1 | tee $(ECO_ROUTE)/test_pins.log
eco-test-pins-bad: $(ROUTE)/final.def
	@if TECH_DIR=$(TECH) DB=$(ROUTE)/final.odb $(PNR) eco/test_pins.tcl > build/eco/test_pins_bad.log 2>&1; \
		then echo "FAIL: the test pin query passed release 1.1"; exit 1; fi
	@grep -q '^FAIL: test pins: 188 of 188 gate test pins are not on scan_en$$' build/eco/test_pins_bad.log \
		|| { echo "FAIL: the test pin query failed 1.1 for another reason"; tail -3 build/eco/test_pins_bad.log; exit 1; }
	@echo "PASS: the test pin query finds all 188 gates of release 1.1 on scan_mode"

# The comparison on two broken inputs, which it must refuse: a touched net
# left off the list, and one fill cell moved off its place
ECO_BAD_COMPARE := build/eco/compare_bad
eco-compare-bad: eco
	@mkdir -p $(ECO_BAD_COMPARE)
	tail -n +2 $(ECO_ROUTE)/touched_nets.txt > $(ECO_BAD_COMPARE)/touched_nets.txt
	sed '0,/^\( *- FILLER_[^ ]* .* PLACED ( \)\([0-9]*\)\( \)/s//\1\2480\3/' $(ECO_ROUTE)/final.def \
		> $(ECO_BAD_COMPARE)/moved_fill.def
	@! cmp -s $(ECO_ROUTE)/final.def $(ECO_BAD_COMPARE)/moved_fill.def || { echo "FAIL: no fill cell was moved"; exit 1; }
	@if python3 eco/compare.py $(ROUTE)/final.def $(ECO_ROUTE)/final.def $(ECO_BAD_COMPARE)/touched_nets.txt; \
		then echo "FAIL: eco compare accepted a touched net left off the list"; exit 1; fi
	@if python3 eco/compare.py $(ROUTE)/final.def $(ECO_BAD_COMPARE)/moved_fill.def $(ECO_ROUTE)/touched_nets.txt; \
		then echo "FAIL: eco compare accepted a moved fill cell"; exit 1; fi
	@echo "PASS: eco compare refuses both broken inputs"

# Slack and electrical checks on the ECO layout
eco-signoff-slack: eco
	signoff run $(ECO_SIGNOFF_CONFIG) --only slack,electrical --out build/eco/signoff_slack

# The ECO's whole sign-off, its checks and its views
# ECO_SIGNOFF_OPTIONS=--record renews its row of runs/signoff.csv.
ECO_SIGNOFF_OPTIONS ?=
eco-signoff: eco eco-views $(ECO_NETLIST)
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_OPTIONS)
	$(MAKE) --no-print-directory eco-checks
	$(MAKE) --no-print-directory eco-views-check

# Configuration, design and bench of the patched copy, for CI
eco-lint: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/eco/signoff_lint
endif
