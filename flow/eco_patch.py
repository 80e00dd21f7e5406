#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def set_width(width):
    global WIDTH, MASK
    WIDTH = width
    MASK = (1 << width) - 1


def fail(message):
    print(f"ECO PLAN FAIL: {message}")
    sys.exit(1)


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
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            cells[name] = parse_cell(name, body)
    return cells


def parse_cell(name, body):
    cell = {"inputs": [], "outputs": {}, "buses": {}, "state": None, "kind": "comb"}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*(?:timing|internal_power|\})", body, re.S):
        pin, pin_body = match.group(1), match.group(2)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(pin)
        elif direction.group(1) == "output":
            cell["outputs"][pin] = function.group(1) if function else None
    for match in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*(?:timing|internal_power|pin|\})", body, re.S):
        direction = re.search(r"direction\s*:\s*\"?(\w+)", match.group(2))
        if direction:
            cell["buses"][match.group(1)] = direction.group(1)
    flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
    if flop:
        cell["kind"] = "flop"
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3))
        cell["state"] = (flop.group(1), flop.group(2), next_state.group(1))
    elif re.search(r"\b(latch|statetable)\s*\(", body):
        cell["kind"] = "latch"
    elif name.startswith("TIEHI"):
        cell["kind"] = "tie"
        cell["outputs"] = {pin: "1" for pin in cell["outputs"]}
    elif name.startswith("TIELO"):
        cell["kind"] = "tie"
        cell["outputs"] = {pin: "0" for pin in cell["outputs"]}
    elif cell["buses"] or any(function is None for function in cell["outputs"].values()):
        cell["kind"] = "macro"
    return cell


def is_output(cell, pin):
    if pin in cell["outputs"]:
        return True
    bus = pin.split("[")[0]
    return cell["buses"].get(bus) == "output"


