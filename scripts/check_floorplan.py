#!/usr/bin/env python3
"""Aalst-ENC floorplan and scan check"""
import argparse
import collections
import glob
import os
import re
import sys
import tomllib

LARGE = "fakeram_256x64"
MACROS = (LARGE, "fakeram7_128x64", "fakeregfile_64x64")
NORTH_ROW = ["u_window_mem0", "u_window_mem1", "u_head_mem0", "u_chain_mem0", "u_chain_mem1",
             "u_chain_mem2", "u_chain_mem3", "u_head_mem1", "u_window_mem2", "u_window_mem3"]
SOUTH_ROW = ["u_window_mem4", "u_window_mem5", "u_stage_mem0", "u_chain_mem4", "u_chain_mem5",
             "u_chain_mem6", "u_chain_mem7", "u_stage_mem1", "u_window_mem6", "u_window_mem7"]
PIN_SIDES = [
    (re.compile(r"^(s_axis_|ahb_|irq$|core_rst_n$|fab_rst_n$)"), {"north"}),
    (re.compile(r"^m_axi_"), {"south"}),
    (re.compile(r"^ring_w_"), {"west"}),
    (re.compile(r"^ring_e_"), {"east"}),
    (re.compile(r"^(core_clk|fab_clk|scan_en|test_mode|scan_in|scan_out)"), {"north", "south"}),
]
TARGETS = "signoff/aalst_enc.targets.toml"
FILL = re.compile(r"^(FILLER|DECAP)")
PLACED_UTILIZATION_LIMIT = 0.60
CHAIN_LIMIT = 700
CHAIN_COUNT = 44
FLUSH_TOLERANCE = 0.1
TOP_SIGNAL_LAYER = 7
RING_LAYER = "M6"
LISTED = 3


