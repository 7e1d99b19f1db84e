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

# The divider of this RTL against that of 1.0, in the decision unit's use
# divider_range: equal outputs under a divisor below 2^51 and no start while
# busy; divide_use: the decision unit never starts the divider while busy.
# Both are k-induction proofs; only PASS of both passes.
DIVIDER_DIR := $(FORMAL_DIR)/divider
DIVIDER_SOURCES := formal/divider_range.sby formal/divider_range.sv formal/divider_check.v \
	formal/divide_use.sby formal/divide_use_check.v formal/divide_use_bind.sv formal/clock_gate_cell.v \
	rtl/cda_divider.sv rtl/cda_decision.sv rtl/cda_cordic.sv rtl/cda_clock_gate.sv

.PHONY: proof-divider proof-divider-bad

$(DIVIDER_DIR)/cda_divider_1v0.sv:
	@mkdir -p $(DIVIDER_DIR)
	@git show 8ac285d:rtl/cda_divider.sv | sed 's/^module cda_divider\b/module cda_divider_1v0/' > $@.tmp
	@grep -q '^module cda_divider_1v0' $@.tmp || { echo "FAIL: no 1.0 divider from the history"; exit 1; }
	@mv $@.$$$$.tmp $@

# Run one SymbiYosys task: JOB TASK RUN_NAME
define run_sby
	cd formal && code=0 && sby -f -d ../$(DIVIDER_DIR)/$(3) $(1).sby $(2) > ../$(DIVIDER_DIR)/$(3).log 2>&1 || code=$$?; \
	status=$$(cut -d' ' -f1 ../$(DIVIDER_DIR)/$(3)/status 2>/dev/null || true); \
	grep -E "summary: (engine|successful|failed)|DONE" ../$(DIVIDER_DIR)/$(3).log | sed 's/^SBY [0-9:]* \[[^]]*\] //' || true
endef

proof-divider: $(DIVIDER_SOURCES) $(DIVIDER_DIR)/cda_divider_1v0.sv
	@rm -rf $(DIVIDER_DIR)/range $(DIVIDER_DIR)/use
	@echo "proof-divider: this divider against the 1.0 divider, divisor below 2^51, no start while busy"
	@$(call run_sby,divider_range,proof,range); \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ]; then echo "PASS: outputs equal to the 1.0 divider"; \
	else echo "FAIL: divider_range ended with '$${status:-none}' (exit $$code)"; exit 1; fi
	@echo "proof-divider: the decision unit starts the divider only while it is not busy"
	@$(call run_sby,divide_use,proof,use); \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ]; then echo "PASS: no start while busy"; \
	else echo "FAIL: divide_use ended with '$${status:-none}' (exit $$code)"; exit 1; fi

# Bad copies: a divider that reads its borrow one bit low, and a decision
# unit that starts the divider without waiting for it. The target passes
# only when each proof finds a counterexample.
proof-divider-bad: $(DIVIDER_SOURCES) $(DIVIDER_DIR)/cda_divider_1v0.sv
	@rm -rf $(DIVIDER_DIR)/range_bad $(DIVIDER_DIR)/use_bad
	@mkdir -p $(DIVIDER_DIR)/bad
	@sed 's/assign fits = ~difference\[51\];/assign fits = ~difference[50];/' rtl/cda_divider.sv > $(DIVIDER_DIR)/bad/cda_divider.sv
	@sed 's/^        if (!waiting) begin$$/        if (1'"'"'b1) begin/' rtl/cda_decision.sv > $(DIVIDER_DIR)/bad/cda_decision.sv
	@for f in cda_divider cda_decision; do \
		changed=$$(diff rtl/$$f.sv $(DIVIDER_DIR)/bad/$$f.sv | grep -c '^>' || true); \
		if [ "$$changed" -ne 1 ]; then echo "FAIL: bad copy of $$f changed $$changed lines, expected 1"; exit 1; fi; \
	done
	@echo "proof-divider-bad: divider with its borrow read from bit 50"
	@$(call run_sby,divider_range,bad,range_bad); \
	if [ "$$status" = FAIL ] && grep -q "failed assertion" ../$(DIVIDER_DIR)/range_bad.log; then echo "PASS: the proof fails on the bad divider"; \
	else echo "FAIL: expected a counterexample, got '$${status:-none}' (exit $$code)"; exit 1; fi
	@echo "proof-divider-bad: decision unit that starts the divider while waiting"
	@$(call run_sby,divide_use,bad,use_bad); \
	if [ "$$status" = FAIL ] && grep -q "failed assertion" ../$(DIVIDER_DIR)/use_bad.log; then echo "PASS: the proof fails on the bad decision unit"; \
	else echo "FAIL: expected a counterexample, got '$${status:-none}' (exit $$code)"; exit 1; fi

# The scrambler's chip_odd without its reset, against the RTL
# The mutant copy drops only the reset of chip_odd. The bad copy also drops
# its clear at sweep_start, so a start value reaches code_b.
SURVIVOR_DIR := $(FORMAL_DIR)/survivors
CHIP_ODD_SOURCES := formal/scrambler_odd.sby formal/scrambler_odd.sv formal/scrambler_odd_check.v formal/survivor_check.v \
	formal/sram_512x64_free.v formal/clock_gate_cell.v rtl/cda_clock_gate.sv rtl/cda_sequencer.sv rtl/cda_capture.sv \
	rtl/cda_descrambler.sv rtl/cda_scrambler.sv

