# Tree report
# Included by the Makefile after scripts/checks.mk.

.PHONY: tree-report tree-report-bad

# Levels, buffers, loads, free slots, slew and arrivals of the four trees,
# at both corners in the mode that times each
tree-report:
	@mkdir -p $(CHECKS)/trees
	@set -e; for corner in slow fast; do for mode in func shift; do \
		DB=$(CHECK_DB) CORNER=$$corner MODE=$$mode TECH_DIR=$(TECH) CONSTRAINTS_DIR=constraints \
			SPEF=$(CHECKS)/trees/$$corner.spef $(PNR) scripts/tree_report.tcl \
			> $(CHECKS)/trees/$${corner}_$$mode.log 2>&1 || true; \
		grep '^trees: ' $(CHECKS)/trees/$${corner}_$$mode.log | grep -v 'reading' || true; \
		grep -q '^PASS: trees' $(CHECKS)/trees/$${corner}_$$mode.log \
			|| { grep '^FAIL' $(CHECKS)/trees/$${corner}_$$mode.log; echo "FAIL: tree report at the $$corner corner in $$mode mode"; exit 1; }; \
	done; done
	@echo "PASS: tree report at both corners"

# The same report with one core reset load moved a level up, which it must
# refuse for its depth
tree-report-bad:
	@mkdir -p $(CHECKS)/trees_bad
	@if DB=$(CHECK_DB) CORNER=slow MODE=func TREE_FAULT=1 TECH_DIR=$(TECH) CONSTRAINTS_DIR=constraints \
		SPEF=$(CHECKS)/trees_bad/slow.spef $(PNR) scripts/tree_report.tcl > $(CHECKS)/trees_bad/slow_func.log 2>&1; \
		then echo "FAIL: the tree report passed a load moved a level up"; exit 1; fi
	@grep -q '^FAIL: core_reset reaches its loads through unequal depths' $(CHECKS)/trees_bad/slow_func.log \
		|| { tail -3 $(CHECKS)/trees_bad/slow_func.log; echo "FAIL: the tree report failed for another reason"; exit 1; }
	@grep -q '^FAIL: core_reset has a buffer with no free load' $(CHECKS)/trees_bad/slow_func.log \
		|| { echo "FAIL: the tree report missed the ninth load"; exit 1; }
	@echo "PASS: the tree report refuses a load moved a level up"