class Check:
    def __init__(self):
        self.failures = []
        self.listed = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "units": 1000.0}
    text = open(path).read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [float(value) / design["units"] for value in die.groups()]
    statements = []
    current = []
    section = None
    for line in text.splitlines():
        words = line.split()
        if not current and words and words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "END"):
            section = None if words[0] == "END" else words[0]
            continue
        if section is None:
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append((section, " ".join(current).strip()))
            current = []
    for section, statement in statements:
        if not statement.startswith("-"):
            continue
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                design["components"][name] = (master, float(x) / design["units"], float(y) / design["units"], orient)
            else:
                name, master = statement.split()[1:3]
                design["components"][name] = (master, None, None, None)
        elif section == "PINS":
            name = statement.split()[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            design["pins"][name] = (
                layer.group(1) if layer else None,
                float(place.group(2)) / design["units"] if place else None,
                float(place.group(3)) / design["units"] if place else None,
                net.group(1) if net else name,
            )
        elif section == "NETS":
            name = statement.split()[1]
            body = statement.split("+")[0]
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        elif section == "BLOCKAGES":
            match = re.search(r"PLACEMENT\s*(\+\s*SOFT)?.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if match:
                box = [float(value) / design["units"] for value in match.groups()[1:]]
                design["blockages"].append((bool(match.group(1)), box))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def main():
    try:
        return run()
    except Exception as error:
        print(f"ERROR floorplan check cannot run: {error!r}")
        return 2


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", help="sizes written by the floorplan step")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed and filled")
    parser.add_argument("--accepted", type=float, default=os.environ.get("LISTED_FIGURE") or None,
                        help="starting utilization in percent that a row of signoff/pending accepts (set by scripts/listed.sh)")
    parser.add_argument("--expect-failure", action="store_true")
    args = parser.parse_args()

    for path in (args.def_file, args.chains, args.settings, TARGETS):
        if not os.path.exists(path):
            print(f"ERROR floorplan check cannot run: no file {path}")
            return 2
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
                           + [os.path.join(platform, name + ".lef") for name in MACROS])
    settings = read_settings(args.settings)
    with open(TARGETS, "rb") as handle:
        targets = tomllib.load(handle)
    planned = targets["starting_utilization_pct"] / 100.0
    tolerance = targets["starting_utilization_tolerance_pct"] / 100.0
    check = Check()

    print(f"reading {args.def_file}")
    design = read_def(args.def_file)
    die_left, die_bottom, die_right, die_top = design["die"]
    die_width = die_right - die_left
    die_height = die_top - die_bottom
    margin = float(settings["core_margin"])
    core = [die_left + margin, die_bottom + margin, die_right - margin, die_top - margin]

    # outline and utilization
    print("checking outline and utilization")
    check.expect(abs(die_width / die_height - 2.0) < 0.02, f"die {die_width:.2f} x {die_height:.2f} um is not 2:1")
    check.expect(abs(float(settings["core_utilization"]) - planned) < 1e-6,
                 f"flow starts at utilization {settings['core_utilization']}, not {planned}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if args.floorplan:
        figures = dict(line.split() for line in open(args.floorplan) if line.strip())
        start = (float(figures["cell_area_um2"]) + float(figures["macro_area_um2"])) / core_area
        print(f"  starting utilization {100 * start:.1f}%")
        miss = f"starting utilization {100 * start:.1f}% is not {100 * planned:g}% within {100 * tolerance:g}%"
        if start > planned + tolerance and args.accepted is not None:
            if round(100 * start, 1) <= args.accepted:
                check.listed.append(f"{miss}, within the {args.accepted:g}% that signoff/pending accepts")
            else:
                check.expect(False, f"{miss}, and over the {args.accepted:g}% that signoff/pending accepts")
        else:
            check.expect(abs(start - planned) <= tolerance, miss)
    cell_area = 0.0
    macro_area = 0.0
    fill_area = 0.0
    for master, *_ in design["components"].values():
        if master not in sizes:
            check.expect(False, f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        if master in MACROS:
            macro_area += width * height
        elif FILL.match(master):
            fill_area += width * height
        else:
            cell_area += width * height
    placed = (cell_area + macro_area) / core_area
    print(f"  placed utilization {100 * placed:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core")
    if fill_area:
        print(f"  fill and decap cells add {100 * fill_area / core_area:.1f}%, which the limit leaves out")
    check.expect(placed <= PLACED_UTILIZATION_LIMIT, f"placed utilization {100 * placed:.1f}% is over {100 * PLACED_UTILIZATION_LIMIT:.0f}%")

    # macros
    print("checking macros")
    macros = {name: component for name, component in design["components"].items() if component[0] in MACROS}
    check.expect(len(macros) == 24, f"{len(macros)} macros, not 24")

    def find(short):
        found = [name for name in macros if re.search(rf"(^|[./]){short}([./]|$)", name)]
        check.expect(len(found) == 1, f"macro {short}: {len(found)} instances")
        return found[0] if len(found) == 1 else None

    for name, component in macros.items():
        check.expect(component[3] in ("N", "FN"), f"macro {name} stands in {component[3]}, not R0 or MY")
    for row, edge in ((NORTH_ROW, "north"), (SOUTH_ROW, "south")):
        placed_row = []
        for short in row:
            name = find(short)
            if not name:
                continue
            box = macro_box(macros[name], sizes)
            check.expect(macros[name][0] == LARGE, f"{short} is not a {LARGE}")
            if edge == "north":
                check.expect(abs(box[3] - core[3]) <= FLUSH_TOLERANCE, f"{short} is not flush with the north core edge")
            else:
                check.expect(abs(box[1] - core[1]) <= FLUSH_TOLERANCE, f"{short} is not flush with the south core edge")
            placed_row.append((box[0], short, macros[name][3]))
        order = [short for _, short, _ in sorted(placed_row)]
        check.expect(order == row, f"{edge} row runs {' '.join(order)}")
        for index, (_, short, orient) in enumerate(sorted(placed_row)):
            wanted = "FN" if index % 2 == 0 else "N"
            check.expect(orient == wanted, f"{short} stands in {orient}, so its pins do not face its pair's channel")
    band = [core[0], core[1] + 42.0, core[2], core[3] - 42.0]
    for short in ("u_table_mem0", "u_table_mem1", "u_hist_mem0", "u_hist_mem1"):
        name = find(short)
        if name:
            box = macro_box(macros[name], sizes)
            check.expect(box[1] >= band[1] and box[3] <= band[3], f"{short} is not in the middle band")
    boxes = {name: macro_box(component, sizes) for name, component in macros.items()}
    for name, box in boxes.items():
        check.expect(box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3,
                     f"macro {name} leaves the core")
        for other, other_box in boxes.items():
            if other < name and overlaps(box, other_box):
                check.expect(False, f"macros {name} and {other} overlap")

    # keep-outs
    print("checking keep-outs")
    halo = float(settings["macro_halo"])
    intruders = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master in MACROS or x is None or master not in sizes:
            continue
        # Fill and decap cells may stand in a halo, which keeps logic, not fill, away from the macro pins.
        if FILL.match(master):
            continue
        width, height = sizes[master]
        cell = [x, y, x + width, y + height]
        for box in boxes.values():
            if overlaps(cell, [box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3]):
                intruders += 1
                if intruders <= 5:
                    check.expect(False, f"cell {name} lies in a macro halo")
                break
    print(f"  {intruders} cells in macro halos")
    soft = [box for is_soft, box in design["blockages"] if is_soft]
    channel = float(settings["pair_channel"])
    pair_channels = 0
    for box in soft:
        if abs((box[2] - box[0]) - channel) < 0.1 and abs((box[3] - box[1]) - 42.0) < 0.2:
            pair_channels += 1
    if args.routed:
        print(f"  {pair_channels} pin channels with soft blockages, not checked since they serve placement only")
    else:
        print(f"  {pair_channels} pin channels with soft blockages")
        check.expect(pair_channels == 10, f"{pair_channels} of 10 pin channels have a soft blockage")

    # pins
    print("checking pin sides and layers")
    tolerance = 1.0
    for pin, (layer, x, y, _) in design["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        if x is None:
            check.expect(False, f"pin {pin} is not placed")
            continue
        sides = set()
        if y >= die_top - tolerance:
            sides.add("north")
        if y <= die_bottom + tolerance:
            sides.add("south")
        if x <= die_left + tolerance:
            sides.add("west")
        if x >= die_right - tolerance:
            sides.add("east")
        base = re.sub(r"\[\d+\]$", "", pin)
        for pattern, wanted in PIN_SIDES:
            if pattern.search(base):
                check.expect(bool(sides & wanted), f"pin {pin} is on {sorted(sides) or 'no edge'}, not {' or '.join(sorted(wanted))}")
                break
        else:
            check.expect(False, f"pin {pin} belongs to no interface")
        number = int(layer[1:]) if layer and layer.startswith("M") else 99
        check.expect(number <= TOP_SIGNAL_LAYER, f"pin {pin} is on {layer}, above M{TOP_SIGNAL_LAYER}")
        if base.startswith("ring_"):
            check.expect(layer == RING_LAYER, f"ring pin {pin} is on {layer}, not {RING_LAYER}")
    for side in ("ring_w_", "ring_e_"):
        heights = [y for pin, (_, _, y, _) in design["pins"].items() if pin.startswith(side) and y is not None]
        if heights:
            spread = (max(heights) - min(heights)) / die_height
            print(f"  {side}* spreads over {100 * spread:.0f}% of the edge")
            check.expect(spread >= 0.95, f"{side}* pins cover only {100 * spread:.0f}% of their edge")

    # routing layers of the flow
    print("checking routing layers")
    top = re.match(r"M(\d+)-M(\d+)", settings["signal_layers"])
    check.expect(top is not None and int(top.group(2)) == TOP_SIGNAL_LAYER, f"signals route on {settings['signal_layers']}, not M1-M7")
    check.expect(settings.get("ring_layer") == RING_LAYER, f"the ring runs on {settings.get('ring_layer')}, not {RING_LAYER}")
    for name in ("pin_horizontal_layers", "pin_vertical_layers"):
        for layer in settings[name].split():
            check.expect(int(layer[1:]) <= TOP_SIGNAL_LAYER, f"{name} holds {layer}, above M{TOP_SIGNAL_LAYER}")

    # scan chains
    print("checking scan chains")
    chains = {}
    for line in open(args.chains):
        words = line.split()
        if len(words) == 3 and words[0].isdigit():
            chains[int(words[0])] = (words[1], int(words[2]))
    check.expect(sorted(chains) == list(range(CHAIN_COUNT)), f"chains {sorted(chains)} are not 0 to {CHAIN_COUNT - 1}")
    for chain, (clock, length) in sorted(chains.items()):
        check.expect(length <= CHAIN_LIMIT, f"chain {chain} holds {length} flops, over {CHAIN_LIMIT}")
    trace_chains(design, chains, check)

    print()
    for failure in check.failures:
        print(f"FAIL {failure}")
    for miss in check.listed:
        print(f"LISTED {miss}")
    failed = bool(check.failures)
    if args.expect_failure:
        if failed:
            print(f"floorplan check failed on the bad input, as it must ({len(check.failures)} faults)")
            return 0
        print("floorplan check passed a bad input")
        return 1
    if failed:
        print("floorplan check FAILED")
        return 1
    if check.listed:
        print("floorplan check passed but for the listed miss")
        return LISTED
    print("floorplan check passed")
    return 0


def trace_chains(design, chains, check):
    """Follow each chain from scan_in through the scan flops to scan_out."""
    masters = {name: component[0] for name, component in design["components"].items()}
    sinks = collections.defaultdict(list)
    drivers = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = masters.get(inst, "")
            if pin in ("QN", "Q", "Y", "GCLK", "H", "L"):
                drivers[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
    port_nets = {pin: net for pin, (_, _, _, net) in design["pins"].items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    visited = set()

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for port in ("core_clk", "fab_clk"):
                if port_nets.get(port) == net:
                    return port
            driver = drivers.get(net)
            if driver is None:
                return None
            net = pin_net.get((driver[0], "CLK")) or pin_net.get((driver[0], "A"))
        return None

    def next_stop(net, chain):
        """Search through buffers and inverters for the next scan input or the chain's scan_out."""
        frontier = [net]
        # The router's repair can put ten or more buffers on a chain net that also feeds logic.
        for _ in range(32):
            following = []
            for current in frontier:
                if current == port_nets.get(f"scan_out[{chain}]"):
                    return "out", None
                for inst, pin in sinks.get(current, []):
                    if pin == "SI" and inst in scan_flops:
                        return "flop", inst
                    if pin == "A" and masters.get(inst, "").startswith(("BUF", "INV")):
                        following.append(pin_net.get((inst, "Y")))
            frontier = [current for current in following if current]
            if not frontier:
                break
        return None, None

    for chain, (clock, length) in sorted(chains.items()):
        net = port_nets.get(f"scan_in[{chain}]")
        flops = []
        ending = None
        for _ in range(len(scan_flops) + 1):
            ending, inst = next_stop(net, chain)
            if ending != "flop":
                break
            if inst in visited:
                check.expect(False, f"chain {chain} loops at {inst}")
                break
            visited.add(inst)
            flops.append(inst)
            net = pin_net.get((inst, "QN"))
        check.expect(ending == "out", f"chain {chain} does not reach scan_out[{chain}]")
        check.expect(len(flops) == length, f"chain {chain} holds {len(flops)} flops, the flow listed {length}")
        check.expect(len(flops) <= CHAIN_LIMIT, f"chain {chain} holds {len(flops)} flops, over {CHAIN_LIMIT}")
        clocks = {clock_of(inst) for inst in flops}
        check.expect(clocks <= {clock}, f"chain {chain} mixes clocks {sorted(str(c) for c in clocks)}")
        if flops:
            check.expect(not re.search(r"[./]stage1(\\?\[\d+\\?\])?(\$|$)", flops[-1]), f"chain {chain} ends on the synchronizer stage {flops[-1]}")
    missing = len(scan_flops - visited)
    print(f"  traced {len(visited)} of {len(scan_flops)} scan flops on {len(chains)} chains")
    check.expect(missing == 0, f"{missing} scan flops are on no chain")


if __name__ == "__main__":
    sys.exit(main())
