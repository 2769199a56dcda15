#!/usr/bin/env python3
"""Aalst-ENC hand-off view check"""
import argparse
import fnmatch
import mmap
import pathlib
import re
import sys

CORNERS = ("slow", "typical", "fast")
SDC_FILES = ("func.sdc", "shift.sdc", "crossings.sdc", "func_model.sdc")


def def_ports(path):
    """Return the signal and supply port names of a DEF's PINS section."""
    signals, supplies = set(), set()
    inside = False
    with open(path, errors="replace") as def_file:
        for line in def_file:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside and line.lstrip().startswith("- "):
                name = line.split()[1]
                if re.search(r"\+ USE (POWER|GROUND)", line):
                    supplies.add(name)
                else:
                    signals.add(name)
    return signals, supplies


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


def check_liberty(path, top, signals):
    text = path.read_text(errors="replace")
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text, re.M)
    if not cell:
        return [f"{path}: no cell {top}"], 0
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text[cell.end():], re.M))
    return compare(str(path), pins, signals), len(pins)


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
    faults = []
    if path.name == "func_model.sdc" and re.search(r"^\s*set_driving_cell", text, re.M):
        faults.append(f"{path}: still sets a driving cell")
    if path.name != "crossings.sdc" and not re.search(r"^\s*create_clock\b", text, re.M):
        faults.append(f"{path}: creates no clock")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF whose ports the views must carry")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", default="aalst_enc")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the check fails")
    parser.add_argument("--expected-faults", help="with --expect-failure, a file of faults that must all be found")
    args = parser.parse_args()

    views = pathlib.Path(args.views)
    top = args.top
    faults = []

    # read the ports of the routed block
    print(f"reading the ports of {args.def_file}")
    signals, supplies = def_ports(args.def_file)
    print(f"   {len(signals)} signal ports, {len(supplies)} supply ports")
    if not signals:
        faults.append(f"{args.def_file}: no ports")

    # check every view for presence and size
    expected = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.spef"]
    expected += [f"{top}_{corner}.lib" for corner in CORNERS]
    expected += [f"sdc/{name}" for name in SDC_FILES]
    present = {}
    for name in expected:
        path = views / name
        if not path.is_file():
            faults.append(f"{path}: missing")
        elif path.stat().st_size == 0:
            faults.append(f"{path}: empty")
        else:
            present[name] = path

    # check the top and its ports in each view
    def report(name, result, unit):
        view_faults, count = result
        faults.extend(view_faults)
        print(f"   {name}: {count} {unit}, {'fault' if view_faults else 'ok'}")

    print(f"checking the views in {views}")
    if f"{top}.gds" in present:
        gds_faults = check_gds(present[f"{top}.gds"], top)
        faults.extend(gds_faults)
        print(f"   {top}.gds: structure {top} {'missing' if gds_faults else 'found'}")
    if f"{top}.lef" in present:
        report(f"{top}.lef", check_lef(present[f"{top}.lef"], top, signals, supplies), "pins")
    for corner in CORNERS:
        name = f"{top}_{corner}.lib"
        if name in present:
            report(name, check_liberty(present[name], top, signals), "pins")
    if f"{top}.v" in present:
        report(f"{top}.v", check_netlist(present[f"{top}.v"], top, signals), "ports")
    if f"{top}.spef" in present:
        report(f"{top}.spef", check_spef(present[f"{top}.spef"], top, signals), "ports")
    for name in SDC_FILES:
        if f"sdc/{name}" in present:
            report(f"sdc/{name}", check_sdc(present[f"sdc/{name}"], signals), "port names")

    # judge
    for fault in faults:
        print(f"FAULT {fault}")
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
        print(f"hand-off check failed on the bad input with {len(faults)} faults, as it must")
        return 0
    print(f"hand-off check {'FAILED' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
