# Spare cells
# Included by the Makefile after scripts/checks.mk.

SPARE_DEF ?= build/route/final.def
SPARE_CHECKS ?= $(CHECKS)/spares
SPARE_ENV = TECH_DIR=$(TECH) MACRO_HALO=$(MACRO_HALO) MACRO_CHANNEL=$(MACRO_CHANNEL)

# Planted faults and the reason each must fail for
SPARE_FAULTS := input:inputs chain:chain clock:clock

.PHONY: spare-check spare-check-bad

# Spares tied, open, off chains and clocks, fixed, in full clusters and near every flop
spare-check:
	@mkdir -p $(SPARE_CHECKS)
	$(SPARE_ENV) DEF=$(SPARE_DEF) $(PNR) scripts/check_spares.tcl 2>&1 | tee $(SPARE_CHECKS)/spare_check.log
	@grep -q '^PASS: spare check$$' $(SPARE_CHECKS)/spare_check.log || { echo "FAIL: spare check gave no PASS line"; exit 1; }

# Same check on copies of the DEF with one fault each
# The target passes only when every copy fails, and for the reason that its
# fault gives.
spare-check-bad:
	@mkdir -p $(SPARE_CHECKS)/bad
	@for fault in $(SPARE_FAULTS); do \
		plant=$${fault%%:*}; reason=$${fault#*:}; copy=$(SPARE_CHECKS)/bad/$$plant.def; \
		echo "spare check bad: planting the $$plant fault"; \
		rm -f $$copy; \
		if ! PLANT=$$plant OUT=$$copy $(SPARE_ENV) DEF=$(SPARE_DEF) $(PNR) scripts/check_spares.tcl \
			> $(SPARE_CHECKS)/bad/$$plant.plant.log 2>&1 || [ ! -s $$copy ]; then \
			echo "FAIL: the $$plant fault could not be planted"; tail -5 $(SPARE_CHECKS)/bad/$$plant.plant.log; exit 1; \
		fi; \
		grep '^planted: ' $(SPARE_CHECKS)/bad/$$plant.plant.log; \
		echo "spare check bad: checking the $$plant copy"; \
		if $(SPARE_ENV) DEF=$$copy $(PNR) scripts/check_spares.tcl > $(SPARE_CHECKS)/bad/$$plant.log 2>&1; then \
			echo "FAIL: the spare check passed the $$plant fault"; exit 1; \
		fi; \
		if ! grep "^FAIL: $$reason: " $(SPARE_CHECKS)/bad/$$plant.log; then \
			echo "FAIL: the $$plant fault failed for another reason"; grep '^FAIL' $(SPARE_CHECKS)/bad/$$plant.log; exit 1; \
		fi; \
	done
	@echo "PASS: the spare check fails on each planted fault for its own reason"