.PHONY: proof-chip-odd proof-chip-odd-bad

# Write the mutant and the bad copy of the scrambler
$(SURVIVOR_DIR)/cda_scrambler_odd.sv $(SURVIVOR_DIR)/bad/cda_scrambler_odd.sv: rtl/cda_scrambler.sv
	@mkdir -p $(SURVIVOR_DIR)/bad
	@sed -e 's/^module cda_scrambler\b/module cda_scrambler_odd/' -e '0,/chip_odd <= 1.b0;/{/chip_odd <= 1.b0;/d}' \
		rtl/cda_scrambler.sv > $(SURVIVOR_DIR)/cda_scrambler_odd.sv
	@sed -e 's/^module cda_scrambler\b/module cda_scrambler_odd/' -e '/chip_odd <= 1.b0;/d' \
		rtl/cda_scrambler.sv > $(SURVIVOR_DIR)/bad/cda_scrambler_odd.sv
	@for copy in $(SURVIVOR_DIR)/cda_scrambler_odd.sv:3 $(SURVIVOR_DIR)/bad/cda_scrambler_odd.sv:4; do \
		file=$${copy%:*}; expected=$${copy#*:}; \
		changed=$$(diff rtl/cda_scrambler.sv $$file | grep -c '^[<>]' || true); \
		if [ "$$changed" -ne "$$expected" ]; then echo "FAIL: $$file changed $$changed lines, expected $$expected"; exit 1; fi; \
	done

# Run one scrambler task: TASK RUN_NAME
define run_chip_odd
	cd formal && code=0 && sby -f -d ../$(SURVIVOR_DIR)/$(2) scrambler_odd.sby $(1) > ../$(SURVIVOR_DIR)/$(2).log 2>&1 || code=$$?; \
	status=$$(cut -d' ' -f1 ../$(SURVIVOR_DIR)/$(2)/status 2>/dev/null || true); \
	grep -E "summary: (engine|successful|failed)|DONE" ../$(SURVIVOR_DIR)/$(2).log | sed 's/^SBY [0-9:]* \[[^]]*\] //' || true
endef

proof-chip-odd: $(CHIP_ODD_SOURCES) $(SURVIVOR_DIR)/cda_scrambler_odd.sv
	@rm -rf $(SURVIVOR_DIR)/chip_odd
	@echo "proof-chip-odd: k-induction on the scrambler beside its copy without the chip_odd reset"
	@$(call run_chip_odd,proof,chip_odd); \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ]; then echo "PASS: code_a, code_b and code_line equal in every cycle"; \
	else echo "FAIL: proof ended with status '$${status:-none}' (exit $$code), see $(SURVIVOR_DIR)/chip_odd.log"; exit 1; fi

# The lemmas are removed here, so that only the port comparison can fail.
proof-chip-odd-bad: $(CHIP_ODD_SOURCES) $(SURVIVOR_DIR)/bad/cda_scrambler_odd.sv
	@rm -rf $(SURVIVOR_DIR)/chip_odd_bad
	@echo "proof-chip-odd-bad: the same job on a copy whose chip_odd is neither reset nor cleared at sweep_start"
	@$(call run_chip_odd,bad,chip_odd_bad); \
	if [ "$$status" = FAIL ] && grep -q "failed assertion scrambler_odd.u_check" ../$(SURVIVOR_DIR)/chip_odd_bad.log; then \
		echo "PASS: the port comparison fails on the bad copy"; \
	else echo "FAIL: expected a port counterexample, got status '$${status:-none}' (exit $$code)"; exit 1; fi

# The corner turn's flush value with bit 2 set, against the RTL
# The mutant copy changes only the zero of b_i during the flush. The bad copy
# also starts flush_active at any value, so a flush can reach the first
# outputs that the accumulator takes.
TURN_FLUSH_SOURCES := formal/turn_flush.sby formal/turn_flush.sv formal/turn_flush_check.v formal/survivor_check.v \
	formal/sram_256x48_free.v formal/sram_512x32_free.v formal/clock_gate_cell.v rtl/cda_clock_gate.sv \
	rtl/cda_corner_turn.sv rtl/cda_fwht.sv rtl/cda_accumulator.sv rtl/cda_decision.sv rtl/cda_cordic.sv \
	rtl/cda_divider.sv

.PHONY: proof-turn-flush proof-turn-flush-bad

