#!/usr/bin/env python3
"""Print a list from design.json: the RTL files by default, or the key named."""
import json
import sys

design = json.load(open("design.json"))
key = sys.argv[1] if len(sys.argv) > 1 else "files"
value = design
for part in key.split("."):
    value = value[part]
print(" ".join(value) if isinstance(value, list) else value)
