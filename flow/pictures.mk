# Pictures of the placed and routed design
# Included by the Makefile after BUILD and ROUTE.

PICTURES := build/pictures
RESOLUTION ?= 3.2

.PHONY: unit-picture tree-picture

# The pictures are drawn from the layout on hand and never rerun a stage, so
# make detail-place (for the unit picture) or make finish (for the trees) must
# have written the DEF first. DEF= draws another layout.

# Draw the placed cells by unit, full size and a small copy for the README
unit-picture: DEF ?= $(BUILD)/detail_place.def
unit-picture:
	@mkdir -p $(PICTURES)
	DEF=$(DEF) IMAGE=$(PICTURES)/placed_units.png RESOLUTION=1.0 python3 flow/picture_units.py
	DEF=$(DEF) IMAGE=runs/placed_units.png RESOLUTION=$(RESOLUTION) python3 flow/picture_units.py

# Draw the spare clusters with the core reset tree, and the scan_en tree
# The scan_en tree gets a picture of its own, because its 14,507 loads lie
# on the same flops as the core reset's and hide that tree. This target
# writes runs/spares_trees.png and runs/scan_en_tree.png.
tree-picture: DEF ?= $(ROUTE)/final.def
tree-picture:
	@mkdir -p $(PICTURES)
	DEF=$(DEF) TREE=core_reset SPARES=1 IMAGE=$(PICTURES)/spares_trees.png RESOLUTION=1.0 \
		python3 flow/picture_trees.py
	DEF=$(DEF) TREE=core_reset SPARES=1 IMAGE=runs/spares_trees.png RESOLUTION=$(RESOLUTION) \
		python3 flow/picture_trees.py
	DEF=$(DEF) TREE=scan_en SPARES=0 IMAGE=$(PICTURES)/scan_en_tree.png RESOLUTION=1.0 \
		python3 flow/picture_trees.py
	DEF=$(DEF) TREE=scan_en SPARES=0 IMAGE=runs/scan_en_tree.png RESOLUTION=$(RESOLUTION) \
		python3 flow/picture_trees.py
