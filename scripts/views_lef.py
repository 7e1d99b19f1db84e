#!/usr/bin/env python3
"""Finish the abstract of cda."""

import re
import sys

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
EDGES = (("smp_", "west"), ("res_", "east"), ("ring_", "north"), ("scan_", "north"),
         ("clk", "north"), ("rst_n", "north"))


def fail(text):
    print(f"FAIL: views lef: {text}")
    sys.exit(1)


def layer_spacing(tech_lef):
    spacing = {}
    text = open(tech_lef).read()
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        found = (re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
                 or re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body, re.S))
        if found:
            spacing[match.group(1)] = float(found.group(1))
    return spacing


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(word) for word in words[1:5])))
    return found


def subtract(box, holes):
    """Cut the holes out of the box, as horizontal slabs merged upward."""
    x0, y0, x1, y1 = box
    cuts = sorted({y0, y1} | {y for hole in holes for y in (hole[1], hole[3]) if y0 < y < y1})
    rects = []
    open_rects = {}
    for bottom, top in zip(cuts, cuts[1:]):
        blocked = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= bottom and hole[3] >= top)
        spans = []
        left = x0
        for start, end in blocked:
            if start > left:
                spans.append((left, start))
            left = max(left, end)
        if left < x1:
            spans.append((left, x1))
        still_open = {}
        for span in spans:
            if span in open_rects:
                still_open[span] = open_rects.pop(span)
            else:
                still_open[span] = bottom
        for span, start in open_rects.items():
            rects.append((span[0], start, span[1], bottom))
        open_rects = still_open
    for span, start in open_rects.items():
        rects.append((span[0], start, span[1], y1))
    return rects


def main():
    raw_lef, tech_lef, out_lef = sys.argv[1:4]
    text = open(raw_lef).read()
    spacing = layer_spacing(tech_lef)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        fail(f"{raw_lef} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    print(f"views lef: block {width} x {height} um")

    # Check pin layers and edges
    holes = {}
    counts = {"signal": 0, "supply": 0}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+) ;", body).group(1)
        pin_shapes = shapes(body)
        if not pin_shapes:
            fail(f"pin {name} has no shape")
        if use in ("POWER", "GROUND"):
            counts["supply"] += 1
            for layer, rect in pin_shapes:
                if layer != SUPPLY_LAYER:
                    fail(f"supply pin {name} has a shape on {layer}")
                gap = spacing[layer]
                holes.setdefault(layer, []).append((rect[0] - gap, rect[1] - gap, rect[2] + gap, rect[3] + gap))
            continue
        counts["signal"] += 1
        edge = next((side for prefix, side in EDGES if name.startswith(prefix)), None)
        for layer, (x0, y0, x1, y1) in pin_shapes:
            if layer not in SIGNAL_LAYERS:
                fail(f"signal pin {name} has a shape on {layer}")
            on = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}
            if edge is None or not on[edge]:
                fail(f"signal pin {name} is not on the {edge} edge")
            # Open the pin along the edge by the layer's spacing, so that a
            # wire of the pin's width can reach it from outside.
            gap = spacing[layer]
            if edge in ("west", "east"):
                holes.setdefault(layer, []).append((x0, y0 - gap, x1, y1 + gap))
            else:
                holes.setdefault(layer, []).append((x0 - gap, y0, x1 + gap, y1))
    print(f"views lef: {counts['signal']} signal pins on their edges, {counts['supply']} supply pins on {SUPPLY_LAYER}")

    # Rewrite the obstructions around the pins
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obstruction:
        fail(f"{raw_lef} has no OBS")
    layers = []
    for layer, rect in shapes(obstruction.group(1)):
        if layer == CHIP_LAYER:
            fail(f"the abstract obstructs {CHIP_LAYER}, which belongs to the chip")
        if layer not in layers:
            layers.append(layer)
    lines = ["  OBS"]
    total = 0
    for layer in layers:
        rects = subtract((0.0, 0.0, width, height), holes.get(layer, []))
        total += len(rects)
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects)
    lines.append("  END")
    print(f"views lef: obstructions on {' '.join(layers)} in {total} rectangles, {CHIP_LAYER} free")

    finished = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
    finished = re.sub(r"^# generated-by:.*\n", "", finished, flags=re.M)
    with open(out_lef, "w") as handle:
        handle.write("# Abstract of cda, generated by flow/views.tcl and scripts/views_lef.py from the routed block\n")
        handle.write(finished)
    print(f"views lef: wrote {out_lef}")


if __name__ == "__main__":
    main()
