# Formal proofs
FORMAL_DIR := build/formal
HOLD_SOURCES := formal/accumulator_hold.sby formal/accumulator_hold.sv formal/hold_check.v formal/sram_512x32_free.v \
	formal/clock_gate_cell.v rtl/cda_clock_gate.sv

.PHONY: proof-accumulator proof-accumulator-bad

# Prove the accumulator hold-register mutant equivalent where it is used
proof-accumulator: $(HOLD_SOURCES) rtl/cda_accumulator.sv
	@rm -rf $(FORMAL_DIR)/accumulator_hold
	@mkdir -p $(FORMAL_DIR)
	@echo "proof-accumulator: k-induction on rtl/cda_accumulator.sv against the hold-register mutant"
	@cd formal && code=0 && sby -f -d ../$(FORMAL_DIR)/accumulator_hold accumulator_hold.sby proof \
		> ../$(FORMAL_DIR)/accumulator_hold.log 2>&1 || code=$$?; \
	status=$$(cut -d' ' -f1 ../$(FORMAL_DIR)/accumulator_hold/status 2>/dev/null || true); \
	grep -E "summary|DONE" ../$(FORMAL_DIR)/accumulator_hold.log | sed 's/^SBY [0-9:]* \[[^]]*\] //' || true; \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ]; then \
		echo "PASS: hold registers equal at every tree sum"; \
	else echo "FAIL: proof ended with status '$${status:-none}' (exit $$code), see $(FORMAL_DIR)/accumulator_hold.log"; exit 1; fi

# Run the same proof on a copy that loads the hold register at the odd read
# The target passes only when the proof finds a counterexample, so an
# undecided or broken run fails here too.
proof-accumulator-bad: $(HOLD_SOURCES) rtl/cda_accumulator.sv
	@rm -rf $(FORMAL_DIR)/accumulator_hold_bad
	@mkdir -p $(FORMAL_DIR)/bad
	@sed 's/\.enable      (t2_valid & ~t2_odd),/.enable      (t2_valid \& t2_odd),/' rtl/cda_accumulator.sv \
		> $(FORMAL_DIR)/bad/cda_accumulator.sv
	@changed=$$(diff rtl/cda_accumulator.sv $(FORMAL_DIR)/bad/cda_accumulator.sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "FAIL: bad copy changed $$changed lines, expected 1"; exit 1; fi
	@echo "proof-accumulator-bad: k-induction on $(FORMAL_DIR)/bad/cda_accumulator.sv, hold register loaded at the odd read"
	@cd formal && code=0 && sby -f -d ../$(FORMAL_DIR)/accumulator_hold_bad accumulator_hold.sby bad \
		> ../$(FORMAL_DIR)/accumulator_hold_bad.log 2>&1 || code=$$?; \
	status=$$(cut -d' ' -f1 ../$(FORMAL_DIR)/accumulator_hold_bad/status 2>/dev/null || true); \
	grep -E "summary|DONE" ../$(FORMAL_DIR)/accumulator_hold_bad.log | sed 's/^SBY [0-9:]* \[[^]]*\] //' || true; \
	if [ "$$status" = FAIL ] && grep -q "failed assertion" ../$(FORMAL_DIR)/accumulator_hold_bad.log; then \
		echo "PASS: the proof fails on the bad copy"; \
	else echo "FAIL: expected a counterexample, got status '$${status:-none}' (exit $$code)"; exit 1; fi
