# Placed picture by unit
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by the top-level instance that holds them
# The netlist is flat, but synthesis keeps each cell's path (u_unit.name).
UNITS = [
    ("capture", "#1f5fa8", ["u_sample_in", "u_capture"]),
    ("search", "#ff8e00", ["u_search", "u_scrambler"]),
    ("descrambler and rotator", "#2e9e3e", ["u_descrambler", "u_rotator"]),
    ("transform stages", "#c10020", ["u_stage_a", "u_stage_b"]),
    ("corner turn", "#8a3c8a", ["u_corner_turn"]),
    ("accumulator", "#7a4a1e", ["u_accumulator"]),
    ("decision", "#f58ca8", ["u_decision"]),
    ("reconstruct", "#14a9b8", ["u_reconstruct"]),
    ("sequencer", "#f0d000", ["u_sequencer"]),
    ("result stream", "#9fb8e0", ["u_result_out"]),
    ("ring and configuration", "#4b3f9e", ["u_ring_node", "u_config_sync"]),
]
NEUTRAL = ("clock, buffers and fill", "#c4c4c4")
SPARE = ("spare cells", "#000000")
NO_UNIT = ("top level, no unit", "#7a7a7a")

# Cells that the flow adds (clock tree, repair, ports, scan, and the reset
# and test enable trees), and the cell wrappers of the clock and reset
# structure
NEUTRAL_NAMES = re.compile(
    r"^(rebuffer|fanout|load_slew|max_cap|hold|input|output|test_port_buffer|wire|split)\d+$"
    r"|^(clkbuf|clkload|cts|FILLER|TAP|ANTENNA|PHY)_"
    r"|^tree_\w+_(\d+_\d+|root)$"
    r"|^scan_out_gate_\d+$"
    r"|^u_(search|path|accum|decide|result|capture)_gate\."
    r"|^u_(core|ring)_reset\."
)
NEUTRAL_MASTERS = re.compile(r"_(fill|decap|antennanp)(_|$)")
NOT_LOGIC_MASTERS = re.compile(r"_(buf|dlygate\w*|fill|decap|tiehi|tielo|antennanp)(_|$)")

# Spare clusters on the grid and in the macro channels
# Spares serve no unit until an ECO takes them, so they are drawn apart and
# left out of the logic share below.
SPARE_NAMES = re.compile(r"^spare_(\d+_\d+|c\d+_\d+)_")

# Fail above this share of logic cells without a unit
# The top module's own cells have no unit. Synthesis moves logic across unit
# borders into the top, most of all the decision unit's select of the shared
# word registers (about 4,000 cells, 4.6% of the logic at 04cb784).
UNMAPPED_LIMIT = 0.05

def_path = os.environ["DEF"]
image_path = os.environ["IMAGE"]
resolution = float(os.environ.get("RESOLUTION", "1.0"))
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")


def read_sizes(path, sizes):
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))


def unit_of(name, master):
    if SPARE_NAMES.search(name):
        return SPARE[0]
    if NEUTRAL_NAMES.search(name) or NEUTRAL_MASTERS.search(master):
        return NEUTRAL[0]
    top = name.split(".", 1)[0] if "." in name else ""
    for unit, _, prefixes in UNITS:
        if top in prefixes:
            return unit
    return NO_UNIT[0]


# Read the components of the DEF
print(f"picture_units: reading {def_path}")
with open(def_path) as handle:
    text = handle.read()
scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [float(v) / scale for v in re.search(
    r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit("picture_units: FAIL, no COMPONENTS section in the DEF")
component = re.compile(
    r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)[^;]*;")
cells = [(name.replace("\\", ""), master, float(x) / scale, float(y) / scale, orient)
         for name, master, x, y, orient in component.findall(section.group(1))]
statements = section.group(1).count(";")
if not cells or len(cells) != statements:
    sys.exit(f"picture_units: FAIL, {len(cells)} placed components read of {statements}")
print(f"picture_units: {len(cells)} placed components, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

# Read cell sizes from the kit's LEF
sizes = {}
read_sizes(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"), sizes)
for master in sorted({cell[1] for cell in cells} - set(sizes)):
    lef = os.path.join(kit, "sg13g2_sram", "lef", master + ".lef")
    if os.path.exists(lef):
        read_sizes(lef, sizes)
missing = sorted({cell[1] for cell in cells} - set(sizes))
if missing:
    sys.exit(f"picture_units: FAIL, no LEF size for {', '.join(missing)}")
macros = {master for master in sizes if master.startswith("RM_")}

# Count cells and area by unit
names = [unit for unit, _, _ in UNITS] + [NEUTRAL[0], SPARE[0], NO_UNIT[0]]
count = dict.fromkeys(names, 0)
area = dict.fromkeys(names, 0.0)
macro_count = dict.fromkeys(names, 0)
logic_total = 0
logic_unmapped = 0
placed = []
for name, master, x, y, orient in cells:
    unit = unit_of(name, master)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    placed.append((name, master, unit, x, y, width, height))
    if master in macros:
        macro_count[unit] += 1
        continue
    count[unit] += 1
    area[unit] += width * height
    if unit != SPARE[0] and not NOT_LOGIC_MASTERS.search(master):
        logic_total += 1
        if unit == NO_UNIT[0]:
            logic_unmapped += 1

print(f"{'unit':<30}{'cells':>9}{'area um2':>13}{'macros':>8}")
for unit in names:
    print(f"{unit:<30}{count[unit]:>9,}{area[unit]:>13,.0f}{macro_count[unit]:>8}")
print(f"{'total':<30}{sum(count.values()):>9,}{sum(area.values()):>13,.0f}{sum(macro_count.values()):>8}")

# Check the share of logic cells without a unit
share = logic_unmapped / logic_total if logic_total else 1.0
print(f"picture_units: {logic_unmapped:,} of {logic_total:,} logic cells without a unit "
      f"({100 * share:.2f}%, limit {100 * UNMAPPED_LIMIT:.0f}%)")
if share > UNMAPPED_LIMIT:
    unknown = sorted({name.split(".", 1)[0] for name, _, unit, *_ in placed
                      if unit == NO_UNIT[0] and "." in name})
    print(f"picture_units: FAIL, too many cells without a unit; unknown prefixes: {', '.join(unknown) or 'none'}")
    sys.exit(1)

# Build a layout with one layer for each unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(names)}
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
colours = {unit: colour for unit, colour, _ in UNITS}
colours[NEUTRAL[0]] = NEUTRAL[1]
colours[SPARE[0]] = SPARE[1]
colours[NO_UNIT[0]] = NO_UNIT[1]


def box(x, y, width, height):
    return db.DBox(x, y, x + width, y + height)


for name, master, unit, x, y, width, height in placed:
    if master not in macros:
        top.shapes(layers[unit]).insert(box(x, y, width, height))
top.shapes(outline_layer).insert(db.DBox(*die))

# Outline and label the macros
# Labels run along the long side, so the tall capture and corner-turn
# macros take them rotated.
# Size text to at least 15 pixels, and to the die in large pictures
generator = db.TextGenerator.default_generator()
label_height = max(15 * resolution, 0.009 * (die[2] - die[0]))


def text_region(label, height):
    return generator.text(label, layout.dbu, height)


for name, master, unit, x, y, width, height in placed:
    if master not in macros:
        continue
    top.shapes(outline_layer).insert(box(x, y, width, height))
    parts = name.split(".")
    index = re.search(r"\[(\d+)\]", name)
    if index:
        label = f"{unit} {index.group(1)}"
    else:
        label = f"{unit} {parts[1].removeprefix('u_')}"
    long_side = max(width, height)
    short_side = min(width, height)
    size = min(label_height, 0.35 * short_side)
    region = text_region(label, size)
    extent = region.bbox().width() * layout.dbu
    if extent > 0.9 * long_side:
        region = text_region(label, size * 0.9 * long_side / extent)
    if height > width:
        region.transform(db.Trans(db.Trans.R90))
    centre = region.bbox().center()
    target = db.DBox(x, y, x + width, y + height).center()
    region.move(int(round(target.x / layout.dbu)) - centre.x, int(round(target.y / layout.dbu)) - centre.y)
    top.shapes(text_layer).insert(region)

# Draw the legend below the die
legend_height = label_height
swatch = 1.1 * legend_height
gap = 0.6 * legend_height
label_width = max(text_region(unit, legend_height).bbox().width() for unit in names) * layout.dbu
column_width = swatch + gap + label_width + 2 * gap
columns = max(1, int((die[2] - die[0]) // column_width))
rows = -(-len(names) // columns)
legend_top = die[1] - 2 * legend_height
for position, unit in enumerate(names):
    column, row = position // rows, position % rows
    x = die[0] + column * column_width
    y = legend_top - (row + 1) * (swatch + gap)
    top.shapes(layers[unit]).insert(box(x, y, swatch, swatch))
    top.shapes(outline_layer).insert(box(x, y, swatch, swatch))
    region = text_region(unit, legend_height)
    region.move(int(round((x + swatch + gap) / layout.dbu)) - region.bbox().left,
                int(round((y + 0.5 * swatch) / layout.dbu)) - region.bbox().center().y)
    top.shapes(text_layer).insert(region)
picture = db.DBox(die[0], legend_top - rows * (swatch + gap) - legend_height, die[2], die[3])
picture = picture.enlarged(2 * legend_height, 2 * legend_height)

# Show the layers in their colours
# OpenROAD's viewer highlights in eight fixed colours, fewer than the units,
# so the picture is drawn in KLayout's layout view instead.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for unit in names:
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[unit]).layer}/0"
    props.fill_color = int(colours[unit][1:], 16)
    props.frame_color = int(colours[unit][1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
for layer_index, width in ((outline_layer, 2), (text_layer, 1)):
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer_index).layer}/0"
    props.fill_color = 0x000000
    props.frame_color = 0x000000
    props.dither_pattern = 0 if layer_index == text_layer else 1
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()

# Save at RESOLUTION um a pixel
width_pixels = int(round(picture.width() / resolution))
height_pixels = int(round(picture.height() / resolution))
view.save_image_with_options(image_path, width_pixels, height_pixels, 1, 2, 0, picture, False)
print(f"picture_units: wrote {image_path}, {width_pixels} x {height_pixels} pixels at {resolution} um a pixel")
