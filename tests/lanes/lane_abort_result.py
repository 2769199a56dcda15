#!/usr/bin/env python3
"""Read the logs of the lane abort check (tests/lanes/lane_abort_check.sv).

Each log is one bench run in the simulator with the checker bound into every
match lane. A run passes when the simulator exited with 0, the bench's last line
is BENCH PASS, every lane printed its summary, and no lane held a passed search.
The check as a whole also needs at least one passed search freed, since a run
with none has not tested anything.

Exit codes: 0 pass, 1 a miss (with --expect-failure: no miss found), 2 cannot run.
"""
import argparse
import re
import sys

SUMMARY = re.compile(r"^LANE ABORT CHECK (\S+): (\d+) passed searches freed, (\d+) cycles held$")
FAILURE = re.compile(r"^LANE ABORT CHECK FAIL (\S+): ")
EXIT = re.compile(r"^simulator exit (\d+)$")


def read(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        print(f"ERROR lane abort check cannot run: {error}")
        sys.exit(2)
    exits = [int(m.group(1)) for m in map(EXIT.match, lines) if m]
    if len(exits) != 1:
        print(f"ERROR lane abort check cannot run: {path} has no simulator exit line")
        sys.exit(2)
    if exits[0] != 0:
        print(f"ERROR lane abort check cannot run: the simulator exited with {exits[0]} ({path})")
        sys.exit(2)
    lanes = {}
    failures = 0
    for line in lines:
        if line.startswith("LANE ABORT CHECK"):
            summary = SUMMARY.match(line)
            if summary:
                lanes[summary.group(1)] = (int(summary.group(2)), int(summary.group(3)))
            elif FAILURE.match(line):
                failures += 1
            else:
                print(f"ERROR lane abort check cannot run: unread line in {path}: {line}")
                sys.exit(2)
    if not lanes:
        print(f"ERROR lane abort check cannot run: no lane printed its summary in {path}")
        sys.exit(2)
    bench_passed = [line for line in lines if line.startswith("BENCH ")][-1:] == ["BENCH PASS"]
    return lanes, failures, bench_passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--expect-failure", action="store_true", help="pass only if a lane holds a passed search")
    parser.add_argument("--lanes", type=int, required=True, help="match lanes in the design")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    freed_total = 0
    held_total = 0
    for path in args.logs:
        lanes, failures, bench_passed = read(path)
        if len(lanes) != args.lanes:
            print(f"ERROR lane abort check cannot run: {len(lanes)} lane summaries in {path}, not {args.lanes}")
            sys.exit(2)
        freed = sum(value[0] for value in lanes.values())
        held = sum(value[1] for value in lanes.values())
        freed_total += freed
        held_total += held
        print(f"  {path}: {freed} passed searches freed, {held} cycles held, bench {'passed' if bench_passed else 'FAILED'}")
        if not bench_passed and not args.expect_failure:
            print(f"FAIL the bench run of {path} failed")
            sys.exit(1)
        if held and not failures:
            print(f"ERROR lane abort check cannot run: {path} counts held cycles without a FAIL line")
            sys.exit(2)

    if freed_total == 0:
        print("ERROR lane abort check cannot run: no run passed a search, so nothing was tested")
        sys.exit(2)
    if args.expect_failure:
        if held_total:
            print(f"lane abort check failed on the bad input, as it must ({held_total} cycles held)")
            return 0
        print("FAIL lane abort check passed on the bad input")
        return 1
    if held_total:
        print(f"FAIL a passed search kept its context for {held_total} cycles")
        return 1
    print(f"PASS lane abort check: {freed_total} passed searches freed, none held")
    return 0


if __name__ == "__main__":
    sys.exit(main())