def compile_function(expression, names):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        text = parse_xor()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {parse_xor()})"
        return text

    def parse_xor():
        text = parse_and()
        while peek() == "^":
            take()
            text = f"({text} ^ {parse_and()})"
        return text

    def parse_and():
        text = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {parse_unary()})"
        return text

    def parse_unary():
        token = take()
        if token == "!":
            return f"(M ^ {parse_unary()})"
        if token == "(":
            text = parse_or()
            if take() != ")":
                raise ValueError(expression)
        elif token == "1":
            text = "M"
        elif token == "0":
            text = "0"
        else:
            text = f"v[{names.index(token)}]"
        while peek() == "'":
            take()
            text = f"(M ^ {text})"
        return text

    text = parse_or()
    if position != len(tokens):
        raise ValueError(expression)
    return eval(f"lambda v, M: {text}")


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    module = text[text.find("module"):]
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = [(clean(a), clean(b)) for a, b in re.findall(r"\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", module)]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(module):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            if net.startswith("{"):
                bits = [clean(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net.strip():
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    return ports, assigns, instances


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def register_name(instance):
    return re.sub(r"\$\S*$", "", instance)


# SIMULATION
class Design:
    def __init__(self, path, library, constants):
        self.ports, self.assigns, self.instances = read_netlist(path)
        self.library = library
        self.constants = constants
        self.drivers = {}
        self.sinks = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                fail(f"{path}: no Liberty cell for {master} ({name})")
            for pin, net in pins.items():
                if is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        self.registers = {register_name(name): name for name, (master, _) in self.instances.items()
                          if library[master]["kind"] == "flop"}

    def free_value(self, key, variables):
        if key not in variables:
            variables[key] = random.getrandbits(WIDTH)
        return variables[key]

    def simulate(self, variables, extra=None):
        """Net values of every net. variables maps port names, register names
        and macro outputs to their value; missing ones are drawn at random."""
        values = {}
        for port, direction in self.ports.items():
            if direction == "input":
                if port in self.constants:
                    values[port] = MASK if self.constants[port] else 0
                else:
                    values[port] = self.free_value(port, variables)
        values["1'b0"] = 0
        values["1'b1"] = MASK
        order = []
        state = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            if cell["kind"] == "flop":
                first, second, _ = cell["state"]
                key = register_name(name)
                bit = self.free_value(("state", key), variables)
                for pin, function in cell["outputs"].items():
                    if pin in pins:
                        values[pins[pin]] = bit if function == first else MASK ^ bit if function == second else fail(f"{master} output {pin}")
            elif cell["kind"] in ("latch", "macro"):
                for pin, net in pins.items():
                    if is_output(cell, pin):
                        values[net] = self.free_value(("output", name, pin), variables)
            elif cell["kind"] == "tie":
                for pin, function in cell["outputs"].items():
                    if pin in pins:
                        values[pins[pin]] = MASK if function == "1" else 0
            else:
                order.append(name)
        pending = defaultdict(int)
        waiting = defaultdict(list)
        ready = []
        for name in order:
            master, pins = self.instances[name]
            inputs = [pins.get(pin) for pin in self.library[master]["inputs"]]
            missing = [net for net in inputs if net is not None and net not in values]
            pending[name] = len(set(missing))
            for net in set(missing):
                waiting[net].append(name)
            if not missing:
                ready.append(name)
        alias = defaultdict(list)
        for target, source in self.assigns:
            alias[source].append(target)
        for source in list(alias):
            if source in values:
                self.propagate(source, values, alias, waiting, pending, ready)
        while ready:
            name = ready.pop()
            master, pins = self.instances[name]
            cell = self.library[master]
            arguments = [values.get(pins.get(pin), 0) for pin in cell["inputs"]]
            for pin, function in cell["outputs"].items():
                if pin not in pins:
                    continue
                compiled = cell.setdefault("compiled", {}).get(pin)
                if compiled is None:
                    compiled = cell["compiled"][pin] = compile_function(function, cell["inputs"])
                net = pins[pin]
                values[net] = compiled(arguments, MASK) & MASK
                self.propagate(net, values, alias, waiting, pending, ready)
        unevaluated = [name for name in order if pending[name] > 0]
        if unevaluated:
            fail(f"{len(unevaluated)} cells never evaluated (loop or undriven net), e.g. {unevaluated[:3]}")
        return values

    def propagate(self, net, values, alias, waiting, pending, ready):
        stack = [net]
        while stack:
            current = stack.pop()
            for name in waiting.pop(current, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
            for target in alias.get(current, []):
                if target not in values:
                    values[target] = values[current]
                    stack.append(target)

    def next_state(self, values, register):
        """The value that a register takes at the next edge."""
        name = self.registers[register]
        master, pins = self.instances[name]
        cell = self.library[master]
        first, second, expression = cell["state"]
        function = compile_function(expression, cell["inputs"])
        return function([values.get(pins.get(pin), 0) for pin in cell["inputs"]], MASK)

    def fanin_nets(self, net, depth):
        found = set()
        frontier = [(net, 0)]
        while frontier:
            current, level = frontier.pop()
            if current in found:
                continue
            found.add(current)
            if level >= depth or current not in self.drivers:
                continue
            name, _ = self.drivers[current]
            master, pins = self.instances[name]
            cell = self.library[master]
            if cell["kind"] != "comb":
                continue
            for pin in cell["inputs"]:
                if pin in pins:
                    frontier.append((pins[pin], level + 1))
        return found


# SPARE CELLS
GATES = {
    "INV": (1, lambda a: MASK ^ a),
    "BUF": (1, lambda a: a),
    "AND2": (2, lambda a, b: a & b),
    "OR2": (2, lambda a, b: a | b),
    "NAND2": (2, lambda a, b: MASK ^ (a & b)),
    "NOR2": (2, lambda a, b: MASK ^ (a | b)),
    "XOR2": (2, lambda a, b: a ^ b),
    "AO21": (3, lambda a, b, c: (a & b) | c),
    "OA21": (3, lambda a, b, c: (a | b) & c),
    "AO22": (4, lambda a, b, c, d: (a & b) | (c & d)),
}
TWO_INPUT = ["AND2", "OR2", "NAND2", "NOR2", "XOR2"]


def gate_type(master):
    match = re.match(r"(INV|BUF|AND2|OR2|NAND2|NOR2|XOR2|AO21|OA21|AO22)x", master)
    return match.group(1) if match else None


def clock_source(design, net):
    """The clock gate (or input port) that a clock net comes from, through
    the tree's buffers and inverters."""
    for _ in range(64):
        if net in design.ports:
            return net
        if net not in design.drivers:
            return None
        name, _ = design.drivers[net]
        master, pins = design.instances[name]
        if master.startswith("ICG"):
            return name
        if not re.match(r"(BUF|INV|CKINV|HB)", master):
            return None
        net = pins.get("A")
    return None


def read_locations(path):
    """Placed location of every component of a DEF, in DEF units."""
    locations = {}
    units = 1000
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


# SATISFIABILITY
# Cones are written as clauses, one set per truth-table row of each cell,
# and handed to the solver in DIMACS form.
class Cnf:
    def __init__(self, solver):
        self.solver = solver
        self.count = 0
        self.clauses = []
        self.leaves = {}
        self.nets = {}
        self.tables = {}
        self.alias = {}

    def new(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        key = self.alias.get(key, key)
        if key not in self.leaves:
            self.leaves[key] = self.new()
        return self.leaves[key]

    def table(self, master, pin, cell, function_text):
        if (master, pin) not in self.tables:
            function = compile_function(function_text, cell["inputs"])
            width = len(cell["inputs"])
            self.tables[(master, pin)] = [function([(row >> index) & 1 for index in range(width)], 1) & 1
                                          for row in range(1 << width)]
        return self.tables[(master, pin)]

    def gate(self, inputs, table):
        out = self.new()
        for row, value in enumerate(table):
            clause = [-literal if (row >> index) & 1 else literal for index, literal in enumerate(inputs)]
            self.clauses.append(clause + [out if value else -out])
        return out

    def net(self, design, net):
        key = (id(design), net)
        if key in self.nets:
            return self.nets[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (id(design), current) in self.nets:
                stack.pop()
                continue
            literal = self.leaf_of(design, current)
            if literal is not None:
                self.nets[(id(design), current)] = literal
                stack.pop()
                continue
            name, pin = design.drivers[current]
            master, pins = design.instances[name]
            cell = design.library[master]
            missing = [pins[input] for input in cell["inputs"]
                       if input in pins and (id(design), pins[input]) not in self.nets]
            if missing:
                stack.extend(missing)
                continue
            inputs = [self.nets[(id(design), pins[input])] if input in pins else self.constant(False)
                      for input in cell["inputs"]]
            self.nets[(id(design), current)] = self.gate(inputs, self.table(master, pin, cell, cell["outputs"][pin]))
            stack.pop()
        return self.nets[key]

    def constant(self, value):
        literal = self.leaf(("constant",))
        if [literal] not in self.clauses:
            self.clauses.append([literal])
        return literal if value else -literal

    def leaf_of(self, design, net):
        if net in ("1'b0", "1'b1"):
            return self.constant(net == "1'b1")
        if design.ports.get(net) == "input":
            if net in design.constants:
                return self.constant(bool(design.constants[net]))
            return self.leaf(net)
        if net not in design.drivers:
            fail(f"net {net} has no driver")
        name, pin = design.drivers[net]
        master, pins = design.instances[name]
        cell = design.library[master]
        if cell["kind"] == "flop":
            first, second, _ = cell["state"]
            literal = self.leaf(("state", register_name(name)))
            return literal if cell["outputs"][pin] == first else -literal
        if cell["kind"] in ("latch", "macro"):
            return self.leaf(("output", name, pin))
        if cell["kind"] == "tie":
            return self.constant(cell["outputs"][pin] == "1")
        return None

    def next_state(self, design, register):
        name = design.registers[register]
        master, pins = design.instances[name]
        cell = design.library[master]
        inputs = [self.net(design, pins[input]) if input in pins else self.constant(False) for input in cell["inputs"]]
        return self.gate(inputs, self.table(master, "next_state", cell, cell["state"][2]))

    def solve(self, assumptions):
        path = f"{self.solver['folder']}/query.cnf"
        with open(path, "w") as handle:
            handle.write(f"p cnf {self.count} {len(self.clauses) + len(assumptions)}\n")
            for clause in self.clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
            for literal in assumptions:
                handle.write(f"{literal} 0\n")
        import subprocess
        result = subprocess.run([self.solver["command"], "-dimacs", path], capture_output=True, text=True,
                                timeout=self.solver["timeout"])
        lines = result.stdout.split("\n")
        if lines[0].startswith("s UNSAT"):
            return None
        if not lines[0].startswith("s SAT"):
            fail(f"solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
        model = set()
        for line in lines[1:]:
            if line.startswith("v"):
                model.update(int(word) for word in line.split()[1:] if word != "0")
        return model

    def models(self, condition, count):
        """Up to count assignments of the leaves that satisfy condition,
        spread by fixing a random share of the leaves first."""
        found = []
        keys = list(self.leaves.items())
        for attempt in range(count * 2):
            share = (0.2, 0.1, 0.05, 0.02)[attempt % 4]
            assumptions = [literal if random.random() < 0.5 else -literal
                           for _, literal in keys if random.random() < share]
            model = self.solve(condition + assumptions) or (self.solve(condition) if attempt == 0 else None)
            if model is None and attempt == 0:
                return []
            if model is not None:
                found.append({key: literal in model for key, literal in keys})
            if len(found) >= count:
                break
        return found

    def equal(self, first, second):
        """True where two literals can never differ."""
        check = self.new()
        self.clauses.append([-check, first, second])
        self.clauses.append([-check, -first, -second])
        answer = self.solve([check])
        self.clauses = self.clauses[:-2]
        return answer is None


# PLANNER
class Planner:
    def __init__(self, arguments):
        self.arguments = arguments
        with open(arguments.recipe) as handle:
            self.recipe = json.load(handle)
        random.seed(self.recipe.get("seed", 1))
        library = read_liberty(arguments.liberty)
        constants = self.recipe.get("constants", {})
        self.base = Design(arguments.base, library, constants)
        self.patched = Design(arguments.patched, library, constants)
        self.locations = read_locations(arguments.base_def)
        self.cnf = Cnf({"command": arguments.solver, "folder": arguments.work, "timeout": 600})
        self.patterns = []
        self.variables = {}
        self.moves = []
        self.created = 0
        self.used = set()
        self.log = []
        prefix = self.recipe.get("spare_prefix", "spare_")
        self.spares = {name: master for name, (master, _) in self.base.instances.items() if name.startswith(prefix)}
        if not self.spares:
            fail(f"the base netlist has no cells named {prefix}*")

    def say(self, text):
        print(text)
        self.log.append(text)

    # Values
    def draw(self):
        """Random words for every leaf, with the solver's patterns appended."""
        set_width(self.arguments.random_bits + len(self.patterns))
        variables = {}
        keys = set(self.cnf.leaves) | set(self.variables)
        for pattern in self.patterns:
            keys.update(pattern)
        for key in sorted(keys, key=repr):
            value = random.getrandbits(self.arguments.random_bits)
            for index, pattern in enumerate(self.patterns):
                bit = pattern.get(key)
                if bit is None:
                    bit = random.getrandbits(1)
                value |= int(bit) << (self.arguments.random_bits + index)
            variables[key] = value
        for spare, register in self.assigned().items():
            variables[("state", spare)] = variables.setdefault(("state", register), random.getrandbits(WIDTH))
        self.variables = variables
        self.values_patched = self.patched.simulate(variables)
        self.values_base = self.base.simulate(variables)
        self.index = defaultdict(list)
        for net, value in self.values_base.items():
            if net in self.base.drivers or net in self.base.ports:
                self.index[value].append(net)

    def assigned(self):
        return {spare: register for register, spare in getattr(self, "flops", {}).items()}

    def inverted(self, design, register):
        """True where a register's state is the complement of its data."""
        name = design.registers[register]
        master, _ = design.instances[name]
        cell = design.library[master]
        function = compile_function(cell["state"][2], cell["inputs"])
        return function([1 if pin == "D" else 0 for pin in cell["inputs"]], 1) == 0

    def register_q(self, design, register):
        state = self.variables[("state", register)]
        return MASK ^ state if self.inverted(design, register) else state

    def next_q(self, design, values, register):
        value = design.next_state(values, register)
        return MASK ^ value if self.inverted(design, register) else value

    def cofactor(self, register, fixed):
        """Next value of a patched register with some registers held at a
        value, by a new simulation."""
        variables = dict(self.variables)
        for name, bit in fixed.items():
            key = ("state", name)
            inverted = self.inverted(self.patched, name)
            variables[key] = (0 if bit else MASK) if inverted else (MASK if bit else 0)
        values = self.patched.simulate(variables)
        return self.next_q(self.patched, values, register)

    # Search
    def find(self, target):
        """An existing net of the base with this value, and its polarity."""
        for net in self.index.get(target, []):
            return net, True
        for net in self.index.get(MASK ^ target, []):
            return net, False
        return None, None

    def cone(self, registers, depth):
        nets = set()
        for register in registers:
            name = self.base.registers[register]
            _, pins = self.base.instances[name]
            nets |= self.base.fanin_nets(pins["D"], depth)
        return sorted(net for net in nets if net in self.values_base)

    def resolve(self, target, pool, where, divisors=()):
        """A net of the base, or the output of a new spare gate over two nets
        of the pool, or over a divisor and any net of the base, whose value is
        target."""
        net, positive = self.find(target)
        if net is not None and positive:
            return net
        values = [(net, self.values_base[net]) for net in dict.fromkeys(pool) if net in self.values_base]
        for first in range(len(values)):
            for second in range(first + 1, len(values)):
                a, b = values[first][1], values[second][1]
                for kind in TWO_INPUT:
                    if GATES[kind][1](a, b) & MASK == target:
                        return self.build(kind, [values[first][0], values[second][0]], where)
        for divisor in divisors:
            d = self.values_base[divisor]
            for kind, needed in (("AND2", lambda x: x & d), ("NOR2", lambda x: MASK ^ (x | d)),
                                 ("OR2", lambda x: x | d), ("NAND2", lambda x: MASK ^ (x & d))):
                for net, value in self.values_base.items():
                    if net in self.base.drivers and needed(value) == target:
                        return self.build(kind, [net, divisor], where)
        for divisor in divisors:
            d = self.values_base[divisor]
            for first in range(len(values)):
                for second in range(first + 1, len(values)):
                    a, b = values[first][1], values[second][1]
                    for inner in TWO_INPUT:
                        x = GATES[inner][1](a, b) & MASK
                        for kind in ("AND2", "NOR2", "OR2", "NAND2"):
                            if GATES[kind][1](x, d) & MASK == target:
                                middle = self.build(inner, [values[first][0], values[second][0]], where)
                                return self.build(kind, [middle, divisor], where)
        if net is not None:
            return self.build("INV", [net], where)
        return None

    # Edits
    def spare(self, kind, where):
        best = None
        for name, master in self.spares.items():
            if name in self.used or gate_type(master) != kind:
                continue
            x, y = self.locations.get(name, (0, 0))
            distance = abs(x - where[0]) + abs(y - where[1])
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            fail(f"no free spare {kind} is left")
        self.used.add(best[1])
        return best[1], best[0]

    def place_of(self, nets):
        points = []
        for net in nets:
            if net in self.base.drivers:
                points.append(self.locations.get(self.base.drivers[net][0]))
            for sink, _ in self.base.sinks.get(net, [])[:4]:
                points.append(self.locations.get(sink))
        points = [point for point in points if point]
        if not points:
            return (0.0, 0.0)
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def connect(self, instance, pin, net):
        master, pins = self.base.instances[instance]
        old = pins.get(pin)
        if old is not None:
            if (instance, pin) in self.base.sinks.get(old, []):
                self.base.sinks[old].remove((instance, pin))
            if self.base.drivers.get(old) == (instance, pin):
                del self.base.drivers[old]
        pins[pin] = net
        if is_output(self.base.library[master], pin):
            self.base.drivers[net] = (instance, pin)
        else:
            self.base.sinks[net].append((instance, pin))
        self.moves.append((instance, pin, old, net))

    def build(self, kind, inputs, where):
        name, distance = self.spare(kind, where)
        master, pins = self.base.instances[name]
        cell = self.base.library[master]
        self.created += 1
        output = f"{self.recipe['net_prefix']}{self.created}"
        self.checkpoint = (len(self.moves), name)
        for pin, net in zip(cell["inputs"], inputs):
            self.connect(name, pin, net)
        out_pin = next(iter(cell["outputs"]))
        self.connect(name, out_pin, output)
        self.values_base[output] = GATES[kind][1](*[self.values_base[net] for net in inputs]) & MASK
        self.index[self.values_base[output]].append(output)
        self.say(f"  {kind:5s} {name} ({distance:.1f} um away) = {kind}({', '.join(inputs)}) -> {output}")
        return output

    def undo(self):
        count, name = self.checkpoint
        while len(self.moves) > count:
            instance, pin, old, net = self.moves.pop()
            master, pins = self.base.instances[instance]
            if is_output(self.base.library[master], pin):
                self.base.drivers.pop(net, None)
            else:
                self.base.sinks[net].remove((instance, pin))
            if old is not None:
                pins[pin] = old
                if is_output(self.base.library[master], pin):
                    self.base.drivers[old] = (instance, pin)
                else:
                    self.base.sinks[old].append((instance, pin))
            else:
                del pins[pin]
        self.used.discard(name)
        self.created -= 1
        self.log.pop()

    # Clock of each new register
    def choose_flops(self):
        self.flops = {}
        for entry in self.recipe["registers"]:
            register = entry["name"]
            if register not in self.patched.registers:
                fail(f"{register} is not a register of the patched netlist")
            name = self.patched.registers[register]
            clock = clock_source(self.patched, self.patched.instances[name][1]["CLK"])
            if clock is None:
                fail(f"no clock gate or clock port found for {register}")
            near = self.locations.get(self.base.registers[entry["near"]], (0.0, 0.0))
            best = None
            for spare, master in self.spares.items():
                if spare in self.used or self.base.library[master]["kind"] != "flop":
                    continue
                if clock_source(self.base, self.base.instances[spare][1].get("CLK")) != clock:
                    continue
                x, y = self.locations.get(spare, (0.0, 0.0))
                distance = abs(x - near[0]) + abs(y - near[1])
                if best is None or distance < best[0]:
                    best = (distance, spare)
            if best is None:
                fail(f"no free spare flop on {clock} is left for {register}")
            self.used.add(best[1])
            self.flops[register] = best[1]
            self.say(f"  FLOP  {best[1]} ({best[0]:.1f} um from {entry['near']}) on {clock} for {register}")
        self.base.registers.update({register: spare for register, spare in self.flops.items()})

    # Patterns
    def excite(self, count):
        """Solver patterns in which each changed register takes a new value
        and each new register loads."""
        for entry in self.recipe["changed"]:
            register = entry["name"]
            first = self.cnf.next_state(self.patched, register)
            second = self.cnf.next_state(self.base, register)
            differ = self.cnf.new()
            self.cnf.clauses += [[-differ, first, second], [-differ, -first, -second]]
            models = self.cnf.models([differ], count)
            if not models:
                fail(f"{register} has the same next state in both netlists")
            self.patterns += models
        for entry in self.recipe["registers"]:
            register = entry["name"]
            state = self.cnf.leaf(("state", register))
            following = self.cnf.next_state(self.patched, register)
            self.patterns += self.cnf.models([state, -following], count // 2)
            self.patterns += self.cnf.models([-state, following], count // 2)

    # Plan
    def plan(self):
        self.choose_flops()
        self.draw()
        self.say("REGISTERS")
        for entry in self.recipe["registers"]:
            self.new_register(entry)
        self.say("CHANGED REGISTERS")
        for entry in self.recipe["changed"]:
            self.changed_register(entry)
        self.say("CUTS")
        for entry in self.recipe["cuts"]:
            self.cut(entry)

    def new_register(self, entry):
        register = entry["name"]
        data = entry["data"]
        target = self.next_q(self.patched, self.values_patched, register)
        load = self.cofactor(register, {data: 1, register: 0})
        hold = self.cofactor(register, {data: 0, register: 1})
        data_q = self.register_q(self.patched, data)
        own_q = self.register_q(self.patched, register)
        if (load & data_q) | (hold & own_q) != target:
            fail(f"{register} is not a register with a load enable and a hold on {data}")
        pool = self.cone(entry["cone"], 6)
        where = self.locations.get(self.base.registers[register], (0.0, 0.0))
        self.say(f" {register}: load on {data}")
        parts = []
        for value, label in ((load, "load"), (hold, "hold"), (data_q, "data"), (own_q, "own value")):
            net = self.resolve(value, pool, where)
            if net is None:
                fail(f"{register}: no net or two-input gate gives its {label}")
            parts.append(net)
        load_net, hold_net, data_net, own_net = parts
        output = self.build("AO22", [load_net, data_net, hold_net, own_net], where)
        self.connect(self.base.registers[register], "D", output)

    def changed_register(self, entry):
        register = entry["name"]
        new = self.next_q(self.patched, self.values_patched, register)
        old = self.next_q(self.base, self.values_base, register)
        name = self.base.registers[register]
        old_net = self.base.instances[name][1]["D"]
        if self.values_base[old_net] != old:
            fail(f"{register}: its data pin does not carry its next value")
        divisors = []
        for used in entry.get("uses", []):
            q = self.register_q(self.base, used)
            divisors += self.index.get(q, []) + self.index.get(MASK ^ q, [])
        pool = self.cone(entry["cone"], 6) + divisors
        where = self.locations.get(name, (0.0, 0.0))
        difference = new ^ old
        self.say(f" {register}: {bin(difference).count('1')} patterns differ")
        change = self.resolve(difference, pool, where, divisors)
        if change is None:
            fail(f"{register}: no net or two-input gate gives the change")
        output = self.resolve(new, [old_net, change], where)
        if output is None:
            fail(f"{register}: no two-input gate joins the change to the old value")
        self.connect(name, "D", output)

    def cut(self, entry):
        width = entry["width"]
        value_nets = []
        for bit in range(width):
            register = f"{entry['value']}[{bit}]"
            q = self.register_q(self.base, register)
            value_nets.append((q, self.index.get(q, []), self.index.get(MASK ^ q, [])))
        enable = self.register_q(self.base, entry["enable"])
        sign = value_nets[entry["sign"]][0]
        kill = enable & sign
        consumers = re.compile(entry["consumers"])
        # Only the registers' own output nets serve as inputs, because the
        # buffers and inverters behind them may be among the moved sinks.
        roots = [self.base.instances[self.base.registers[f"{entry['value']}[{bit}]"]][1]["QN"] for bit in range(width)]
        enable_nets = [net for net in self.index.get(enable, []) + self.index.get(MASK ^ enable, [])
                       if net in self.base.drivers and self.base.library[self.base.instances[self.base.drivers[net][0]][0]]["kind"] != "comb"
                       or net.startswith(self.recipe["net_prefix"])]
        pool = [roots[entry["sign"]]] + enable_nets
        where = self.place_of(pool)
        self.say(f" {entry['value']}: clamp where {entry['enable']} and bit {entry['sign']} are set")
        kill_net = self.resolve(kill, pool, where)
        if kill_net is None:
            fail(f"{entry['value']}: no two-input gate gives the clamp condition")
        for bit, (q, positive, negative) in enumerate(value_nets):
            register = self.base.registers[f"{entry['value']}[{bit}]"]
            root = self.base.instances[register][1]["QN"]
            moves = {True: [], False: []}
            self.clamped_sinks(root, self.values_base[root] == q, consumers, moves)
            for polarity, sinks in moves.items():
                if not sinks:
                    continue
                target = q & (MASK ^ kill)
                clamped = self.resolve(target if polarity else MASK ^ target, [root, kill_net], where)
                if clamped is None:
                    fail(f"{entry['value']}[{bit}]: no two-input gate gives the clamped value")
                for instance, pin in sinks:
                    self.connect(instance, pin, clamped)

    def clamped_sinks(self, net, polarity, consumers, moves):
        """Sinks of a value's net that feed only clamped registers, found from
        the register's output down through buffers and inverters that also
        feed others."""
        for instance, pin in list(self.base.sinks.get(net, [])):
            if instance in self.used:
                continue
            master, pins = self.base.instances[instance]
            cell = self.base.library[master]
            if cell["kind"] == "flop":
                if pin == "D" and consumers.search(register_name(instance)):
                    moves[polarity].append((instance, pin))
                continue
            if cell["kind"] != "comb":
                continue
            outputs = [pins[p] for p in cell["outputs"] if p in pins]
            reached = self.reached_registers(outputs)
            inside = {r for r in reached if consumers.search(r)}
            if not inside:
                continue
            if inside == reached:
                moves[polarity].append((instance, pin))
                continue
            kind = gate_type(master)
            if kind not in ("BUF", "INV"):
                fail(f"{instance} feeds both clamped and other registers")
            self.clamped_sinks(outputs[0], polarity if kind == "BUF" else not polarity, consumers, moves)

    def reached_registers(self, nets):
        reached = set()
        seen = set()
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.base.sinks.get(net, []):
                master, pins = self.base.instances[instance]
                cell = self.base.library[master]
                if cell["kind"] == "flop":
                    if pin == "D":
                        reached.add(register_name(instance))
                    else:
                        # A scan path keeps the unclamped value.
                        reached.add(f"{pin} of {register_name(instance)}")
                elif cell["kind"] == "comb":
                    frontier += [pins[p] for p in cell["outputs"] if p in pins]
        return reached

    # Checks
    def targets(self):
        registers = [entry["name"] for entry in self.recipe["registers"] + self.recipe["changed"]]
        consumers = [re.compile(entry["consumers"]) for entry in self.recipe["cuts"]]
        registers += [r for r in self.patched.registers if any(c.search(r) for c in consumers)]
        return list(dict.fromkeys(registers))

    def check_simulation(self):
        self.draw()
        wrong = []
        for register in self.patched.registers:
            if register not in self.base.registers:
                wrong.append(f"{register} missing")
                continue
            if self.next_q(self.patched, self.values_patched, register) != self.next_q(self.base, self.values_base, register):
                wrong.append(register)
        for port, direction in self.base.ports.items():
            if direction == "output" and not any(port.startswith(p) for p in self.recipe.get("outputs_not_compared", [])):
                if self.values_base.get(port) != self.values_patched.get(port):
                    wrong.append(port)
        return wrong

    def check_scan(self):
        """With scan_en at 1 every register of the base takes the same next
        value as before the patch, so the chains shift as they did."""
        original = Design(self.arguments.base, self.base.library, {**self.base.constants, "scan_en": 1})
        patched = self.base
        saved = patched.constants
        patched.constants = {**saved, "scan_en": 1}
        variables = dict(self.variables)
        before = original.simulate(variables)
        after = patched.simulate(variables)
        patched.constants = saved
        wrong = [register for register in original.registers
                 if original.next_state(before, register) != patched.next_state(after, register)]
        return wrong

    def check_proof(self):
        """Each target register proved equal by the solver; a counterexample
        is kept as a new pattern."""
        cnf = Cnf(self.cnf.solver)
        cnf.alias = {("state", spare): ("state", register) for register, spare in self.flops.items()}
        for register in self.targets():
            first = cnf.next_state(self.patched, register)
            second = cnf.next_state(self.base, register)
            differ = cnf.new()
            cnf.clauses += [[-differ, first, second], [-differ, -first, -second]]
            model = cnf.solve([differ])
            if model is not None:
                self.patterns.append({key: literal in model for key, literal in cnf.leaves.items()})
                self.patterns += cnf.models([differ], self.arguments.patterns // 2)
                return register
            cnf.clauses.pop()
            cnf.clauses.pop()
        return None


def main():
    parser = argparse.ArgumentParser(description="Plans a functional ECO on spare cells by logic simulation of two netlists and proof.")
    parser.add_argument("--base", required=True, help="netlist of the signed-off base")
    parser.add_argument("--base-def", required=True, help="DEF of the signed-off base, for places")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--random-bits", type=int, default=4096)
    parser.add_argument("--patterns", type=int, default=48, help="solver patterns for each change")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--plan", required=True, help="Tcl list of pin connections")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    patterns = []
    for round_number in range(1, arguments.rounds + 1):
        planner = Planner(arguments)
        planner.say(f"ROUND {round_number}")
        planner.choose_flops()
        if round_number == 1:
            planner.excite(arguments.patterns)
            patterns = planner.patterns
        planner.patterns = patterns
        planner.draw()
        planner.say(f"patterns: {arguments.random_bits} random, {len(patterns)} from the solver")
        planner.say("REGISTERS")
        for entry in planner.recipe["registers"]:
            planner.new_register(entry)
        planner.say("CHANGED REGISTERS")
        for entry in planner.recipe["changed"]:
            planner.changed_register(entry)
        planner.say("CUTS")
        for entry in planner.recipe["cuts"]:
            planner.cut(entry)
        wrong = planner.check_simulation()
        if wrong:
            fail(f"after the patch {len(wrong)} registers or outputs differ in simulation: {wrong[:6]}")
        planner.say(f"simulation: every register and output agrees over {WIDTH} patterns")
        scan_wrong = planner.check_scan()
        if scan_wrong:
            fail(f"the patch changes the scan shift of {len(scan_wrong)} registers: {scan_wrong[:6]}")
        planner.say("scan: with scan_en at 1 every register shifts as in the base")
        failed = planner.check_proof()
        if failed is None:
            planner.say(f"proof: {len(planner.targets())} changed and new registers proved equal")
            break
        planner.say(f"proof: {failed} differs; its counterexample joins the patterns")
        patterns = planner.patterns
    else:
        fail(f"no proved patch after {arguments.rounds} rounds")

    with open(arguments.plan, "w") as handle:
        handle.write("# pin moves of the functional ECO, written by flow/eco_patch.py\n")
        for instance, pin, old, net in planner.moves:
            handle.write(f"eco_connect {{{instance}}} {pin} {{{net}}} {{{old or ''}}}\n")
    used = defaultdict(int)
    for name in planner.used:
        master = planner.spares[name]
        used[planner.base.library[master]["kind"] == "flop" and "FLOP" or gate_type(master)] += 1
    planner.say("SPARES USED")
    for kind, count in sorted(used.items()):
        planner.say(f"  {kind:6s} {count}")
    planner.say(f"pin moves: {len(planner.moves)}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(planner.log) + "\n")
    print("ECO PLAN PASS")


if __name__ == "__main__":
    main()
