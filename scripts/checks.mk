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

.PHONY: own-checks scan-shift four-state idle-ratio port-skew no-withdrawn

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

# All five, each run to its end
own-checks:
	@failed=""; \
	for check in scan-shift four-state idle-ratio port-skew no-withdrawn; do \
		echo "own checks: $$check"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: own checks failed:$$failed"; exit 1; fi; \
	echo "PASS: own checks"
