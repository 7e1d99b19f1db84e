# Frame alignment ECO on the routed release 3.1
# Included by the Makefile after flow/route.mk, eco/patch.mk and the checks.
# The stages read 3.1's routed database and write build/eco/route/, laid out
# as build/route/ is, so that the views and checks of the main flow run on it
# with ROUTE and VIEWS pointed there. Those calls leave the stage rules out.

ECO_ROUTE := build/eco/route
ECO_VIEWS := build/eco/views
ECO_CHECKS := build/eco/checks
ECO_SIGNOFF_CONFIG := signoff/cda_eco.toml
ECO_ENV := TECH_DIR=$(TECH) FLOW_DIR=$(ECO_ROUTE) CONSTRAINTS_DIR=$(ECO_SRC)/constraints
ECO_COMMON := flow/corners.tcl flow/checks.tcl flow/macro_clocks.tcl eco/nets.tcl $(ECO_SRC)/constraints/func.sdc \
	$(ECO_SRC)/constraints/shift.sdc design.json

# Output net of the frame alignment flag, named by eco/edit.tcl
ECO_FLAG_NET := eco_frame_aligned

# Final DEF of release 3.1, built from this commit
ECO_BASE_SHA := 9de79fed9808bd48a8e96e638e316148d88fcf5f6ebd85bb4b519844cd21eec7

.PHONY: eco eco-base eco-picture eco-report eco-equiv eco-equiv-bad eco-views eco-views-check eco-lef-bad \
	eco-checks eco-compare-bad eco-spare-check eco-spare-check-bad eco-tree-report eco-coupling-check \
	eco-lib-revisions eco-signoff eco-signoff-slack eco-lint

ifneq ($(ROUTE),$(ECO_ROUTE))

# Base layout
# The ECO starts only from the 3.1 layout as released, so a base that a
# changed flow script moved stops the build here.
eco-base: $(ECO_ROUTE)/base.ok
$(ECO_ROUTE)/base.ok: $(ROUTE)/final.def
	@mkdir -p $(ECO_ROUTE)
	@sha=$$(sha256sum $(ROUTE)/final.def | cut -d' ' -f1); \
	if [ "$$sha" != "$(ECO_BASE_SHA)" ]; then \
		echo "FAIL: $(ROUTE)/final.def has SHA-256 $$sha, not that of release 3.1 ($(ECO_BASE_SHA))"; exit 1; fi; \
	echo "eco: base $(ROUTE)/final.def is release 3.1 ($$sha)"; \
	echo "$$sha" > $@

# Wire the flag from the spare cells
$(ECO_ROUTE)/edit.stamp: FORCE $(ECO_ROUTE)/base.ok $(ECO_DESIGN)
	@$(STAMP) $@ $(ECO_ROUTE)/base.ok $(ECO_COMMON) eco/edit.tcl
$(ECO_ROUTE)/edit.def: $(ECO_ROUTE)/edit.stamp
	$(ECO_ENV) START_DB=$(ROUTE)/final.odb $(PNR) eco/edit.tcl 2>&1 | tee $(ECO_ROUTE)/edit.log
	$(PNR_LOG_CHECK) $(ECO_ROUTE)/edit.log

# Touched nets alone, every other net held
$(ECO_ROUTE)/route.stamp: FORCE $(ECO_ROUTE)/edit.def
	@STAMP_SETTINGS="$(PNR_ROUTE_OPTIONS)" $(STAMP) $@ $(ECO_ROUTE)/edit.def $(ECO_ROUTE)/touched_nets.txt \
		flow/corners.tcl eco/route.tcl
$(ECO_ROUTE)/route.def: $(ECO_ROUTE)/route.stamp
	$(ECO_ENV) ROUTE_OPTIONS="$(PNR_ROUTE_OPTIONS)" $(PNR) eco/route.tcl 2>&1 | tee $(ECO_ROUTE)/route.log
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

# Picture of the spare cluster and the touched nets for runs/
eco-picture: $(ECO_ROUTE)/final.def eco/picture.py
	DEF=$(ECO_ROUTE)/final.def TOUCHED=$(ECO_ROUTE)/touched_nets.txt USED=$(ECO_ROUTE)/used_spares.txt \
		IMAGE=runs/eco_3_2_nets.png python3 eco/picture.py

