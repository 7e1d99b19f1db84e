# Scan capture checks
# Included by the Makefile after scripts/checks.mk.

CAPTURE_BAD := $(CHECKS)/scan_capture_bad

.PHONY: scan-capture scan-capture-bad

# One capture edge between shifts, with every gate on its own enable
scan-capture:
	NETLIST_SIM='$(NETLIST_SIM)' scripts/scan_capture.sh $(CHECK_NETLIST) $(SCAN_CHAINS) $(CHECKS)/scan_capture

# Same run on a copy whose gates all take their test pin from scan_mode
# Those gates stay open in capture, as they did in release 1.1.
# The target passes only when flops behind closed gates load and nothing
# else differs.
scan-capture-bad:
	@mkdir -p $(CAPTURE_BAD)
	@echo "scan capture bad: moving every gate test pin of $(CHECK_NETLIST) onto scan_mode"
	@[ -f $(CHECK_NETLIST) ] || { echo "FAIL: no netlist $(CHECK_NETLIST)"; exit 1; }
	sed '/^ *sg13g2_slgcp_1 /,/;/s/\.SCE([^)]*)/.SCE(scan_mode)/' $(CHECK_NETLIST) > $(CAPTURE_BAD)/gates_on_scan_mode.v
	@gates=$$(grep -c '^ *sg13g2_slgcp_1 ' $(CHECK_NETLIST) || true); \
	moved=$$(diff $(CHECK_NETLIST) $(CAPTURE_BAD)/gates_on_scan_mode.v | grep -c '^>.*\.SCE(scan_mode)' || true); \
	changed=$$(diff $(CHECK_NETLIST) $(CAPTURE_BAD)/gates_on_scan_mode.v | grep -c '^>' || true); \
	if [ "$$gates" -eq 0 ] || [ "$$moved" -ne "$$gates" ] || [ "$$changed" -ne "$$gates" ]; then \
		echo "FAIL: $$changed lines changed and $$moved test pins moved, expected all $$gates gates"; exit 1; fi; \
	echo "scan capture bad: $$moved of $$gates gate test pins moved"
	NETLIST_SIM='$(NETLIST_SIM)' scripts/scan_capture.sh $(CAPTURE_BAD)/gates_on_scan_mode.v $(SCAN_CHAINS) \
		$(CAPTURE_BAD) held-fault
