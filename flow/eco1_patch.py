#!/usr/bin/env python3
"""Functional patch from a new synthesis into a routed netlist.

Usage: eco1_patch.py ROUTED.v ROUTED.def NEW.v PATCH.tsv LIBERTY...

Every register, macro and output port of the routed netlist whose input
function differs in the new netlist is an endpoint of the patch. Each
endpoint's cone is copied from the new netlist down to the first nets whose
function the routed netlist already has, found by random simulation of both
netlists from the same register values and inputs, with the same support.
The equivalence proof of the patched layout decides whether the patch is
right; the signatures only choose where the copy stops.
"""

import copy as copy_module
import gzip
import os
import subprocess
import tempfile
import math
import random
import re
import sys
from collections import ChainMap, defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
HELD_LOW = ("scan_en", "test_mode")

# LIBERTY


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
            pins = {}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                depth = 1
                index = pin.end()
                while depth:
                    character = body[index]
                    if character == "{":
                        depth += 1
                    elif character == "}":
                        depth -= 1
                    index += 1
                pin_body = body[pin.end():index]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            if peek() in ("&", "*"):
                take()
                node = ("and", node, parse_unary())
            elif peek() is not None and peek() not in ("|", "+", "^", ")"):
                node = ("and", node, parse_unary())
            else:
                return node

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            take()
        else:
            word = take()
            node = ("const", int(word)) if word in ("0", "1") else ("pin", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()

    def evaluate(node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        if kind == "not":
            return evaluate(node[1], values) ^ MASK
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda values: evaluate(tree, values)


def direction_of(cells, master, pin):
    library = cells.get(master)
    if library is None:
        return "input"
    entry = library["pins"].get(pin) or library["pins"].get(pin.split("[")[0])
    return entry[0] if entry else "input"


# NETLISTS


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.inputs = []
        self.outputs = []
        self.instances = {}
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] in ("wire", "inout"):
                continue
            else:
                self.instance(statement)
        self.cells = cells
        self.rebuild_maps()

    def rebuild_maps(self):
        cells = self.cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            library = cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = direction_of(cells, master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for character in body:
            if escaped:
                current.append(character)
                if character in " \t\n":
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                current.append(character)
                continue
            if character == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(character)

    @staticmethod
    def name(word):
        word = word.strip()
        return word[1:].strip() if word.startswith("\\") else word

    def declare(self, direction, text):
        text = text.strip()
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        bits = None
        if width:
            high, low, text = int(width.group(1)), int(width.group(2)), width.group(3)
            bits = range(min(high, low), max(high, low) + 1)
        for word in text.split(","):
            port = self.name(word)
            names = [f"{port}[{bit}]" for bit in bits] if bits is not None else [port]
            (self.inputs if direction == "input" else self.outputs).extend(names)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco1_patch: cannot read '{statement[:80]}'")
        master, name, connections = match.group(1), self.name(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*|[^()\s]*)\s*\)", connections):
            net = pin.group(2).strip()
            if net.startswith("{"):
                bits = [self.name(word) for word in re.findall(r"\\\S+\s|[^\s,{}]+", net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            else:
                pins[pin.group(1)] = self.name(net) if net else None
        self.instances[name] = (master, pins)

    def kind(self, name):
        master = self.instances[name][0]
        library = self.cells.get(master)
        if library is None:
            return "macro"
        if library["sequential"]:
            return "register"
        if any(direction == "output" and function is None for direction, function in library["pins"].values()):
            return "macro"
        return "gate"

    def simulate(self, sources):
        """Signatures of every net, sources keyed by 'port', 'inst/pin' or 'inst' (register state)."""
        values = {}
        support = {}
        for port in self.inputs:
            held = port.split("[")[0] in HELD_LOW
            values[port] = 0 if held else sources(port)
            support[port] = 0 if held else source_bit(port)
        for name, (master, pins) in self.instances.items():
            kind = self.kind(name)
            if kind == "gate":
                continue
            library = self.cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if kind == "macro":
                    if net in self.driver and self.driver[net][0] == name:
                        values[net] = sources(f"{name}/{pin}")
                        support[net] = source_bit(name)
                    continue
                direction, function = library["pins"].get(pin, ("input", None))
                if direction != "output":
                    continue
                state = sources(name)
                support[net] = source_bit(name)
                if pin == "QN":
                    values[net] = state ^ MASK
                elif pin == "Q":
                    values[net] = state
                else:
                    values[net] = sources(f"{name}/{pin}")
        functions = {}
        pending = [name for name in self.instances if self.kind(name) == "gate"]
        order = self.topological(pending, values)
        for name in order:
            master, pins = self.instances[name]
            library = self.cells[master]
            inputs = {pin: values.get(net, 0) if net else 0 for pin, net in pins.items()
                      if direction_of(self.cells, master, pin) != "output"}
            reach = 0
            for pin, net in pins.items():
                if net and direction_of(self.cells, master, pin) != "output":
                    reach |= support.get(net, 0)
            for pin, net in pins.items():
                direction, function = library["pins"].get(pin, ("input", None))
                if direction != "output" or net is None or function is None:
                    continue
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile_function(function)
                values[net] = functions[key](inputs) & MASK
                support[net] = reach
        self.support_of = support
        return values

    def evaluate_gate(self, name, values, functions):
        """Output values of one gate from the values of its input nets."""
        master, pins = self.instances[name]
        library = self.cells[master]
        inputs = {pin: values.get(net, 0) if net else 0 for pin, net in pins.items()
                  if direction_of(self.cells, master, pin) != "output"}
        outputs = {}
        for pin, net in pins.items():
            direction, function = library["pins"].get(pin, ("input", None))
            if direction != "output" or net is None or function is None:
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(function)
            outputs[net] = functions[key](inputs) & MASK
        return outputs

    def cone(self, net):
        """Gates of the fan-in cone of a net, sources excluded, in evaluation order."""
        started = set()
        order = []
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            driver = self.driver.get(current)
            if driver is None or self.kind(driver[0]) != "gate":
                continue
            gate = driver[0]
            if done:
                order.append(gate)
                continue
            if gate in started:
                continue
            started.add(gate)
            stack.append((current, True))
            master, pins = self.instances[gate]
            for pin, other in pins.items():
                if other is not None and direction_of(self.cells, master, pin) != "output":
                    stack.append((other, False))
        return order

    def topological(self, gates, known):
        waiting = {}
        users = defaultdict(list)
        ready = []
        for name in gates:
            master, pins = self.instances[name]
            library = self.cells[master]
            count = 0
            for pin, net in pins.items():
                if net is None or direction_of(self.cells, master, pin) == "output":
                    continue
                if net in known:
                    continue
                driver = self.driver.get(net)
                if driver is None or self.kind(driver[0]) != "gate":
                    continue
                users[net].append(name)
                count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.instances[name]
            library = self.cells[master]
            for pin, net in pins.items():
                if net is None or direction_of(self.cells, master, pin) != "output":
                    continue
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(gates):
            raise SystemExit(f"eco1_patch: {len(gates) - len(order)} gates lie on a combinational loop")
        return order


SOURCE_INDEX = {}


def source_bit(name):
    if name not in SOURCE_INDEX:
        SOURCE_INDEX[name] = len(SOURCE_INDEX)
    return 1 << SOURCE_INDEX[name]


def source_values(name):
    return random.Random(name).getrandbits(WIDTH)


def read_locations(path):
    locations = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


# FORMAL CHECK OF THE PATCHED CONES
FORMAL_ROUNDS = 8
FORMAL_REFUSALS = 4
LIBERTY_PATHS = []


def verilog_name(text):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", text)


def cone_module(netlist, net, module, sources):
    """A module of the gates of a net's cone, with every source of the cone as an input named by its register pin."""
    cells = netlist.cells
    lines = []
    wires = set()
    for gate in netlist.cone(net):
        master, pins = netlist.instances[gate]
        connections = []
        for pin, other in sorted(pins.items()):
            if other is None:
                continue
            driver = netlist.driver.get(other)
            if direction_of(cells, master, pin) != "output" and (driver is None or netlist.kind(driver[0]) != "gate"):
                key = other if driver is None else f"{driver[0]}/{driver[1]}"
                sources.add(key)
                connections.append(f".{pin}({verilog_name('source ' + key)})")
            else:
                wires.add(verilog_name(other))
                connections.append(f".{pin}({verilog_name(other)})")
        lines.append(f"  {master} {verilog_name('gate ' + gate)} ({', '.join(connections)});")
    driver = netlist.driver.get(net)
    if driver is None or netlist.kind(driver[0]) != "gate":
        key = net if driver is None else f"{driver[0]}/{driver[1]}"
        sources.add(key)
        result = verilog_name("source " + key)
    else:
        result = verilog_name(net)
    return lines, wires, result


def formal_check(patched, new, endpoints, folder):
    """Indices of the endpoints whose patched cone differs from the new netlist's for some register values."""
    os.makedirs(folder, exist_ok=True)
    libraries = []
    for path in LIBERTY_PATHS:
        if path.endswith(".gz"):
            plain = os.path.join(folder, os.path.basename(path)[:-3])
            if not os.path.exists(plain):
                with gzip.open(path, "rt") as source, open(plain, "w") as target:
                    target.write(source.read())
            path = plain
        libraries.append(path)
    modules = []
    for index, (name, pin, net) in enumerate(endpoints):
        patched_net = patched.instances[name][1][pin] if name else pin
        parts = []
        sources = set()
        for netlist, top_net in ((patched, patched_net), (new, net)):
            parts.append(cone_module(netlist, top_net, None, sources))
        ordered = sorted(sources)
        for tag, (lines, wires, result) in zip(("patched", "new"), parts):
            ports = [verilog_name("source " + key) for key in ordered] + ["y"]
            text = [f"module {tag}_{index} ({', '.join(ports)});"]
            text += [f"  input {port};" for port in ports[:-1]] + ["  output y;"]
            text += [f"  wire {wire};" for wire in sorted(wires)]
            text += lines + [f"  assign y = {result};", "endmodule", ""]
            modules.append("\n".join(text))
    with open(os.path.join(folder, "cones.v"), "w") as handle:
        handle.write("\n".join(modules))
    script = [f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in libraries]
    script += [f"read_verilog {os.path.join(folder, 'cones.v')}", "hierarchy -check", "flatten"]
    for index in range(len(endpoints)):
        log = os.path.join(folder, f"proof_{index}.log")
        if os.path.exists(log):
            os.remove(log)
        script += [f"miter -equiv -flatten -make_assert patched_{index} new_{index} miter_{index}",
                   f"tee -q -o {log} sat -prove-asserts -show-inputs miter_{index}"]
    with open(os.path.join(folder, "proof.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-s", os.path.join(folder, "proof.ys")], capture_output=True, text=True)
    if run.returncode != 0:
        raise SystemExit(f"eco1_patch: the proof of the patched cones did not run: {run.stderr[-500:]}")
    failing = []
    for index in range(len(endpoints)):
        log = os.path.join(folder, f"proof_{index}.log")
        text = open(log).read() if os.path.exists(log) else ""
        if "SUCCESS!" in text:
            continue
        if "FAIL!" not in text:
            raise SystemExit(f"eco1_patch: no verdict in {log}")
        failing.append(index)
    return failing


# PATCH

CONDITIONED_GROUPS = 16
GROUP_WIDTH = 2048
TRIED_CONTROLS = 400
# Cells of the patch's joining gates, as synthesis would pick them.
JOIN_CELLS = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R"}
INVERTER_CELL = "INVx1_ASAP7_75t_R"
JOIN_SUPPORT = 4
# Two controls joined by one gate, smallest supports first.
PAIR_SUPPORT = 16
PAIR_CONTROLS = 60
PAIR_FUNCTIONS = {
    "AND2x2_ASAP7_75t_R": lambda a, b: a & b,
    "NOR2x1_ASAP7_75t_R": lambda a, b: (a | b) ^ MASK,
    "OR2x2_ASAP7_75t_R": lambda a, b: a | b,
    "NAND2x1_ASAP7_75t_R": lambda a, b: (a & b) ^ MASK,
}


def popcount(value):
    return bin(value).count("1")


def support_names(mask):
    names = []
    for name, index in SOURCE_INDEX.items():
        if mask >> index & 1:
            names.append(name)
    return set(names)


def changed_endpoints(routed, new, routed_values, new_values):
    """Register, macro and output pins whose function or support differs."""
    cells = routed.cells
    endpoints = []
    missing = []
    for name, (master, pins) in new.instances.items():
        if new.kind(name) == "gate":
            continue
        if name not in routed.instances:
            missing.append(name)
            continue
        routed_pins = routed.instances[name][1]
        for pin, net in pins.items():
            if net is None or direction_of(cells, master, pin) == "output" or "clk" in pin.lower():
                continue
            routed_net = routed_pins.get(pin)
            if routed_net is None:
                missing.append(f"{name}/{pin}")
                continue
            if (routed_values.get(routed_net, 0) != new_values.get(net, 0) or
                    routed.support_of.get(routed_net, 0) != new.support_of.get(net, 0)):
                endpoints.append((name, pin, net))
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if (routed_values.get(port, 0) != new_values.get(port, 0) or
                routed.support_of.get(port, 0) != new.support_of.get(port, 0)):
            endpoints.append((None, port, port))
    if missing:
        raise SystemExit(f"eco1_patch: {len(missing)} registers or pins of the new netlist are not in the routed one, "
                         f"such as {missing[:5]}")
    return endpoints


def main():
    global MASK
    routed_path, def_path, new_path, patch_path = sys.argv[1:5]
    cells = read_liberty(sys.argv[5:])
    LIBERTY_PATHS.extend(path for path in sys.argv[5:] if "fakeram" not in path and "fakeregfile" not in path)
    routed = Netlist(routed_path, cells)
    new = Netlist(new_path, cells)
    locations = read_locations(def_path)
    print(f"eco1_patch: routed {len(routed.instances)} cells, new {len(new.instances)} cells")

    # RANDOM SIMULATION
    routed_values = routed.simulate(source_values)
    new_values = new.simulate(source_values)
    endpoints = changed_endpoints(routed, new, routed_values, new_values)

    # CONDITIONED SIMULATION
    # A clear that needs a write to one address is one pattern in thousands. Further groups of patterns copy the
    # inputs of such rare nets from patterns in which they are true, so that every later comparison sees them often.
    rare = {}
    for name, pin, net in endpoints:
        for gate in new.cone(net):
            for output in [n for p, n in new.instances[gate][1].items()
                           if n is not None and direction_of(cells, new.instances[gate][0], p) == "output"]:
                value = new_values.get(output, 0)
                ones = popcount(value)
                width = popcount(new.support_of.get(output, 0))
                if 2 <= width <= 48 and 1 <= ones <= WIDTH // 64 and value not in rare:
                    rare[value] = (ones, -width, output)
    chosen = sorted(rare.items(), key=lambda item: item[1])[:CONDITIONED_GROUPS]
    groups = []
    for value, (ones, width, output) in chosen:
        patterns = [index for index in range(WIDTH) if value >> index & 1]
        draw = random.Random(output)
        groups.append((support_names(new.support_of[output]), [draw.choice(patterns) for _ in range(GROUP_WIDTH)]))
    print(f"eco1_patch: {len(groups)} groups of conditioned patterns")

    def conditioned_values(name):
        base = name.split("/")[0]
        value = source_values(name)
        shift = WIDTH
        for index, (names, patterns) in enumerate(groups):
            if base in names:
                block = 0
                for bit, pattern in enumerate(patterns):
                    block |= (value >> pattern & 1) << bit
            else:
                block = random.Random(f"{name}#{index}").getrandbits(GROUP_WIDTH)
            value |= block << shift
            shift += GROUP_WIDTH
        return value

    MASK = (1 << (WIDTH + GROUP_WIDTH * len(groups))) - 1
    routed_values = routed.simulate(conditioned_values)
    new_values = new.simulate(conditioned_values)
    endpoints = changed_endpoints(routed, new, routed_values, new_values)
    print(f"eco1_patch: {len(endpoints)} endpoints change")

    # FUNCTIONS THAT THE ROUTED NETLIST HAS
    by_signature = defaultdict(list)
    for net, value in routed_values.items():
        if value in (0, MASK):
            continue
        by_signature[value].append(net)

    def build(refused, forced):
        created_nets = {}
        created_gates = []
        connections = []

        def place_of(net):
            driver = routed.driver.get(net)
            return locations.get(driver[0]) if driver else None

        def match(net, near, avoid):
            value = new_values.get(net)
            if value is None or value in (0, MASK):
                return None
            wanted = new.support_of.get(net, 0)
            good = sorted(candidate for candidate in by_signature.get(value, [])
                          if routed.support_of.get(candidate, 0) == wanted and
                          routed.driver.get(candidate, ("",))[0] not in avoid)
            if not good:
                return None
            if near is None:
                return good[0]

            def distance(candidate):
                place = place_of(candidate)
                if place is None:
                    return math.inf
                return abs(place[0] - near[0]) + abs(place[1] - near[1])

            return min(good, key=distance)

        def add_gate(master, inputs, output=None):
            index = len(created_gates)
            instance = f"eco1_cell_{index}"
            net = f"eco1_net_{index}"
            created_gates.append((instance, master))
            for pin, source in inputs:
                connections.append((instance, pin, source))
            connections.append((instance, output or "Y", net))
            return net

        # CONE COPY
        # A net of the new netlist is taken from the layout where the layout has its function, else its gate is copied.
        def copy(net, near, avoid=frozenset()):
            if net in created_nets:
                known = created_nets[net]
                if routed.driver.get(known, ("",))[0] not in avoid:
                    return known
            found = match(net, near, avoid)
            if found is not None:
                created_nets[net] = found
                return found
            driver = new.driver.get(net)
            if driver is None or new.kind(driver[0]) != "gate":
                raise SystemExit(f"eco1_patch: no net of the routed netlist carries {net}")
            gate = driver[0]
            master, pins = new.instances[gate]
            inputs = []
            output = None
            for pin, other in sorted(pins.items()):
                if other is None:
                    continue
                if direction_of(cells, master, pin) == "output":
                    if other == net:
                        output = pin
                    continue
                inputs.append((pin, copy(other, near, avoid)))
            created_nets[net] = add_gate(master, inputs, output)
            return created_nets[net]

        # JOINING GATE
        # Where the new function is an old net of the cone joined with one net of the new netlist, only that net's cone
        # and one gate are added: on a register or input that the old cone reads, or else at the endpoint itself.
        functions = {}
        operations = [("replace", False), ("or", False), ("and", False), ("or", True), ("and", True)]

        def joined(operation, inverted, left, right):
            right = right ^ MASK if inverted else right
            if operation == "replace":
                return right
            return left | right if operation == "or" else left & right

        def control_support(control):
            mask = 0
            for net in control[:2]:
                mask |= new.support_of.get(net, 0)
            return mask

        def find_join(routed_net, new_net, refused):
            target = new_values[new_net]
            old = routed_values.get(routed_net, 0)
            difference = target ^ old
            cone = routed.cone(routed_net)
            cone_set = set(cone)
            control_nets = []
            for gate in new.cone(new_net):
                master, pins = new.instances[gate]
                for pin, other in pins.items():
                    if other is not None:
                        control_nets.append(other)
            # Controls that read a source which the old cone does not, or that compute what the layout lacks, first.
            old_support = routed.support_of.get(routed_net, 0)

            def novel(candidate):
                if new.support_of.get(candidate, 0) & ~old_support:
                    return True
                value = new_values.get(candidate, 0)
                return not any(routed.support_of.get(other, 0) == new.support_of.get(candidate, 0)
                               for other in by_signature.get(value, []))

            control_nets = [n for n in set(control_nets) if new_values.get(n, 0) != target and novel(n)]
            def fresh(candidate):
                return bool(new.support_of.get(candidate, 0) & ~old_support)

            control_nets = sorted(control_nets, key=lambda n: (not fresh(n), popcount(new.support_of.get(n, 0)), n))
            control_nets = control_nets[:TRIED_CONTROLS]
            # Joins are tried on the nets of the old cone that depend on a few sources only, such as a register's own
            # output and its inverse.
            inputs = set()
            for gate in cone:
                master, pins = routed.instances[gate]
                for pin, other in pins.items():
                    if other is not None and popcount(routed.support_of.get(other, 0)) <= JOIN_SUPPORT:
                        inputs.add(other)
            inputs.discard(routed_net)
            # A join on a cone input may only change gates whose every load lies in this cone.
            confined = {}
            for source in inputs:
                affected = set()
                frontier = [source]
                leaks = False
                while frontier and not leaks:
                    current = frontier.pop()
                    for gate, gate_pin in routed.loads.get(current, []):
                        if gate not in cone_set or gate in affected:
                            continue
                        affected.add(gate)
                        master, pins = routed.instances[gate]
                        for pin, other in pins.items():
                            if other is None or direction_of(cells, master, pin) != "output":
                                continue
                            for load, load_pin in routed.loads.get(other, []):
                                if load not in cone_set and other != routed_net:
                                    leaks = True
                            if other in set(routed.outputs) and other != routed_net:
                                leaks = True
                            frontier.append(other)
                if not leaks:
                    confined[source] = affected
            target_support = new.support_of.get(new_net, 0)

            def input_join(candidates):
                for control, value in candidates:
                    if old_support | control_support(control) != target_support:
                        continue
                    for operation, inverted in operations:
                        for source in sorted(confined):
                            start = routed_values.get(source, 0)
                            changed = joined(operation, inverted, start, value) ^ start
                            if difference & ~changed & MASK:
                                continue
                            overlay = {source: start ^ changed}
                            values = ChainMap(overlay, routed_values)
                            for gate in cone:
                                if gate in confined[source]:
                                    overlay.update(routed.evaluate_gate(gate, values, functions))
                            if values.get(routed_net, 0) == target:
                                if ("input", source, control, operation, inverted) in refused:
                                    continue
                                return ("input", source, control, operation, inverted, confined[source])
                return None

            # Single controls first, then two of them joined by one gate.
            singles = [((control,), new_values[control]) for control in control_nets]
            small = [n for n in control_nets if fresh(n) and popcount(new.support_of.get(n, 0)) <= PAIR_SUPPORT]
            small = small[:PAIR_CONTROLS]
            pairs = []
            for first_index, first in enumerate(small):
                for second in small[first_index + 1:]:
                    for function, evaluate in PAIR_FUNCTIONS.items():
                        pairs.append(((first, second, function), evaluate(new_values[first], new_values[second])))
            for candidates in (singles, pairs):
                found = input_join(candidates)
                if found:
                    return found
            for candidates in (singles, pairs):
                for control, value in candidates:
                    if old_support | control_support(control) != target_support:
                        continue
                    for operation, inverted in operations:
                        if operation != "replace" and joined(operation, inverted, old, value) == target:
                            if ("endpoint", routed_net, control, operation, inverted) in refused:
                                continue
                            return ("endpoint", routed_net, control, operation, inverted, set())
            return None

        # Joins are chosen first. No control may then be taken from a gate that some join changes, and two joins may not
        # change one gate, so that every endpoint keeps the function that its own check found.
        rewired = []
        joins = []
        chosen = []
        planned = []
        changed_gates = set()
        for index, (name, pin, net) in enumerate(endpoints):
            if name is None:
                # An output port keeps the cell that drives it, whose input takes the new function.
                driver = routed.driver[pin]
                owner, (owner_master, owner_pins) = driver[0], routed.instances[driver[0]]
                owner_inputs = [p for p, n in owner_pins.items()
                                if n is not None and direction_of(cells, owner_master, p) != "output"]
                if len(owner_inputs) != 1:
                    raise SystemExit(f"eco1_patch: output {pin} is driven by {owner_master}, not a buffer")
                endpoint = (owner, owner_inputs[0], owner_pins[owner_inputs[0]])
            else:
                endpoint = (name, pin, routed.instances[name][1][pin])
            join = None if index in forced else find_join(endpoint[2], net, refused.get(index, set()))
            if join is not None and join[5] & changed_gates:
                join = None
            if join is not None:
                changed_gates |= join[5]
            planned.append((endpoint, net, join))
        avoid = frozenset(changed_gates)

        for endpoint, net, join in planned:
            near = locations.get(endpoint[0])
            if join is None:
                rewired.append((*endpoint, copy(net, near, avoid)))
                chosen.append(None)
                print(f"endpoint {endpoint[0]}/{endpoint[1]}: cone copied")
                continue
            chosen.append(join[:5])
            kind, point, control, operation, inverted, affected = join
            if len(control) == 1:
                control_net = copy(control[0], near, avoid)
            else:
                first, second, function = control
                control_net = add_gate(function, [("A", copy(first, near, avoid)), ("B", copy(second, near, avoid))])
            if inverted:
                control_net = add_gate(INVERTER_CELL, [("A", control_net)])
            if operation == "replace":
                joined_net = control_net
            else:
                joined_net = add_gate(JOIN_CELLS[operation], [("A", point), ("B", control_net)])
            if kind == "endpoint":
                rewired.append((*endpoint, joined_net))
            else:
                for gate, gate_pin in routed.loads.get(point, []):
                    if gate in affected:
                        rewired.append((gate, gate_pin, point, joined_net))
            joins.append(kind)
            print(f"endpoint {endpoint[0]}/{endpoint[1]}: {operation}{' not' if inverted else ''} {' '.join(control)} "
                  f"joined at {kind} {point}")

        # PATCHED NETLIST
        patched = copy_module.copy(routed)
        patched.instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()}
        for instance, master in created_gates:
            patched.instances[instance] = (master, {})
        for instance, pin, net in connections:
            patched.instances[instance][1][pin] = net
        for instance, pin, old_net, new_net in rewired:
            patched.instances[instance][1][pin] = new_net

        # GATES LEFT WITHOUT A LOAD
        patched.rebuild_maps()
        outputs = set(patched.outputs)
        removed = []
        queue = [old_net for _, _, old_net, _ in rewired]
        while queue:
            net = queue.pop()
            if patched.loads.get(net) or net in outputs:
                continue
            driver = patched.driver.get(net)
            if driver is None or patched.kind(driver[0]) != "gate" or driver[0].startswith("eco1_"):
                continue
            gate = driver[0]
            master, pins = patched.instances[gate]
            driven = [n for p, n in pins.items() if n is not None and direction_of(cells, master, p) == "output"]
            if any(patched.loads.get(n) or n in outputs for n in driven):
                continue
            removed.append((gate, master))
            del patched.instances[gate]
            patched.rebuild_maps()
            for p, n in pins.items():
                if n is not None and direction_of(cells, master, p) != "output":
                    queue.append(n)

        # CHECK
        # The patched netlist is simulated again and must equal the new one at every endpoint.
        patched_values = patched.simulate(conditioned_values)
        left = changed_endpoints(patched, new, patched_values, new_values)
        for name, pin, net in left:
            patched_net = patched.instances[name][1][pin] if name else pin
            print(f"differs {name}/{pin}: {popcount(patched_values.get(patched_net, 0) ^ new_values.get(net, 0))} patterns, "
                  f"support {'same' if patched.support_of.get(patched_net, 0) == new.support_of.get(net, 0) else 'differs'}")
        if left:
            raise SystemExit(f"eco1_patch: {len(left)} endpoints still differ after the patch, such as {left[:3]}")


        return created_gates, connections, rewired, removed, joins, chosen, patched

    # FORMAL CHECK
    # Random patterns seldom meet a set and a clear in one cycle, so every endpoint's new cone is also proved equal to
    # the new netlist's with its registers and inputs free. A join that fails is refused and the next one is tried; an
    # endpoint whose joins keep failing gets its cone copied.
    refused = defaultdict(set)
    forced = set()
    for attempt in range(FORMAL_ROUNDS):
        created_gates, connections, rewired, removed, joins, chosen, patched = build(refused, forced)
        failing = formal_check(patched, new, endpoints, os.path.join(os.path.dirname(patch_path) or ".", "formal"))
        print(f"eco1_patch: round {attempt + 1}, {len(failing)} endpoints fail the proof")
        if not failing:
            break
        for index in failing:
            if chosen[index] is None:
                raise SystemExit(f"eco1_patch: the copied cone of {endpoints[index][:2]} fails the proof")
            refused[index].add(chosen[index])
            print(f"refused for {endpoints[index][0]}/{endpoints[index][1]}: {chosen[index][0]} join at "
                  f"{chosen[index][1]}")
            if len(refused[index]) >= FORMAL_REFUSALS:
                forced.add(index)
    else:
        raise SystemExit(f"eco1_patch: endpoints still fail the proof after {FORMAL_ROUNDS} rounds")

    # PATCH FILE
    with open(patch_path, "w") as handle:
        for name, pin, net in endpoints:
            handle.write(f"endpoint\t{pin if name is None else name + '/' + pin}\n")
        for instance, master in created_gates:
            handle.write(f"cell\t{instance}\t{master}\n")
        for instance, _ in created_gates:
            handle.write(f"net\t{instance.replace('cell', 'net')}\n")
        for instance, pin, net in connections:
            handle.write(f"connect\t{instance}\t{pin}\t{net}\n")
        for instance, pin, old_net, new_net in rewired:
            handle.write(f"rewire\t{instance}\t{pin}\t{old_net}\t{new_net}\n")
        for gate, master in removed:
            handle.write(f"remove\t{gate}\t{master}\n")
    reused = sorted({net for _, _, net in connections if not net.startswith("eco1_net_")})
    print(f"eco1_patch: {len(created_gates)} cells added, {len(reused)} nets of the layout reused, "
          f"{len(removed)} cells removed, {len(rewired)} pins rewired, {joins.count('input')} joins at a cone input, "
          f"{joins.count('endpoint')} at an endpoint")


if __name__ == "__main__":
    main()
