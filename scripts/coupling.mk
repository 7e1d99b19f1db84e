# Coupling reading
# Included by the Makefile after the other scripts.

.PHONY: coupling-reading coupling-reading-bad

# Saved stage databases and where the reading goes
COUPLING_BUILD ?= build
COUPLING_STAGES ?= detail_place repair global_route eco final
COUPLING_OUT ?= $(COUPLING_BUILD)/checks/coupling
COUPLING_MOST_NETS ?= 8

# Every net that the router's coupling estimate flags, stage by stage
coupling-reading:
	@mkdir -p $(COUPLING_OUT)
	@set -e; for stage in $(COUPLING_STAGES); do \
		echo "coupling: reading $$stage"; \
		STAGE=$$stage BUILD_DIR=$(COUPLING_BUILD) OUT_DIR=$(abspath $(COUPLING_OUT)) MOST_NETS=$(COUPLING_MOST_NETS) \
			TECH_DIR=$(COUPLING_BUILD)/tech FLOW_DIR=$(abspath $(COUPLING_OUT)) CONSTRAINTS_DIR=constraints \
			$(PNR) $(PNR_COUPLING_READING) > $(COUPLING_OUT)/$$stage.log 2>&1 \
			|| { tail -3 $(COUPLING_OUT)/$$stage.log; echo "FAIL: coupling reading of $$stage"; exit 1; }; \
		grep '^coupling: ' $(COUPLING_OUT)/$$stage.log; \
		grep -q "^coupling: $$stage .* nets flagged, listed in" $(COUPLING_OUT)/$$stage.log \
			|| { echo "FAIL: coupling reading of $$stage ended early"; exit 1; }; \
	done
	@echo "PASS: coupling reading of $(COUPLING_STAGES)"

# The same reading of a stage whose database is missing, which must fail
coupling-reading-bad:
	@mkdir -p $(COUPLING_OUT)/bad
	@if $(MAKE) --no-print-directory coupling-reading COUPLING_BUILD=$(COUPLING_OUT)/bad COUPLING_STAGES=detail_place \
		COUPLING_OUT=$(COUPLING_OUT)/bad > $(COUPLING_OUT)/bad/make.log 2>&1; \
		then echo "FAIL: the coupling reading passed without a database"; exit 1; fi
	@grep -q 'no database' $(COUPLING_OUT)/bad/detail_place.log \
		|| { tail -3 $(COUPLING_OUT)/bad/make.log; echo "FAIL: the coupling reading failed for another reason"; exit 1; }
	@echo "PASS: the coupling reading refuses a missing database"

# No net flagged at any stage
# The release gate on the reading: every stage must list no net ahead of a
# set or reset pin. A build of release 3.0 as COUPLING_BUILD makes it fail.
.PHONY: coupling-check
coupling-check: coupling-reading
	@flagged=$$(for stage in $(COUPLING_STAGES); do \
		sed -n "s/^coupling: $$stage \([0-9]*\) nets flagged, listed in .*/\1/p" $(COUPLING_OUT)/$$stage.log \
			| grep -qx 0 || echo $$stage; \
	done); \
	if [ -n "$$flagged" ]; then echo "FAIL: the coupling estimate flags nets at" $$flagged; exit 1; fi
	@echo "PASS: the coupling estimate flags no net at $(COUPLING_STAGES)"
