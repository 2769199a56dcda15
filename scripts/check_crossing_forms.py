#!/usr/bin/env python3
"""Aalst-ENC check that two forms of the crossing constraints time the same paths.

Each table is written by flow/crossing_paths.tcl for one mode and one crossings file: a row for
each timed path between the two clocks (setup: each pair of startpoint and endpoint; hold: each
path still checked) with the kind of requirement that bounds it. The check passes when the two
tables hold the same rows, and fails on any difference, on a table that is missing, empty or
has a line that it cannot read, and on a log without its closing line.
"""
import argparse
import collections
import sys

HEADER = ["delay", "launch", "capture", "startpoint", "endpoint", "requirement"]
DELAYS = {"max", "min"}
CLOCKS = {"core_clk", "fab_clk"}
REQUIREMENTS = {"path_delay", "clock_edges"}


class TableError(Exception):
    pass


def read_table(path):
    """Return the set of rows of one table."""
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise TableError(f"{path}: no header {' '.join(HEADER)}")
    rows = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if (len(fields) != len(HEADER) or fields[0] not in DELAYS or fields[1] not in CLOCKS
                or fields[2] not in CLOCKS or fields[1] == fields[2] or fields[5] not in REQUIREMENTS
                or not fields[3] or not fields[4]):
            raise TableError(f"{path}:{number}: cannot read: {line}")
        rows.add(tuple(fields))
    if not rows:
        raise TableError(f"{path}: no path between the clocks, so there is nothing to compare")
    return rows


def check_log(path):
    """The layout tool's output must end with the table's closing line."""
    try:
        with open(path) as log:
            text = log.read()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if "crossing paths of " not in text or "\nwrote " not in text:
        raise TableError(f"{path}: the path search did not finish")


def summary(rows):
    counts = collections.Counter((row[0], row[1], row[2], row[5]) for row in rows)
    return ", ".join(f"{delay} {launch}->{capture} {requirement} {count}"
                     for (delay, launch, capture, requirement), count in sorted(counts.items()))


def compare(first, second, names):
    """Return the lines that describe the differences, none when the tables agree."""
    lines = []
    for rows, other, name in ((first, second, names[0]), (second, first, names[1])):
        only = sorted(rows - other)
        if only:
            kinds = collections.Counter((row[0], row[1], row[2], row[5]) for row in only)
            lines.append(f"{len(only)} rows only under {name}: "
                         + ", ".join(f"{d} {l}->{c} {r} {n}" for (d, l, c, r), n in sorted(kinds.items())))
            for row in only[:5]:
                lines.append("    " + " ".join(row))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="table of the committed form")
    parser.add_argument("second", help="table of the register lists")
    parser.add_argument("--logs", nargs="*", default=[], help="the path searches' outputs")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the check fails")
    args = parser.parse_args()

    try:
        for log in args.logs:
            check_log(log)
        first = read_table(args.first)
        second = read_table(args.second)
    except TableError as error:
        print(f"crossing forms: cannot compare: {error}")
        return 1
    print(f"crossing forms: {args.first}: {summary(first)}")
    print(f"crossing forms: {args.second}: {summary(second)}")
    differences = compare(first, second, (args.first, args.second))
    for line in differences:
        print(f"crossing forms: {line}")
    failed = bool(differences)
    print("crossing forms: " + ("the forms time different paths" if failed else "the forms time the same paths"))
    if args.expect_failure:
        if failed:
            print("crossing-form check failed on the bad input, as it must")
            return 0
        print("crossing-form check passed on the bad input, which it must not")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
