#!/usr/bin/env python3
"""Print the RTL files that design.json lists, without the macro models."""
import json
import sys

with open("design.json") as handle:
    design = json.load(handle)
files = [name for name in design["files"] if not name.startswith("rtl/mem/models/")]
if not files:
    sys.exit("design.json lists no RTL files")
print(" ".join(files))