# Write the mutant and the bad copy of the corner turn
$(SURVIVOR_DIR)/cda_corner_turn_flush.sv $(SURVIVOR_DIR)/bad/cda_corner_turn_flush.sv: rtl/cda_corner_turn.sv
	@mkdir -p $(SURVIVOR_DIR)/bad
	@sed -e 's/^module cda_corner_turn\b/module cda_corner_turn_flush/' \
		-e "s/b_i <= slot_read ? slot_data\[21:0\] : '0;/b_i <= slot_read ? slot_data[21:0] : 22'd4;/" \
		rtl/cda_corner_turn.sv > $(SURVIVOR_DIR)/cda_corner_turn_flush.sv
	@sed -e 's/^module cda_corner_turn\b/module cda_corner_turn_flush/' \
		-e "s/b_i <= slot_read ? slot_data\[21:0\] : '0;/b_i <= slot_read ? slot_data[21:0] : 22'd4;/" \
		-e '0,/flush_active <= 1.b0;/{/flush_active <= 1.b0;/d}' \
		rtl/cda_corner_turn.sv > $(SURVIVOR_DIR)/bad/cda_corner_turn_flush.sv
	@for copy in $(SURVIVOR_DIR)/cda_corner_turn_flush.sv:4 $(SURVIVOR_DIR)/bad/cda_corner_turn_flush.sv:5; do \
		file=$${copy%:*}; expected=$${copy#*:}; \
		changed=$$(diff rtl/cda_corner_turn.sv $$file | grep -c '^[<>]' || true); \
		if [ "$$changed" -ne "$$expected" ]; then echo "FAIL: $$file changed $$changed lines, expected $$expected"; exit 1; fi; \
	done

# Run one corner-turn task: TASK RUN_NAME
define run_turn_flush
	cd formal && code=0 && sby -f -d ../$(SURVIVOR_DIR)/$(2) turn_flush.sby $(1) > ../$(SURVIVOR_DIR)/$(2).log 2>&1 || code=$$?; \
	status=$$(cut -d' ' -f1 ../$(SURVIVOR_DIR)/$(2)/status 2>/dev/null || true); \
	grep -E "summary: (engine|successful|failed)|DONE" ../$(SURVIVOR_DIR)/$(2).log | sed 's/^SBY [0-9:]* \[[^]]*\] //' || true
endef

proof-turn-flush: $(TURN_FLUSH_SOURCES) $(SURVIVOR_DIR)/cda_corner_turn_flush.sv
	@rm -rf $(SURVIVOR_DIR)/turn_flush
	@echo "proof-turn-flush: k-induction on the corner turn and stage B beside the copy with bit 2 set in the flush value"
	@$(call run_turn_flush,proof,turn_flush); \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ]; then echo "PASS: every stage-B output that the accumulator or a tap takes is equal"; \
	else echo "FAIL: proof ended with status '$${status:-none}' (exit $$code), see $(SURVIVOR_DIR)/turn_flush.log"; exit 1; fi

# The lemmas are removed here, so that only the port comparison can fail.
proof-turn-flush-bad: $(TURN_FLUSH_SOURCES) $(SURVIVOR_DIR)/bad/cda_corner_turn_flush.sv
	@rm -rf $(SURVIVOR_DIR)/turn_flush_bad
	@echo "proof-turn-flush-bad: the same job on a copy whose flush_active also has no reset"
	@$(call run_turn_flush,bad,turn_flush_bad); \
	if [ "$$status" = FAIL ] && grep -q "failed assertion turn_flush.u_check" ../$(SURVIVOR_DIR)/turn_flush_bad.log; then \
		echo "PASS: the port comparison fails on the bad copy"; \
	else echo "FAIL: expected a port counterexample, got status '$${status:-none}' (exit $$code)"; exit 1; fi

# The decision unit's symbols_on without its reset, against the RTL
# The mutant copy drops only the reset of symbols_on. The bad copy also
# raises pack_valid from symbols_on, so a stale value reaches a port.
SYMBOLS_ON_SOURCES := formal/symbols_on.sby formal/symbols_on.sv formal/symbols_on_check.v formal/survivor_check.v \
	formal/symbols_on_state.sh formal/sram_256x48_free.v formal/clock_gate_cell.v rtl/cda_clock_gate.sv \
	rtl/cda_sequencer.sv rtl/cda_reconstruct.sv rtl/cda_fwht.sv rtl/cda_corner_turn.sv rtl/cda_decision.sv \
	rtl/cda_cordic.sv rtl/cda_divider.sv

.PHONY: proof-symbols-on proof-symbols-on-bad

