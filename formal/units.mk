# Equivalence of the units of this RTL with their RTL of release 1.0
#
# Each unit below is synthesized from this checkout and proved equal to the
# same unit's RTL at UNITS_REF (release 1.0), with registers free, scan_en
# held at 0 and the core reset held for three clocks. Each keeps the
# behaviour of every register at its ports: register groups behind clock
# gates, registers that equal another or a constant, removed. A 1.0 unit
# has no scan_en port; the proof gives its reference an unread one.
#
# Left out, because their changes re-time or share registers or narrow a
# datapath, so that no unit proof with free inputs can pair them:
#   cda_decision     re-timed child sums, words shared with the reconstruct
#                    unit, narrower sums and pilot products
#   cda_reconstruct  its word registers also pack the decision unit's words
#   cda_divider      51-bit datapath. With free inputs the check finds a
#                    difference after a start while it is busy; by its
#                    width it also differs for a divisor of 2^51 or more.
#                    proof-divider (formal.mk) proves it equal to 1.0 in
#                    the decision unit's use.
#   cda              the top, which holds the units above
# The units take their own parameter defaults (LANES 32 where they have it).

UNITS_REF := 8ac285d
UNITS_DIR := build/formal/units

UNIT_FILES_cda_accumulator := rtl/cda_accumulator.sv rtl/cda_clock_gate.sv rtl/cda_sram_512x32.sv
UNIT_FILES_cda_corner_turn := rtl/cda_corner_turn.sv rtl/cda_clock_gate.sv rtl/cda_sram_256x48.sv
UNIT_FILES_cda_cordic := rtl/cda_cordic.sv rtl/cda_clock_gate.sv
UNIT_FILES_cda_fwht := rtl/cda_fwht.sv rtl/cda_clock_gate.sv
UNIT_FILES_cda_result_out := rtl/cda_result_out.sv rtl/cda_clock_gate.sv
UNIT_FILES_cda_sample_in := rtl/cda_sample_in.sv rtl/cda_clock_gate.sv
UNIT_FILES_cda_search := rtl/cda_search.sv rtl/cda_clock_gate.sv
UNIT_FILES_cda_sequencer := rtl/cda_sequencer.sv rtl/cda_clock_gate.sv
UNIT_CLOCKS_cda_sample_in := 'clk','capture_clk'

PROVED_UNITS := cda_accumulator cda_corner_turn cda_cordic cda_fwht cda_result_out \
	cda_sample_in cda_search cda_sequencer

.PHONY: proof-units proof-units-bad $(addprefix proof-unit-,$(PROVED_UNITS))

# Every unit in turn; make -j runs them side by side (four threads each)
proof-units: $(addprefix proof-unit-,$(PROVED_UNITS))
	@echo "PASS: $(words $(PROVED_UNITS)) units equal to their RTL at $(UNITS_REF)"

$(addprefix proof-unit-,$(PROVED_UNITS)): proof-unit-%: tools/unit_equiv.sh tools/synth.tcl $(TECH)/memories.lef.list
	@UNIT_CLOCKS="$(or $(UNIT_CLOCKS_$*),'clk')" $(UNIT_EQUIV) $(UNITS_DIR)/$* $* $(UNITS_REF) $(TECH) \
		$(UNIT_FILES_$*) > $(UNITS_DIR)/$*.log 2>&1 || { tail -3 $(UNITS_DIR)/$*.log; exit 1; }
	@tail -1 $(UNITS_DIR)/$*.log

$(addprefix proof-unit-,$(PROVED_UNITS)): | $(UNITS_DIR)/.dir
$(UNITS_DIR)/.dir:
	@mkdir -p $(UNITS_DIR) && touch $@

# The same proof of a copy of the corner turn whose slot register group
# loads only on slot reads. The target passes only when the proof finds the
# difference, so an undecided or broken run fails here too.
proof-units-bad: tools/unit_equiv.sh tools/synth.tcl $(TECH)/memories.lef.list | $(UNITS_DIR)/.dir
	@mkdir -p $(UNITS_DIR)/bad_rtl
	@sed 's/\.enable      (slot_valid),/.enable      (slot_valid \&\& slot_read),/' rtl/cda_corner_turn.sv \
		> $(UNITS_DIR)/bad_rtl/cda_corner_turn.sv
	@changed=$$(diff rtl/cda_corner_turn.sv $(UNITS_DIR)/bad_rtl/cda_corner_turn.sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "FAIL: bad copy changed $$changed lines, expected 1"; exit 1; fi
	@echo "proof-units-bad: the corner turn with its slot gate enabled only on slot reads"
	@$(UNIT_EQUIV) $(UNITS_DIR)/bad cda_corner_turn $(UNITS_REF) $(TECH) $(UNITS_DIR)/bad_rtl/cda_corner_turn.sv \
		rtl/cda_clock_gate.sv rtl/cda_sram_256x48.sv > $(UNITS_DIR)/bad.log 2>&1 || true
	@status=$$(cut -d' ' -f3- $(UNITS_DIR)/bad/status 2>/dev/null || true); \
	if [ "$$status" = "NOT-EQUIVALENT exit 1" ]; then echo "PASS: the proof finds the difference ($$status)"; \
	else echo "FAIL: expected a difference, got '$${status:-no status}' (see $(UNITS_DIR)/bad.log)"; exit 1; fi
