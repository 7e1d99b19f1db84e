"""Point the patched copy's design.json at the copy and set the bench define.

The file is edited as text, so that every line the constraints and scripts
read from it (the clock periods above all) keeps its form.
"""
import json
import sys

if len(sys.argv) != 4:
    sys.exit("FAIL: usage: design_copy.py DESIGN_JSON COPY_DIR DEFINE")
path, copy_dir, define = sys.argv[1:]
text = open(path).read()
original = json.loads(text)

# Name the patched RTL
# Only the design's own files start with rtl/.
text = text.replace('"rtl/', f'"{copy_dir}/rtl/')

# Set the bench define
if "defines" in original["bench"]:
    sys.exit("FAIL: design_copy: the bench already has defines")
marker = '"bench": {'
if text.count(marker) != 1:
    sys.exit("FAIL: design_copy: no single bench entry")
text = text.replace(marker, f'{marker}\n    "defines": ["{define}"],')

# Check the result
design = json.loads(text)
if design["files"] != [f"{copy_dir}/{name}" for name in original["files"]]:
    sys.exit("FAIL: design_copy: the file list did not move to the copy")
if {key: value for key, value in design.items() if key != "files" and key != "bench"} != \
        {key: value for key, value in original.items() if key != "files" and key != "bench"}:
    sys.exit("FAIL: design_copy: a key other than files and bench changed")
open(path, "w").write(text)
print(f"eco: {path} names {len(design['files'])} files under {copy_dir} and sets the bench define {define}")
