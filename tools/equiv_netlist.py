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
body = re.sub(r"^(\s*)output\s+\[31:0\]\s+scan_out;", r"\1wire [31:0] scan_out;", body, count=1, flags=re.M)
body = re.sub(r"^\s*TAPCELL_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\n", "", body, flags=re.M)
open(target, "w").write(header + body)
print(f"wrote {target} without scan_out and tap cells")
