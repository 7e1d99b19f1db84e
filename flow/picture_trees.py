# Spare cluster and tree picture
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colours by tree level, leaf level first, and of the root
LEVEL_COLOURS = ["#4fa3d9", "#2e9e3e", "#f08c00", "#8a3c8a"]
ROOT_COLOUR = "#1a1a1a"
SPARE_COLOUR = "#e00000"
CELL_COLOUR = "#ebebeb"
MACRO_COLOUR = "#c8c8c8"
OUTLINE_COLOUR = "#606060"

# Leave fill, decap and antenna cells out of the faint cell layer
FILL_MASTERS = re.compile(r"_(fill|decap|antennanp)(_|$)")
SPARE_NAME = re.compile(r"^(spare_(?:\d+_\d+|c\d+_\d+))_\w+$")

tree = os.environ.get("TREE", "core_reset")
show_spares = os.environ.get("SPARES", "1") == "1"
def_path = os.environ.get("DEF", "")
image_path = os.environ.get("IMAGE", "")
resolution = float(os.environ.get("RESOLUTION", "3.2"))
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TREE_NAME = re.compile(rf"^tree_{re.escape(tree)}_(?:(\d+)_(\d+)|root)$")


def fail(message):
    print(f"picture_trees: FAIL, {message}")
    sys.exit(1)


def read_sizes(path, sizes):
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))


# Read the DEF
if not def_path or not image_path:
    fail("DEF and IMAGE must be set")
if not os.path.exists(def_path):
    fail(f"no DEF at {def_path}")
print(f"picture_trees: reading {def_path} for the {tree} tree" + (" and the spares" if show_spares else ""))
with open(def_path) as handle:
    text = handle.read()
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if not units or not area:
    fail("no UNITS or DIEAREA line in the DEF")
scale = float(units.group(1))
die = [float(value) / scale for value in area.groups()]

# Read the placed components
section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    fail("no COMPONENTS section in the DEF")
component = re.compile(
    r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)[^;]*;")
cells = {name: (master, float(x) / scale, float(y) / scale, orient)
         for name, master, x, y, orient in component.findall(section.group(1))}
statements = section.group(1).count(";")
if not cells or len(cells) != statements:
    fail(f"{len(cells)} placed components read of {statements}")
print(f"picture_trees: {len(cells)} placed components, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

# Read the nets' connections
# Only the pin list ahead of the first property is read, so routed wires
# and their coordinates are skipped.
section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
if not section:
    fail("no NETS section in the DEF")
declared = int(section.group(1))
head = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)")
pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
nets = {}
for statement in section.group(2).split(";")[:-1]:
    match = head.match(statement)
    if not match:
        fail(f"unparsed net statement: {statement.strip()[:80]}")
    nets[match.group(1)] = pair.findall(match.group(2))
if len(nets) != declared:
    fail(f"{len(nets)} nets read of {declared}")
print(f"picture_trees: {len(nets)} nets")
del text

# Read cell sizes from the kit's LEF
sizes = {}
read_sizes(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"), sizes)
for master in sorted({cell[0] for cell in cells.values()} - set(sizes)):
    lef = os.path.join(kit, "sg13g2_sram", "lef", master + ".lef")
    if os.path.exists(lef):
        read_sizes(lef, sizes)
missing = sorted({cell[0] for cell in cells.values()} - set(sizes))
if missing:
    fail(f"no LEF size for {', '.join(missing)}")


def cell_box(name):
    master, x, y, orient = cells[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# Find the tree's buffers and their levels
# The root takes the level above the highest numbered one.
levels = {}
for name in cells:
    match = TREE_NAME.match(name)
    if match:
        levels[name] = int(match.group(1)) if match.group(1) else None
if not levels:
    fail(f"no tree_{tree}_ buffer in the DEF")
root = f"tree_{tree}_root"
if root not in levels:
    fail(f"no {root} in the DEF")
depth = max((level for level in levels.values() if level), default=0) + 1
levels[root] = depth
if depth > len(LEVEL_COLOURS) + 1:
    fail(f"{tree} has {depth} levels, more than the {len(LEVEL_COLOURS) + 1} colours")

# Find what each buffer drives
fanout = {}
for net, pins in nets.items():
    for instance, pin in pins:
        if instance in levels and pin == "X":
            fanout[instance] = [sink for sink, _ in pins if sink != instance]
for name in levels:
    if not fanout.get(name):
        fail(f"{name} drives no net in the DEF")
for name, sinks in fanout.items():
    unplaced = [sink for sink in sinks if sink not in cells]
    if unplaced:
        fail(f"{name} drives {unplaced[0]}, which is no placed component")
for level in range(depth, 0, -1):
    buffers = [name for name in levels if levels[name] == level]
    sinks = sum(len(fanout[name]) for name in buffers)
    kind = f"level {level} (root)" if level == depth else f"level {level}"
    print(f"picture_trees: {tree} {kind}, buffers {len(buffers)}, pins driven {sinks}")

# Group the spare cells into clusters
clusters = {}
if show_spares:
    for name in cells:
        match = SPARE_NAME.match(name)
        if match:
            clusters[match.group(1)] = clusters.get(match.group(1), db.DBox()) + cell_box(name)
    if not clusters:
        fail("no spare_ cell in the DEF")
    members = sum(1 for name in cells if SPARE_NAME.match(name))
    print(f"picture_trees: {len(clusters)} spare clusters of {members} cells")

# Build a layout with a layer for each kind of shape
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("trees")
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
die_layer = layout.layer(3, 0)
spare_layer = layout.layer(4, 0)
line_layers = {level: layout.layer(10 + level, 0) for level in range(1, depth + 1)}
buffer_layers = {level: layout.layer(30 + level, 0) for level in range(1, depth + 1)}
text_layer = layout.layer(50, 0)

# Draw the cells faint and the macros grey
macros = {master for master in sizes if master.startswith("RM_")}
for name, (master, *_) in cells.items():
    if master in macros:
        top.shapes(macro_layer).insert(cell_box(name))
    elif not FILL_MASTERS.search(master):
        top.shapes(cell_layer).insert(cell_box(name))
top.shapes(die_layer).insert(db.DBox(*die))


# Draw a square marker of a size in pixels, or in um where larger
def marker(layer, centre, pixels, least=0.0):
    half = 0.5 * max(pixels * resolution, least)
    top.shapes(layer).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))


