#!/usr/bin/env python3
"""Aalst-ENC late-change cell check"""
import argparse
import collections
import os
import re
import sys

LIMIT = 300
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fake")
# output pins that drive a clock net: tree buffers and inverters, and clock gates
DRIVER_PINS = {"Y", "GCLK"}

MISS = 1
BROKEN = 2


class CannotRun(Exception):
    pass


def read_def(path):
    """Components with master and place, and the cells that drive a clock net."""
    if not os.path.exists(path):
        raise CannotRun(f"no file {path}")
    components = {}
    tree = set()
    section = None
    declared = None
    record = ""
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2 and words[1].isdigit():
            section = words[0]
            declared = int(words[1])
            record = ""
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            if section == "COMPONENTS" and len(components) != declared:
                raise CannotRun(f"{path} declares {declared} components and lists {len(components)}")
            section = None
            continue
        if section is None:
            continue
        record += " " + line.strip()
        if not record.rstrip().endswith(";"):
            continue
        text, record = record.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", text)
            if not match:
                raise CannotRun(f"{path}:{number}: cannot read the component '{text[:80]}'")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            components[name] = (master, place.groups() if place else None)
        elif section == "NETS" and "+ USE CLOCK" in text:
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if pin in DRIVER_PINS and instance != "PIN":
                    tree.add(instance)
    if not components:
        raise CannotRun(f"{path} holds no components")
    return components, tree


def check(args):
    print(f"reading {args.start}")
    start, start_tree = read_def(args.start)
    print(f"reading {args.final}")
    final, final_tree = read_def(args.final)
    print(f"  {len(start)} and {len(final)} components, {len(start_tree)} and {len(final_tree)} clock-tree cells")

    # sort every non-physical cell by what the change did to it
    changes = collections.defaultdict(list)
    for name, (master, place) in final.items():
        if PHYSICAL.match(master):
            continue
        if name not in start:
            changes["added"].append(name)
            continue
        start_master, start_place = start[name]
        if start_master != master:
            changes["resized"].append(name)
        if start_place != place:
            changes["moved"].append(name)
    for name, (master, _) in start.items():
        if not PHYSICAL.match(master) and name not in final:
            changes["removed"].append(name)
    print()
    print(f"{'change':<10} {'cells':>6}")
    for kind in ("added", "moved", "resized", "removed"):
        print(f"{kind:<10} {len(changes[kind]):>6}")

    misses = []
    counted = len(changes["added"]) + len(changes["moved"])
    if counted > args.limit:
        misses.append(f"{counted} cells added and moved, over {args.limit}")
    for kind, names in changes.items():
        for name in names:
            master = (final.get(name) or start.get(name))[0]
            if MACRO.match(master):
                misses.append(f"macro {name} {kind}")
            elif name in start_tree or name in final_tree:
                misses.append(f"clock-tree cell {name} ({master}) {kind}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF that the change starts from")
    parser.add_argument("--final", required=True, help="routed DEF of the change")
    parser.add_argument("--limit", type=int, default=LIMIT, help="cells added plus cells moved")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the change breaks a rule")
    args = parser.parse_args()

    try:
        misses = check(args)
    except Exception as error:
        print(f"ERROR late-change cell check cannot run: {error}")
        return BROKEN

    print()
    for miss in misses[:20]:
        print(f"FAIL {miss}")
    if len(misses) > 20:
        print(f"FAIL and {len(misses) - 20} more")
    if args.expect_failure:
        if misses:
            print(f"late-change cell check failed on the bad input, as it must ({len(misses)} misses)")
            return 0
        print("late-change cell check passed a bad input")
        return MISS
    print("late-change cell check " + ("FAILED" if misses else "passed"))
    return MISS if misses else 0


if __name__ == "__main__":
    sys.exit(main())
