# Pictures of the placed design by unit
# Included by the Makefile after BUILD.

UNIT_PICTURE := $(BUILD)/placed_units.png
RESOLUTION ?= 3.2

.PHONY: unit-picture

# Draw the placed cells by unit, full size and a small copy for the README
unit-picture: $(UNIT_PICTURE)
$(UNIT_PICTURE): $(BUILD)/detail_place.def flow/picture_units.py
	DEF=$(BUILD)/detail_place.def IMAGE=$@ RESOLUTION=1.0 python3 flow/picture_units.py
	DEF=$(BUILD)/detail_place.def IMAGE=runs/placed_units.png RESOLUTION=$(RESOLUTION) python3 flow/picture_units.py
