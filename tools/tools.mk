# Tool commands for the Makefile

KIT_STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SLOW_LIB := $(KIT_STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Synthesis: OUT LANES TECH FILELIST SDC
SYNTH = gatesyn tools/synth.tcl

# Place and route: one stage script a call
PNR = laypnr -exit

# Simulation: TOP FILES
SIM = tools/sim

# Equivalence: RUN_DIR FILELIST NETLIST STAGES LANES TECH
EQUIV = tools/equiv.sh

# Log hook that stops on constraints that match nothing
PNR_LOG_CHECK = tools/pnr_log_check.sh

# Message of synthesis for an instance of a missing cell
SYNTH_MISSING_CELL = there is no module, interface, program or primitive

# Print the tool versions
.PHONY: tool-versions
tool-versions:
	@echo "synthesis: $$(gatesyn --version 2>&1 | head -1)"
	@echo "place and route: $$(laypnr -version 2>&1 | tail -1)"
	@echo "simulation: $$(poppy --version 2>&1 | head -1)"
	@echo "equivalence: $$(eqcheck --version 2>&1 | head -1)"
	@echo "pictures: openroad $$(openroad -version 2>&1 | tail -1)"

# Fail when a tool of the flow is missing
.PHONY: tool-check
tool-check:
	@for tool in verilator openroad signoff gatesyn laypnr poppy eqcheck; do \
		command -v $$tool > /dev/null || { echo "FAIL: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: all present"

# Netlist simulation with the kit's cell and SRAM models, without delays: TOP FILES
KIT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETLIST_SIM = poppy sim --threads 4 -nospecify -DFUNCTIONAL \
	$(KIT_STDCELL)/verilog/sg13g2_udp.v $(KIT_STDCELL)/verilog/sg13g2_stdcell.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v --top

# Activity from a time on, as SAIF: the caller fills in SAIF, SCOPE (dots) and FROM_PS
# Registers start at random values, so that data never written since power-up
# counts as steady rather than unknown.
SIM_ACTIVITY = -initreg random:1 --activity SAIF --activity-scope SCOPE --activity-from FROM_PS

# Place-and-route options of the clock tree and the detailed router
PNR_CTS_OPTIONS = -max_skew 0.3
PNR_ROUTE_OPTIONS = -droute_time_limit 5400

# Equivalence of one unit with the same unit at an earlier commit:
# RUN_DIR UNIT REF_COMMIT TECH FILE... (UNIT_CLOCKS in the environment)
UNIT_EQUIV = tools/unit_equiv.sh

# Probe that lists every net the router's coupling estimate flags on a saved
# stage: STAGE BUILD_DIR OUT_DIR MOST_NETS in the environment
PNR_COUPLING_READING = tools/coupling_reading.tcl

# Equivalence of the ECO netlist with the patched synthesis and, with the
# frame alignment flag tied to 1, with release 3.1:
# RUN_DIR PATCHED_NETLIST ECO_NETLIST BASE_NETLIST FLAG_NET TECH
ECO_EQUIV = tools/eco_equiv.sh
