#!/usr/bin/env python3
"""Read the logs of the ANS table rows check."""
import argparse
import re
import sys

SUMMARY = re.compile(r"^TABLE ROWS CHECK (\S+): (\d+) writes checked, (\d+) passes started, "
                     r"(\d+) entries compared, (\d+) lost to reset, (\d+) mismatches$")
FAILURE = re.compile(r"^TABLE ROWS CHECK FAIL (\S+): ")
EXIT = re.compile(r"^simulator exit (\d+)$")


def cannot_run(message):
    print(f"ERROR table rows check cannot run: {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        cannot_run(error)
    exits = [int(m.group(1)) for m in map(EXIT.match, lines) if m]
    if len(exits) != 1:
        cannot_run(f"{path} has no simulator exit line")
    if exits[0] != 0:
        cannot_run(f"the simulator exited with {exits[0]} ({path})")
    summaries = []
    failures = 0
    for line in lines:
        if line.startswith("TABLE ROWS CHECK"):
            summary = SUMMARY.match(line)
            if summary:
                summaries.append(tuple(int(value) for value in summary.groups()[1:]))
            elif FAILURE.match(line):
                failures += 1
            else:
                cannot_run(f"unread line in {path}: {line}")
    if len(summaries) != 1:
        cannot_run(f"{len(summaries)} coder summaries in {path}, not 1")
    bench_passed = [line for line in lines if line.startswith("BENCH ")][-1:] == ["BENCH PASS"]
    return summaries[0], failures, bench_passed


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="exit codes: 0 pass, 1 a miss (with --expect-failure: no miss found), 2 cannot run")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if an entry is found out of place")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    writes_total = 0
    starts_total = 0
    mismatches_total = 0
    for path in args.logs:
        (writes, starts, compared, lost, mismatches), failures, bench_passed = read(path)
        writes_total += writes
        starts_total += starts
        mismatches_total += mismatches
        print(f"  {path}: {writes} writes checked, {starts} passes started, {compared} entries compared, "
              f"{lost} lost to reset, {mismatches} mismatches, bench {'passed' if bench_passed else 'FAILED'}")
        if not bench_passed and not args.expect_failure:
            print(f"FAIL the bench run of {path} failed")
            sys.exit(1)
        if mismatches and not failures:
            cannot_run(f"{path} counts mismatches without a FAIL line")

    if writes_total == 0 or starts_total == 0:
        cannot_run("no run wrote a table entry and started a pass, so nothing was tested")
    if args.expect_failure:
        if mismatches_total:
            print(f"table rows check failed on the bad input, as it must ({mismatches_total} mismatches)")
            return 0
        print("FAIL table rows check passed on the bad input")
        return 1
    if mismatches_total:
        print(f"FAIL {mismatches_total} table entries were not in their rows")
        return 1
    print(f"PASS table rows check: {writes_total} writes and {starts_total} pass starts checked, no mismatch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
