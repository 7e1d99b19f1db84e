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
ECO_PATCHED_31 := $(ECO_SYNTH)/cda_31_patched.v
ECO_BENCH_DEFINE := RING_FRAME_ALIGN

.PHONY: eco-src eco-synth eco-patched-31

# Copy and patch
# The copy is built beside its place and moved there only once every patch
# has applied, so that a failed patch leaves no copy that make would take as
# current. The copy's design.json names the patched RTL and sets the bench
# define that adds the frame alignment cases, which fail on rtl/.
eco-src: $(ECO_DESIGN)
$(ECO_DIR)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_INPUTS) eco/design_copy.py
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
	@python3 eco/design_copy.py $(ECO_SRC).new/design.json $(ECO_SRC) $(ECO_BENCH_DEFINE)
	@mv $(ECO_SRC).new $(ECO_SRC)
	@for file in $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $@); do \
		[ -f $$file ] || { echo "FAIL: $@ names $$file, which the copy lacks"; rm -f $@; exit 1; }; \
	done
	@echo "eco: $@ names the patched RTL and sets the bench define $(ECO_BENCH_DEFINE)"

# Synthesis of the patched RTL, as the main flow's
eco-synth: $(ECO_NETLIST)
$(ECO_DIR)/synth.stamp: FORCE $(ECO_DESIGN) $(TECH)/memories.lef.list
	@STAMP_SETTINGS="LANES=$(LANES)" $(STAMP) $@ $(ECO_RTL) tools/synth.tcl $(ECO_SDC) design.json \
		$(TECH)/memories.slow_1p08V_125C.list
$(ECO_NETLIST): $(ECO_DIR)/synth.stamp
	@mkdir -p $(ECO_SYNTH)
	@realpath $(ECO_RTL) > $(ECO_DIR)/rtl.list
	$(SYNTH) $(ECO_SYNTH) $(LANES) $(TECH) $(ECO_DIR)/rtl.list $(ECO_SDC) 2>&1 | tee $(ECO_SYNTH)/synth.log
	@echo "eco: synthesis of the patched RTL in $@"

# The 3.1 synthesis with the patch applied to its netlist
# Sign-off's equiv check takes this netlist, which the ECO layout implements
# cell for cell outside its spare cells. A fresh synthesis of the patched RTL
# draws the decision and reconstruction units anew, and the check leaves
# their multipliers undecided against it (runs/release_3_2.rst).
eco-patched-31: $(ECO_PATCHED_31)
$(ECO_PATCHED_31): $(BUILD)/synth/cda.v eco/synth_patch.py
	@mkdir -p $(ECO_SYNTH)
	python3 eco/synth_patch.py $(BUILD)/synth/cda.v $@
