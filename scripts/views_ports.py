#!/usr/bin/env python3
"""Ports of the abstract against the Liberty models and the netlists."""

import re
import sys

from views_shell import ports as netlist_ports

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def bits(name, direction, width):
    if width == 1:
        return {name: direction}
    return {f"{name}[{index}]": direction for index in range(width)}


def lef_ports(path):
    text = open(path).read()
    found = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        found[name] = (DIRECTIONS.get(direction.group(1), "?") if direction else "?",
                       use.group(1) if use else "SIGNAL")
    return found


def liberty_ports(path):
    text = open(path).read()
    cell = re.search(r'cell\s*\(\s*"?cda"?\s*\)', text)
    if not cell:
        raise ValueError(f"{path} has no cell cda")
    found = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text, re.M):
        direction = re.compile(r"direction\s*:\s*(\w+)").search(text, match.end())
        found[match.group(1)] = direction.group(1)
    types = {name: int(width) for name, width in re.findall(
        r'^\s*type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)', text, re.S | re.M)}
    for name, bus_type, direction in re.findall(
            r'^\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;\s*direction\s*:\s*(\w+)', text, re.M):
        members = {pin: way for pin, way in found.items() if re.fullmatch(re.escape(name) + r"\[\d+\]", pin)}
        if bus_type not in types or types[bus_type] != len(members):
            raise ValueError(f"{path} declares bus {name} of {types.get(bus_type)} bits and gives {len(members)}")
        if set(members.values()) != {direction}:
            raise ValueError(f"{path} gives bus {name} as {direction} and its bits otherwise")
    return found


def widths(names):
    """Bus widths from bit names: {base: set of indices}."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(\S+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, set()).add(index)
    return {base: (len(indices) if None not in indices else 1) for base, indices in buses.items()}


def compare(label, reference, other, faults):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    for kind, names in (("lacks", missing), ("adds", extra), ("turns the direction of", turned)):
        if names:
            faults.append(f"{label} {kind} {len(names)} ports: {' '.join(names[:6])}")
    reference_widths, other_widths = widths(reference), widths(other)
    for base in sorted(set(reference_widths) & set(other_widths)):
        if reference_widths[base] != other_widths[base]:
            faults.append(f"{label} gives {base} {other_widths[base]} bits, the abstract {reference_widths[base]}")


def main():
    lef, netlist, power_netlist, *libraries = sys.argv[1:]
    faults = []
    abstract = lef_ports(lef)
    signals = {name: direction for name, (direction, use) in abstract.items() if use not in ("POWER", "GROUND")}
    supplies = {name: direction for name, (direction, use) in abstract.items() if use in ("POWER", "GROUND")}
    print(f"views ports: {lef}: {len(signals)} signal and {len(supplies)} supply pins")

    for path, with_supplies in ((netlist, False), (power_netlist, True)):
        found = {}
        for name, direction, width, *_ in netlist_ports(path):
            found.update(bits(name, direction, width))
        expected = dict(signals, **supplies) if with_supplies else signals
        print(f"views ports: {path}: {len(found)} port bits")
        compare(path, expected, found, faults)

    for path in libraries:
        try:
            found = liberty_ports(path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        print(f"views ports: {path}: {len(found)} pins")
        compare(path, signals, found, faults)

    for fault in faults:
        print(f"FAIL: views ports: {fault}")
    if faults or not signals:
        print("FAIL: views ports: the abstract, the Liberty models and the netlists disagree")
        sys.exit(1)
    print(f"PASS: views ports: {len(signals)} signal ports agree in name, direction and width across "
          f"the LEF, {len(libraries)} Liberty models and both netlists")


if __name__ == "__main__":
    main()
