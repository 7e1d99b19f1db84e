# Patched copy of the frozen design
# Included after tools/tools.mk, RTL, LANES, TECH, STAMP and FORCE are set.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(sort $(wildcard rtl/* constraints/*)) design.json $(ECO_PATCHES)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SDC := $(ECO_SRC)/constraints/func.sdc
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/cda.v
ECO_BAD := $(ECO_DIR)/bad

.PHONY: eco-src eco-synth eco-equiv eco-equiv-bad

# Copy and patch
# The copy is built beside its place and moved there only once every patch
# has applied, so that a failed patch leaves no copy that make would take as
# current.
eco-src: $(ECO_DESIGN)
$(ECO_DIR)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_INPUTS)
$(ECO_DESIGN): $(ECO_DIR)/src.stamp
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl constraints design.json $(ECO_SRC).new/
	@echo "eco: copied rtl/, constraints/ and design.json to $(ECO_SRC)"
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -F0 --no-backup-if-mismatch -s -d $(ECO_SRC).new < $$patch \
			|| { echo "FAIL: $$patch does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $(ECO_SRC).new/design.json $(ECO_SRC)
	@mv $(ECO_SRC).new $(ECO_SRC)
	@for file in $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $@); do \
		[ -f $$file ] || { echo "FAIL: $@ names $$file, which the copy lacks"; rm -f $@; exit 1; }; \
	done
	@echo "eco: $@ names the patched RTL"

# Synthesis of the patched RTL, as the main flow's
eco-synth: $(ECO_NETLIST)
$(ECO_DIR)/synth.stamp: FORCE $(ECO_DESIGN) $(TECH)/memories.lef.list
	@STAMP_SETTINGS="LANES=$(LANES)" $(STAMP) $@ $(ECO_RTL) tools/synth.tcl $(ECO_SDC) \
		$(TECH)/memories.slow_1p08V_125C.list
$(ECO_NETLIST): $(ECO_DIR)/synth.stamp
	@mkdir -p $(ECO_SYNTH)
	@realpath $(ECO_RTL) > $(ECO_DIR)/rtl.list
	$(SYNTH) $(ECO_SYNTH) $(LANES) $(TECH) $(ECO_DIR)/rtl.list $(ECO_SDC) 2>&1 | tee $(ECO_SYNTH)/synth.log
	@echo "eco: synthesis of the patched RTL in $@"

# Patched netlist against the patched RTL, and against the frozen RTL in
# functional mode
eco-equiv: $(ECO_NETLIST)
	@realpath $(RTL) > $(ECO_DIR)/frozen.list
	@realpath $(ECO_RTL) > $(ECO_DIR)/rtl.list
	$(ECO_EQUIV) $(ECO_DIR)/equiv $(ECO_DIR)/frozen.list $(ECO_DIR)/rtl.list $(ECO_NETLIST) \
		$(ECO_SYNTH)/stages $(LANES) $(TECH)

# The same proof of a patched copy whose capture branch gate takes ~scan_en
# That gate then stays open in functional mode, so the capture macros are
# clocked while the sequencer holds their branch shut. The target passes only
# when the netlist still equals its own RTL and the proof against the frozen
# RTL finds a difference at a capture macro's clock, so an undecided or broken
# run fails here too. A fault on the result FIFO gates instead ended
# undecided, since its difference needs a whole slot before it shows.
eco-equiv-bad: $(ECO_DESIGN) $(TECH)/memories.lef.list
	@rm -rf $(ECO_BAD)
	@mkdir -p $(ECO_BAD)
	@cp -r $(ECO_SRC)/rtl $(ECO_BAD)/rtl
	@sed -i '/u_capture_gate (/,/);/s/\.test_enable (scan_en),/.test_enable (~scan_en),/' $(ECO_BAD)/rtl/cda.sv
	@changed=$$(diff -r $(ECO_SRC)/rtl $(ECO_BAD)/rtl | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "FAIL: bad copy changed $$changed lines, expected 1"; exit 1; fi
	@echo "eco-equiv-bad: the capture branch gate with test_enable on ~scan_en"
	@realpath $(addprefix $(ECO_BAD)/,$(RTL)) > $(ECO_BAD)/rtl.list
	@realpath $(RTL) > $(ECO_DIR)/frozen.list
	@echo "eco-equiv-bad: synthesis of the bad copy"
	@$(SYNTH) $(ECO_BAD)/synth $(LANES) $(TECH) $(ECO_BAD)/rtl.list $(ECO_SDC) > $(ECO_BAD)/synth.log 2>&1 \
		|| { tail -5 $(ECO_BAD)/synth.log; echo "FAIL: synthesis of the bad copy"; exit 1; }
	@echo "eco-equiv-bad: proving the bad netlist"
	@$(ECO_EQUIV) $(ECO_BAD)/equiv $(ECO_DIR)/frozen.list $(ECO_BAD)/rtl.list $(ECO_BAD)/synth/cda.v \
		$(ECO_BAD)/synth/stages $(LANES) $(TECH) > $(ECO_BAD)/equiv.log 2>&1 || true
	@patched=$$(grep '^patched ' $(ECO_BAD)/equiv/status 2>/dev/null | cut -d' ' -f2-4); \
	frozen=$$(grep '^frozen ' $(ECO_BAD)/equiv/status 2>/dev/null | cut -d' ' -f2-4); \
	point=$$(grep '^frozen ' $(ECO_BAD)/equiv/status 2>/dev/null | sed -n 's/.* at //p'); \
	if [ "$$patched" = "EQUIVALENT exit 0" ] && [ "$$frozen" = "NOT-EQUIVALENT exit 1" ] && \
		echo "$$point" | grep -q '^u_capture\..*\.A_CLK$$'; then \
		echo "PASS: the bad netlist equals its RTL, and the proof against the frozen RTL finds $$point"; \
	else echo "FAIL: expected the patched proof to pass and the frozen one to differ at a capture macro clock," \
		"got '$${patched:-no status}' and '$${frozen:-no status}$${point:+ at $$point}' (see $(ECO_BAD)/equiv.log)"; \
		exit 1; fi
