"""Compare the block's abstract with that of an earlier release.

Usage: compare_abstract.py OLD_LEF NEW_LEF

The chip's floorplan reads the pins, outline and obstructions of the
abstract, so these must be equal: the same pin names, each with the same
direction, use and port shapes on the same layers, the same obstructions,
and the same outline, site and header. The antenna figures of a pin follow
the wiring inside the block and change with every layout; they are listed,
pin by pin where they differ, for the chip's antenna check. The order in
which the pins are written is reported, not judged.
"""
import re
import sys


def fail(message):
    print(f"FAIL: abstract: {message}")
    sys.exit(1)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    pins = {m.group(2): m.group(1) for m in re.finditer(r"(  PIN (\S+)\n.*?\n  END \2\n)", text, re.S)}
    obstructions = re.findall(r"  OBS\n.*?\n  END\n", text, re.S)
    rest = re.sub(r"  PIN (\S+)\n.*?\n  END \1\n", "", text, flags=re.S)
    rest = re.sub(r"  OBS\n.*?\n  END\n", "", rest, flags=re.S)
    if not pins or not obstructions or "SIZE" not in rest:
        fail(f"{path} has no pins, no obstructions or no size")
    return pins, obstructions, rest


def ports(pin):
    return re.findall(r"    PORT\n.*?\n    END\n", pin, re.S)


def kind(pin):
    return [line.strip() for line in pin.splitlines() if re.match(r"\s*(DIRECTION|USE|SHAPE)\b", line)]


def antenna(pin):
    return [line.strip() for line in pin.splitlines() if line.strip().startswith("ANTENNA")]


def figure(pin, key):
    values = [float(line.split()[1]) for line in antenna(pin) if line.split()[0] == key]
    return max(values) if values else None


if len(sys.argv) != 3:
    fail("usage: compare_abstract.py OLD_LEF NEW_LEF")
old_pins, old_obstructions, old_rest = read(sys.argv[1])
new_pins, new_obstructions, new_rest = read(sys.argv[2])
print(f"abstract: {sys.argv[2]} against {sys.argv[1]}")

faults = []
if set(old_pins) != set(new_pins):
    faults.append(f"pin names differ: {sorted(set(old_pins) ^ set(new_pins))[:5]}")
common = [name for name in old_pins if name in new_pins]
moved = [name for name in common if ports(old_pins[name]) != ports(new_pins[name])]
if moved:
    faults.append(f"{len(moved)} pins differ in shape or layer, first {moved[0]}")
changed = [name for name in common if kind(old_pins[name]) != kind(new_pins[name])]
if changed:
    faults.append(f"{len(changed)} pins differ in direction or use, first {changed[0]}")
if old_obstructions != new_obstructions:
    faults.append("the obstructions differ")
if old_rest != new_rest:
    faults.append("the outline, site or header differ")
print(f"abstract: {len(common)} pins compared, {len(moved)} moved, {len(changed)} of another direction or use")
print(f"abstract: obstructions {'the same' if old_obstructions == new_obstructions else 'differ'}; "
      f"outline, site and header {'the same' if old_rest == new_rest else 'differ'}")
if list(old_pins) != list(new_pins):
    print("abstract: the pins are written in another order (not judged)")

# Antenna figures, listed
differ = [name for name in common if antenna(old_pins[name]) != antenna(new_pins[name])]
print(f"abstract: antenna figures differ on {len(differ)} of {len(common)} pins")
for key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMAXAREACAR"):
    rows = [(name, figure(old_pins[name], key), figure(new_pins[name], key)) for name in differ]
    rows = [row for row in rows if row[1] != row[2]]
    for name, old, new in rows:
        print(f"abstract: {key:18s} {name:16s} {old if old is not None else '-':>12} -> {new if new is not None else '-'}")
    old_high = max((figure(old_pins[n], key) or 0.0, n) for n in common)
    new_high = max((figure(new_pins[n], key) or 0.0, n) for n in common)
    print(f"abstract: {key} highest {old_high[0]} ({old_high[1]}) -> {new_high[0]} ({new_high[1]})")

if faults:
    for fault in faults:
        print(f"FAIL: abstract: {fault}")
    sys.exit(1)
print("PASS: abstract pins, obstructions and outline unchanged")
