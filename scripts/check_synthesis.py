#!/usr/bin/env python3
"""Count the cells of a synthesized or placed netlist and hold SLVT to its share."""
import collections
import re
import sys
import tomllib

with open("signoff/aalst_enc.targets.toml", "rb") as handle:
    SLVT_LIMIT = tomllib.load(handle)["slvt_share_max_pct"]

netlist = open(sys.argv[1]).read()
flavours = collections.Counter(re.findall(r"^\s*\w+_ASAP7_75t_(R|L|SL)\s", netlist, re.M))
macros = len(re.findall(r"^\s*(fakeram_256x64|fakeram7_128x64|fakeregfile_64x64)\s", netlist, re.M))
flops = len(re.findall(r"^\s*(DFF|SDF)\w+_ASAP7_75t_\w+\s", netlist, re.M))
gates = len(re.findall(r"^\s*ICG\w+_ASAP7_75t_\w+\s", netlist, re.M))
cells = sum(flavours.values())
if cells == 0:
    sys.exit(f"{sys.argv[1]}: no cells found")
share = {flavour: 100.0 * flavours[flavour] / cells for flavour in ("R", "L", "SL")}
print(f"{sys.argv[1]}: {cells} cells, {flops} flops, {gates} clock gates, {macros} macros")
print(f"threshold mix: RVT {share['R']:.1f}%, LVT {share['L']:.1f}%, SLVT {share['SL']:.1f}%")
if share["SL"] > SLVT_LIMIT:
    sys.exit(f"SLVT share {share['SL']:.1f}% is over {SLVT_LIMIT}%")
if macros != 24:
    sys.exit(f"expected 24 macros, found {macros}")
