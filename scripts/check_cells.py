#!/usr/bin/env python3
"""Aalst-ENC threshold mix and utilization check"""
import argparse
import collections
import os
import re
import sys
import tomllib

TARGETS = "signoff/aalst_enc.targets.toml"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}

MISS = 1
BROKEN = 2
LISTED = 3


class CannotRun(Exception):
    pass


def read_targets(path):
    if not os.path.exists(path):
        raise CannotRun(f"no file {path}")
    with open(path, "rb") as handle:
        targets = tomllib.load(handle)
    for key in ("slvt_share_max_pct", "starting_utilization_pct", "starting_utilization_tolerance_pct"):
        if not isinstance(targets.get(key), (int, float)):
            raise CannotRun(f"{path} has no number {key}")
    return targets


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise CannotRun(f"no LEF file {path}")
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise CannotRun("the LEF files give no cell sizes")
    return sizes


def read_netlist(path):
    """Count the instances of each master in a flat netlist."""
    counts = collections.Counter()
    text = open(path).read()
    if not re.search(r"^\s*module\s", text, re.M):
        raise CannotRun(f"{path} holds no module")
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        if match.group(1) not in KEYWORDS:
            counts[match.group(1)] += 1
    return counts


def read_def(path):
    """Count the components of each master and find the core from the rows."""
    counts = collections.Counter()
    units = None
    rows = []
    section = None
    declared = None
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "ROW":
            match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line.strip())
            if not match:
                raise CannotRun(f"{path}:{number}: cannot read the row '{line.strip()}'")
            rows.append([int(value) for value in match.groups()])
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
            declared = int(words[1])
        elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            if len(words) < 3:
                raise CannotRun(f"{path}:{number}: cannot read the component '{line.strip()}'")
            counts[words[2]] += 1
    if units is None or not rows:
        raise CannotRun(f"{path} has no units or no rows")
    if declared is None or sum(counts.values()) != declared:
        raise CannotRun(f"{path} declares {declared} components and lists {sum(counts.values())}")
    return counts, units, rows


def core_area(rows, units, row_height):
    """Take the core as the box round every row."""
    left = min(x for x, _, _, _, _, _ in rows) / units
    bottom = min(y for _, y, _, _, _, _ in rows) / units
    right = max(x + count * step for x, _, count, _, step, _ in rows) / units
    top = max(y for _, y, _, _, _, _ in rows) / units + row_height
    return right - left, top - bottom


def areas(counts, sizes, macros):
    total = collections.Counter()
    for master, count in counts.items():
        if master not in sizes:
            raise CannotRun(f"no LEF size for {master}")
        width, height = sizes[master]
        if master in macros:
            kind = "macro"
        elif PHYSICAL.match(master):
            kind = "physical"
        else:
            kind = "cell"
        total[kind] += count * width * height
    return total


def threshold_mix(counts):
    mix = collections.Counter()
    for master, count in counts.items():
        if PHYSICAL.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            mix[flavour.group(1)] += count
    return mix


def check(args):
    targets = read_targets(args.targets)
    lefs = os.environ.get("CELL_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split()
    if not lefs:
        raise CannotRun("CELL_LEFS and MACRO_LEFS are not set (run through make)")
    sizes = read_lef_sizes(lefs)
    macros = {name for name in sizes if name.startswith("fake")}
    for path in (args.synth, args.def_file):
        if not os.path.exists(path):
            raise CannotRun(f"no file {path}")
    misses = []
    listed = []

    print(f"reading {args.synth}")
    synth_counts = read_netlist(args.synth)
    synth_area = areas(synth_counts, sizes, macros)
    print(f"reading {args.def_file}")
    layout_counts, units, rows = read_def(args.def_file)
    layout_area = areas(layout_counts, sizes, macros)
    row_height = collections.Counter(height for name, (_, height) in sizes.items() if name not in macros).most_common(1)[0][0]
    width, height = core_area(rows, units, row_height)
    core = width * height
    print(f"  core {width:.2f} x {height:.2f} um from {len(rows)} rows")

    # threshold mix
    limit = targets["slvt_share_max_pct"]
    print()
    print(f"{'netlist':<12} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>8}")
    for name, counts in (("synthesized", synth_counts), ("layout", layout_counts)):
        mix = threshold_mix(counts)
        cells = sum(mix.values())
        if cells == 0:
            raise CannotRun(f"the {name} netlist has no standard cells")
        share = 100.0 * mix["SL"] / cells
        print(f"{name:<12} {cells:>8} {mix['R']:>8} {mix['L']:>8} {mix['SL']:>8} {share:>8.1f}")
        if share > limit:
            misses.append(f"SLVT share of the {name} netlist is {share:.1f}%, over {limit:g}%")

    # utilization
    start = 100.0 * (synth_area["cell"] + synth_area["macro"]) / core
    placed = 100.0 * (layout_area["cell"] + layout_area["macro"]) / core
    filled = 100.0 * (layout_area["cell"] + layout_area["macro"] + layout_area["physical"]) / core
    print()
    print(f"{'utilization':<34} {'cells um2':>10} {'macros um2':>10} {'other um2':>10} {'%':>6}")
    print(f"{'start (synthesized)':<34} {synth_area['cell']:>10.0f} {synth_area['macro']:>10.0f} {0:>10.0f} {start:>6.1f}")
    print(f"{'layout without fill and taps':<34} {layout_area['cell']:>10.0f} {layout_area['macro']:>10.0f} {0:>10.0f} {placed:>6.1f}")
    print(f"{'layout with fill and taps':<34} {layout_area['cell']:>10.0f} {layout_area['macro']:>10.0f} "
          f"{layout_area['physical']:>10.0f} {filled:>6.1f}")
    target = targets["starting_utilization_pct"]
    tolerance = targets["starting_utilization_tolerance_pct"]
    miss = f"starting utilization is {start:.1f}%, not {target:g}% within {tolerance:g}%"
    if start > target + tolerance and args.accepted is not None:
        if round(start, 1) <= args.accepted:
            listed.append(f"{miss}, within the {args.accepted:g}% that signoff/pending accepts")
        else:
            misses.append(f"{miss}, and over the {args.accepted:g}% that signoff/pending accepts")
    elif abs(start - target) > tolerance:
        misses.append(miss)
    return misses, listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--targets", default=TARGETS)
    parser.add_argument("--accepted", type=float, default=os.environ.get("LISTED_FIGURE") or None,
                        help="starting utilization in percent that a row of signoff/pending accepts (set by scripts/listed.sh)")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if a target is missed")
    args = parser.parse_args()

    try:
        misses, listed = check(args)
    except Exception as error:
        print(f"ERROR cell check cannot run: {error}")
        return BROKEN

    print()
    for miss in misses:
        print(f"FAIL {miss}")
    for miss in listed:
        print(f"LISTED {miss}")
    if args.expect_failure:
        if misses:
            print(f"cell check failed on the bad input, as it must ({len(misses)} misses)")
            return 0
        print("cell check passed a bad input")
        return MISS
    if misses:
        print("cell check FAILED")
        return MISS
    if listed:
        print("cell check passed but for the listed miss")
        return LISTED
    print("cell check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