# Write the mutant and the bad copy of the decision unit
$(SURVIVOR_DIR)/cda_decision_symbols.sv $(SURVIVOR_DIR)/bad/cda_decision_symbols.sv: rtl/cda_decision.sv
	@mkdir -p $(SURVIVOR_DIR)/bad
	@sed -e 's/^module cda_decision\b/module cda_decision_symbols/' -e '0,/symbols_on <= 1.b0;/{/symbols_on <= 1.b0;/d}' \
		rtl/cda_decision.sv > $(SURVIVOR_DIR)/cda_decision_symbols.sv
	@sed -e 's/^module cda_decision\b/module cda_decision_symbols/' -e '0,/symbols_on <= 1.b0;/{/symbols_on <= 1.b0;/d}' \
		-e 's/assign pack_valid\[e\] = second;/assign pack_valid[e] = second | symbols_on;/' \
		rtl/cda_decision.sv > $(SURVIVOR_DIR)/bad/cda_decision_symbols.sv
	@for copy in $(SURVIVOR_DIR)/cda_decision_symbols.sv:3 $(SURVIVOR_DIR)/bad/cda_decision_symbols.sv:5; do \
		file=$${copy%:*}; expected=$${copy#*:}; \
		changed=$$(diff rtl/cda_decision.sv $$file | grep -c '^[<>]' || true); \
		if [ "$$changed" -ne "$$expected" ]; then echo "FAIL: $$file changed $$changed lines, expected $$expected"; exit 1; fi; \
	done

# Pair the registers of the two decision units by name
$(SURVIVOR_DIR)/symbols_on_state.svh: formal/symbols_on_state.sh formal/clock_gate_cell.v rtl/cda_decision.sv \
		rtl/cda_cordic.sv rtl/cda_divider.sv rtl/cda_clock_gate.sv
	@mkdir -p $(SURVIVOR_DIR)
	@sh formal/symbols_on_state.sh $@

# Run one decision task: TASK RUN_NAME
define run_symbols_on
	cd formal && code=0 && sby -f -d ../$(SURVIVOR_DIR)/$(2) symbols_on.sby $(1) > ../$(SURVIVOR_DIR)/$(2).log 2>&1 || code=$$?; \
	status=$$(cut -d' ' -f1 ../$(SURVIVOR_DIR)/$(2)/status 2>/dev/null || true); \
	grep -E "summary: (engine|successful|failed)|DONE" ../$(SURVIVOR_DIR)/$(2).log | sed 's/^SBY [0-9:]* \[[^]]*\] //' || true
endef

proof-symbols-on: $(SYMBOLS_ON_SOURCES) $(SURVIVOR_DIR)/cda_decision_symbols.sv $(SURVIVOR_DIR)/symbols_on_state.svh
	@rm -rf $(SURVIVOR_DIR)/symbols_on
	@echo "proof-symbols-on: k-induction on the decision unit beside its copy without the symbols_on reset"
	@$(call run_symbols_on,proof,symbols_on); \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ]; then echo "PASS: every decision port and the sequencer's symbol answer equal"; \
	else echo "FAIL: proof ended with status '$${status:-none}' (exit $$code), see $(SURVIVOR_DIR)/symbols_on.log"; exit 1; fi

# The lemmas are removed here, so that only the port comparison can fail.
proof-symbols-on-bad: $(SYMBOLS_ON_SOURCES) $(SURVIVOR_DIR)/bad/cda_decision_symbols.sv $(SURVIVOR_DIR)/symbols_on_state.svh
	@rm -rf $(SURVIVOR_DIR)/symbols_on_bad
	@echo "proof-symbols-on-bad: the same job on a copy that also raises pack_valid from symbols_on"
	@$(call run_symbols_on,bad,symbols_on_bad); \
	if [ "$$status" = FAIL ] && grep -q "failed assertion symbols_on.u_check" ../$(SURVIVOR_DIR)/symbols_on_bad.log; then \
		echo "PASS: the port comparison fails on the bad copy"; \
	else echo "FAIL: expected a port counterexample, got status '$${status:-none}' (exit $$code)"; exit 1; fi

# The decision unit's symbols_on without its reset, proved in three parts
# The fan-out check shows which registers read the three registers that the
# mutant moves, symbols_on_stale proves the window of the sequencer and the
# path, and symbols_on_cone proves the moved registers against the unit.
CONE_DIR := $(SURVIVOR_DIR)/symbols_on_cone
SYMBOLS_CONE_SOURCES := formal/symbols_on_fanout.sh formal/symbols_on_sequencer_state.sh \
	formal/symbols_on_stale.sby formal/symbols_on_stale.sv formal/symbols_on_stale_check.v \
	formal/symbols_on_cone.sby formal/symbols_on_cone.sv formal/symbols_on_cone_check.v formal/symbols_on_cone_copy.sv \
	formal/sram_256x48_free.v formal/sram_512x32_free.v formal/sram_512x64_free.v formal/clock_gate_cell.v \
	$(wildcard rtl/cda*.sv)

.PHONY: proof-symbols-on-cone proof-symbols-on-cone-bad

# Write the mutant under the unit's own name, and the three bad copies
$(CONE_DIR)/mutant/cda_decision.sv: rtl/cda_decision.sv
	@mkdir -p $(CONE_DIR)/mutant
	@sed -e '0,/symbols_on <= 1.b0;/{/symbols_on <= 1.b0;/d}' rtl/cda_decision.sv > $@
	@changed=$$(diff rtl/cda_decision.sv $@ | grep -c '^[<>]' || true); \
	if [ "$$changed" -ne 1 ]; then echo "FAIL: $@ changed $$changed lines, expected 1"; exit 1; fi

