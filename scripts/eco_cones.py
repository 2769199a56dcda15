#!/usr/bin/env python3
"""Aalst-ENC late-change cones"""
import argparse
import collections
import gzip
import os
import re
import sys
import time

# Scan pins of new registers are left to the stitch. A new register names its clock port, and the
# layout moves it to a leaf of that clock. Changed registers keep their own clock pins.
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
BROKEN = 2


class CannotRun(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Pin directions and output functions of every cell; a cell with state is sequential."""
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise CannotRun(f"no Liberty file {path}")
        text = open_text(path).read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            start = match.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            pins = {}
            functions = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s*(?=pin\s*\(|\}\s*$)", body, re.M | re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and pins[pin.group(1)] == "output":
                    functions[pin.group(1)] = function.group(1)
            stateful = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M))
            cells[name] = {"pins": pins, "functions": functions, "sequential": stateful}
    if not cells:
        raise CannotRun("the Liberty files hold no cells")
    return cells


def read_lef_macros(paths):
    """Pin directions of every block macro."""
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            raise CannotRun(f"no LEF file {path}")
        name = None
        pin = None
        pins = {}
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, pins, pin = words[1], {}, None
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                macros[name] = pins
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[pin] = words[1].rstrip(";").lower()
    return macros


def read_netlist(path):
    """Instances of a flat netlist: name to (master, {pin: net}), and the ports."""
    if not os.path.exists(path):
        raise CannotRun(f"no netlist {path}")
    text = open(path).read()
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    if re.search(r"^\s*assign\s", text, re.M):
        raise CannotRun(f"{path} has assign statements, which this script does not read")
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            connection = connection.strip()
            if connection.startswith("{"):
                bits = [bit.strip() for bit in connection[1:-1].split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net[1:] if net.startswith("\\") else net
            elif connection:
                pins[pin] = connection[1:] if connection.startswith("\\") else connection
        # cells without pins (taps) carry no logic
        if pins:
            instances[name] = (master, pins)
    if not instances:
        raise CannotRun(f"{path} holds no instances")
    return instances, ports


def register_name(name):
    return re.sub(r"\$.*$", "", name)


class Netlist:
    def __init__(self, path, cells, macros):
        self.path = path
        self.instances, self.ports = read_netlist(path)
        self.cells = cells
        self.macros = macros
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in cells and master not in macros:
                raise CannotRun(f"{path}: no Liberty or LEF view of {master} ({name})")
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise CannotRun(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, _) in self.instances.items():
            if self.register(master):
                self.registers.setdefault(register_name(name), name)

    def is_output(self, master, pin):
        if master in self.macros:
            if pin not in self.macros[master]:
                raise CannotRun(f"{self.path}: {master} has no pin {pin} in its LEF")
            return self.macros[master][pin] == "output"
        return self.cells[master]["pins"].get(pin) == "output"

    def register(self, master):
        return master not in self.macros and self.cells[master]["sequential"] and not master.startswith("ICG")

    def cell_kind(self, master):
        return re.sub(r"x(p?\d+f?)_ASAP7_75t_(R|L|SL)$", "", master)


def read_points(path):
    """The change's points: kept nets whose function changes, registers whose inputs change, and
    the kept nets at which a copied cone stops."""
    if not os.path.exists(path):
        raise CannotRun(f"no points file {path}")
    points = {"net": [], "register": [], "boundary": []}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] not in points or len(words) < 2:
            raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
        points[words[0]] += words[1:]
    return points


def matching(names, patterns, what):
    """Names that fit the patterns, in which only * is a wildcard, since names hold brackets."""
    found = {}
    for pattern in patterns:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        hits = [name for name in names if expression.match(name)]
        if not hits:
            raise CannotRun(f"no {what} matches {pattern}")
        for name in hits:
            found[name] = pattern
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the routed database that the change starts from")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--points", required=True, help="the change's points and boundary nets")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--output", required=True)
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the inputs are refused")
    args = parser.parse_args()

    try:
        libraries = os.environ.get("SLOW_LIBS", "").split()
        if not libraries:
            raise CannotRun("SLOW_LIBS is not set (run through make)")
        start = time.time()
        cells = read_liberty(libraries)
        macros = read_lef_macros(args.lef)
        print(f"read {len(cells)} cells and {len(macros)} macros in {time.time() - start:.0f} s")
        base = Netlist(args.base, cells, macros)
        revised = Netlist(args.revised, cells, macros)
        for netlist in (base, revised):
            print(f"read {netlist.path}: {len(netlist.instances)} instances, {len(netlist.registers)} registers")
        points = read_points(args.points)

        # registers by name: the revision may add some, never remove one
        new_registers = sorted(set(revised.registers) - set(base.registers))
        removed = sorted(set(base.registers) - set(revised.registers))
        if removed:
            raise CannotRun(f"the revised netlist lacks {len(removed)} registers, such as {removed[0]}")
        print(f"{len(new_registers)} new registers: {' '.join(new_registers) or 'none'}")

        # kept nets at which a copy stops, which both netlists must have by name
        boundary = matching(revised.driver, points["boundary"], "revised net")
        for net in boundary:
            if net not in base.driver:
                raise CannotRun(f"the base netlist has no driven net {net}")
        boundary = set(boundary)
        changed_nets = matching(revised.driver, points["net"], "revised net")
        for net in changed_nets:
            if net not in base.driver:
                raise CannotRun(f"the base netlist has no driven net {net}")
            if net in boundary:
                raise CannotRun(f"{net} is both a changed net and a boundary")
        changed_registers = matching(set(revised.registers) - set(new_registers), points["register"], "register")
        print(f"{len(boundary)} boundary nets, {len(changed_nets)} changed nets, {len(changed_registers)} changed registers")

        # copy the revised logic back to the boundary, registers, macros and ports
        new_cells = {}
        new_nets = {}
        references = {}

        def reference(net, forced=False):
            if net in references and not forced:
                return references[net]
            if net in revised.ports and revised.ports[net] == "input":
                if net not in base.ports:
                    raise CannotRun(f"the base netlist has no input port {net}")
                references[net] = ("port", net)
                return references[net]
            if net in boundary and not forced:
                references[net] = ("base", net)
                return references[net]
            name, pin = revised.driver.get(net, (None, None))
            if name is None:
                raise CannotRun(f"revised net {net} has no driver")
            master, pins = revised.instances[name]
            if master in macros:
                if name not in base.instances or base.instances[name][0] != master:
                    raise CannotRun(f"revised net {net} comes from macro {name}, which the base lacks")
                references[net] = ("pin", name, pin)
            elif revised.register(master):
                key = register_name(name)
                if key in new_registers:
                    references[net] = ("register", name, pin)
                else:
                    base_name = base.registers[key]
                    if pin not in base.instances[base_name][1]:
                        raise CannotRun(f"register {key} drives {pin} in the revision, the base's does not")
                    references[net] = ("pin", base_name, pin)
            elif revised.cell_kind(master) == "BUF":
                references[net] = reference(pins["A"])
            elif master.startswith("ICG"):
                raise CannotRun(f"revised net {net} comes from clock gate {name}; a changed enable is not handled")
            else:
                references[net] = ("net", args.prefix + re.sub(r"\W", "", net))
                new_cells[name] = master
                for other_pin, other in pins.items():
                    if revised.is_output(master, other_pin):
                        new_nets[other] = args.prefix + re.sub(r"\W", "", other)
                    else:
                        reference(other)
            return references[net]

        sys.setrecursionlimit(100000)
        for net in changed_nets:
            reference(net, forced=True)
        rewired = []
        for key in changed_registers:
            name = revised.registers[key]
            master, pins = revised.instances[name]
            for pin, net in sorted(pins.items()):
                if revised.is_output(master, pin) or pin in SCAN_PINS or pin in CLOCK_PINS:
                    continue
                reference(net)
                rewired.append((base.registers[key], pin, net))
        for key in new_registers:
            name = revised.registers[key]
            master, pins = revised.instances[name]
            for pin, net in pins.items():
                if revised.is_output(master, pin):
                    new_nets[net] = args.prefix + re.sub(r"\W", "", net)
                elif pin not in SCAN_PINS:
                    reference(net)

        def source(base_net):
            if base_net in base.ports:
                return f"port {base_net}"
            name, pin = base.driver[base_net]
            return f"pin {name} {pin}"

        def written(net):
            ref = references[net]
            if ref[0] == "net":
                return f"net {ref[1]}"
            if ref[0] == "register":
                return f"net {new_nets[net]}"
            if ref[0] == "port":
                return f"port {ref[1]}"
            if ref[0] == "pin":
                return f"pin {ref[1]} {ref[2]}"
            return source(ref[1])

        with open(args.output, "w") as out:
            out.write(f"# Generated by scripts/eco_cones.py from {args.base}, {args.revised} and {args.points}\n")
            for name in sorted(new_cells):
                out.write(f"cell {args.prefix}{name} {new_cells[name]}\n")
            new_instances = [revised.registers[key] for key in new_registers]
            for name in new_instances:
                out.write(f"register {name} {revised.instances[name][0]}\n")
            for name in sorted(new_cells) + new_instances:
                master, pins = revised.instances[name]
                instance = name if name in new_instances else args.prefix + name
                for pin, net in sorted(pins.items()):
                    if revised.is_output(master, pin):
                        if net in new_nets:
                            out.write(f"drive {instance} {pin} {new_nets[net]}\n")
                    elif pin in SCAN_PINS:
                        continue
                    else:
                        out.write(f"connect {instance} {pin} {written(net)}\n")
            for net in changed_nets:
                out.write(f"replace {source(net)} {written(net)}\n")
            for instance, pin, net in rewired:
                out.write(f"rewire {instance} {pin} {written(net)}\n")
        kinds = collections.Counter(revised.cell_kind(master) for master in new_cells.values())
        print(f"{len(new_cells)} new gates ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}), "
              f"{len(new_registers)} new registers, {len(changed_nets)} nets replaced, {len(rewired)} register inputs rewired")
        print(f"wrote {args.output}")
    except CannotRun as error:
        print(f"ERROR late-change cones cannot be found: {error}")
        if args.expect_failure:
            print("the bad points were refused, as expected")
            return 0
        return BROKEN
    if args.expect_failure:
        print("FAIL the bad points were taken")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
