# Picture of the ECO's spare cells and wiring
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path = os.environ["DEF"]
touched_path = os.environ["TOUCHED"]
used_path = os.environ["USED"]
image_path = os.environ["IMAGE"]
resolution = float(os.environ.get("RESOLUTION", "0.25"))
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")


def fail(message):
    sys.exit(f"eco picture: FAIL, {message}")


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
print(f"eco picture: reading {def_path}")
text = open(def_path).read()
scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [float(v) / scale for v in re.search(
    r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
if not components or not nets:
    fail("the DEF lacks its COMPONENTS or NETS section")
placement = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
cells = [(name, master, float(x) / scale, float(y) / scale, orient)
         for name, master, x, y, orient in placement.findall(components.group(1))]

# Size the cells and macros
sizes = {}
read_sizes(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"), sizes)
for master in sorted({cell[1] for cell in cells if cell[1].startswith("RM_")}):
    read_sizes(os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"), sizes)

# Collect the touched nets' wire segments
touched = {line.strip() for line in open(touched_path) if line.strip()}
segments = []
found = set()
for entry in re.findall(r"^ *- .*?;\n", nets.group(1), re.S | re.M):
    name = entry.split(None, 2)[1]
    if name not in touched:
        continue
    found.add(name)
    for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        points = []
        x = y = None
        for px, py in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", path):
            x = x if px == "*" else float(px) / scale
            y = y if py == "*" else float(py) / scale
            points.append((x, y))
        segments.extend(zip(points, points[1:]))
if found != touched:
    fail(f"{len(touched - found)} touched nets are not in the DEF")
print(f"eco picture: {len(touched)} touched nets, {len(segments)} wire segments")

# Frame the touched wiring
used = {line.strip() for line in open(used_path) if line.strip()}
xs = [x for segment in segments for x, _ in segment]
ys = [y for segment in segments for _, y in segment]
if not xs:
    fail("the touched nets have no wires")
frame = db.DBox(min(xs), min(ys), max(xs), max(ys)).enlarged(30, 30) & db.DBox(*die)

# Build the layout
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
gate_layer = layout.layer(3, 0)
wire_layer = layout.layer(4, 0)
top.shapes(outline_layer).insert(db.DBox(*die))
cell_layer = layout.layer(5, 0)
node_layer = layout.layer(6, 0)
spares_used = 0
for name, master, x, y, orient in cells:
    if master.startswith("RM_"):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
        continue
    if master not in sizes or not frame.contains(db.DPoint(x, y)) or master.startswith("sg13g2_fill"):
        continue
    width, height = sizes[master]
    box = db.DBox(x, y, x + width, y + height)
    if name in used:
        top.shapes(gate_layer).insert(box)
        spares_used += 1
    elif name.startswith("u_ring_node."):
        top.shapes(node_layer).insert(box)
    else:
        top.shapes(cell_layer).insert(box)
for (x0, y0), (x1, y1) in segments:
    top.shapes(wire_layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 0.6))
if spares_used != len(used):
    fail(f"{spares_used} of {len(used)} used spares drawn")
print(f"eco picture: {spares_used} used spares, frame {frame}")

# Draw and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for layer_index, colour, dither in ((macro_layer, 0xb0b0b0, 0), (outline_layer, 0x000000, 1),
                                    (cell_layer, 0xd8d8d8, 0), (node_layer, 0x6aa84f, 0),
                                    (gate_layer, 0x1f5fa8, 0), (wire_layer, 0xc10020, 0)):
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer_index).layer}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = 2
    view.insert_layer(view.end_layers(), props)
view.max_hier()
picture = frame
width_pixels = int(round(picture.width() / resolution))
height_pixels = int(round(picture.height() / resolution))
view.save_image_with_options(image_path, width_pixels, height_pixels, 1, 2, 0, picture, False)
print(f"eco picture: wrote {image_path}, {width_pixels} x {height_pixels} pixels")
