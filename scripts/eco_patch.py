#!/usr/bin/env python3
import argparse
import collections
import hashlib
import heapq
import itertools
import os
import re
import sys
import time

SPARE_CELLS = {
    "inverter": ("sky130_fd_sc_hd__inv_2", ["A"], "Y"),
    "nand2": ("sky130_fd_sc_hd__nand2_2", ["A", "B"], "Y"),
    "nor2": ("sky130_fd_sc_hd__nor2_2", ["A", "B"], "Y"),
    "and_or": ("sky130_fd_sc_hd__a21o_2", ["A1", "A2", "B1"], "X"),
    "xor2": ("sky130_fd_sc_hd__xor2_2", ["A", "B"], "X"),
    "mux2": ("sky130_fd_sc_hd__mux2_2", ["A0", "A1", "S"], "X"),
    "buffer": ("sky130_fd_sc_hd__buf_8", ["A"], "X"),
    "flop": ("sky130_fd_sc_hd__sdfrtp_1", ["D", "RESET_B"], "Q"),
}
SPARE_NAME = re.compile(r"^spare_([a-z]+\d?)_(\d+)_([a-z_0-9]+?)_(\d+)$")
HELD_LOW = ("scan_en", "test_mode")
SCAN_OUTPUTS = re.compile(r"^scan_out\b")
CORE_CLOCK = "core_clk"
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)_\d+$")
TRIALS = 3                      # nearest existing nets tried for each new net
MERGED_INPUTS = 6               # most inputs of a merged patch function
REMAPS = 3                      # mappings tried again after a shortage of spares
OUTPUTS = ("patch.tcl", "touched_nets.txt", "mapping.tsv", "summary.txt")


class Stop(Exception):
    pass


class Shortage(Stop):
    def __init__(self, message, function):
        super().__init__(message)
        self.function = function


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin: direction
        self.functions = {}     # output pin: Liberty expression
        self.clock_pins = set()
        self.state = None       # ff or latch: next_state, clear, preset and the state names
        self.clock_gate = False

    @property
    def kind(self):
        if self.clock_gate:
            return "gate"
        if self.state is not None:
            return "register"
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if not outputs:
            return "passive"
        if all(pin in self.functions for pin in outputs):
            return "logic"
        return "macro"


def read_liberty(path, cells):
    stack = []
    cell = pin = None
    skip_depth = None
    with open(path) as lines:
        for line in lines:
            group = re.match(r'\s*(\w+)\s*\(([^)]*)\)\s*\{', line)
            opened, closed = line.count("{"), line.count("}")
            if group and skip_depth is None:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind == "test_cell":
                    skip_depth = len(stack)
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 2:
                    pin = name.split("[")[0]
                elif kind in ("ff", "latch") and cell is not None:
                    states = [part.strip().strip('"') for part in name.split(",")]
                    cell.state = {"names": states}
                stack.append(kind)
                stack.extend(["{"] * (opened - 1))
            else:
                stack.extend(["{"] * opened)
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and skip_depth is None and cell is not None:
                key, value = attribute.groups()
                where = stack[-1] if stack else ""
                if key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif where in ("pin", "bus") and key == "direction" and pin is not None:
                    cell.pins.setdefault(pin, value.strip())
                elif where in ("pin", "bus") and key == "function":
                    cell.functions[pin] = value.strip()
                elif where in ("pin", "bus") and key == "clock" and value.strip() == "true":
                    cell.clock_pins.add(pin)
                elif where in ("ff", "latch") and key in ("next_state", "data_in", "clear", "preset",
                                                         "clocked_on", "enable"):
                    cell.state[key] = value.strip()
            for _ in range(closed):
                kind = stack.pop()
                if skip_depth is not None and len(stack) == skip_depth:
                    skip_depth = None
                if kind in ("pin", "bus"):
                    pin = None
                if kind == "cell":
                    cell = None
    return cells


def expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(full^{primary()})"
        elif token == "(":
            value = disjunction()
            take()
        elif token in ("0", "1"):
            value = "0" if token == "0" else "full"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"(full^{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value}^{primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            value = f"({value}&{exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("|", "+"):
            take()
            value = f"({value}|{conjunction()})"
        return value

    return disjunction(), sorted(set(t for t in tokens if re.match(r"[A-Za-z_]", t)))


def compile_function(text):
    body, names = expression(text)
    return eval(f"lambda full, {', '.join(names)}: {body}" if names else f"lambda full: {body}"), names


# NETLISTS

class Netlist:
    def __init__(self):
        self.ports = {}         # bit name: direction
        self.instances = {}     # name: (cell, {pin: net})
        self.ranges = {}

    def index(self, cells):
        self.drivers, self.loads = {}, collections.defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = (None, name)
            else:
                self.loads[name].append(("port", name))
        for name, (cell_name, pins) in self.instances.items():
            for pin, net in pins.items():
                if cells[cell_name].pins.get(pin.split("[")[0]) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        return self.drivers, self.loads


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bB][01]+)|(\d+)|(/\*.*?\*/|//[^\n]*)|(\S)", re.S)


def read_verilog(path):
    with open(path) as source:
        text = source.read()
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, comment, symbol = match.groups()
        if comment is None:
            tokens.append(escaped or word or constant or number or symbol)
    netlist = Netlist()
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise ValueError(f"{path}: expected {token} at token {position}, found {tokens[position]}")
        position += 1

    def bits():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while tokens[position] != "}":
                result += bits()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return result
        if token == ")":
            return []
        position += 1
        if "'" in token:
            width, digits = int(token.split("'")[0]), token.split("'")[1][1:]
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            position += 3
            return [f"{token}[{index}]"]
        if token in netlist.ranges:
            high, low = netlist.ranges[token]
            step = -1 if high >= low else 1
            return [f"{token}[{i}]" for i in range(high, low + step, step)]
        return [token]

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            position += 1
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                name = tokens[position]
                if name != ",":
                    if span:
                        netlist.ranges[name] = span
                    if token != "wire":
                        step = -1 if span and span[0] >= span[1] else 1
                        names = [f"{name}[{i}]" for i in range(span[0], span[1] + step, step)] if span else [name]
                        for bit in names:
                            netlist.ports[bit] = token
                position += 1
            position += 1
        elif token == "assign":
            raise Stop(f"{path} has assign statements, which are not read")
        else:
            cell_name, instance = token, tokens[position + 1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                connected = bits()
                expect(")")
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    for index, net in enumerate(reversed(connected)):
                        pins[f"{pin}[{index}]"] = net
                if tokens[position] == ",":
                    position += 1
            position += 1
            expect(";")
            netlist.instances[instance] = (cell_name, pins)
    return netlist


# LAYOUT

def read_sizes(lef_paths):
    sizes, name = {}, None
    for path in lef_paths:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_places(def_path, sizes):
    places, pins, scale, section, pin = {}, {}, 1000.0, None, None
    with open(def_path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif words[0] == "NETS":
                break
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1].replace("\\", ""), words[2]
                if "(" in words:
                    at = words.index("(")
                    x, y = float(words[at + 1]) / scale, float(words[at + 2]) / scale
                    width, height = sizes.get(master, (0.0, 0.0))
                    if words[at + 4] in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    places[name] = (master, x + width / 2, y + height / 2)
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1].replace("\\", "")
                if ("PLACED" in words or "FIXED" in words) and pin:
                    at = words.index("(", max(words.index(w) for w in ("PLACED", "FIXED") if w in words))
                    pins[pin] = (float(words[at + 1]) / scale, float(words[at + 2]) / scale)
    return places, pins


def read_spares(release, places, layout):
    path = os.path.join(release, "reports", "spares.tsv")
    spares = []
    if os.path.exists(path) and not layout:
        with open(path) as lines:
            header = lines.readline().split("\t")
            for line in lines:
                row = dict(zip([h.strip() for h in header], line.rstrip("\n").split("\t")))
                spares.append((row["instance"], row["cell"], row["function"], row["region"],
                               float(row["x"]), float(row["y"])))
        return spares
    for name, (master, x, y) in places.items():
        match = SPARE_NAME.match(name)
        if match:
            spares.append((name, master, match.group(3), match.group(1), x, y))
    return spares


def cluster_of(spare):
    match = SPARE_NAME.match(spare)
    return f"spare_{match.group(1)}_{match.group(2)}"


# SIMULATION

# The patterns come in eight blocks of different densities of ones, since a condition that
# needs many inputs at one value at once (a state compare, say) is rare on plain random words.
def words_for(seed, patterns):
    block = patterns // 8
    masks = [((1 << block) - 1) << (i * block) for i in range(8)]

    def words(key):
        digest = hashlib.shake_256(f"{seed}:{key}".encode()).digest(patterns // 2)
        a, b, c, d = (int.from_bytes(digest[i::4], "little") for i in range(4))
        mixes = [a, a & b, a | b, a & b & c, a | b | c, a & b & c & d, a | b | c | d, a ^ b]
        return sum(mix & mask for mix, mask in zip(mixes, masks))
    return words


def simulate(netlist, cells, words, mask, aliases=None):
    aliases = aliases or {}
    netlist.index(cells)
    values = collections.defaultdict(int, {"1'b0": 0, "1'b1": mask})
    for name, direction in netlist.ports.items():
        if direction == "input":
            values[name] = 0 if name in HELD_LOW else words(f"port:{name}")
    pending, ready = {}, []
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        if cell.kind == "logic":
            pending[name] = sum(1 for pin, net in pins.items() if cell.pins.get(pin) == "input"
                                and logic_driven(netlist, cells, net))
            if pending[name] == 0:
                ready.append(name)
            continue
        for pin, net in pins.items():
            if cell.pins.get(pin.split("[")[0]) != "output":
                continue
            if cell.kind == "register":
                state = words(f"register:{aliases.get(name, register_id(name))}")
                values[net] = state if cell.functions[pin] == cell.state["names"][0] else mask ^ state
            else:
                values[net] = words(f"{cell.kind}:{name}/{pin}")
    netlist.rank = {}
    while ready:
        name = ready.pop()
        netlist.rank[name] = len(netlist.rank)
        for net, value in evaluate(netlist, cells, name, values, mask):
            values[net] = value
            for load, _ in netlist.loads.get(net, []):
                if load in pending:
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    if len(netlist.rank) != len(pending):
        raise Stop(f"{len(pending) - len(netlist.rank)} gates lie on combinational loops")
    return values


def logic_driven(netlist, cells, net):
    owner = netlist.drivers.get(net, (None,))[0]
    return owner is not None and cells[netlist.instances[owner][0]].kind == "logic"


def evaluate(netlist, cells, name, values, mask):
    cell_name, pins = netlist.instances[name]
    for pin, (function, names) in cells[cell_name].compiled.items():
        if pin in pins:
            yield pins[pin], function(mask, *[values[pins[n]] if n in pins else 0 for n in names])


# Values after the given nets take new ones, on their combinational fan-out only
def propagate(netlist, cells, values, overlay, mask):
    changed = collections.ChainMap(dict(overlay), values)
    queue = []

    def schedule(net):
        for load, _ in netlist.loads.get(net, []):
            if load in netlist.rank:
                heapq.heappush(queue, (netlist.rank[load], load))

    for net in overlay:
        schedule(net)
    done = set()
    while queue:
        _, name = heapq.heappop(queue)
        if name in done:
            continue
        done.add(name)
        for net, value in evaluate(netlist, cells, name, changed, mask):
            if net not in overlay and value != changed[net]:
                changed.maps[0][net] = value
                schedule(net)
    return changed.maps[0]


def fanout(netlist, cells, start):
    nets, stack = {start}, [start]
    while stack:
        for load, _ in netlist.loads.get(stack.pop(), []):
            cell_name, pins = netlist.instances.get(load, (None, {}))
            if cell_name and cells[cell_name].kind == "logic":
                for pin in cells[cell_name].compiled:
                    net = pins.get(pin)
                    if net is not None and net not in nets:
                        nets.add(net)
                        stack.append(net)
    return nets


def fanin(netlist, cells, starts):
    nets, stack = set(starts), list(starts)
    while stack:
        if logic_driven(netlist, cells, net := stack.pop()):
            owner, pin = netlist.drivers[net]
            pins = netlist.instances[owner][1]
            for name in cells[netlist.instances[owner][0]].compiled[pin][1]:
                source = pins.get(name)
                if source is not None and source not in nets:
                    nets.add(source)
                    stack.append(source)
    return nets


# Synthesis keeps a register's name up to the "$" but may change the cell type after it.
def register_id(name):
    return name.split("$")[0]


def endpoints(netlist, cells):
    found = {("port", name): name for name, direction in netlist.ports.items()
             if direction == "output" and not SCAN_OUTPUTS.match(name)}
    netlist.owner = {}
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        if cell.kind in ("logic", "passive"):
            continue
        owner = register_id(name) if cell.kind == "register" else name
        if owner in netlist.owner:
            raise Stop(f"registers {netlist.owner[owner]} and {name} share a name")
        netlist.owner[owner] = name
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if cell.pins.get(base) == "input" and base not in cell.clock_pins and \
                    not (cell.kind == "register" and base in ("SCD", "SCE")):
                found[(owner, pin)] = net
    return found


# FUNCTIONS ONTO SPARES
# Each patch function is decomposed here rather than by the synthesis tool: it has at most six
# inputs, so a small search over its truth table finds a cheap form in the spare functions, the
# costs can follow the spares left, and the stage needs no tool run of its own.

# and_or and mux2 stand once in a cluster and the others twice, so those two are taken only where
# they save a whole gate.
COSTS = {"inverter": 1.0, "nand2": 1.0, "nor2": 1.0, "xor2": 1.0, "and_or": 2.2, "mux2": 2.5}


class Decomposer:
    def __init__(self, inputs, costs):
        self.k = inputs
        self.costs = costs
        self.full = (1 << (1 << inputs)) - 1
        self.variables = [sum(1 << row for row in range(1 << inputs) if row >> i & 1) for i in range(inputs)]
        self.direct_memo, self.best_memo = {}, {}

    def cofactors(self, table, i):
        shift, var = 1 << i, self.variables[i]
        high, low = table & var, table & ~var & self.full
        return low | (low << shift), high | (high >> shift)

    def support(self, table):
        return [i for i in range(self.k) if len(set(self.cofactors(table, i))) == 2]

    def reduce(self, table, variables, how):
        for i in variables:
            low, high = self.cofactors(table, i)
            table = {"and": low | high, "or": low & high, "xor": low}[how]
        return table

    # Splits of a table into two tables on disjoint inputs, joined by how
    def splits(self, table, how):
        support = self.support(table)
        for size in range(1, len(support) // 2 + 1):
            for left in itertools.combinations(support, size):
                right = [i for i in support if i not in left]
                first, second = self.reduce(table, right, how), self.reduce(table, left, how)
                if how == "xor":
                    second ^= self.full if table & 1 else 0
                joined = {"and": first & second, "or": first | second, "xor": first ^ second}[how]
                if joined == table:
                    yield first, second

    def best(self, table):
        if table not in self.best_memo:
            direct, inverted = self.direct(table), self.direct(self.full ^ table)
            through = inverted[0] + self.costs["inverter"]
            self.best_memo[table] = direct if direct[0] <= through else (through, ("inverter", inverted[1]))
        return self.best_memo[table]

    def direct(self, table):
        if table in self.direct_memo:
            return self.direct_memo[table]
        full = self.full
        support = self.support(table)
        options = [(float("inf"), None)]
        if not support:
            options.append((0.0, ("const", int(table == self.full))))
        elif len(support) == 1 and table == self.variables[support[0]]:
            options.append((0.0, ("in", support[0])))
        elif len(support) > 1:
            for first, second in self.splits(table, "and"):
                options.append(self.gate("nor2", [full ^ first, full ^ second]))
            for first, second in self.splits(table, "or"):
                options.append(self.gate("nand2", [full ^ first, full ^ second]))
                for product, other in ((first, second), (second, first)):
                    options += [self.gate("and_or", [a, b, other]) for a, b in self.splits(product, "and")]
            for first, second in self.splits(table, "xor"):
                options.append(self.gate("xor2", [first, second]))
                options.append(self.gate("xor2", [full ^ first, full ^ second]))
            for i in support:
                low, high = self.cofactors(table, i)
                options.append(self.gate("mux2", [low, high, self.variables[i]]))
                if low & ~high & full == 0:
                    options.append(self.gate("and_or", [self.variables[i], high, low]))
                if high & ~low & full == 0:
                    options.append(self.gate("and_or", [full ^ self.variables[i], low, high]))
        self.direct_memo[table] = min(options, key=lambda option: option[0])
        return self.direct_memo[table]

    def gate(self, function, tables):
        parts = [self.best(t) for t in tables]
        return self.costs[function] + sum(p[0] for p in parts), (function,) + tuple(p[1] for p in parts)


class Patch:
    def __init__(self):
        self.gates = []         # [function, inputs, origin]
        self.hashed = {}

    def emit(self, function, inputs, origin):
        if function == "inverter":
            source = inputs[0]
            if source[0] == "const":
                return ("const", 1 - source[1])
            if source[0] == "gate" and self.gates[source[1]][0] == "inverter":
                return self.gates[source[1]][1][0]
        key = (function, tuple(inputs))
        if key not in self.hashed:
            self.gates.append([function, list(inputs), origin])
            self.hashed[key] = ("gate", len(self.gates) - 1)
        return self.hashed[key]

    def build(self, recipe, signals, origin):
        if recipe[0] == "in":
            return signals[recipe[1]]
        if recipe[0] == "const":
            return ("const", recipe[1])
        return self.emit(recipe[0], [self.build(part, signals, origin) for part in recipe[1:]], origin)


# CONE WALK
# The patch is found by random simulation, not by proof: two nets are taken as equal when they
# agree on every pattern. Sign-off's equiv and rtl checks prove the edited netlist afterwards.
# A net that is constant on every pattern (a wide compare, say) is never taken as a match, since
# random patterns cannot tell it from a real constant, so the walk goes on through it.

class Walker:
    def __init__(self, new, routed, cells, values, classes, mask):
        self.new, self.routed, self.cells, self.values, self.classes = new, routed, cells, values, classes
        self.mask = mask
        self.excluded = set()
        self.reset()

    def reset(self):
        self.boundary, self.cone, self.order = {}, set(), []

    def members(self, value):
        return [net for net in self.classes.get(value, ()) if net not in self.excluded]

    def resolve(self, net):
        owner, pin = self.new.drivers.get(net, (None, None))
        if pin is None:
            raise Stop(f"net {net} of the new netlist has no driver")
        cell = self.cells[self.new.instances[owner][0]] if owner else None
        value = self.values[net]
        if cell is not None and cell.kind == "logic" and cell.functions[pin] in ("0", "1"):
            return ("const", int(cell.functions[pin] == "1"))
        if value not in (0, self.mask):
            if self.members(value):
                return ("routed", value)
            if self.members(self.mask ^ value):
                return ("inverted", self.mask ^ value)
        if cell is not None and cell.kind == "register" and register_id(owner) not in self.routed.owner:
            return ("register", owner)
        if cell is None or cell.kind != "logic":
            raise Stop(f"net {net} ({owner or 'port'} {pin}) matches no net of the routed netlist")
        return None

    def walk(self, start, boundary=None, cone=None, order=None):
        boundary = self.boundary if boundary is None else boundary
        cone = self.cone if cone is None else cone
        order = self.order if order is None else order
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
            elif net not in boundary and net not in cone:
                found = self.resolve(net)
                if found:
                    boundary[net] = found
                    continue
                cone.add(net)
                stack.append((net, True))
                owner, pin = self.new.drivers[net]
                pins = self.new.instances[owner][1]
                stack += [(pins[name], False) for name in self.cells[self.new.instances[owner][0]].compiled[pin][1]]

    def cost(self, start, excluded):
        kept, self.excluded = self.excluded, excluded
        cone = set()
        self.walk(start, {}, cone, [])
        self.excluded = kept
        return len(cone)


# SUBSTITUTIONS
# A new net that differs from an existing one on few patterns often is that net after the change,
# since synthesis restructures the whole netlist and the backward walk then copies every gate
# between the change and the registers. Such an existing net hands all its loads to the new net
# where that mends changed endpoints and breaks none, and the new net is built from nets outside
# the existing one's fan-out, so that no loop forms.

def substitute(routed, new, cells, routed_values, new_values, routed_ends, new_ends, changed, walker, mask):
    watched = collections.defaultdict(list)
    for key, net in routed_ends.items():
        if key in new_ends:
            watched[net].append(key)
    patterns = mask.bit_length()
    routed_values = dict(routed_values)
    substitutions, remaining = [], list(changed)
    while remaining:
        walker.reset()
        for key in remaining:
            walker.walk(new_ends[key])
        candidates = [net for net in fanin(routed, cells, [routed_ends[key] for key in remaining])
                      if logic_driven(routed, cells, net) and routed_values[net] not in (0, mask)
                      and all(owner != "port" and pin.split("[")[0] not in cells[routed.instances[owner][0]].clock_pins
                              for owner, pin in routed.loads.get(net, []))]
        best = None
        for net in walker.order:
            value = new_values[net]
            ranked = []
            for candidate in candidates:
                differing = (value ^ routed_values[candidate]).bit_count()
                ranked.append((min(differing, patterns - differing), differing > patterns // 2, candidate))
            for _, inverted, candidate in sorted(ranked)[:TRIALS]:
                changes = propagate(routed, cells, routed_values, {candidate: value ^ (mask if inverted else 0)}, mask)
                fixed, broken = 0, False
                for changed_net, after in changes.items():
                    for key in watched.get(changed_net, []):
                        wanted = new_values[new_ends[key]]
                        broken |= routed_values[changed_net] == wanted and after != wanted
                        fixed += routed_values[changed_net] != wanted and after == wanted
                if broken or not fixed:
                    continue
                spread = fanout(routed, cells, candidate)
                cost = walker.cost(net, walker.excluded | spread) + inverted
                if best is None or (cost / fixed, -fixed) < best[0]:
                    best = ((cost / fixed, -fixed), candidate, net, inverted, changes, spread)
        if best is None:
            break
        _, candidate, net, inverted, changes, spread = best
        routed_values.update(changes)
        walker.excluded |= spread
        substitutions.append((candidate, net, inverted))
        remaining = [key for key in remaining if routed_values[routed_ends[key]] != new_values[new_ends[key]]]
    walker.reset()
    return substitutions, remaining


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--bound", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", help="default: $CELL_LEF and $SRAM_LEF")
    parser.add_argument("--layout", help="netlist and DEF of the layout, default: final.v and final.def of the release",
                        nargs=2, metavar=("NETLIST", "DEF"))
    # 4096 patterns did not once show the change of the packer's busy flag, which reaches a
    # register only when a header waits and the packer is idle.
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-substitution", action="store_true", help="the plain backward walk only")
    args = parser.parse_args()

    # A stop must leave no patch of an earlier run behind.
    os.makedirs(args.out, exist_ok=True)
    for name in OUTPUTS:
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    try:
        run(args)
    except Stop as stop:
        print(f"eco_patch: stopped: {stop}", file=sys.stderr)
        sys.exit(1)


def run(args):
    started = time.time()
    log = []

    def note(text):
        print(text)
        log.append(text)

    cells = {}
    read_liberty(args.liberty, cells)
    read_liberty(args.sram_liberty, cells)
    for cell in cells.values():
        cell.compiled = {pin: compile_function(text) for pin, text in cell.functions.items()} \
            if cell.kind == "logic" else {}
    layout_netlist, layout_def = args.layout or (os.path.join(args.release, "final.v"), os.path.join(args.release, "final.def"))
    routed = read_verilog(layout_netlist)
    new = read_verilog(args.netlist)

    # A netlist written from a placed database still holds the taps, which have no function.
    for name in [name for name, (cell, _) in routed.instances.items() if PHYSICAL.match(cell)]:
        del routed.instances[name]
    for netlist, label in ((routed, "routed"), (new, "new")):
        unknown = {cell for cell, _ in netlist.instances.values() if cell not in cells}
        if unknown:
            raise Stop(f"{label} netlist has cells without Liberty: {', '.join(sorted(unknown))}")

    # SIGNATURES
    mask = (1 << args.patterns) - 1
    words = words_for(args.seed, args.patterns)
    routed_values = simulate(routed, cells, words, mask)
    new_values = simulate(new, cells, words, mask)
    note(f"netlists: routed {len(routed.instances)} cells, new {len(new.instances)} cells, "
         f"{args.patterns} patterns, {time.time() - started:.1f} s")

    # CHANGED ENDPOINTS
    routed_ends, new_ends = endpoints(routed, cells), endpoints(new, cells)
    changed, new_registers = [], []
    for key, net in sorted(new_ends.items()):
        owner = key[0]
        if key in routed_ends:
            if new_values[net] != routed_values[routed_ends[key]]:
                changed.append(key)
            continue
        if owner == "port":
            raise Stop(f"port {key[1]} is not in the routed netlist")
        instance = new.owner[owner]
        kind = cells[new.instances[instance][0]].kind
        if kind != "register":
            raise Stop(f"{kind} {owner} pin {key[1]} has no counterpart in the routed netlist")
        if owner in routed.owner:
            raise Stop(f"register {owner} changes from {routed.instances[routed.owner[owner]][0]} "
                       f"to {new.instances[instance][0]}")
        if instance not in new_registers:
            new_registers.append(instance)
    removed = [owner for owner, name in routed.owner.items() if cells[routed.instances[name][0]].kind == "register"
               and owner not in new.owner and not SPARE_NAME.match(name)]
    note(f"endpoints: {len(new_ends)}, changed {len(changed)}, new registers {len(new_registers)}, "
         f"registers no longer in the new netlist {len(removed)}")
    for key in changed[:40]:
        note(f"  changed {key[0]} {key[1]}")
    if len(changed) > 40:
        note(f"  and {len(changed) - 40} more")
    for register in new_registers:
        cell_name, pins = new.instances[register]
        cell = cells[cell_name]
        if pins.get(cell.state.get("clocked_on", "CLK")) != CORE_CLOCK:
            raise Stop(f"new register {register} is clocked by {pins.get('CLK')}, not by the ungated {CORE_CLOCK}")
        if cell.state.get("preset") or set(pins) - {"CLK", "D", "RESET_B", "Q"}:
            raise Stop(f"new register {register} is a {cell_name}, which no spare flop can take")

    # CONE WALK
    classes = collections.defaultdict(list)
    for net, value in routed_values.items():
        if value not in (0, mask) and net in routed.drivers:
            classes[value].append(net)
    walker = Walker(new, routed, cells, new_values, classes, mask)
    for key in changed:
        walker.walk(new_ends[key])
    plain = len(walker.cone)
    substitutions, remaining = [], changed
    if not args.no_substitution:
        substitutions, remaining = substitute(routed, new, cells, routed_values, new_values, routed_ends,
                                              new_ends, changed, walker, mask)
        for _, net, _ in substitutions:
            walker.walk(net)
        for key in remaining:
            walker.walk(new_ends[key])
        if len(walker.cone) > plain:
            walker.excluded = set()
            substitutions, remaining = [], changed
            walker.reset()
            for key in changed:
                walker.walk(new_ends[key])
    for register in new_registers:
        for pin in ("D", "RESET_B"):
            if pin in new.instances[register][1]:
                walker.walk(new.instances[register][1][pin])
    by_cell = collections.Counter(new.instances[new.drivers[net][0]][0].replace("sky130_fd_sc_hd__", "")
                                  for net in walker.cone)
    note(f"backward walk alone: {plain} gates")
    for routed_net, net, inverted in substitutions:
        note(f"  substitution: the loads of {routed_net} ({len(routed.loads[routed_net])}) take "
             f"{'the complement of ' if inverted else ''}new net {net}")
    note(f"patch in the new netlist: {len(walker.cone)} gates and {len(new_registers)} registers, "
         f"{len(substitutions)} substitutions, {len(walker.boundary)} nets taken from the routed netlist; "
         + ", ".join(f"{cell} {count}" for cell, count in by_cell.most_common()))

    # LAYOUT AND SPARES
    sizes = read_sizes(args.lef or [os.environ["CELL_LEF"], os.environ["SRAM_LEF"]])
    places, port_places = read_places(layout_def, sizes)

    def where(owner, pin):
        return port_places[pin] if owner in (None, "port") else places[owner][1:]

    reset_nets = {net for cell, pins in routed.instances.values() if cells[cell].kind == "register"
                  for pin, net in pins.items() if pin in ("RESET_B", "SET_B")}

    def member(value, point, resets=False):
        nets = walker.members(value)
        if resets:
            nets = [net for net in nets if net in reset_nets] or nets
        return min(nets, key=lambda net: distance(where(*routed.drivers[net]), point))

    spares, ties = collections.defaultdict(list), {}
    for name, cell_name, function, region, x, y in read_spares(args.release, places, args.layout):
        cluster = cluster_of(name)
        pins = routed.instances.get(name, (None, {}))[1]
        if function == "tie":
            ties[cluster] = {0: pins.get("LO"), 1: pins.get("HI"), "place": (x, y)}
        elif function in SPARE_CELLS:
            output = pins.get(SPARE_CELLS[function][2])
            if output is None or not routed.loads.get(output):
                spares[function].append((name, region, (x, y)))
    note(f"spares: {sum(len(group) for group in spares.values())} free in {len(ties)} clusters")

    def realize(costs):
        # MAPPING
        patch = Patch()
        signals = {}
        for register in new_registers:
            patch.gates.append(["flop", [], register])
            signals[new.instances[register][1]["Q"]] = ("gate", len(patch.gates) - 1)
        for net, (kind, value) in walker.boundary.items():
            if kind in ("const", "routed"):
                signals[net] = (kind, value)
            elif kind == "inverted":
                signals[net] = patch.emit("inverter", [("routed", value)], net)
            elif net != new.instances[value][1]["Q"]:
                signals[net] = patch.emit("inverter", [signals[new.instances[value][1]["Q"]]], net)

        # A gate that feeds one other patch gate alone is merged into it, up to six inputs, so that
        # the decomposition sees the whole function (an XNOR of a NAND, say).
        roots = {net for _, net, _ in substitutions} | {new_ends[key] for key in remaining}
        roots |= {new.instances[register][1][pin] for register in new_registers for pin in ("D", "RESET_B")
                  if pin in new.instances[register][1]}
        inputs, uses = {}, collections.Counter()
        for net in walker.order:
            owner, pin = new.drivers[net]
            pins = new.instances[owner][1]
            inputs[net] = [pins[name] for name in cells[new.instances[owner][0]].compiled[pin][1]]
            uses.update(set(inputs[net]))
        leaves, merged = {}, set()
        for net in walker.order:
            found = []
            for source in inputs[net]:
                inner = leaves[source] if source in walker.cone and uses[source] == 1 and source not in roots else [source]
                if len(set(found + inner)) > MERGED_INPUTS:
                    inner = [source]
                if inner != [source]:
                    merged.add(source)
                found += [leaf for leaf in inner if leaf not in found]
            leaves[net] = found

        def table(net, variables, full):
            if net in variables:
                return variables[net]
            owner, pin = new.drivers[net]
            function, names = cells[new.instances[owner][0]].compiled[pin]
            pins = new.instances[owner][1]
            return function(full, *[table(pins[name], variables, full) for name in names])

        decomposers = {}
        for net in walker.order:
            if net in merged:
                continue
            decomposer = decomposers.setdefault(len(leaves[net]), Decomposer(len(leaves[net]), costs))
            _, recipe = decomposer.best(table(net, dict(zip(leaves[net], decomposer.variables)), decomposer.full))
            signals[net] = patch.build(recipe, [signals[leaf] for leaf in leaves[net]], new.drivers[net][0])
        for gate in patch.gates:
            if gate[0] == "flop":
                pins = new.instances[gate[2]][1]
                gate[1] = [signals[pins["D"]], signals[pins["RESET_B"]] if "RESET_B" in pins else ("const", 1)]

        # Sinks are the routed netlist's pins that move onto the patch, with what each takes
        sinks = {}
        for routed_net, net, inverted in substitutions:
            signal = patch.emit("inverter", [signals[net]], net) if inverted else signals[net]
            for load in routed.loads[routed_net]:
                sinks[load] = signal
        for key in remaining:
            sinks[(routed.owner.get(key[0], key[0]), key[1])] = signals[new_ends[key]]

        # A port keeps its net, so the spare that computes it drives that net, and a port whose new
        # value is an existing net or is shared with another port gets a buffer of its own.
        port_gates = {}
        for key, signal in sinks.items():
            if key[0] == "port":
                if signal[0] != "gate" or signal in port_gates.values():
                    patch.gates.append(["buffer", [signal], key[1]])
                    sinks[key] = ("gate", len(patch.gates) - 1)
                port_gates[key[1]] = sinks[key]
        counts = collections.Counter(gate[0] for gate in patch.gates)
        note(f"patch on spare functions: {len(patch.gates)} gates, "
             + (", ".join(f"{function} {count}" for function, count in counts.most_common()) or "none")
             + f"; {len(sinks)} pins move")

        # PLACEMENT
        sink_places = {key: where(*key) for key in sinks}
        feeds = collections.defaultdict(set)
        for key, signal in sinks.items():
            feeds[signal].add(key)
        for index in reversed(range(len(patch.gates))):
            for source in patch.gates[index][1]:
                if source[0] == "gate":
                    feeds[source] |= feeds[("gate", index)]
        fallback = centroid(list(sink_places.values()) or [(0.0, 0.0)])
        free = {function: list(group) for function, group in spares.items()}
        chosen, mapping = {}, []
        for index in sorted(range(len(patch.gates)), key=lambda i: (patch.gates[i][0] != "flop", i)):
            function, inputs, origin = patch.gates[index]
            target = centroid([sink_places[key] for key in feeds[("gate", index)]] or [fallback])
            points = [sink_places[key] for key, signal in sinks.items() if signal == ("gate", index)]
            points += [where(*routed.drivers[member(source[1], target)]) for source in inputs if source[0] == "routed"]
            points += [chosen[source[1]][2] for source in inputs if source[0] == "gate" and source[1] in chosen]
            points += [chosen[other][2] for other in chosen if ("gate", index) in patch.gates[other][1]]
            point = centroid(points or [target])

            # An inverter of an existing net sits by that net's driver, so that the driver, often a
            # small gate, sees a short wire and the spare drives the long one.
            if function == "inverter" and inputs and inputs[0][0] == "routed":
                point = where(*routed.drivers[member(inputs[0][1], target)])
            name = f"{origin}/{index}"
            nearest = min(free.get(function, []), key=lambda spare: distance(spare[2], point), default=None)
            if nearest is None or distance(nearest[2], point) > args.bound:
                near = min((spare for group in free.values() for spare in group),
                           key=lambda spare: distance(spare[2], point), default=(None, "none"))
                raise Shortage(f"no free {function} spare within {args.bound:g} um of patch gate {name} at "
                               f"({point[0]:.0f}, {point[1]:.0f}) um in region {near[1]}"
                               + (f", the nearest is {distance(nearest[2], point):.0f} um away" if nearest else ""),
                               function)
            free[function].remove(nearest)
            chosen[index] = nearest
            mapping.append((name, function, nearest[0], distance(nearest[2], point), nearest[1]))

        return patch, sinks, port_gates, chosen, mapping

    # Mapping and placement run again with a function made dearer where its spares ran short, so
    # that the decomposition turns to the others.
    costs = dict(COSTS)
    for attempt in range(REMAPS + 1):
        try:
            patch, sinks, port_gates, chosen, mapping = realize(costs)
            break
        except Shortage as shortage:
            if attempt == REMAPS or not spares:
                raise
            note(f"  {shortage}; mapped again")
            costs[shortage.function] += 3.0

    # REWIRING
    sink_places = {key: where(*key) for key in sinks}
    taken = set(routed.drivers) | set(routed.loads)
    numbers = (f"eco_{n}" for n in itertools.count(1) if f"eco_{n}" not in taken)
    outputs = {signal[1]: port for port, signal in port_gates.items()}
    for index in sorted(chosen):
        outputs.setdefault(index, next(numbers))

    def source_net(source, point, cluster=None, resets=False):
        if source[0] == "routed":
            return member(source[1], point, resets)
        if source[0] == "const":
            if not ties:
                raise Stop("a pin must be tied, and the layout has no spare tie cell")
            cluster = cluster or min(ties, key=lambda c: distance(ties[c]["place"], point))
            return ties[cluster][source[1]]
        return outputs[source[1]]

    # Spare flops have their clock tied, so a used one joins the nearest leaf net of the ungated
    # core_clk tree: a net that clocks registers and reaches the port through clock buffers alone.
    def ungated_leaves():
        leaves = {}
        for name, (cell_name, pins) in routed.instances.items():
            if cells[cell_name].kind != "register" or SPARE_NAME.match(name) or "CLK" not in pins:
                continue
            net = pins["CLK"]
            for _ in range(32):
                owner, _pin = routed.drivers.get(net, (None, None))
                if owner is None:
                    break
                driver_cell, driver_pins = routed.instances[owner]
                if not re.match(r"sky130_fd_sc_hd__(clk)?buf", driver_cell):
                    break
                net = driver_pins["A"]
            if net == CORE_CLOCK:
                leaf = pins["CLK"]
                if leaf != CORE_CLOCK:
                    leaves[leaf] = where(*routed.drivers[leaf])
        if not leaves:
            raise Stop("no leaf net of the ungated core_clk tree in the routed netlist")
        return leaves

    edits, cuts = [], []
    clock_leaves = None
    for index, (name, region, point) in sorted(chosen.items()):
        function, inputs, _ = patch.gates[index]
        _, input_pins, output_pin = SPARE_CELLS[function]
        pins = routed.instances[name][1]
        for pin, source in zip(input_pins, inputs):
            net = source_net(source, point, cluster_of(name), pin == "RESET_B")
            if pins.get(pin) != net:
                edits.append((name, pin, net))
        if function == "flop":
            clock_leaves = clock_leaves or ungated_leaves()
            leaf = min(clock_leaves, key=lambda net: distance(clock_leaves[net], point))
            edits.append((name, "CLK", leaf))
            note(f"clock: {name} joins leaf net {leaf}, {distance(clock_leaves[leaf], point):.0f} um from its driver")
        edits.append((name, output_pin, outputs[index]))
    for key, signal in sinks.items():
        if key[0] != "port":
            edits.append((key[0], key[1], source_net(signal, sink_places[key])))
        elif any(owner != "port" for owner, _ in routed.loads[key[1]]):
            raise Stop(f"port {key[1]} is read inside the block, so its driver cannot be swapped")
        else:
            cuts.append(routed.drivers[key[1]])
    patched = Netlist()
    patched.ports = routed.ports
    patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in routed.instances.items()}
    touched = set(outputs.values())
    for name, pin in cuts:
        touched.add(patched.instances[name][1].pop(pin))
    for name, pin, net in edits:
        touched.add(patched.instances[name][1].get(pin))
        touched.add(net)
        patched.instances[name][1][pin] = net
    touched.discard(None)

    # SELF-CHECK
    # The edited routed netlist is simulated again beside the new one, on patterns of another
    # seed, and every endpoint of the new netlist must agree.
    flops = {chosen[i][0]: register_id(patch.gates[i][2]) for i in chosen if patch.gates[i][0] == "flop"}
    check_words = words_for(args.seed + 1, args.patterns)
    patched_values = simulate(patched, cells, check_words, mask, flops)
    check_values = simulate(new, cells, check_words, mask)
    patched_ends = endpoints(patched, cells)
    spare_of = {register: spare for spare, register in flops.items()}
    failures = [f"{key[0]} {key[1]}" for key, net in sorted(new_ends.items())
                if (spare_of.get(key[0], key[0]), key[1]) not in patched_ends
                or check_values[net] != patched_values[patched_ends[(spare_of.get(key[0], key[0]), key[1])]]]
    if failures:
        raise Stop(f"self-check: {len(failures)} endpoints of the edited netlist differ from the new netlist: "
                   + ", ".join(failures[:8]))
    note(f"self-check: the edited netlist agrees with the new one at all {len(new_ends)} endpoints "
         f"on {args.patterns} other patterns")

    # OUTPUTS
    with open(os.path.join(args.out, "patch.tcl"), "w") as tcl:
        tcl.write(PATCH_PROCS)
        tcl.write("\n# NETS\n")
        for index in sorted(chosen):
            if outputs[index] not in port_gates:
                tcl.write(f"odb::dbNet_create $block {outputs[index]}\n")
        tcl.write("\n# PORT DRIVERS\n")
        for name, pin in cuts:
            tcl.write(f"eco_cut $block {{{name}}} {pin}\n")
        tcl.write("\n# PINS\n")
        for name, pin, net in edits:
            tcl.write(f"eco_move $block {{{name}}} {pin} {{{net}}}\n")
    with open(os.path.join(args.out, "touched_nets.txt"), "w") as out:
        out.writelines(f"{net}\n" for net in sorted(touched))
    with open(os.path.join(args.out, "mapping.tsv"), "w") as out:
        out.write("gate\tfunction\tspare\tdistance_um\tregion\n")
        out.writelines(f"{name}\t{function}\t{spare}\t{span:.1f}\t{region}\n"
                       for name, function, spare, span, region in mapping)
    regions = collections.Counter(row[4] for row in mapping)
    note("spares used by region: " + (", ".join(f"{r} {c}" for r, c in sorted(regions.items())) or "none"))
    note(f"largest distance: {max((row[3] for row in mapping), default=0.0):.1f} um, bound {args.bound:g} um")
    note(f"edits: {len(edits)} pins moved, {len(cuts)} port drivers cut, "
         f"{sum(1 for i in chosen if outputs[i] not in port_gates)} nets created, {len(touched)} nets touched, "
         f"{time.time() - started:.1f} s")
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        out.writelines(f"{line}\n" for line in log)


# The spares are dont_touch, which odb enforces on connections too, so the flag is lifted for the
# edit and set again after it.
PATCH_PROCS = """set block [ord::get_db_block]

proc eco_pin {block instance pin} {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "eco: no instance $instance"
    }
    return [$inst findITerm $pin]
}

proc eco_cut {block instance pin} {
    set iterm [eco_pin $block $instance $pin]
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $kept
}

proc eco_move {block instance pin net_name} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: no net $net_name"
    }
    set iterm [eco_pin $block $instance $pin]
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
}
"""


if __name__ == "__main__":
    main()