$(CONE_DIR)/bad/cda_decision.sv: rtl/cda_decision.sv
	@mkdir -p $(CONE_DIR)/bad
	@sed -e 's/assign pack_valid\[e\] = second;/assign pack_valid[e] = second | symbols_on;/' rtl/cda_decision.sv > $@
	@changed=$$(diff rtl/cda_decision.sv $@ | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "FAIL: $@ changed $$changed lines, expected 1"; exit 1; fi

$(CONE_DIR)/bad/cda_corner_turn.sv: rtl/cda_corner_turn.sv
	@mkdir -p $(CONE_DIR)/bad
	@sed -e '0,/flush_active <= 1.b0;/{/flush_active <= 1.b0;/d}' rtl/cda_corner_turn.sv > $@
	@changed=$$(diff rtl/cda_corner_turn.sv $@ | grep -c '^[<>]' || true); \
	if [ "$$changed" -ne 1 ]; then echo "FAIL: $@ changed $$changed lines, expected 1"; exit 1; fi

$(CONE_DIR)/bad/symbols_on_cone_copy.sv: formal/symbols_on_cone_copy.sv
	@mkdir -p $(CONE_DIR)/bad
	@sed -e 's/^            if (sweep_start) begin$$/            if (sweep_start \&\& RESET) begin/' formal/symbols_on_cone_copy.sv > $@
	@changed=$$(diff formal/symbols_on_cone_copy.sv $@ | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "FAIL: $@ changed $$changed lines, expected 1"; exit 1; fi

# Pair the registers of the two sequencers by name
$(CONE_DIR)/sequencer_state.svh: formal/symbols_on_sequencer_state.sh formal/clock_gate_cell.v rtl/cda_sequencer.sv \
		rtl/cda_clock_gate.sv
	@mkdir -p $(CONE_DIR)
	@sh formal/symbols_on_sequencer_state.sh $@

# Run one task of a job: JOB TASK RUN_NAME
define run_symbols_cone
	cd formal && code=0 && sby -f -d ../$(CONE_DIR)/$(3) $(1).sby $(2) > ../$(CONE_DIR)/$(3).log 2>&1 || code=$$?; \
	status=$$(cut -d' ' -f1 ../$(CONE_DIR)/$(3)/status 2>/dev/null || true); \
	grep -E "summary: (engine|successful|failed)|DONE" ../$(CONE_DIR)/$(3).log | sed 's/^SBY [0-9:]* \[[^]]*\] //' || true
endef

proof-symbols-on-cone: $(SYMBOLS_CONE_SOURCES) $(CONE_DIR)/mutant/cda_decision.sv $(CONE_DIR)/sequencer_state.svh
	@rm -rf $(CONE_DIR)/fanout $(CONE_DIR)/stale $(CONE_DIR)/unit $(CONE_DIR)/unit_mutant
	@echo "proof-symbols-on-cone: which registers read symbols_on, sym_sent and sym_done"
	@sh formal/symbols_on_fanout.sh $(CONE_DIR)/fanout rtl/cda_decision.sv $(CONE_DIR)/mutant/cda_decision.sv
	@echo "proof-symbols-on-cone: k-induction on the sequencer and the path, taps idle in the stale window"
	@$(call run_symbols_cone,symbols_on_stale,proof,stale); \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ]; then echo "PASS: no tap valid in the window, and both sequencers equal"; \
	else echo "FAIL: symbols_on_stale ended with status '$${status:-none}' (exit $$code), see $(CONE_DIR)/stale.log"; exit 1; fi
	@echo "proof-symbols-on-cone: k-induction on the decision unit beside its copied registers"
	@$(call run_symbols_cone,symbols_on_cone,proof,unit); \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ]; then echo "PASS: the mutant's taps equal, and sym_done outside the window"; \
	else echo "FAIL: symbols_on_cone ended with status '$${status:-none}' (exit $$code), see $(CONE_DIR)/unit.log"; exit 1; fi
	@echo "proof-symbols-on-cone: k-induction on the mutant unit beside its copied registers"
	@$(call run_symbols_cone,symbols_on_cone,mutant,unit_mutant); \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ]; then echo "PASS: the copy without reset equals the mutant's registers"; \
	else echo "FAIL: symbols_on_cone ended with status '$${status:-none}' (exit $$code), see $(CONE_DIR)/unit_mutant.log"; exit 1; fi
	@echo "PASS: no port of cda shows symbols_on without its reset"

