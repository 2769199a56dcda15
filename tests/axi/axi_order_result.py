#!/usr/bin/env python3
"""Read the logs of the AXI order check."""
import argparse
import re
import sys

SUMMARY = re.compile(r"^AXI ORDER CHECK (\S+): (\d+) bursts accepted, (\d+) written, "
                     r"at most (\d+) waiting, (\d+) cycles full, "
                     r"(\d+) faults \((\d+) count, (\d+) request, (\d+) data ready\)$")
FAILURE = re.compile(r"^AXI ORDER CHECK FAIL (\S+): ")
EXIT = re.compile(r"^simulator exit (\d+)$")


def cannot_run(message):
    print(f"ERROR axi order check cannot run: {message}")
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
        if line.startswith("AXI ORDER CHECK"):
            summary = SUMMARY.match(line)
            if summary:
                summaries.append(tuple(int(value) for value in summary.groups()[1:]))
            elif FAILURE.match(line):
                failures += 1
            else:
                cannot_run(f"unread line in {path}: {line}")
    if len(summaries) != 1:
        cannot_run(f"{len(summaries)} master summaries in {path}, not 1")
    bench_passed = [line for line in lines if line.startswith("BENCH ")][-1:] == ["BENCH PASS"]
    return summaries[0], failures, bench_passed


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="exit codes: 0 pass, 1 a miss (with --expect-failure: no miss found), 2 cannot run")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the checker counts a fault")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    written_total = 0
    faults_total = 0
    for path in args.logs:
        (accepted, written, most, full, faults, count, request, ready), failures, bench_passed = read(path)
        written_total += written
        faults_total += faults
        print(f"  {path}: {accepted} bursts accepted, {written} written, at most {most} waiting, "
              f"{full} cycles full, {faults} faults ({count} count, {request} request, {ready} data ready), bench {'passed' if bench_passed else 'FAILED'}")
        if not bench_passed and not args.expect_failure:
            print(f"FAIL the bench run of {path} failed")
            sys.exit(1)
        if faults and not failures:
            cannot_run(f"{path} counts faults without a FAIL line")

    if written_total == 0:
        cannot_run("no run wrote a burst, so nothing was tested")
    if args.expect_failure:
        if faults_total:
            print(f"axi order check failed on the bad input, as it must ({faults_total} faults)")
            return 0
        print("FAIL axi order check passed on the bad input")
        return 1
    if faults_total:
        print(f"FAIL the write order queue broke its rule in {faults_total} cycles")
        return 1
    print(f"PASS axi order check: {written_total} bursts written, no fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