# Figures of the touched paths before and after, one corner and mode a
# session, at the slow, typical and fast corners, on each layout's hand-off
# extraction at the sign-off's factors
eco-report: eco-views views
	@set -e; for label in start final; do for corner in slow typ fast; do for mode in func shift; do \
		if [ $$label = start ]; then db=$(ROUTE)/final.odb; views=$(VIEWS); else db=$(ECO_ROUTE)/final.odb; views=$(ECO_VIEWS); fi; \
		case $$corner in slow) spef=$$views/cda_slow_1p08V_125C.spef ;; typ) spef=$$views/cda_typ_1p20V_25C.spef ;; \
		*) spef=$$views/cda_fast_1p32V_m40C.spef ;; esac; \
		$(ECO_ENV) LABEL=$$label CORNER=$$corner MODE=$$mode DB=$$db SPEF=$$spef $(PNR) eco/report.tcl \
			> $(ECO_ROUTE)/report_$${label}_$${corner}_$$mode.log 2>&1 \
			|| { tail -5 $(ECO_ROUTE)/report_$${label}_$${corner}_$$mode.log; echo "FAIL: eco report $$label $$corner $$mode"; exit 1; }; \
		grep '^report: ' $(ECO_ROUTE)/report_$${label}_$${corner}_$$mode.log; \
	done; done; done
	@echo "PASS: eco report of both layouts at three corners in both modes"

# Equivalence of the patched synthesis with the patched RTL, of the ECO
# netlist with the patched synthesis, and of a copy of the ECO netlist with
# the flag tied to 1 with release 3.1
eco-equiv: $(ECO_ROUTE)/final.def $(ECO_NETLIST)
	@realpath $(ECO_RTL) > $(ECO_DIR)/rtl.list
	$(ECO_EQUIV) $(ECO_DIR)/equiv $(ECO_DIR)/rtl.list $(ECO_NETLIST) $(ECO_ROUTE)/final.v $(ROUTE)/final.v \
		$(ECO_FLAG_NET) $(LANES) $(TECH)

# The same proofs on a copy whose ECO wiring has the port tap and the
# registered valid swapped: the proofs against the patched synthesis and
# against 3.1 must find the difference, since the AND then takes the raw
# port, and the synthesis proof, which does not read the copy, must hold
ECO_BAD := $(ECO_DIR)/equiv_bad
eco-equiv-bad: $(ECO_ROUTE)/final.def $(ECO_NETLIST)
	@mkdir -p $(ECO_BAD)
	python3 eco/swap_pins.py $(ECO_ROUTE)/final.v $(ECO_ROUTE)/used_spares.txt $(ECO_BAD)/final.v
	@realpath $(ECO_RTL) > $(ECO_DIR)/rtl.list
	@$(ECO_EQUIV) $(ECO_BAD)/equiv $(ECO_DIR)/rtl.list $(ECO_NETLIST) $(ECO_BAD)/final.v $(ROUTE)/final.v \
		$(ECO_FLAG_NET) $(LANES) $(TECH) > $(ECO_BAD)/equiv.log 2>&1 || true
	@cat $(ECO_BAD)/equiv/status 2>/dev/null || true
	@if grep -q '^synthesis EQUIVALENT exit 0 ' $(ECO_BAD)/equiv/status 2>/dev/null \
		&& grep -q '^patched NOT-EQUIVALENT exit 1 ' $(ECO_BAD)/equiv/status \
		&& grep -q '^frozen NOT-EQUIVALENT exit 1 ' $(ECO_BAD)/equiv/status; then \
		echo "PASS: the proofs against the patched synthesis and against 3.1 refuse the swapped wiring"; \
	else echo "FAIL: expected the synthesis proof to hold and the other two to find a difference (see $(ECO_BAD)/equiv.log)"; \
		exit 1; fi

# Hand-off views of the ECO layout, by the main flow's rules
eco-views: eco
	$(MAKE) --no-print-directory views ROUTE=$(ECO_ROUTE) VIEWS=$(ECO_VIEWS) VIEW_CONSTRAINTS=$(ECO_SRC)/constraints \
		-o $(ECO_ROUTE)/final.def -o $(ECO_ROUTE)/final.gds

# Views checks against the ECO's own sign-off slack, and the abstract
# against that of 3.1, which a metal-only change must leave as it was
eco-views-check: eco-views $(VIEWS)/cda.lef
	$(MAKE) --no-print-directory views-signoff-slack views-check ROUTE=$(ECO_ROUTE) VIEWS=$(ECO_VIEWS) \
		VIEW_CONSTRAINTS=$(ECO_SRC)/constraints SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
		VIEWS_SIGNOFF=build/eco/views_signoff_slack VIEWS_CHECK=build/eco/views_check \
		-o $(ECO_ROUTE)/final.def -o $(ECO_ROUTE)/final.gds
	python3 scripts/compare_abstract.py $(VIEWS)/cda.lef $(ECO_VIEWS)/cda.lef

