#!/usr/bin/env python3
"""Read the logs of the tokenizer check (tests/unit/back_end/tokenizer_tb.sv).

Each log is one run of the tokenizer's unit bench in the simulator: random parse
steps, with random stalls of the step input and of both outputs, and every record
and histogram update checked once and in order. A run passes when the simulator
exited with 0, the bench printed how many records and updates it checked, no
ERROR line came, and its last BENCH line is BENCH PASS. A run that stops before
its summary, as the bench does after ten errors, is a miss when it printed an
ERROR line and cannot run otherwise.

Exit codes: 0 pass, 1 a miss (with --expect-failure: no miss found), 2 cannot run.
"""
import argparse
import re
import sys

SUMMARY = re.compile(r"^tokenizer_tb: (\d+) records and (\d+) histogram updates in (\d+) cycles$")
EXIT = re.compile(r"^simulator exit (\d+)$")


def cannot_run(message):
    print(f"ERROR tokenizer check cannot run: {message}")
    sys.exit(2)


def read(path):
    """Return (records, updates, errors, passed) of one run."""
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        cannot_run(str(error))
    exits = [int(m.group(1)) for m in map(EXIT.match, lines) if m]
    if len(exits) != 1:
        cannot_run(f"{path} has no simulator exit line")
    if exits[0] != 0:
        cannot_run(f"the simulator exited with {exits[0]} ({path})")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] not in ("BENCH PASS", "BENCH FAIL"):
        cannot_run(f"{path} has no BENCH PASS or BENCH FAIL line")
    errors = sum(1 for line in lines if line.startswith("ERROR"))
    summaries = [m for m in map(SUMMARY.match, lines) if m]
    if not summaries and not errors:
        cannot_run(f"{path} stopped without its summary and without an ERROR line")
    records = int(summaries[-1].group(1)) if summaries else 0
    updates = int(summaries[-1].group(2)) if summaries else 0
    passed = verdicts[-1] == "BENCH PASS" and not errors and bool(summaries)
    if verdicts[-1] == "BENCH PASS" and not passed:
        cannot_run(f"{path} ends with BENCH PASS after {errors} ERROR lines")
    return records, updates, errors, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only if some run misses, as on a copy with a known fault")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    misses = 0
    records_total = 0
    for path in args.logs:
        records, updates, errors, passed = read(path)
        records_total += records
        verdict = "passed" if passed else f"FAILED with {errors} errors"
        print(f"  {path}: {records} records, {updates} histogram updates, {verdict}")
        if not passed:
            misses += 1

    if args.expect_failure:
        if misses:
            print(f"tokenizer check failed on the bad input, as it must ({misses} of {len(args.logs)} runs)")
            return 0
        print(f"FAIL tokenizer check passed all {len(args.logs)} runs of the bad input")
        return 1
    if records_total == 0:
        cannot_run("no run checked a record")
    if misses:
        print(f"FAIL tokenizer check: {misses} of {len(args.logs)} runs failed")
        return 1
    print(f"tokenizer check passed: {len(args.logs)} runs, {records_total} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
