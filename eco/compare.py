"""Compare the ECO's final DEF with the release it started from."""
import re
import sys


def fail(message):
    print(f"FAIL: eco compare: {message}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def entries(body):
    found = {}
    for entry in re.findall(r"^ *- .*?;\n", body, re.S | re.M):
        found[entry.split(None, 2)[1]] = entry
    return found


def header(text, keyword):
    return re.findall(rf"^{keyword} .*$", text, re.M)


if len(sys.argv) != 4:
    fail("usage: compare.py START_DEF FINAL_DEF TOUCHED_NETS")
start_path, final_path, touched_path = sys.argv[1:]
start = open(start_path).read()
final = open(final_path).read()
touched = {line.strip() for line in open(touched_path) if line.strip()}
print(f"eco compare: {final_path} against {start_path}, {len(touched)} touched nets")

# Outline, rows and tracks
for keyword in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
    if header(start, keyword) != header(final, keyword):
        fail(f"the {keyword} lines differ")
print("eco compare: outline, rows and tracks the same")

# Cells, places and fill
start_cells = entries(section(start, "COMPONENTS", start_path))
final_cells = entries(section(final, "COMPONENTS", final_path))
if start_cells != final_cells:
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    moved = sorted(name for name in set(start_cells) & set(final_cells) if start_cells[name] != final_cells[name])
    fail(f"components differ: {len(added)} added, {len(removed)} removed, {len(moved)} moved or resized")
print(f"eco compare: {len(final_cells)} components the same, fill included")

# Pins and their shapes
if section(start, "PINS", start_path) != section(final, "PINS", final_path):
    fail("the PINS sections differ")
print(f"eco compare: {len(entries(section(final, 'PINS', final_path)))} pins the same")

# Supply grid
# The Metal5 straps share their layer with signal wires, so the whole
# special-net section, TopMetal1 included, must stay as it was.
if section(start, "SPECIALNETS", start_path) != section(final, "SPECIALNETS", final_path):
    fail("the SPECIALNETS sections (supply grid) differ")
print(f"eco compare: {len(entries(section(final, 'SPECIALNETS', final_path)))} special nets the same, "
      "Metal5 and TopMetal1 straps included")

# Signal nets
start_nets = entries(section(start, "NETS", start_path))
final_nets = entries(section(final, "NETS", final_path))
removed = sorted(set(start_nets) - set(final_nets))
if removed:
    fail(f"{len(removed)} nets of the start are gone, first {removed[0]}")
added = sorted(set(final_nets) - set(start_nets))
changed = sorted(name for name in final_nets if start_nets.get(name) != final_nets[name])
unlisted = [name for name in changed if name not in touched]
if unlisted:
    fail(f"{len(unlisted)} nets outside the touched list changed, first {unlisted[0]}")
unchanged = sorted(touched - set(changed))
print(f"eco compare: {len(changed)} of {len(final_nets)} nets changed, {len(added)} of them new, all in the "
      f"touched list; {len(unchanged)} touched nets unchanged")
print("PASS: eco compare")