# Own checks on the ECO layout, each run to its end
# The main flow's checks take the ECO's netlist, database and patched RTL.
# The spare check and the tree report accept exactly the spares and the tree
# loads that the ECO lists; the coupling reading takes the final layout.
ECO_CHECK_LIST := compare eco-compare-bad own-checks eco-spare-check eco-spare-check-bad eco-tree-report \
	eco-coupling-check eco-lib-revisions eco-equiv eco-equiv-bad eco-report
ECO_OWN_CHECKS := scan-shift four-state idle-ratio port-skew no-withdrawn scan-capture scan-capture-bad test-pins \
	test-pins-bad tree-report-bad
eco-checks: eco $(ECO_NETLIST)
	@failed=""; \
	for check in $(ECO_CHECK_LIST); do \
		echo "eco checks: $$check"; \
		case $$check in \
		compare) python3 eco/compare.py $(ROUTE)/final.def $(ECO_ROUTE)/final.def $(ECO_ROUTE)/touched_nets.txt ;; \
		own-checks) $(MAKE) --no-print-directory own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" \
			CHECK_NETLIST=$(ECO_ROUTE)/final.v CHECK_DB=$(ECO_ROUTE)/final.odb CHECKS=$(ECO_CHECKS) \
			RTL_FILES="$(ECO_RTL)" FLOW_NETLISTS="$(FLOW_NETLISTS) $(ECO_NETLIST) $(ECO_ROUTE)/final.v" ;; \
		*) $(MAKE) --no-print-directory $$check ;; \
		esac || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: eco checks failed:$$failed"; exit 1; fi; \
	echo "PASS: eco checks"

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

# Spares with exactly the ECO's cells in use
eco-spare-check:
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$(ECO_ROUTE)/final.def SPARE_CHECKS=$(ECO_CHECKS)/spares \
		SPARES_USED="$$(cat $(ECO_ROUTE)/used_spares.txt)"

# The same check with the list one cell short, which it must refuse
eco-spare-check-bad:
	@mkdir -p $(ECO_CHECKS)/spares_bad
	@if $(MAKE) --no-print-directory spare-check SPARE_DEF=$(ECO_ROUTE)/final.def SPARE_CHECKS=$(ECO_CHECKS)/spares_bad \
		SPARES_USED="$$(tail -n +2 $(ECO_ROUTE)/used_spares.txt)" > $(ECO_CHECKS)/spares_bad/make.log 2>&1; \
		then echo "FAIL: the spare check passed with a used spare left off the list"; exit 1; fi
	@grep '^FAIL' $(ECO_CHECKS)/spares_bad/make.log | head -3
	@echo "PASS: the spare check refuses a used spare that the list leaves out"

# Trees with exactly the ECO's added loads
eco-tree-report:
	$(MAKE) --no-print-directory tree-report CHECK_DB=$(ECO_ROUTE)/final.odb CHECKS=$(ECO_CHECKS) \
		TREE_USED_LOADS=$(abspath $(ECO_ROUTE)/used_tree_loads.txt)

# Coupling estimate on the ECO's final layout
eco-coupling-check:
	@mkdir -p build/eco/tech
	@cp -r $(TECH)/. build/eco/tech/
	$(MAKE) --no-print-directory coupling-check COUPLING_BUILD=build/eco COUPLING_STAGES=final \
		COUPLING_OUT=$(ECO_CHECKS)/coupling

# Both cell library revisions on the ECO layout and its extraction
eco-lib-revisions: eco-views
	$(MAKE) --no-print-directory lib-revisions DB=$(ECO_ROUTE)/final.odb LIB_REVISIONS_DIR=$(ECO_CHECKS)/lib_revisions \
		SPEF_SLOW=$(ECO_VIEWS)/cda_slow_1p08V_125C.spef SPEF_FAST=$(ECO_VIEWS)/cda_fast_1p32V_m40C.spef

# Slack and electrical checks on the ECO layout
eco-signoff-slack: eco $(ECO_PATCHED_31)
	signoff run $(ECO_SIGNOFF_CONFIG) --only slack,electrical --out build/eco/signoff_slack

# The ECO's whole sign-off, its checks and its views
# ECO_SIGNOFF_OPTIONS=--record renews its rows of runs/signoff.csv.
ECO_SIGNOFF_OPTIONS ?=
eco-signoff: eco eco-views $(ECO_NETLIST) $(ECO_PATCHED_31)
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_OPTIONS)
	$(MAKE) --no-print-directory eco-checks
	$(MAKE) --no-print-directory eco-views-check

# Configuration, design and bench of the patched copy, for CI
eco-lint: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/eco/signoff_lint
endif
