# Checks of the hand-off views
# Included at the end of the Makefile, after flow/route.mk.

VIEWS_CHECK := build/views_check
VIEWS_SIGNOFF := build/views_signoff_slack
VIEWS_TOP := tests/cases/views_top.v
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cda_$(corner).lib $(VIEWS)/cda_shift_$(corner).lib)

.PHONY: views-check views-check-bad views-session views-top views-ports views-slack views-signoff-slack

# Sign-off port slack of the routed block, in a folder of its own
views-signoff-slack:
	signoff run $(SIGNOFF_CONFIG) --only slack --out $(VIEWS_SIGNOFF) -j 4

# Views in fresh timing sessions: SDC matched, no endpoint unconstrained
views-session:
	scripts/views_session.sh $(VIEWS) $(VIEWS_CHECK)/session

# Two instances of cda in a test top
views-top:
	scripts/views_top.sh $(VIEWS) $(VIEWS_TOP) $(VIEWS_CHECK)/top

# Ports of the LEF, the Liberty models and the netlists
views-ports:
	python3 scripts/views_ports.py $(VIEWS)/cda.lef $(VIEWS)/cda.v $(VIEWS)/cda_pg.v $(VIEW_LIBS)

# Port slack of the models against sign-off
# Reads the figures of 'make views-signoff-slack', which must be of this layout.
views-slack:
	scripts/views_slack.sh $(VIEWS) $(VIEWS_SIGNOFF) $(VIEWS_CHECK)/slack

# All four, each run to its end
views-check:
	@failed=""; \
	for check in views-session views-top views-ports views-slack; do \
		echo "views check: $$check"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: views checks failed:$$failed"; exit 1; fi; \
	echo "PASS: views checks"

# Each check on a broken copy of its input, which it must refuse
views-check-bad:
	python3 scripts/views_bad.py $(VIEWS) $(VIEWS_TOP) $(VIEWS_CHECK)/bad
	@passed=""; \
	run() { name=$$1; shift; echo "views check bad: $$name"; \
		if "$$@" > $(VIEWS_CHECK)/bad/$$name.log 2>&1; then passed="$$passed $$name"; echo "  accepted the broken input"; \
		else grep -m2 '^FAIL' $(VIEWS_CHECK)/bad/$$name.log | sed 's/^/  /'; fi; }; \
	run session scripts/views_session.sh $(VIEWS) $(VIEWS_CHECK)/bad/session $(VIEWS_CHECK)/bad/cda_func.sdc; \
	run top scripts/views_top.sh $(VIEWS) $(VIEWS_CHECK)/bad/views_top.v $(VIEWS_CHECK)/bad/top; \
	run ports python3 scripts/views_ports.py $(VIEWS_CHECK)/bad/cda.lef $(VIEWS)/cda.v $(VIEWS)/cda_pg.v $(VIEW_LIBS); \
	run slack scripts/views_slack.sh $(VIEWS) $(VIEWS_SIGNOFF) $(VIEWS_CHECK)/bad/slack $(VIEWS_CHECK)/bad/cda_slow_1p08V_125C.lib; \
	if [ -n "$$passed" ]; then echo "FAIL: views checks accepted broken inputs:$$passed"; exit 1; fi; \
	echo "PASS: views checks refuse every broken input"

# The abstract against an earlier release's, whose LEF is built from that
# release's commit in a clone of its own: pins, obstructions and outline
# must be equal, and antenna figures are listed where they differ.
.PHONY: abstract-compare
abstract-compare: $(VIEWS)/cda.lef
	@if [ -z "$(OLD_LEF)" ]; then echo "FAIL: abstract: OLD_LEF names no earlier abstract"; exit 1; fi
	python3 scripts/compare_abstract.py $(OLD_LEF) $(VIEWS)/cda.lef