# Each part must fail on its bad copy, with its lemmas removed
proof-symbols-on-cone-bad: $(SYMBOLS_CONE_SOURCES) $(CONE_DIR)/bad/cda_decision.sv $(CONE_DIR)/bad/cda_corner_turn.sv \
		$(CONE_DIR)/bad/symbols_on_cone_copy.sv $(CONE_DIR)/sequencer_state.svh
	@rm -rf $(CONE_DIR)/fanout_bad $(CONE_DIR)/stale_bad $(CONE_DIR)/unit_bad
	@echo "proof-symbols-on-cone-bad: fan-out of a decision unit that also raises pack_valid from symbols_on"
	@code=0; sh formal/symbols_on_fanout.sh $(CONE_DIR)/fanout_bad $(CONE_DIR)/bad/cda_decision.sv \
		> $(CONE_DIR)/fanout_bad.log 2>&1 || code=$$?; \
	sed -n '/FAIL/,$$p' $(CONE_DIR)/fanout_bad.log; \
	if [ $$code -ne 0 ] && grep -q "output ports reached: pack_valid sym_done" $(CONE_DIR)/fanout_bad.log; then \
		echo "PASS: the fan-out check fails on the bad copy"; \
	else echo "FAIL: expected the fan-out check to find pack_valid (exit $$code)"; exit 1; fi
	@echo "proof-symbols-on-cone-bad: the sequencer and path job on a corner turn whose flush flag has no reset"
	@$(call run_symbols_cone,symbols_on_stale,bad,stale_bad); \
	if [ "$$status" = FAIL ] && grep -q "failed assertion symbols_on_stale.u_check" ../$(CONE_DIR)/stale_bad.log; then \
		echo "PASS: a tap is valid in the window on the bad copy"; \
	else echo "FAIL: expected a tap counterexample, got status '$${status:-none}' (exit $$code)"; exit 1; fi
	@echo "proof-symbols-on-cone-bad: the unit job on a mutant copy that keeps sym_sent through sweep_start"
	@$(call run_symbols_cone,symbols_on_cone,bad,unit_bad); \
	if [ "$$status" = FAIL ] && grep -q "failed assertion symbols_on_cone.u_check" ../$(CONE_DIR)/unit_bad.log; then \
		echo "PASS: sym_done differs outside the window on the bad copy"; \
	else echo "FAIL: expected a sym_done counterexample, got status '$${status:-none}' (exit $$code)"; exit 1; fi

# Number the decision unit's steps as its enum does
# The proofs of acc_y and of the leaf slots compare the unit's state with
# these values, so they are taken from the RTL and not typed in.
$(SURVIVOR_DIR)/decision_steps.svh: rtl/cda_decision.sv
	@mkdir -p $(SURVIVOR_DIR)
	@steps=$@.$$$$.tmp; \
	awk '/typedef enum logic \[4:0\] \{/ { on = 1; n = 0; next } \
		on && /\}/ { on = 0 } \
		on { gsub(/[ ,]/, ""); if ($$0 != "") printf "localparam logic [4:0] %s = 5%cd%d;\n", $$0, 39, n++ }' \
		rtl/cda_decision.sv > $$steps; \
	for step in ST_EST_MUL ST_EST_FREQ ST_EVM_SQUARE ST_SEL_TOTAL ST_SEL_SCALE ST_SEL_SCAN ST_SEL_LEAF; do \
		grep -q "localparam logic \[4:0\] $$step = " $$steps \
			|| { echo "FAIL: no step $$step in rtl/cda_decision.sv"; rm -f $$steps; exit 1; }; \
	done; \
	mv $$steps $@

# The decision unit's acc_y with the square step's compare always false
# The copy of acc_y beside the unit loads as the RTL (task copy), as the
# mutant (task mutant) or with the compare always true (task bad). The bad
# decision unit lets the EVM term read bits 51:20 of acc_y.
ACC_Y_DIR := $(SURVIVOR_DIR)/acc_y_square
ACC_Y_SOURCES := formal/acc_y_square.sby formal/acc_y_square.sv formal/acc_y_square_check.v \
	formal/decision_fanout.sh formal/clock_gate_cell.v rtl/cda_clock_gate.sv rtl/cda_decision.sv \
	rtl/cda_cordic.sv rtl/cda_divider.sv

.PHONY: proof-acc-y-square proof-acc-y-square-bad

$(ACC_Y_DIR)/bad/cda_decision.sv: rtl/cda_decision.sv
	@mkdir -p $(ACC_Y_DIR)/bad
	@sed "s/mul_go_a = {3'd0, acc_y\[31:0\]};/mul_go_a = {3'd0, acc_y[51:20]};/" rtl/cda_decision.sv > $@
	@changed=$$(diff rtl/cda_decision.sv $@ | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "FAIL: bad copy changed $$changed lines, expected 1"; rm -f $@; exit 1; fi

# Run one SymbiYosys task of a survivor: DIR JOB TASK RUN_NAME
define run_survivor
	cd formal && code=0 && sby -f -d ../$(1)/$(4) $(2).sby $(3) > ../$(1)/$(4).log 2>&1 || code=$$?; \
	status=$$(cut -d' ' -f1 ../$(1)/$(4)/status 2>/dev/null || true); \
	grep -E "summary: (Elapsed clock|engine|successful|failed)|DONE" ../$(1)/$(4).log | sed 's/^SBY [0-9:]* \[[^]]*\] //' || true
endef

proof-acc-y-square: $(ACC_Y_SOURCES) $(SURVIVOR_DIR)/decision_steps.svh
	@rm -rf $(ACC_Y_DIR)/fanout $(ACC_Y_DIR)/copy $(ACC_Y_DIR)/mutant
	@mkdir -p $(ACC_Y_DIR)
	@echo "proof-acc-y-square: which registers read acc_y"
	@sh formal/decision_fanout.sh $(ACC_Y_DIR)/fanout acc_y
	@echo "proof-acc-y-square: k-induction on the unit beside its copy of acc_y"
	@$(call run_survivor,$(ACC_Y_DIR),acc_y_square,copy,copy); \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ]; then echo "PASS: the copy equals acc_y in every cycle"; \
	else echo "FAIL: the copy job ended with status '$${status:-none}' (exit $$code), see $(ACC_Y_DIR)/copy.log"; exit 1; fi
	@echo "proof-acc-y-square: k-induction on the unit beside the mutant's acc_y"
	@$(call run_survivor,$(ACC_Y_DIR),acc_y_square,mutant,mutant); \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ]; then echo "PASS: every read of acc_y takes equal bits"; \
	else echo "FAIL: the mutant job ended with status '$${status:-none}' (exit $$code), see $(ACC_Y_DIR)/mutant.log"; exit 1; fi
	@echo "PASS: no port of the decision unit shows the square step's compare stuck false"

