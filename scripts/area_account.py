#!/usr/bin/env python3
# Standard-cell area by unit and register group

import argparse
import collections
import os
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
AREA = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)\s*;')
FLOP = re.compile(r'^\s*ff\s*\(')
GATE = re.compile(r'^\s*clock_gating_integrated_cell\s*:')
CONSTANT = re.compile(r'^\s*function\s*:\s*"[01]"\s*;')

MODULE = re.compile(r'^module\s+(\w+)\s*\(')
DECLARATION = re.compile(r'^\s*(input|output|inout|wire)\b.*;$')
ASSIGN = re.compile(r'^\s*assign\s+.*;$')
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($')
PIN = re.compile(r'^\s*\.\w+\(.*\),?$')
INSTANCE_END = re.compile(r'^\s*\);$')
COMMENT = re.compile(r'^\s*(//.*|/\*.*\*/)$')

REGISTER_SUFFIX = re.compile(r'\$(_[A-Z0-9]+(?:_[A-Z0-9]*)*_)$')
INDEX = re.compile(r'\[[0-9]+\]')


class AccountError(Exception):
    pass


def progress(text):
    print(f"area account: {text}", file=sys.stderr, flush=True)


def read_liberty(path, kind_of_file):
    """Return {cell: (area, kind)} with kind flop, gate, tie, macro or logic."""
    if not os.path.isfile(path):
        raise AccountError(f"Liberty file {path} not found")
    cells = {}
    name = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                name = match.group(1)
                cells[name] = [None, kind_of_file]
                continue
            if name is None:
                continue
            match = AREA.match(line)
            if match and cells[name][0] is None:
                cells[name][0] = float(match.group(1))
            elif kind_of_file == "logic" and FLOP.match(line):
                cells[name][1] = "flop"
            elif kind_of_file == "logic" and GATE.match(line):
                cells[name][1] = "gate"
            elif kind_of_file == "logic" and CONSTANT.match(line) and cells[name][1] == "logic":
                cells[name][1] = "tie"
    missing = [cell for cell, (area, _) in cells.items() if area is None]
    if missing:
        raise AccountError(f"{path}: no area for {missing[0]}")
    return {cell: (area, kind) for cell, (area, kind) in cells.items()}


def read_netlist(path):
    """Return a list of (cell, instance name) of a flat netlist."""
    if not os.path.isfile(path):
        raise AccountError(f"netlist {path} not found")
    instances = []
    modules = []
    in_header = False
    in_instance = False
    with open(path, encoding="utf-8") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or COMMENT.match(line):
                continue
            if in_header:
                in_header = not line.rstrip().endswith(");")
                continue
            if in_instance:
                if PIN.match(line):
                    continue
                if INSTANCE_END.match(line):
                    in_instance = False
                    continue
                raise AccountError(f"{path}:{number}: cannot parse pin line: {line.strip()}")
            match = MODULE.match(line)
            if match:
                modules.append(match.group(1))
                in_header = not line.rstrip().endswith(");")
                continue
            if line.strip() == "endmodule" or DECLARATION.match(line) or ASSIGN.match(line):
                continue
            match = INSTANCE.match(line)
            if match:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
                in_instance = True
                continue
            raise AccountError(f"{path}:{number}: cannot parse: {line.strip()}")
    if len(modules) != 1:
        raise AccountError(f"{path}: {len(modules)} modules, a flat netlist has one")
    progress(f"read {len(instances)} instances of module {modules[0]} from {path}")
    return instances


def split_name(name):
    """Return the unit and the rest of an instance name."""
    if "." not in name:
        return "cda", name
    unit, rest = name.split(".", 1)
    return unit, rest


def register_group(rest):
    """Return the register group and whether the flop has an enable."""
    match = REGISTER_SUFFIX.search(rest)
    suffix = match.group(1) if match else ""
    base = rest[:match.start()] if match else rest
    parts = base.split(".")
    scopes = [INDEX.sub("[]", part) for part in parts[:-1]]
    group = ".".join(scopes + [INDEX.sub("", parts[-1])])
    return group, suffix.startswith("_DFFE")


def new_totals():
    return {"cells": 0, "area": 0.0, "flops": 0, "flop_area": 0.0, "ties": 0, "gates": 0,
            "macros": 0, "macro_area": 0.0}


def scan_twin(cell):
    return cell.replace("_dfrbpq_", "_sdfrbpq_")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area by unit and register group")
    parser.add_argument("units", nargs="*", help="units whose register groups are listed, such as u_decision")
    parser.add_argument("--netlist", default="build/flow/synth/cda.v")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
    parser.add_argument("--liberty", default=os.path.join(kit, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--macro-list", default="build/tech/memories.slow_1p08V_125C.list",
                        help="file naming one macro Liberty a line")
    arguments = parser.parse_args()

    # Read the cell areas
    library = read_liberty(arguments.liberty, "logic")
    progress(f"read {len(library)} cells from {arguments.liberty}")
    if not os.path.isfile(arguments.macro_list):
        raise AccountError(f"macro list {arguments.macro_list} not found (run make tech)")
    with open(arguments.macro_list, encoding="utf-8") as handle:
        paths = handle.read().split()
    for path in paths:
        library.update(read_liberty(path, "macro"))
    progress(f"read {len(paths)} macro Liberty files from {arguments.macro_list}")

    # Read the netlist
    instances = read_netlist(arguments.netlist)

    # Sum by unit
    units = collections.defaultdict(new_totals)
    groups = collections.defaultdict(lambda: collections.defaultdict(
        lambda: {"bits": 0, "enabled": 0, "area": 0.0, "scan_area": 0.0}))
    for cell, name in instances:
        if cell not in library:
            raise AccountError(f"cell {cell} of instance {name} is not in the Liberty files")
        area, kind = library[cell]
        unit, rest = split_name(name)
        totals = units[unit]
        if kind == "macro":
            totals["macros"] += 1
            totals["macro_area"] += area
            continue
        totals["cells"] += 1
        totals["area"] += area
        if kind == "flop":
            twin = scan_twin(cell)
            if twin not in library:
                raise AccountError(f"no scan twin {twin} of {cell} in the Liberty files")
            totals["flops"] += 1
            totals["flop_area"] += area
            group, enabled = register_group(rest)
            entry = groups[unit][group]
            entry["bits"] += 1
            entry["enabled"] += enabled
            entry["area"] += area
            entry["scan_area"] += library[twin][0]
        elif kind == "tie":
            totals["ties"] += 1
        elif kind == "gate":
            totals["gates"] += 1
    progress(f"{len(units)} units")

    # Print the units
    header = f"{'unit':<16}{'cells':>9}{'area um2':>13}{'flops':>8}{'flop um2':>12}{'logic um2':>12}{'ties':>6}{'gates':>7}"
    print(header)
    print("-" * len(header))
    order = sorted(units, key=lambda unit: -units[unit]["area"])
    sums = new_totals()
    for unit in order:
        totals = units[unit]
        for key in sums:
            sums[key] += totals[key]
        print(f"{unit:<16}{totals['cells']:>9,}{totals['area']:>13,.1f}{totals['flops']:>8,}"
              f"{totals['flop_area']:>12,.1f}{totals['area'] - totals['flop_area']:>12,.1f}"
              f"{totals['ties']:>6}{totals['gates']:>7}")
    print("-" * len(header))
    print(f"{'total':<16}{sums['cells']:>9,}{sums['area']:>13,.1f}{sums['flops']:>8,}"
          f"{sums['flop_area']:>12,.1f}{sums['area'] - sums['flop_area']:>12,.1f}{sums['ties']:>6}{sums['gates']:>7}")
    holders = ", ".join(f"{unit} {units[unit]['macros']}" for unit in sorted(units) if units[unit]["macros"])
    print(f"macros (not above): {sums['macros']}, {sums['macro_area']:,.1f} um2 ({holders})")

    # Print the register groups of the named units
    for unit in arguments.units:
        if unit not in units:
            raise AccountError(f"no unit {unit} in {arguments.netlist}")
        print()
        header = f"{unit + ' register group':<36}{'bits':>7}{'enabled':>9}{'flop um2':>12}{'scan um2':>12}"
        print(header)
        print("-" * len(header))
        listed = groups[unit]
        for group in sorted(listed, key=lambda group: (-listed[group]["area"], group)):
            entry = listed[group]
            print(f"{group:<36}{entry['bits']:>7,}{entry['enabled']:>9,}{entry['area']:>12,.1f}{entry['scan_area']:>12,.1f}")
        print("-" * len(header))
        bits = sum(entry["bits"] for entry in listed.values())
        enabled = sum(entry["enabled"] for entry in listed.values())
        area = sum(entry["area"] for entry in listed.values())
        scan_area = sum(entry["scan_area"] for entry in listed.values())
        print(f"{'total, ' + str(len(listed)) + ' groups':<36}{bits:>7,}{enabled:>9,}{area:>12,.1f}{scan_area:>12,.1f}")
    progress("done")


if __name__ == "__main__":
    try:
        main()
    except AccountError as error:
        print(f"area account: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
