"""Prints one field of design.json, a list as words."""

import json
import sys

design_file, field = sys.argv[1], sys.argv[2]
with open(design_file) as stream:
    value = json.load(stream)
for key in field.split("."):
    value = value[key]
if value is None:
    sys.exit(f"{design_file}: {field} is null")
print(" ".join(value) if isinstance(value, list) else value)
