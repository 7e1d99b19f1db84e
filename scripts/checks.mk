# Project checks beside sign-off
# Included by the Makefile after tools/tools.mk, BUILD and TECH.

CHECKS := build/checks
CHECK_NETLIST ?= $(BUILD)/detail_place.v
CHECK_DB ?= $(BUILD)/detail_place.odb
SCAN_CHAINS ?= $(BUILD)/global_place.log
FLOW_NETLISTS ?= $(BUILD)/synth/cda.v $(BUILD)/floorplan.v $(BUILD)/global_place.v $(BUILD)/detail_place.v \
	$(wildcard build/route/*.v)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
BENCH_FILES := tb/cda_tb.sv tb/cda_tb_ports.sv tb/cda_tb_ring.sv

.PHONY: own-checks scan-shift four-state idle-ratio port-skew no-withdrawn test-pins test-pins-bad

# Scan shift through every chain of the netlist
scan-shift:
	NETLIST_SIM='$(NETLIST_SIM)' scripts/scan_shift.sh $(CHECK_NETLIST) $(SCAN_CHAINS) $(CHECKS)/scan_shift

# Known control outputs after reset, RTL and netlist
four-state:
	SIM='$(SIM)' NETLIST_SIM='$(NETLIST_SIM)' scripts/four_state.sh $(CHECK_NETLIST) $(CHECKS)/four_state $(RTL_FILES)

# Idle over full-load standard-cell power
idle-ratio:
	NETLIST_SIM='$(NETLIST_SIM)' SIM_ACTIVITY='$(SIM_ACTIVITY)' PNR='$(PNR)' TECH_DIR=$(TECH) CONSTRAINTS_DIR=constraints \
		scripts/idle_ratio.sh $(CHECK_NETLIST) $(CHECK_DB) $(CHECKS)/idle_ratio "$(BENCH_FILES)"

# Utilization, port-register skew and insertion delay
port-skew:
	@mkdir -p $(CHECKS)/port_skew
	@set -e; for corner in slow fast; do \
		DB=$(CHECK_DB) CORNER=$$corner TECH_DIR=$(TECH) CONSTRAINTS_DIR=constraints SPEF=$(CHECKS)/port_skew/$$corner.spef \
			$(PNR) scripts/port_skew.tcl 2>&1 | tee $(CHECKS)/port_skew/$$corner.log; \
		grep -q '^PASS: ' $(CHECKS)/port_skew/$$corner.log || { echo "FAIL: port skew at the $$corner corner"; exit 1; }; \
	done
	@echo "PASS: utilization, port-register skew and insertion delay at both corners"

# No instance of the withdrawn capture macro in any netlist of the flow
no-withdrawn:
	scripts/no_withdrawn.sh $(FLOW_NETLISTS)

# Every gate test pin on the scan_en tree
test-pins:
	@mkdir -p $(CHECKS)/test_pins
	TECH_DIR=$(TECH) DB=$(CHECK_DB) $(PNR) scripts/test_pins.tcl 2>&1 | tee $(CHECKS)/test_pins/test_pins.log
	@grep -q '^PASS: test pins: ' $(CHECKS)/test_pins/test_pins.log \
		|| { echo "FAIL: the test pin query gave no PASS line"; exit 1; }

# Same query on a copy with one gate test pin moved onto scan_mode
# The target passes only when the query fails on that one pin and names it.
TEST_PINS_BAD := $(CHECKS)/test_pins_bad
test-pins-bad:
	@mkdir -p $(TEST_PINS_BAD)
	TECH_DIR=$(TECH) DB=$(CHECK_DB) OUT_DB=$(TEST_PINS_BAD)/moved.odb $(PNR) scripts/move_test_pin.tcl \
		2>&1 | tee $(TEST_PINS_BAD)/move.log
	@pin=$$(sed -n 's/^move test pin: \(.*\) moved from .* to scan_mode$$/\1/p' $(TEST_PINS_BAD)/move.log); \
	[ -n "$$pin" ] || { echo "FAIL: no test pin was moved"; exit 1; }; \
	echo "test pins bad: querying the copy with $$pin on scan_mode"; \
	if TECH_DIR=$(TECH) DB=$(TEST_PINS_BAD)/moved.odb $(PNR) scripts/test_pins.tcl > $(TEST_PINS_BAD)/test_pins.log 2>&1; \
		then echo "FAIL: the test pin query passed with $$pin on scan_mode"; exit 1; fi; \
	grep '^test pins: \|^FAIL: ' $(TEST_PINS_BAD)/test_pins.log; \
	grep -q "^test pins: $$pin is on the scan_mode tree (scan_mode)$$" $(TEST_PINS_BAD)/test_pins.log \
		|| { echo "FAIL: the query did not name $$pin"; exit 1; }; \
	grep -q '^FAIL: test pins: 1 of [0-9]* gate test pins are not on scan_en$$' $(TEST_PINS_BAD)/test_pins.log \
		|| { echo "FAIL: the query failed for another reason"; exit 1; }; \
	echo "PASS: the test pin query fails on the copy and names $$pin alone"

# Every check, each run to its end
OWN_CHECKS := scan-shift four-state idle-ratio port-skew no-withdrawn scan-capture scan-capture-bad test-pins test-pins-bad \
	tree-report tree-report-bad spare-check spare-check-bad
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "own checks: $$check"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: own checks failed:$$failed"; exit 1; fi; \
	echo "PASS: own checks"
