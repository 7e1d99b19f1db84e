# Scan capture checks
# Included by the Makefile after scripts/checks.mk.

CAPTURE_OPEN_NETLIST ?= build/route/final.v

.PHONY: scan-capture scan-capture-bad

# One capture edge between shifts, with every gate on its own enable
scan-capture:
	NETLIST_SIM='$(NETLIST_SIM)' scripts/scan_capture.sh $(CHECK_NETLIST) $(SCAN_CHAINS) $(CHECKS)/scan_capture

# Same run on release 1.1, where it must fail
# Its gates have the test pin on scan_mode and stay open in capture. The
# target passes only when flops behind closed gates load and nothing else
# differs.
scan-capture-bad:
	NETLIST_SIM='$(NETLIST_SIM)' scripts/scan_capture.sh $(CAPTURE_OPEN_NETLIST) $(SCAN_CHAINS) \
		$(CHECKS)/scan_capture_bad held-fault
