"""Compare the ECO's abstract with that of the release it started from."""
import re
import sys


def fail(message):
    print(f"FAIL: eco lef: {message}")
    sys.exit(1)


def read(path):
    text = open(path).read()
    pins = {match.group(2): match.group(1) for match in re.finditer(r"(  PIN (\S+)\n.*?\n  END \2\n)", text, re.S)}
    obstructions = re.findall(r"  OBS\n.*?\n  END\n", text, re.S)
    rest = re.sub(r"  PIN (\S+)\n.*?\n  END \1\n", "", text, flags=re.S)
    rest = re.sub(r"  OBS\n.*?\n  END\n", "", rest, flags=re.S)
    if not pins or not obstructions:
        fail(f"{path} has no pins or no obstructions")
    return pins, obstructions, rest


if len(sys.argv) != 3:
    fail("usage: compare_lef.py START_LEF ECO_LEF")
start_pins, start_obstructions, start_rest = read(sys.argv[1])
eco_pins, eco_obstructions, eco_rest = read(sys.argv[2])
print(f"eco lef: {sys.argv[2]} against {sys.argv[1]}")

# Pins, obstructions and the rest, each as a whole
if set(start_pins) != set(eco_pins):
    fail(f"the pin names differ: {sorted(set(start_pins) ^ set(eco_pins))[:5]}")
moved = sorted(name for name in start_pins if start_pins[name] != eco_pins[name])
if moved:
    fail(f"{len(moved)} pins differ in shape or layer, first {moved[0]}")
print(f"eco lef: {len(eco_pins)} pins the same in shape and layer")
if start_obstructions != eco_obstructions:
    fail("the obstructions differ")
print("eco lef: obstructions the same")
if start_rest != eco_rest:
    fail("the outline, site or header differ")
print("eco lef: outline, site and header the same")
if list(start_pins) != list(eco_pins):
    print("eco lef: the pins are written in another order")
print("PASS: eco lef")
