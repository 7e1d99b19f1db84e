"""Splice the touched nets' new wiring into the edited DEF."""
import re
import sys


def fail(message):
    print(f"FAIL: eco splice: {message}")
    sys.exit(1)


def nets_section(text, path):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail(f"{path} has no NETS section")
    return match


def split_nets(body):
    nets = {}
    for entry in re.findall(r"^ *- .*?;\n", body, re.S | re.M):
        name = entry.split(None, 2)[1]
        nets[name] = entry
    return nets


def components(text, path):
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    return match.group(1)


if len(sys.argv) != 6:
    fail("usage: splice.py START_DEF EDIT_DEF ROUTE_DEF TOUCHED_NETS OUT_DEF")
start_path, edit_path, route_path, touched_path, out_path = sys.argv[1:]
start = open(start_path).read()
edit = open(edit_path).read()
route = open(route_path).read()
touched = [line.strip() for line in open(touched_path) if line.strip()]
print(f"eco splice: {len(touched)} touched nets from {route_path} into {edit_path}")

# Check that the cells and their places are those of the start
if components(start, start_path) != components(edit, edit_path):
    fail(f"the components of {edit_path} differ from {start_path}")
if components(start, start_path) != components(route, route_path):
    fail(f"the components of {route_path} differ from {start_path}")

# Swap in the routed entries
edit_match = nets_section(edit, edit_path)
edit_nets = split_nets(edit_match.group(1))
route_nets = split_nets(nets_section(route, route_path).group(1))
for name in touched:
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    key = name if name in edit_nets else escaped
    if key not in edit_nets:
        fail(f"touched net {name} is not in {edit_path}")
    if key not in route_nets:
        fail(f"touched net {name} is not among the routed nets of {route_path}")
    # A tie net whose every load left has only its driver, and no wire
    pins = re.findall(r"\( *\S+ +\S+ *\)", route_nets[key].split("+", 1)[0])
    if "+ ROUTED" not in route_nets[key] and len(pins) > 1:
        fail(f"touched net {name} has no wiring in {route_path}")
    edit_nets[key] = route_nets[key]

# Check that every other net kept its wiring
start_nets = split_nets(nets_section(start, start_path).group(1))
changed = [name for name, entry in edit_nets.items() if start_nets.get(name) != entry]
untouched = [name for name in changed if name not in touched and name.replace("\\", "") not in touched]
if untouched:
    fail(f"{len(untouched)} nets that were not touched differ from the start, first {untouched[0]}")
print(f"eco splice: {len(changed)} nets differ from {start_path}, all of them touched")

body = "".join(edit_nets.values())
out = edit[:edit_match.start(1)] + body + edit[edit_match.end(1):]
with open(out_path, "w") as handle:
    handle.write(out)
print(f"eco splice: wrote {out_path}")