# Draw each buffer's lines to what it drives
for name, level in levels.items():
    start = cell_box(name).center()
    for sink in fanout[name]:
        top.shapes(line_layers[level]).insert(db.DEdge(start, cell_box(sink).center()))
for name, level in sorted(levels.items(), key=lambda item: item[1]):
    marker(buffer_layers[level], cell_box(name).center(), 3 if level == 1 else 5)

# Mark the spare clusters
for box in clusters.values():
    marker(spare_layer, box.center(), 7, box.width())

# Size text to at least 15 pixels, and to the die in large pictures
generator = db.TextGenerator.default_generator()
label_height = max(15 * resolution, 0.009 * (die[2] - die[0]))


def text_region(label, height):
    return generator.text(label, layout.dbu, height)


# List the legend entries
entries = []
if show_spares:
    entries.append((spare_layer, f"spare cluster ({len(clusters)})"))
for level in range(depth, 0, -1):
    count = sum(1 for value in levels.values() if value == level)
    kind = "root" if level == depth else f"level {level}"
    label = f"{kind}: {count:,} buffer{'s' if count > 1 else ''}"
    if level == 1:
        loads = sum(len(fanout[name]) for name, value in levels.items() if value == 1)
        label += f", {loads:,} loads"
    entries.append((line_layers[level], label))
entries.append((cell_layer, "standard cells"))
entries.append((macro_layer, "macros"))

# Draw the legend below the die
swatch = 1.1 * label_height
gap = 0.6 * label_height
title = f"{tree} tree" + (" and spare clusters" if show_spares else "")
label_width = max(text_region(label, label_height).bbox().width() for _, label in entries) * layout.dbu
column_width = swatch + gap + label_width + 2 * gap
columns = max(1, int((die[2] - die[0]) // column_width))
rows = -(-len(entries) // columns)
legend_top = die[1] - 2 * label_height
region = text_region(title, label_height)
region.move(int(round(die[0] / layout.dbu)) - region.bbox().left,
            int(round(legend_top / layout.dbu)) - region.bbox().top)
top.shapes(text_layer).insert(region)
legend_top -= 2 * label_height
for position, (layer, label) in enumerate(entries):
    column, row = position // rows, position % rows
    x = die[0] + column * column_width
    y = legend_top - (row + 1) * (swatch + gap)
    top.shapes(layer).insert(db.DBox(x, y, x + swatch, y + swatch))
    region = text_region(label, label_height)
    region.move(int(round((x + swatch + gap) / layout.dbu)) - region.bbox().left,
                int(round((y + 0.5 * swatch) / layout.dbu)) - region.bbox().center().y)
    top.shapes(text_layer).insert(region)
picture = db.DBox(die[0], legend_top - rows * (swatch + gap) - label_height, die[2], die[3])
picture = picture.enlarged(2 * label_height, 2 * label_height)

# Show the layers in their colours
# Each layer in the list is painted over those before it, so the faint cells
# come first and the upper tree levels last.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [(cell_layer, CELL_COLOUR, CELL_COLOUR, 1), (macro_layer, MACRO_COLOUR, OUTLINE_COLOUR, 1),
          (die_layer, "#ffffff", "#000000", 2), (spare_layer, SPARE_COLOUR, "#800000", 1)]
for level in range(1, depth + 1):
    colour = ROOT_COLOUR if level == depth else LEVEL_COLOURS[level - 1]
    styles.append((line_layers[level], colour, colour, 1 if level == 1 else 2))
    styles.append((buffer_layers[level], colour, colour, 1))
styles.append((text_layer, "#000000", "#000000", 1))
for layer_index, fill, frame, width in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer_index).layer}/0"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = 1 if layer_index == die_layer else 0
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()

# Save at RESOLUTION um a pixel
width_pixels = int(round(picture.width() / resolution))
height_pixels = int(round(picture.height() / resolution))
view.save_image_with_options(image_path, width_pixels, height_pixels, 1, 2, 0, picture, False)
print(f"picture_trees: wrote {image_path}, {width_pixels} x {height_pixels} pixels at {resolution} um a pixel")
