#!/usr/bin/env python3
"""Read the logs of the head word check."""
import argparse
import re
import sys

SUMMARY = re.compile(r"^HEAD WORDS CHECK (\S+): (\d+) commits checked, (\d+) before the clear, (\d+) mismatches$")
FAILURE = re.compile(r"^HEAD WORDS CHECK FAIL (\S+): ")
EXIT = re.compile(r"^simulator exit (\d+)$")


def cannot_run(message):
    print(f"ERROR head word check cannot run: {message}")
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
        if line.startswith("HEAD WORDS CHECK"):
            summary = SUMMARY.match(line)
            if summary:
                summaries.append(tuple(int(value) for value in summary.groups()[1:]))
            elif FAILURE.match(line):
                failures += 1
            else:
                cannot_run(f"unread line in {path}: {line}")
    if len(summaries) != 1:
        cannot_run(f"{len(summaries)} head table summaries in {path}, not 1")
    bench_passed = [line for line in lines if line.startswith("BENCH ")][-1:] == ["BENCH PASS"]
    return summaries[0], failures, bench_passed


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="exit codes: 0 pass, 1 a miss (with --expect-failure: no miss found), 2 cannot run")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if a commit changes another bucket")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    checked_total = 0
    mismatches_total = 0
    for path in args.logs:
        (checked, unknown, mismatches), failures, bench_passed = read(path)
        checked_total += checked
        mismatches_total += mismatches
        print(f"  {path}: {checked} commits checked, {unknown} before the clear, {mismatches} mismatches, "
              f"bench {'passed' if bench_passed else 'FAILED'}")
        if not bench_passed and not args.expect_failure:
            print(f"FAIL the bench run of {path} failed")
            sys.exit(1)
        if mismatches and not failures:
            cannot_run(f"{path} counts mismatches without a FAIL line")

    if checked_total == 0:
        cannot_run("no run committed a position to a cleared word, so nothing was tested")
    if args.expect_failure:
        if mismatches_total:
            print(f"head word check failed on the bad input, as it must ({mismatches_total} mismatches)")
            return 0
        print("FAIL head word check passed on the bad input")
        return 1
    if mismatches_total:
        print(f"FAIL {mismatches_total} commits changed more than their own bucket")
        return 1
    print(f"PASS head word check: {checked_total} commits checked, no mismatch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
