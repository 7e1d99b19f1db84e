# GDS merge of cda
import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
top_name = "cda"
metals = [8, 10, 30, 50, 67, 126, 134]
drawing, pin = 0, 2


def stop(message):
    print(f"merge: {message}", file=sys.stderr)
    sys.exit(1)


# Name the views
lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
             os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
for name in macros.split():
    lef_files.append(os.path.join(kit, "sg13g2_sram", "lef", name + ".lef"))
    gds_files.append(os.path.join(kit, "sg13g2_sram", "gds", name + ".gds"))
for path in lef_files + gds_files:
    if not os.path.exists(path):
        stop(f"{path} is missing")

# Read the DEF with absolute LEF and map paths
# The technology file would look for LEF beside the DEF and drop the vias of
# a DEF written elsewhere, so every path is given here.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    stop(f"{def_file} has no cell {top_name}")
print(f"merge: read {def_file}")

# Empty the LEF views, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cell and macro layouts into the emptied views
for path in gds_files:
    layout.read(path)
    print(f"merge: read {path}")

# Copy the block pins onto drawn metal
# The decks connect only drawn metal. The map file draws DEF pins on both
# datatypes, so this adds only what another map would leave out.
for number in metals:
    pins = layout.find_layer(number, pin)
    if pins is None:
        continue
    target = layout.layer(number, drawing)
    missing = pya.Region(top.shapes(pins)) - pya.Region(top.shapes(target))
    top.shapes(target).insert(missing)
    print(f"merge: layer {number}, {missing.count()} pin shapes copied to datatype {drawing}")

# Stop on a placed cell without layout
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    stop(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

# Write the top and what it places
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)
merged.write(gds_file)
print(f"merge: wrote {gds_file} with {len(list(merged.each_cell()))} cells")
