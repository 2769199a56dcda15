#!/usr/bin/env python3
"""Aalst-ENC hand-off view check"""
import argparse
import fnmatch
import hashlib
import itertools
import mmap
import pathlib
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
INTERFACES = re.compile(r"^(m_axi|s_axis|ahb|ring_w|ring_e)_")
# an absolute path: a word that starts with a slash and holds another
MACHINE_PATH = re.compile(r"(^|[\s{\"\[=])(/[^\s/\"}\]]+/\S*)")
HELPERS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_tree_built)\b|::env\b|-reference_pin\b|\{\*\}")


def sdc_names():
    names = [f"{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    names += [f"func_model_{corner}.sdc" for corner in CORNERS]
    return names + ["crossings.sdc"]


def def_ports(path):
    """Return the signal and supply ports of a DEF's PINS section, the die and each signal pin's layer and place."""
    signals, supplies, places = set(), set(), {}
    die = None
    inside = False
    statement = []
    with open(path, errors="replace") as def_file:
        for line in def_file:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    name = text.split()[1]
                    if re.search(r"\+ USE (POWER|GROUND)", text):
                        supplies.add(name)
                        continue
                    signals.add(name)
                    layer = re.search(r"\+ LAYER (\S+)", text)
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if layer and place:
                        places[name] = (layer.group(1), int(place.group(1)), int(place.group(2)))
    return signals, supplies, die, places


def pin_sides(die, places):
    """Return {(side, interface): [layers, count, low, high]} with the span along the edge in um."""
    x_low, y_low, x_high, y_high = die
    sides = {}
    for name, (layer, x, y) in places.items():
        gaps = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
        side = min(gaps, key=gaps.get)
        interface = INTERFACES.match(name)
        interface = interface.group(1) + "_*" if interface else re.sub(r"\[\d+\]$", "", name)
        along = (x if side in ("north", "south") else y) / 1000
        entry = sides.setdefault((side, interface), [set(), 0, along, along])
        entry[0].add(layer)
        entry[1] += 1
        entry[2] = min(entry[2], along)
        entry[3] = max(entry[3], along)
    return sides


def compare(label, found, expected):
    """Return the faults of a port list against the DEF's."""
    faults = []
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    if missing:
        faults.append(f"{label}: {len(missing)} ports of the DEF missing, such as {', '.join(missing[:3])}")
    if extra:
        faults.append(f"{label}: {len(extra)} ports that the DEF lacks, such as {', '.join(extra[:3])}")
    return faults


def check_lef(path, top, signals, supplies):
    text = path.read_text(errors="replace")
    if not re.search(rf"^MACRO {re.escape(top)}\s*$", text, re.M):
        return [f"{path}: no MACRO {top}"], 0
    pins = set(re.findall(r"^\s*PIN (\S+)", text, re.M))
    return compare(str(path), pins, signals | supplies), len(pins)


def liberty_delays(text):
    """Return the digest and count of the numbers in the delay and check tables after the cell."""
    digest = hashlib.sha256()
    count = 0
    for table in re.finditer(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{(.*?)\}", text, re.S):
        values = re.search(r"values\s*\((.*?)\)\s*;", table.group(2), re.S)
        if values:
            numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values.group(1))
            digest.update(" ".join(numbers).encode())
            count += len(numbers)
    return digest.hexdigest(), count


def check_liberty(path, top, corner, signals):
    text = path.read_text(errors="replace")
    faults = []
    library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if not library or library.group(1) != f"{top}_{corner}":
        faults.append(f"{path}: library is {library.group(1) if library else 'unnamed'}, not {top}_{corner}")
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text, re.M)
    if not cell:
        return faults + [f"{path}: no cell {top}"], 0, None
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text[cell.end():], re.M))
    digest, count = liberty_delays(text[cell.end():])
    if not count:
        faults.append(f"{path}: no delay or check tables")
        digest = None
    return faults + compare(str(path), pins, signals), len(pins), digest


