#!/usr/bin/env python3
"""Setup endpoints of a sign-off timing run by unit and path class."""
import re
import sys
from collections import defaultdict

if len(sys.argv) < 2:
    sys.exit("FAIL: usage: slack_table.py STA_TSV [NEAR_NS]")
path = sys.argv[1]
near = float(sys.argv[2]) if len(sys.argv) > 2 else 0.2


def unit(name):
    match = re.match(r"(u_[a-z_0-9]+)\.", name)
    if match:
        return match.group(1)
    return "port" if "/" not in name else "top"


def path_class(start, end):
    start_unit = unit(start)
    end_unit = unit(end)
    if start_unit == "port" or end_unit == "port":
        return "port"
    if re.match(r"u_capture\..*u_macro/", start):
        return "capture_read"
    if re.match(r"u_accumulator\..*u_macro/", start):
        return "accumulator_read"
    if re.search(r"gate\.u_cell/(GATE|SCE)$", end):
        return f"clock_gate_enable ({end_unit})"
    if re.match(r"u_[a-z_0-9]+\..*u_macro/", end):
        return f"macro_input ({end_unit})"
    if start_unit == "u_decision" and end_unit == "u_reconstruct":
        return "decision_to_reconstruct"
    if start_unit == end_unit:
        return f"inside {end_unit}"
    return f"{start_unit} to {end_unit}"


# Read the worst setup slack of each endpoint
rows = 0
worst = {}
with open(path) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[:3] != ["slack", "max", "setup"]:
            continue
        rows += 1
        slack = float(fields[4])
        end, start = fields[5], fields[6]
        if end not in worst or slack < worst[end][0]:
            worst[end] = (slack, start)
if rows == 0:
    sys.exit(f"FAIL: no setup slack rows in {path}")

# Sort them into classes
classes = defaultdict(list)
for end, (slack, start) in worst.items():
    if slack < near:
        classes[path_class(start, end)].append((slack, start, end))
negative = sum(1 for slack, _ in worst.values() if slack < 0)
print(f"slack table: {path}")
print(f"slack table: {len(worst)} setup endpoints, {negative} below 0, "
      f"{sum(len(items) for items in classes.values())} below {near:.3f} ns")
print(f"{'class':<34} {'below 0':>8} {'below ' + format(near, '.3f'):>12} {'worst':>8}  worst path")
for name, items in sorted(classes.items(), key=lambda item: min(item[1])[0]):
    slack, start, end = min(items)
    below = sum(1 for item in items if item[0] < 0)
    print(f"{name:<34} {below:>8} {len(items):>12} {slack:>8.3f}  {start} -> {end}")
