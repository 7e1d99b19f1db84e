"""Swap two ECO connections in a DEF, in place: a planted fault.

The spare inverter that reads the registered valid and the spare NAND that
reads the ring input exchange nets in the NETS section. Only connectivity
changes; the wires stay where they were.
"""
import re
import sys


def fail(message):
    print(f"FAIL: swap def pins: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: swap_def_pins.py DEF USED_SPARES")
def_path, used_path = sys.argv[1:]
text = open(def_path).read()
used = [line.strip() for line in open(used_path) if line.strip()]


def spare(role):
    names = [name for name in used if name.endswith("_" + role)]
    if len(names) != 1:
        fail(f"{len(names)} used spares end in _{role}")
    return names[0]


# Find the two pin entries and the nets that hold them
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
if not section:
    fail(f"{def_path} has no NETS section")
body = section.group(1)
pins = [f"( {spare('inv_1')} A )", f"( {spare('nand_1')} A )"]
entries = []
for pin in pins:
    found = [match for match in re.finditer(r"^ *- .*?;\n", body, re.S | re.M) if pin in match.group(0)]
    if len(found) != 1:
        fail(f"{pin} is on {len(found)} nets")
    entries.append(found[0])
if entries[0].start() == entries[1].start():
    fail("both pins are on one net")

# Exchange the pins between the two entries
first, second = sorted(zip(entries, pins), key=lambda item: item[0].start())
first_text = first[0].group(0).replace(first[1], second[1], 1)
second_text = second[0].group(0).replace(second[1], first[1], 1)
body = (body[:first[0].start()] + first_text + body[first[0].end():second[0].start()] + second_text
        + body[second[0].end():])
with open(def_path, "w") as handle:
    handle.write(text[:section.start(1)] + body + text[section.end(1):])
print(f"swap def pins: {pins[0]} and {pins[1]} exchanged nets in {def_path}")