def check_netlist(path, top, signals):
    text = path.read_text(errors="replace")
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        return [f"{path}: no module {top}"], 0
    ports = set()
    for declaration in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        high, low, names = declaration.groups()
        for name in (item.strip() for item in names.split(",")):
            if high is None:
                ports.add(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
    return compare(str(path), ports, signals), len(ports)


def check_spef(path, top, signals):
    ports = set()
    design = None
    with open(path, errors="replace") as spef:
        inside = False
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                inside = True
            elif inside:
                if not line.strip() or line.startswith("*D_NET") or line.startswith("*POWER") or line.startswith("*GROUND"):
                    break
                ports.add(line.split()[0])
    if design != top:
        return [f"{path}: design is {design}, not {top}"], 0
    return compare(str(path), ports, signals), len(ports)


def check_gds(path, top):
    with open(path, "rb") as gds_file, mmap.mmap(gds_file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            return [f"{path}: no GDSII header"]
        name = top.encode()
        if len(name) % 2:
            name += b"\x00"
        record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
        if data.find(record) < 0:
            return [f"{path}: no structure {top}"]
    return []


def check_sdc(path, ports):
    text = path.read_text(errors="replace")
    commands = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
    faults = []
    if not re.match(r"^# .*\n# Generated by ", text):
        faults.append(f"{path}: does not say that it is generated and by what")
    for line in commands:
        if re.match(r"^\s*source\b", line) or re.search(r"\[\s*source\b", line):
            faults.append(f"{path}: sources another file: {line.strip()[:80]}")
        path_word = MACHINE_PATH.search(line)
        if path_word:
            faults.append(f"{path}: names a path of this machine: {path_word.group(2)[:80]}")
        helper = HELPERS.search(line)
        if helper:
            faults.append(f"{path}: needs a helper script ({helper.group(0)})")
        delay = re.match(r"^\s*set_(input|output)_delay\s+(.*)$", line)
        if delay:
            words = delay.group(2).split()
            values = [word for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            if "-clock" not in words or len(values) != 1:
                faults.append(f"{path}: delay without a clock and one plain number: {line.strip()[:80]}")
    if path.name.startswith("func_model") and re.search(r"^\s*set_driving_cell", text, re.M):
        faults.append(f"{path}: still sets a driving cell")
    if path.name != "crossings.sdc":
        if not re.search(r"^\s*create_clock\b", text, re.M):
            faults.append(f"{path}: creates no clock")
        if not re.search(r"^\s*set_propagated_clock\b", text, re.M):
            faults.append(f"{path}: leaves the clocks ideal, against which its port delays do not hold")
    names = set()
    for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+)\]", text):
        names.update(name for name in group.strip("{}").split() if "$" not in name and "[format" not in name)
    for name in sorted(names):
        if name in ports or any(port.startswith(name + "[") for port in ports):
            continue
        if "*" in name and fnmatch.filter(ports, name):
            continue
        faults.append(f"{path}: port {name} is not a port of the block")
    return faults, len(names)


def check_revision(revision, def_file, views, top):
    """Return the faults of one revision's views, printing what was checked."""
    faults = []
    def_path = pathlib.Path(def_file)
    print(f"revision {revision}: reading the ports of {def_path}")
    if not def_path.is_file():
        return [f"{revision}: {def_path}: missing, so no view can be checked"]
    signals, supplies, die, places = def_ports(def_path)
    print(f"   {len(signals)} signal ports, {len(supplies)} supply ports")
    if not signals:
        faults.append(f"{def_path}: no ports")
    if die and places:
        print("   pins by side: side, interface, layers, count, span along the edge in um")
        for (side, interface), (layers, count, low, high) in sorted(pin_sides(die, places).items()):
            print(f"      {side:5s} {interface:12s} {'/'.join(sorted(layers)):6s} {count:5d} {low:9.2f} {high:9.2f}")

    # check every view for presence and size
    views = pathlib.Path(views)
    expected = [f"{top}.gds", f"{top}.lef", f"{top}.v"]
    expected += [f"{top}_{corner}.spef" for corner in CORNERS]
    expected += [f"{top}_{corner}.lib" for corner in CORNERS]
    expected += [f"sdc/{name}" for name in sdc_names()]
    present = {}
    for name in expected:
        path = views / name
        if not path.is_file():
            faults.append(f"{path}: missing")
        elif path.stat().st_size == 0:
            faults.append(f"{path}: empty")
        else:
            present[name] = path
    print(f"revision {revision}: checking {len(present)} of {len(expected)} views in {views}")

    # check the top and its ports in each view
    def report(name, view_faults, count, unit):
        faults.extend(view_faults)
        size = present[name].stat().st_size
        size = f"{size / 1e6:.1f} MB" if size >= 1e6 else f"{size / 1e3:.1f} kB"
        print(f"   {name}: {size}, {count} {unit}, {'fault' if view_faults else 'ok'}")

    if f"{top}.gds" in present:
        gds_faults = check_gds(present[f"{top}.gds"], top)
        report(f"{top}.gds", gds_faults, 0 if gds_faults else 1, f"structure {top}")
    if f"{top}.lef" in present:
        report(f"{top}.lef", *check_lef(present[f"{top}.lef"], top, signals, supplies), "pins")
    if f"{top}.v" in present:
        report(f"{top}.v", *check_netlist(present[f"{top}.v"], top, signals), "ports")
    for corner in CORNERS:
        name = f"{top}_{corner}.spef"
        if name in present:
            report(name, *check_spef(present[name], top, signals), "ports")
    digests = {}
    for corner in CORNERS:
        name = f"{top}_{corner}.lib"
        if name in present:
            view_faults, count, digest = check_liberty(present[name], top, corner, signals)
            report(name, view_faults, count, "pins")
            if digest:
                digests[corner] = digest
    for first, second in itertools.combinations(CORNERS, 2):
        if first in digests and digests.get(first) == digests.get(second):
            faults.append(f"{views}/{top}_{second}.lib: same delays as {top}_{first}.lib")
    if len(digests) == len(CORNERS) and len(set(digests.values())) == len(CORNERS):
        print("   the three timing models have distinct delays")
    for name in sdc_names():
        if f"sdc/{name}" in present:
            report(f"sdc/{name}", *check_sdc(present[f"sdc/{name}"], signals), "port names")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "VIEWS"),
                        help="a revision, its routed DEF and its folder of views; give one for each revision")
    parser.add_argument("--top", default="aalst_enc")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the check fails")
    parser.add_argument("--expected-faults", help="with --expect-failure, a file of faults that must all be found")
    args = parser.parse_args()

    faults = []
    for revision, def_file, views in args.revision:
        faults.extend(check_revision(revision, def_file, views, args.top))

    # judge
    for fault in faults:
        print(f"FAULT {fault}")
    revisions = ", ".join(revision for revision, _, _ in args.revision)
    if args.expect_failure:
        if not faults:
            print("hand-off check passed on the bad input")
            return 1
        if args.expected_faults:
            wanted = [line.strip() for line in open(args.expected_faults) if line.strip()]
            unseen = [line for line in wanted if not any(line in fault for fault in faults)]
            for line in unseen:
                print(f"planted fault not found: {line}")
            if unseen:
                return 1
            print(f"all {len(wanted)} planted faults found")
        print(f"hand-off check failed on the bad input with {len(faults)} faults, as it must")
        return 0
    print(f"hand-off check of {revisions} {'FAILED' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