# Each part must fail on its bad copy
proof-acc-y-square-bad: $(ACC_Y_SOURCES) $(ACC_Y_DIR)/bad/cda_decision.sv $(SURVIVOR_DIR)/decision_steps.svh
	@rm -rf $(ACC_Y_DIR)/fanout_bad $(ACC_Y_DIR)/bad_copy
	@echo "proof-acc-y-square-bad: fan-out of a decision unit whose EVM term reads bits 51:20 of acc_y"
	@code=0; sh formal/decision_fanout.sh $(ACC_Y_DIR)/fanout_bad acc_y $(ACC_Y_DIR)/bad/cda_decision.sv \
		> $(ACC_Y_DIR)/fanout_bad.log 2>&1 || code=$$?; \
	sed -n '/FAIL/,$$p' $(ACC_Y_DIR)/fanout_bad.log; \
	if [ $$code -ne 0 ] && grep -q "registers reached: acc_y mul_a u_cordic.wide_y" $(ACC_Y_DIR)/fanout_bad.log; then \
		echo "PASS: the fan-out check fails on the bad copy"; \
	else echo "FAIL: expected bits 51:32 to reach mul_a (exit $$code)"; exit 1; fi
	@echo "proof-acc-y-square-bad: bounded run from reset on a copy whose compare is always true"
	@$(call run_survivor,$(ACC_Y_DIR),acc_y_square,bad,bad_copy); \
	if [ "$$status" = FAIL ] && grep -q "failed assertion acc_y_square.u_check" ../$(ACC_Y_DIR)/bad_copy.log; then \
		echo "PASS: a read of acc_y differs on the bad copy"; \
	else echo "FAIL: expected a read counterexample, got status '$${status:-none}' (exit $$code)"; exit 1; fi

# The decision unit's leaf slot 6 with leaf_odd_add stuck at 1 in its write
# The copy of slot 6 beside the unit writes as the RTL (task copy), as the
# mutant (task mutant) or without leaf_even_add in its odd write (task bad).
# A leaf reaches slot 6 only about 500 cycles into a selection, too deep for
# a bounded run, so the bad task shows the induction step failing. The bad
# decision unit adds a leaf's enable to the store base.
LEAF_DIR := $(SURVIVOR_DIR)/leaf_slot
LEAF_SOURCES := formal/leaf_slot.sby formal/leaf_slot.sv formal/leaf_slot_check.v \
	formal/decision_fanout.sh formal/clock_gate_cell.v rtl/cda_clock_gate.sv rtl/cda_decision.sv \
	rtl/cda_cordic.sv rtl/cda_divider.sv

.PHONY: proof-leaf-slot proof-leaf-slot-bad

$(LEAF_DIR)/bad/cda_decision.sv: rtl/cda_decision.sv
	@mkdir -p $(LEAF_DIR)/bad
	@sed "s/base_next <= base_next + 11'd1;/base_next <= base_next + {10'd0, leaf_enable[leaf_index][0]};/" \
		rtl/cda_decision.sv > $@
	@changed=$$(diff rtl/cda_decision.sv $@ | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "FAIL: bad copy changed $$changed lines, expected 1"; rm -f $@; exit 1; fi

proof-leaf-slot: $(LEAF_SOURCES) $(SURVIVOR_DIR)/decision_steps.svh
	@rm -rf $(LEAF_DIR)/fanout $(LEAF_DIR)/copy $(LEAF_DIR)/mutant
	@mkdir -p $(LEAF_DIR)
	@echo "proof-leaf-slot: which registers read the leaf slots"
	@sh formal/decision_fanout.sh $(LEAF_DIR)/fanout leaf
	@echo "proof-leaf-slot: k-induction on the unit beside its copy of slot 6"
	@$(call run_survivor,$(LEAF_DIR),leaf_slot,copy,copy); \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ]; then echo "PASS: the copy equals slot 6 in every cycle"; \
	else echo "FAIL: the copy job ended with status '$${status:-none}' (exit $$code), see $(LEAF_DIR)/copy.log"; exit 1; fi
	@echo "proof-leaf-slot: k-induction on the unit beside the mutant's slot 6"
	@$(call run_survivor,$(LEAF_DIR),leaf_slot,mutant,mutant); \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ]; then echo "PASS: the leaf step reads equal values from slot 6"; \
	else echo "FAIL: the mutant job ended with status '$${status:-none}' (exit $$code), see $(LEAF_DIR)/mutant.log"; exit 1; fi
	@echo "PASS: no port of the decision unit shows leaf_odd_add stuck at 1 in slot 6"

