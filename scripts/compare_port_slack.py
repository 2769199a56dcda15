#!/usr/bin/env python3
"""Aalst-ENC port slack of the hand-off constraints against the signed-off ones"""
import argparse
import csv
import math
import sys

# The hand-off delays are rounded to 0.001 ps.
ROUNDING_PS = 0.01


def read_slack(path):
    """Return {port: (setup, hold)} in ps, with unconstrained checks as infinity."""
    def number(text):
        value = float(text) if text.strip().upper() not in ("INF", "") else math.inf
        return math.inf if abs(value) > 1e20 else value
    with open(path, newline="") as table:
        return {row["port"]: (number(row["setup_ps"]), number(row["hold_ps"])) for row in csv.DictReader(table, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "SIGNOFF", "HANDOFF"),
                        help="a mode and corner, its port slack under the signed-off constraints and under the hand-off ones")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the comparison fails")
    args = parser.parse_args()

    faults = []
    print(f"{'mode and corner':24s} {'ports':>5s} {'setup equal':>11s} {'tighter by':>10s} {'hold equal':>10s} {'tighter by':>10s}")
    for label, signoff_path, handoff_path in args.pair:
        try:
            signoff, handoff = read_slack(signoff_path), read_slack(handoff_path)
        except (OSError, KeyError, ValueError) as error:
            faults.append(f"{label}: cannot read the slack tables: {error}")
            continue
        if not signoff or set(signoff) != set(handoff):
            faults.append(f"{label}: the two tables list different ports")
            continue
        figures = []
        for side, name in ((0, "setup"), (1, "hold")):
            equal, tighter = 0, 0.0
            for port in sorted(signoff):
                before, after = signoff[port][side], handoff[port][side]
                if math.isinf(before) != math.isinf(after):
                    faults.append(f"{label}: {port} {name} is {'unconstrained' if math.isinf(after) else 'constrained'} only in the hand-off file")
                    continue
                if math.isinf(before):
                    continue
                gap = after - before
                if gap > ROUNDING_PS:
                    faults.append(f"{label}: {port} {name} slack {after:.2f} ps in the hand-off file against {before:.2f} ps")
                elif gap >= -ROUNDING_PS:
                    equal += 1
                else:
                    tighter = max(tighter, -gap)
            figures += [equal, tighter]
        print(f"{label:24s} {len(signoff):5d} {figures[0]:11d} {figures[1]:10.2f} {figures[2]:10d} {figures[3]:10.2f}")

    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"FAULT ... and {len(faults) - 40} more")
    if args.expect_failure:
        print("comparison " + ("failed on the bad input, as it must" if faults else "passed on the bad input"))
        return 0 if faults else 1
    print(f"hand-off constraints {'are optimistic or differ somewhere' if faults else 'never read a port more optimistic than sign-off'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
