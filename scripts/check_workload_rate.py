#!/usr/bin/env python3
"""Aalst-ENC workload rate check"""
import argparse
import os
import re
import sys

# Specification, section Throughput: half a residual a lane a cycle in the first pass
RATE_PER_LANE = 0.5

MISS = 1
BROKEN = 2
LISTED = 3


class CannotRun(Exception):
    pass


def read_figures(path):
    if not os.path.exists(path):
        raise CannotRun(f"no file {path}")
    lines = open(path, errors="replace").read().splitlines()
    ends = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if ends != ["BENCH PASS"]:
        raise CannotRun(f"{path} is no passed bench run, so its rate is not judged")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    for name in ("match_lanes", "first_pass_symbols_per_cycle"):
        if name not in figures:
            raise CannotRun(f"{path} gives no FIGURE {name}")
    return figures


def check(args):
    print(f"reading {args.log}")
    figures = read_figures(args.log)
    lanes = figures["match_lanes"]
    rate = figures["first_pass_symbols_per_cycle"]
    goal = RATE_PER_LANE * lanes
    print(f"  first pass {rate:.4f} residuals a cycle with {lanes:g} lanes, goal {goal:g}")
    if rate >= goal:
        return [], []
    miss = f"first pass {rate:.4f} residuals a cycle is below the goal of {goal:g}"
    if args.accepted is None:
        return [miss], []
    if round(rate, 4) >= args.accepted:
        return [], [f"{miss}, within the {args.accepted:g} that signoff/pending accepts"]
    return [f"{miss} and the {args.accepted:g} that signoff/pending accepts"], []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the workload run")
    parser.add_argument("--accepted", type=float, default=os.environ.get("LISTED_FIGURE") or None,
                        help="rate that a row of signoff/pending accepts (set by scripts/listed.sh)")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the rate is missed")
    args = parser.parse_args()

    try:
        misses, listed = check(args)
    except Exception as error:
        print(f"ERROR workload rate check cannot run: {error}")
        return BROKEN

    for miss in misses:
        print(f"FAIL {miss}")
    for miss in listed:
        print(f"LISTED {miss}")
    if args.expect_failure:
        if misses:
            print("workload rate check failed on the bad input, as it must")
            return 0
        print("workload rate check passed a bad input")
        return MISS
    if misses:
        print("workload rate check FAILED")
        return MISS
    if listed:
        print("workload rate check passed but for the listed miss")
        return LISTED
    print("workload rate check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
