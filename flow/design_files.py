"""Print one list from design.json (files, inc or defines) for make."""
import json
import os
import sys

design_json, key, root = sys.argv[1], sys.argv[2], sys.argv[3]
with open(design_json) as handle:
    design = json.load(handle)
entries = design.get(key) or []
if key in ("files", "inc"):
    entries = [os.path.normpath(os.path.join(root, entry)) for entry in entries]
elif key == "defines":
    if isinstance(entries, dict):
        entries = [f"{name}={value}" for name, value in entries.items()]
    entries = ["-D" + entry for entry in entries]
print(" ".join(entries))
