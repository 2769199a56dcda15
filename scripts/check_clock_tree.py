#!/usr/bin/env python3
"""Aalst-ENC clock tree check"""
import argparse
import collections
import csv
import json
import statistics
import sys

# Insertion delay budget, as a share of the clock period. The 5% early and late derates charge about a
# tenth of the unshared tree to every path, so half a period of insertion costs at most 5% of the period.
INSERTION_SHARE = 0.5
# Registers must lie within 5% of the period or 30 ps of their clock's mean arrival, whichever is more.
# Sign-off holds the registers on port paths to this window on ASAP7, and the port budgets count from the mean.
SPREAD_SHARE = 0.05
SPREAD_FLOOR_PS = 30.0
# A macro clock pin must lie within 50 ps of its registers' mean arrival. The SRAM inputs already need
# 50 ps of hold, and a macro clocked later adds to that on every input pin, where only about five hold
# buffers fit beside the left edge. A macro clocked earlier loses as much from its read path.
MACRO_OFFSET_PS = 50.0


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def read_periods(path):
    design = json.load(open(path))
    return {clock["port"]: 1000.0 * clock["period_ns"] for clock in design["clocks"]}


def read_arrivals(path):
    arrivals = collections.defaultdict(lambda: {"register": {}, "macro": {}})
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            arrivals[row["clock"]][row["kind"]][row["pin"]] = float(row["arrival_ps"])
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", required=True, help="clock arrival table of the clock report")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--expect-failure", action="store_true")
    args = parser.parse_args()

    print(f"reading {args.arrivals}")
    periods = read_periods(args.design)
    arrivals = read_arrivals(args.arrivals)
    check = Check()
    check.expect(set(arrivals) == set(periods), f"clocks in the table {sorted(arrivals)}, in the design {sorted(periods)}")

    print(f"{'clock':10} {'registers':>9} {'mean_ps':>8} {'min_ps':>8} {'max_ps':>8} {'skew_ps':>8} "
          f"{'window_ps':>9} {'macros':>6} {'macro_off_ps':>12}")
    for clock in sorted(arrivals):
        period = periods.get(clock)
        registers = arrivals[clock]["register"]
        macros = arrivals[clock]["macro"]
        if not check.expect(period is not None and registers, f"{clock}: no period or no registers"):
            continue
        mean = statistics.fmean(registers.values())
        low = min(registers.values())
        high = max(registers.values())
        window = max(SPREAD_SHARE * period, SPREAD_FLOOR_PS)
        offsets = {pin: arrival - mean for pin, arrival in macros.items()}
        worst_offset = max(offsets.values(), key=abs) if offsets else 0.0
        print(f"{clock:10} {len(registers):9d} {mean:8.1f} {low:8.1f} {high:8.1f} {high - low:8.1f} "
              f"{window:9.1f} {len(macros):6d} {worst_offset:12.1f}")

        # judge insertion, spread and macros
        check.expect(mean <= INSERTION_SHARE * period,
                     f"{clock}: insertion delay {mean:.1f} ps over {INSERTION_SHARE * period:.0f} ps")
        outside = [pin for pin, arrival in registers.items() if abs(arrival - mean) > window]
        check.expect(not outside,
                     f"{clock}: {len(outside)} registers more than {window:.0f} ps from the mean, such as {sorted(outside)[:3]}")
        for pin, offset in sorted(offsets.items()):
            check.expect(abs(offset) <= MACRO_OFFSET_PS,
                         f"{clock}: macro pin {pin} {offset:+.1f} ps from the register mean")

    print()
    for failure in check.failures:
        print(f"FAIL {failure}")
    failed = bool(check.failures)
    if args.expect_failure:
        if failed:
            print(f"clock tree check failed on the bad input, as it must ({len(check.failures)} faults)")
            return 0
        print("clock tree check passed a bad input")
        return 1
    print("clock tree check " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