# Each part must fail on its bad copy
proof-leaf-slot-bad: $(LEAF_SOURCES) $(LEAF_DIR)/bad/cda_decision.sv $(SURVIVOR_DIR)/decision_steps.svh
	@rm -rf $(LEAF_DIR)/fanout_bad $(LEAF_DIR)/bad_copy
	@echo "proof-leaf-slot-bad: fan-out of a decision unit that adds a leaf's enable to the store base"
	@code=0; sh formal/decision_fanout.sh $(LEAF_DIR)/fanout_bad leaf $(LEAF_DIR)/bad/cda_decision.sv \
		> $(LEAF_DIR)/fanout_bad.log 2>&1 || code=$$?; \
	sed -n '/FAIL/,$$p' $(LEAF_DIR)/fanout_bad.log; \
	if [ $$code -ne 0 ] && grep -q "registers reached: base_next " $(LEAF_DIR)/fanout_bad.log; then \
		echo "PASS: the fan-out check fails on the bad copy"; \
	else echo "FAIL: expected the slots to reach base_next (exit $$code)"; exit 1; fi
	@echo "proof-leaf-slot-bad: k-induction on a copy whose odd write ignores leaf_even_add"
	@$(call run_survivor,$(LEAF_DIR),leaf_slot,bad,bad_copy); \
	if grep -q "returned pass for basecase" ../$(LEAF_DIR)/bad_copy.log \
		&& grep -q "returned FAIL for induction" ../$(LEAF_DIR)/bad_copy.log \
		&& grep -q "failed assertion leaf_slot.g_lemmas.u_lemmas" ../$(LEAF_DIR)/bad_copy.log; then \
		echo "PASS: the induction step fails on the bad copy, with slot 6 stale while in use"; \
	else echo "FAIL: expected an induction counterexample to the slot lemma, got status '$${status:-none}' (exit $$code)"; exit 1; fi

# Write-queue timing of the symbol sweep
# The model is compared with the RTL on the bench's symbol sweeps, then the
# check covers every table. The bad target runs the check on the queue of
# four places and on the first-step rule of the old assertion.
QUEUE_DIR := $(FORMAL_DIR)/write_queue
QUEUE_SOURCES := formal/write_queue.py formal/write_queue_probe.sv formal/write_queue_trace.sh \
	$(wildcard rtl/cda*.sv) $(wildcard tb/*.sv) tests/faults/queue_four_words.sed

.PHONY: check-queue check-queue-bad

check-queue: $(QUEUE_SOURCES)
	@echo "check-queue: the write-queue model against the RTL on the bench's symbol sweeps"
	@bash formal/write_queue_trace.sh $(QUEUE_DIR)/trace
	@code=0; python3 formal/write_queue.py trace $(QUEUE_DIR)/trace/*.log > $(QUEUE_DIR)/trace.log 2>&1 || code=$$?; \
	grep -v " 0 differ" $(QUEUE_DIR)/trace.log; exit $$code
	@echo "check-queue: every table against the rule, with the queue of rtl/cda_decision.sv"
	@python3 formal/write_queue.py check

check-queue-bad: $(QUEUE_SOURCES)
	@mkdir -p $(QUEUE_DIR)/bad
	@sed -f tests/faults/queue_four_words.sed rtl/cda_decision.sv > $(QUEUE_DIR)/bad/cda_decision.sv
	@changed=$$(diff rtl/cda_decision.sv $(QUEUE_DIR)/bad/cda_decision.sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "FAIL: bad copy changed $$changed lines, expected 1"; exit 1; fi
	@echo "check-queue-bad: the check on a queue of four places"
	@code=0; python3 formal/write_queue.py check --rtl $(QUEUE_DIR)/bad/cda_decision.sv \
		> $(QUEUE_DIR)/bad/depth.log 2>&1 || code=$$?; grep "FAIL" $(QUEUE_DIR)/bad/depth.log || true; \
	if [ $$code -ne 0 ] && grep -q "FAIL the queue refuses a word" $(QUEUE_DIR)/bad/depth.log \
		&& grep -q "FAIL case queuefull: entry 7" $(QUEUE_DIR)/bad/depth.log; then \
		echo "PASS: the check fails on four places"; \
	else echo "FAIL: expected a refused word and a late word of queuefull (exit $$code)"; exit 1; fi
	@echo "check-queue-bad: the check with the word due by the first step of the next symbol"
	@code=0; python3 formal/write_queue.py check --rule first > $(QUEUE_DIR)/bad/first.log 2>&1 || code=$$?; \
	grep "FAIL" $(QUEUE_DIR)/bad/first.log || true; \
	if [ $$code -ne 0 ] && grep -q "FAIL SF4: a word behind 3 lower entries" $(QUEUE_DIR)/bad/first.log \
		&& grep -q "FAIL case sf4queue: entry 2" $(QUEUE_DIR)/bad/first.log; then \
		echo "PASS: the check fails on the first-step rule"; \
	else echo "FAIL: expected the SF4 window and a late word of sf4queue (exit $$code)"; exit 1; fi
