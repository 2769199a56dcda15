#!/usr/bin/env python3
"""Copy the placed netlist for eqcheck: scan_out becomes an inner wire, tap cells go."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = text[header_end:]
body, count = re.subn(r"^(\s*)output\s+(\[\d+:\d+\])\s+scan_out;", r"\1wire \2 scan_out;", body, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no scan_out output to take off")
body = re.sub(r"^\s*TAPCELL_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\n", "", body, flags=re.M)
open(target, "w").write(header + body)
print(f"wrote {target} without scan_out and tap cells")
