#!/usr/bin/env python3
"""Read the logs of the lane pick and restart checks (tests/lanes/lane_pick_check.sv, lane_restart_check.sv).

Each log is one bench run in the simulator with the chosen checker bound into every
match lane. A run passes when the simulator exited with 0, the bench's last line is
BENCH PASS, every lane printed its summary, and no lane counted a miss. The check as
a whole also needs the events that its rule judges, since a run without them has not
tested anything: for the pick, further words past two in flight and pushed ops that
go ahead of words in flight; for the restart order, inserts that a walk takes and
inserts after a walk's own position that the walk must refuse while it stays.

Exit codes: 0 pass, 1 a miss (with --expect-failure: no miss found), 2 cannot run.
"""
import argparse
import re
import sys

CHECKS = {
    "pick": {
        "title": "lane pick check",
        "prefix": "LANE PICK CHECK",
        "summary": re.compile(r"^LANE PICK CHECK (\S+): (\d+) picks checked, (\d+) first words, (\d+) pushed "
                              r"\((\d+) ahead of words in flight\), (\d+) further words \((\d+) beside another op "
                              r"in flight, (\d+) past two in flight\), (\d+) misses$"),
        "fields": ["picks", "first", "pushed", "pushed ahead", "further", "beside", "past two", "misses"],
        "needed": ["past two", "pushed ahead"],
        "shown": ["picks", "further", "past two", "pushed ahead"],
    },
    "restart": {
        "title": "lane restart check",
        "prefix": "LANE RESTART CHECK",
        "summary": re.compile(r"^LANE RESTART CHECK (\S+): (\d+) inserts taken and (\d+) refused by walks "
                              r"\((\d+) by a walk that stays, (\d+) of them after its own position\), (\d+) met at dispatch, (\d+) orders that the borrow "
                              r"of bit 14 alone would change \((\d+) on a walk that stays or a dispatch\), (\d+) misses$"),
        "fields": ["taken", "refused", "refused staying", "refused later", "dispatch", "unpropagated", "unpropagated kept", "misses"],
        "needed": ["taken", "refused later"],
        "shown": ["taken", "refused staying", "refused later", "dispatch", "unpropagated kept"],
    },
}
EXIT = re.compile(r"^simulator exit (\d+)$")


def lane_name(instance):
    found = re.search(r"gen_lane\[(\d+)\]", instance)
    return f"lane {found.group(1)}" if found else instance


def cannot_run(title, why):
    print(f"ERROR {title} cannot run: {why}")
    sys.exit(2)


def read(check, path):
    title = check["title"]
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        cannot_run(title, error)
    exits = [int(m.group(1)) for m in map(EXIT.match, lines) if m]
    if len(exits) != 1:
        cannot_run(title, f"{path} has no simulator exit line")
    if exits[0] != 0:
        cannot_run(title, f"the simulator exited with {exits[0]} ({path})")
    lanes = {}
    failures = 0
    for line in lines:
        if line.startswith(check["prefix"]):
            summary = check["summary"].match(line)
            if summary:
                lanes[summary.group(1)] = dict(zip(check["fields"], map(int, summary.groups()[1:])))
            elif line.startswith(check["prefix"] + " FAIL "):
                failures += 1
            else:
                cannot_run(title, f"unread line in {path}: {line}")
    if not lanes:
        cannot_run(title, f"no lane printed its summary in {path}")
    bench_passed = [line for line in lines if line.startswith("BENCH ")][-1:] == ["BENCH PASS"]
    return lanes, failures, bench_passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", choices=sorted(CHECKS), required=True)
    parser.add_argument("--expect-failure", action="store_true", help="pass only if a lane counts a miss")
    parser.add_argument("--lanes", type=int, required=True, help="match lanes in the design")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    check = CHECKS[args.check]
    title = check["title"]

    totals = dict.fromkeys(check["fields"], 0)
    for path in args.logs:
        lanes, failures, bench_passed = read(check, path)
        if len(lanes) != args.lanes:
            cannot_run(title, f"{len(lanes)} lane summaries in {path}, not {args.lanes}")
        run = {field: sum(lane[field] for lane in lanes.values()) for field in check["fields"]}
        for field in check["fields"]:
            totals[field] += run[field]
        misses_by_lane = ", ".join(f"{lane_name(name)} {lane['misses']}" for name, lane in sorted(lanes.items()))
        figures = ", ".join(f"{run[field]} {field}" for field in check["shown"])
        print(f"  {path}: {figures}; misses {misses_by_lane}; bench {'passed' if bench_passed else 'FAILED'}")
        if not bench_passed and not args.expect_failure:
            print(f"FAIL the bench run of {path} failed")
            return 1
        if run["misses"] and not failures:
            cannot_run(title, f"{path} counts misses without a FAIL line")

    for field in check["needed"]:
        if totals[field] == 0:
            cannot_run(title, f"no run had any '{field}' event, so the rule was not tested")
    if args.expect_failure:
        if totals["misses"]:
            print(f"{title} failed on the bad input, as it must ({totals['misses']} misses)")
            return 0
        print(f"FAIL {title} passed on the bad input")
        return 1
    if totals["misses"]:
        print(f"FAIL {title}: {totals['misses']} misses")
        return 1
    figures = ", ".join(f"{totals[field]} {field}" for field in check["shown"])
    print(f"PASS {title}: {figures}, no misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
