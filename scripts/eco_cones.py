#!/usr/bin/env python3
"""Aalst-ENC late-change cones"""
import argparse
import collections
import gzip
import hashlib
import os
import re
import sys
import time

# Random patterns per net. A revised netlist is matched to the base by the value that each net
# takes over these patterns, because resynthesis of a changed RTL can restructure far from the
# change (gate and net names never match). The equivalence check proves the result.
WIDTH = 16384
MASK = (1 << WIDTH) - 1
# A net that is 1 or 0 in all but a few patterns, such as a wide compare, is copied rather than
# matched, since a rare difference would go unseen.
TRUSTED = 256
SCAN_PINS = {"SI", "SE"}
# Clock pins of registers and macros are left out: the enables of the RTL's clock gates stand for them.
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
# Compare in the functional mode, as the equivalence check does.
FUNCTIONAL_MODE = {"scan_en", "test_mode"}

MISS = 1
BROKEN = 2


class CannotRun(Exception):
    pass


# Each block of patterns draws the leaves with its own chance of a 1, so that wide ANDs and ORs
# also toggle in some block.
BIASES = (1, 1, 2, -2, 4, -4, 7, -7)
BLOCK = WIDTH // len(BIASES)


def seed(*parts):
    value = 0
    for index, bias in enumerate(BIASES):
        words = []
        for draw in range(abs(bias)):
            digest = hashlib.shake_256("/".join(parts + (str(index), str(draw))).encode()).digest(BLOCK // 8)
            words.append(int.from_bytes(digest, "little"))
        block = words[0]
        for word in words[1:]:
            block = block | word if bias > 0 else block & word
        value |= block << (index * BLOCK)
    return value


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


def compile_function(expression, inputs):
    """Turn a Liberty function into a Python function of integer bit vectors."""
    text = expression.strip()
    if text in ("0", "1"):
        constant = 0 if text == "0" else MASK
        return (), lambda values: constant
    text = re.sub(r"(\w+)\s*'", r"(!\1)", text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    for name in names:
        if name not in inputs:
            return None
    python = text.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\)\s*\(", ") & (", python)
    python = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", python)
    code = compile(f"({python}) & MASK", expression, "eval")
    return tuple(names), lambda values, code=code, names=names: eval(code, {"MASK": MASK}, dict(zip(names, values)))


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


def informative(value):
    """Tell whether a value toggles often enough for a match by value to be trusted."""
    ones = bin(value).count("1")
    return TRUSTED <= ones <= WIDTH - TRUSTED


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
            if self.sequential(master) and not master.startswith("ICG"):
                self.registers.setdefault(register_name(name), name)

    def is_output(self, master, pin):
        if master in self.macros:
            if pin not in self.macros[master]:
                raise CannotRun(f"{self.path}: {master} has no pin {pin} in its LEF")
            return self.macros[master][pin] == "output"
        return self.cells[master]["pins"].get(pin) == "output"

    def sequential(self, master):
        return master in self.macros or self.cells[master]["sequential"]

    def evaluate(self, name, value):
        """Values of one gate's outputs from the values of its inputs."""
        master, pins = self.instances[name]
        outputs = {}
        for pin, net in pins.items():
            if not self.is_output(master, pin):
                continue
            if master.startswith("ICG"):
                # A gated clock counts as a state of its clock and enables.
                outputs[net] = seed("gate", *(format(value.get(pins.get(each), 0), "x") for each in ("CLK", "ENA", "SE")))
                continue
            key = (master, pin)
            if key not in self.functions:
                function = self.cells[master]["functions"].get(pin)
                compiled = compile_function(function, self.cells[master]["pins"]) if function else None
                if compiled is None:
                    raise CannotRun(f"cannot evaluate {master}/{pin}")
                self.functions[key] = compiled
            names, function = self.functions[key]
            outputs[net] = function([value.get(pins.get(each), 0) for each in names])
        return outputs

    def simulate(self):
        """Give every net its value over the shared random patterns."""
        self.value = {}
        self.functions = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.value[port] = 0 if port in FUNCTIONAL_MODE else seed("port", port)
        pending = {}
        waiting = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if self.sequential(master) and not master.startswith("ICG"):
                key = register_name(name) if master not in self.macros else name
                for pin, net in pins.items():
                    if self.is_output(master, pin):
                        self.value[net] = seed("state", key, pin)
                continue
            inputs = [net for pin, net in pins.items() if not self.is_output(master, pin)]
            pending[name] = len(inputs)
            for net in inputs:
                waiting[net].append(name)
        ready = [name for name, count in pending.items() if count == 0]
        order = []

        def settle(net):
            for name in waiting.get(net, ()):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)

        for net in list(self.value):
            settle(net)
        while ready:
            name = ready.pop()
            order.append(name)
            for net, value in self.evaluate(name, self.value).items():
                self.value[net] = value
                settle(net)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise CannotRun(f"{self.path}: {len(stuck)} gates are in a loop or see an undriven net, such as {stuck[0]}")
        self.order = order
        self.rank = {name: index for index, name in enumerate(order)}

    def combinational(self, name):
        master = self.instances[name][0]
        return not self.sequential(master) or master.startswith("ICG")

    def resimulate(self, overrides):
        """Values after some nets take other values, for the nets downstream of them."""
        value = dict(self.value)
        value.update(overrides)
        gates = set()
        frontier = list(overrides)
        seen = set(overrides)
        while frontier:
            net = frontier.pop()
            for name, _ in self.loads.get(net, ()):
                if name in gates or not self.combinational(name):
                    continue
                gates.add(name)
                master, pins = self.instances[name]
                for pin, other in pins.items():
                    if self.is_output(master, pin) and other not in seen:
                        seen.add(other)
                        frontier.append(other)
        for name in sorted(gates, key=self.rank.get):
            for net, output in self.evaluate(name, value).items():
                if net not in overrides:
                    value[net] = output
        return value, seen

    def fanin(self, nets):
        """Nets in the combinational fan-in of some nets, themselves included."""
        seen = set()
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver and self.combinational(driver[0]):
                master, pins = self.instances[driver[0]]
                frontier += [other for pin, other in pins.items() if not self.is_output(master, pin)]
        return seen

    def endpoints(self):
        """Register, macro and output-port inputs, by a name that both netlists share."""
        points = {}
        for name, instance in self.registers.items():
            master, pins = self.instances[instance]
            for pin, net in pins.items():
                if not self.is_output(master, pin) and pin not in SCAN_PINS:
                    points[(name, pin)] = net
        # Layout drives the scan outputs, which synthesis ties off.
        for port, direction in self.ports.items():
            if direction == "output" and port in self.driver and not port.startswith("scan_out"):
                points[("port", port)] = port
        return points

    def cell_kind(self, master):
        return re.sub(r"x(p?\d+f?)_ASAP7_75t_(R|L|SL)$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the routed database that the change starts from")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        libraries = os.environ.get("SLOW_LIBS", "").split()
        if not libraries:
            raise CannotRun("SLOW_LIBS is not set (run through make)")
        start = time.time()
        cells = read_liberty(libraries)
        macros = read_lef_macros(args.lef)
        print(f"read {len(cells)} cells and {len(macros)} macros in {time.time() - start:.0f} s")

        # simulate both netlists on the same patterns
        base = Netlist(args.base, cells, macros)
        revised = Netlist(args.revised, cells, macros)
        for netlist in (base, revised):
            start = time.time()
            netlist.simulate()
            print(f"simulated {netlist.path}: {len(netlist.instances)} instances, {len(netlist.registers)} registers "
                  f"and macros in {time.time() - start:.0f} s")

        # find the changed endpoints, where some pattern tells the two netlists apart
        base_points = base.endpoints()
        revised_points = revised.endpoints()
        new_registers = sorted(revised.registers[name] for name in set(revised.registers) - set(base.registers))
        removed = sorted(set(base.registers) - set(revised.registers))
        if removed:
            raise CannotRun(f"the revised netlist lacks {len(removed)} registers, such as {removed[0]}")
        changed = {}
        for point, net in revised_points.items():
            if point[0] in base.registers or point[0] == "port":
                if point not in base_points:
                    raise CannotRun(f"the base netlist has no pin {point[1]} on {point[0]}")
                if revised.value[net] != base.value[base_points[point]]:
                    changed[point] = net
        difference = 0
        for point, net in changed.items():
            difference |= revised.value[net] ^ base.value[base_points[point]]
        print(f"{len(changed)} register, macro and port inputs differ, in {bin(difference).count('1')} of {WIDTH} patterns; "
              f"{len(new_registers)} new registers")

        # pair nets of the two netlists that differ only where the change shows
        # Such a pair is a changed function of the base. Replacing the earliest ones by the
        # revised logic fixes every endpoint behind them, and copies far less than the whole cones.
        exact = {}
        for net in base.driver:
            exact.setdefault(base.value[net], net)
        for net, direction in base.ports.items():
            if direction == "input":
                exact.setdefault(base.value[net], net)
        outside = MASK ^ difference
        base_cone = base.fanin(base_points[point] for point in changed)
        revised_cone = revised.fanin(changed.values())
        near = collections.defaultdict(list)
        for net in base_cone:
            if net in base.driver and base.value[net] & difference:
                near[base.value[net] & outside].append(net)
        pairs = {}
        for net in revised_cone:
            if net not in revised.driver or revised.value[net] in exact:
                continue
            partners = [other for other in near.get(revised.value[net] & outside, ()) if base.value[other] != revised.value[net]]
            if partners:
                pairs[net] = partners
        earliest = {}
        for net, partners in pairs.items():
            upstream = revised.fanin([net]) - {net}
            if not any(other in pairs for other in upstream):
                earliest[net] = partners
        for net, partners in sorted(earliest.items()):
            name, pin = revised.driver[net]
            print(f"   {name} {revised.instances[name][0]} {pin} replaces " +
                  ", ".join(f"{base.driver[other][0]} {base.instances[base.driver[other][0]][0]}" for other in partners))
        def replaced(choice):
            overrides = {other: revised.value[net] for net, partners in choice.items() for other in partners}
            value, reached = base.resimulate(overrides)
            # An endpoint behind the replaced net that does not change counts as broken even where the
            # patterns show no difference, because a rare one would go unseen.
            broken = [point for point, net in base_points.items() if net in reached and point in revised_points
                      and point not in changed]
            fixed = [point for point in changed if value[base_points[point]] == revised.value[changed[point]]]
            return broken, fixed

        # keep each replacement that fixes endpoints and breaks none
        substituted = {}
        for net, partners in sorted(earliest.items()):
            broken, fixed = replaced({net: partners})
            if fixed and not broken:
                substituted[net] = partners
            else:
                print(f"   {revised.driver[net][0]} is left out: it fixes {len(fixed)} endpoints and breaks {len(broken)}, "
                      f"such as {' '.join(broken[0]) if broken else 'none'}")
        remaining = dict(changed)
        if substituted:
            broken, fixed = replaced(substituted)
            if broken:
                raise CannotRun(f"the replacements together break {len(broken)} endpoints, such as {' '.join(broken[0])}")
            remaining = {point: net for point, net in changed.items() if point not in fixed}
            print(f"{len(substituted)} replacements fix {len(fixed)} of {len(changed)} endpoints")
        print(f"{len(remaining)} endpoints are rewired on their own")

        # copy the revised logic back to nets that the base already has
        new_cells = {}
        new_nets = {}
        references = {}

        def reference(net):
            if net in references:
                return references[net]
            if net in revised.ports and revised.ports[net] == "input":
                references[net] = ("port", net)
            elif revised.value[net] in exact and net not in substituted and informative(revised.value[net]):
                references[net] = ("base", exact[revised.value[net]])
            else:
                name, pin = revised.driver.get(net, (None, None))
                if name is None:
                    raise CannotRun(f"revised net {net} has no driver")
                master, pins = revised.instances[name]
                if name in new_registers:
                    references[net] = ("register", name, pin)
                elif not revised.combinational(name):
                    raise CannotRun(f"revised net {net} comes from {name}, which the base lacks")
                elif revised.cell_kind(master) == "BUF":
                    references[net] = reference(pins["A"])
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
        for net in substituted:
            # the net itself is copied even where the base has its value elsewhere
            references.pop(net, None)
            reference(net)
        for net in remaining.values():
            reference(net)
        for name in new_registers:
            master, pins = revised.instances[name]
            for pin, net in pins.items():
                if revised.is_output(master, pin):
                    new_nets[net] = args.prefix + re.sub(r"\W", "", net)
                else:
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
            return source(ref[1])

        with open(args.output, "w") as out:
            out.write(f"# Generated by scripts/eco_cones.py from {args.base} and {args.revised}\n")
            for name in sorted(new_cells):
                out.write(f"cell {args.prefix}{name} {new_cells[name]}\n")
            for name in new_registers:
                out.write(f"register {name} {revised.instances[name][0]}\n")
            for name in sorted(new_cells) + new_registers:
                master, pins = revised.instances[name]
                instance = name if name in new_registers else args.prefix + name
                for pin, net in sorted(pins.items()):
                    if revised.is_output(master, pin):
                        out.write(f"drive {instance} {pin} {new_nets[net]}\n")
                    elif pin in SCAN_PINS:
                        continue
                    else:
                        out.write(f"connect {instance} {pin} {written(net)}\n")
            for net, partners in sorted(substituted.items()):
                for other in partners:
                    out.write(f"replace {source(other)} {written(net)}\n")
            for (name, pin), net in sorted(remaining.items()):
                if name == "port":
                    out.write(f"output {pin} {written(net)}\n")
                else:
                    out.write(f"rewire {base.registers.get(name, name)} {pin} {written(net)}\n")
        kinds = collections.Counter(revised.cell_kind(master) for master in new_cells.values())
        print(f"{len(new_cells)} new gates ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}), "
              f"{len(new_registers)} new registers, {sum(len(p) for p in substituted.values())} nets replaced, "
              f"{len(remaining)} endpoints rewired")
        print(f"wrote {args.output}")
    except CannotRun as error:
        print(f"ERROR late-change cones cannot be found: {error}")
        return BROKEN
    return 0


if __name__ == "__main__":
    sys.exit(main())
