# Flow settings of cda

# Floorplan
CORE_UTILIZATION := 0.54
CORE_ASPECT := 1.4

# Core frozen at RTL freeze, as 54% utilization and 1.4:1 sized it; the die
# adds 10.08 um at each side and 11.34 um at top and bottom
CORE_SIZE := 2526.72 1806.84

# Macros
MACRO_HALO := 20.0
MACRO_CHANNEL := 90.0

# Global placement
PLACE_DENSITY := 0.62

FLOW_SETTINGS := CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) CORE_SIZE="$(CORE_SIZE)" \
	MACRO_HALO=$(MACRO_HALO) MACRO_CHANNEL=$(MACRO_CHANNEL) PLACE_DENSITY=$(PLACE_DENSITY)
