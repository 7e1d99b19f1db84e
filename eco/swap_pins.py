"""Write a copy of the ECO netlist with two ECO connections swapped.

The spare inverter that reads the registered valid and the spare NAND that
reads the ring input exchange their input nets, so the AND takes the raw port
and the flag takes the registered valid.
"""
import re
import sys


def fail(message):
    print(f"FAIL: swap pins: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: swap_pins.py NETLIST USED_SPARES OUT")
netlist_path, used_path, out_path = sys.argv[1:]
text = open(netlist_path).read()
used = [line.strip() for line in open(used_path) if line.strip()]


def instance_pin(role, pin):
    names = [name for name in used if name.endswith("_" + role)]
    if len(names) != 1:
        fail(f"{len(names)} used spares end in _{role}")
    match = re.search(r"^\s*\w+\s+" + re.escape(names[0]) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        fail(f"{names[0]} is not in {netlist_path}")
    pin_match = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(1))
    if not pin_match:
        fail(f"{names[0]} has no pin {pin}")
    start = match.start(1) + pin_match.start(1)
    end = match.start(1) + pin_match.end(1)
    return names[0], start, end, pin_match.group(1)


# Find both pins and swap their nets
inverter, inverter_start, inverter_end, inverter_net = instance_pin("inv_1", "A")
nand, nand_start, nand_end, nand_net = instance_pin("nand_1", "A")
print(f"swap pins: {inverter}/A on {inverter_net.strip()} and {nand}/A on {nand_net.strip()} exchange nets")

# An escaped name ends at white space, so each keeps the space after it
inverter_net = inverter_net.strip() + " "
nand_net = nand_net.strip() + " "
spans = sorted([(inverter_start, inverter_end, nand_net), (nand_start, nand_end, inverter_net)], reverse=True)
for start, end, net in spans:
    text = text[:start] + net + text[end:]
with open(out_path, "w") as handle:
    handle.write(text)
print(f"swap pins: wrote {out_path}")
