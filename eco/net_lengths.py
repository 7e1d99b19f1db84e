#!/usr/bin/env python3
"""Wire length, vias and loads of the touched nets in two routed DEFs.

Usage: eco/net_lengths.py BASE_DEF ECO_DEF TOUCHED_NETS

Sums the centre-line length of every routed segment of each net named in
TOUCHED_NETS, by layer, in both DEFs, and counts its vias and connections.
RECT patches are left out of the length. A net that a DEF does not hold is
shown as absent. Fails if a listed net is in neither DEF or if a routing
statement cannot be read.
"""
import re
import sys


def read_nets(path, wanted):
    """Return {net: (length by layer in um, vias, connections)} for wanted nets."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"FAIL: net_lengths: no UNITS in {path}")
    scale = float(units.group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL: net_lengths: no NETS section in {path}")
    result = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1)
        if name not in wanted:
            continue
        connections = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", statement.split("+")[0]))
        lengths = {}
        vias = 0
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            part = part.split("+")[0]
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            rest = tokens[1:]
            if rest[:1] == ["TAPER"] or rest[:1] == ["TAPERRULE"]:
                rest = rest[1:] if rest[0] == "TAPER" else rest[2:]
            points = []
            index = 0
            while index < len(rest):
                if rest[index] == "RECT":
                    index += 7
                    continue
                if rest[index] == "(":
                    close = rest.index(")", index)
                    values = rest[index + 1:close]
                    if len(values) < 2:
                        sys.exit(f"FAIL: net_lengths: cannot read point {values} of {name}")
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = close + 1
                    continue
                if re.match(r"^[A-Za-z]", rest[index]):
                    vias += 1
                    index += 1
                    continue
                sys.exit(f"FAIL: net_lengths: cannot read '{rest[index]}' in {name}")
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / scale
        result[name] = (lengths, vias, connections)
    return result


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base_def, eco_def, touched = sys.argv[1:]
    nets = [line.strip() for line in open(touched) if line.strip()]
    base = read_nets(base_def, set(nets))
    eco = read_nets(eco_def, set(nets))
    missing = [net for net in nets if net not in base and net not in eco]
    if missing:
        sys.exit(f"FAIL: net_lengths: in neither DEF: {' '.join(missing)}")
    print(f"{'net':34s} {'base um':>9s} {'eco um':>9s} {'vias':>9s} {'pins':>7s}  eco by layer (um)")
    totals = [0.0, 0.0]
    for net in nets:
        cells = []
        for table, column in ((base, 0), (eco, 1)):
            if net in table:
                total = sum(table[net][0].values())
                totals[column] += total
                cells.append(f"{total:9.1f}")
            else:
                cells.append(f"{'absent':>9s}")
        vias = f"{base[net][1] if net in base else '-'}/{eco[net][1] if net in eco else '-'}"
        pins = f"{base[net][2] if net in base else '-'}/{eco[net][2] if net in eco else '-'}"
        layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(eco.get(net, ({}, 0, 0))[0].items()))
        print(f"{net:34s} {cells[0]} {cells[1]} {vias:>9s} {pins:>7s}  {layers}")
    print(f"{'total':34s} {totals[0]:9.1f} {totals[1]:9.1f}")


if __name__ == "__main__":
    main()
