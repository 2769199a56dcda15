#!/usr/bin/env python3
"""Fail a layout step whose laypnr log shows a constraint that matches nothing or a gap in the constraints."""
import pathlib
import re
import sys

# laypnr (OpenSTA) messages that mean a constraint named nothing or was dropped
UNMATCHED = [
    re.compile(r"\[WARNING STA-\d+\].*\bnot found\b"),
    re.compile(r"\[WARNING STA-\d+\].*\bis dropped\b"),
    re.compile(r"\[WARNING STA-\d+\].*\bmatches nothing\b"),
    re.compile(r"\[WARNING STA-\d+\].*\bno (pins|ports|cells|clocks|nets) (match|found)\b", re.I),
]
# check_setup's counts of gaps
GAPS = re.compile(r"^Warning: There (is|are) (\d+) (unconstrained endpoints?|unclocked register|combinational loops?|.*)\.", re.M)

log = pathlib.Path(sys.argv[1])
text = log.read_text(errors="replace")
failures = [line for line in text.splitlines() if any(pattern.search(line) for pattern in UNMATCHED)]
for line in failures[:20]:
    print(f"{log}: {line[:300]}")

gaps_file = log.parent.parent / "reports" / "constraint_gaps.txt"
if log.stem.startswith("9_report"):
    if not gaps_file.exists():
        print(f"{gaps_file}: missing")
        sys.exit(1)
    gaps = GAPS.findall(gaps_file.read_text())
    for _, count, what in gaps:
        print(f"{gaps_file}: {count} {what}")
    if gaps:
        failures.append("gaps")
    else:
        print("constraints: no unconstrained endpoint, unclocked register or loop")

sys.exit(1 if failures else 0)
