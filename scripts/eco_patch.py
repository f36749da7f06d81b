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

SPARE_PINS = {
    "inverter": (["A"], "Y"),
    "nand2": (["A", "B"], "Y"),
    "nor2": (["A", "B"], "Y"),
    "and_or": (["A1", "A2", "B1"], "X"),
    "xor2": (["A", "B"], "X"),
    "mux2": (["A0", "A1", "S"], "X"),
    "buffer": (["A"], "X"),
    "flop": (["D", "RESET_B"], "Q"),
    "set_flop": (["D", "SET_B"], "Q"),
}
SPARE_NAME = re.compile(r"^spare_([a-z]+\d?)_((?:tap)?\d+)_([a-z_0-9]+?)_(\d+)$")
FLOPS = ("flop", "set_flop")
HELD_LOW = ("scan_en", "test_mode")
SCAN_OUTPUTS = re.compile(r"^scan_out\b")
CORE_CLOCK = "core_clk"
WRITE_CLOCK = "parser_clk"
CLOCK_BUFFER = re.compile(r"sky130_fd_sc_hd__(clk)?buf")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)_\d+$")
TRIALS = 3                      # nearest existing nets tried for each new net
MERGED_INPUTS = 6               # most inputs of a merged patch function
REMAPS = 3                      # mappings tried again after a shortage of spares
REBUILDS = 8                    # weak drivers whose value the patch may build again
MOVED_LOAD = 0.25               # gates that a load moved onto the patch is taken to cost, for its new wire
FAILING_PATTERNS = 8            # patterns taken from each failing endpoint of a self-check
OUTPUTS = ("patch.tcl", "touched_nets.txt", "mapping.tsv", "summary.txt")

# ELECTRICAL
SLEW_LIMIT = 0.5                # ns, every net at ss
SLEW_IN = 0.5                   # ns, input transition taken for a driver's limit
HEADROOM = 0.85                 # share of a driver's limit that a change may load it to
WIRE_CAP = 0.176e-3             # pF per um of routed wire
DETOUR = 1.4                    # routed length over the Manhattan tree, 1.25 to 1.5 in the base's SPEF
PORT_LOAD = 0.020               # pF, the largest set_load of the constraints
SPARE_INPUT = 0.0045            # pF, a cluster gate's input, for a patch gate not yet placed


class Stop(Exception):
    pass


class Mismatch(Stop):
    def __init__(self, message, words, positions):
        super().__init__(message)
        self.words = words
        self.positions = positions


class Weak(Stop):
    def __init__(self, message, net):
        super().__init__(message)
        self.net = net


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
        self.capacitance = {}   # input pin: pF
        self.transitions = collections.defaultdict(list)   # output pin: (slews, loads, values)
        self.limits = {}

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


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?\d+)?", text)]


def read_liberty(path, cells):
    stack = []
    cell = pin = None
    skip_depth = None
    templates, template, table = {}, None, None
    with open(path) as lines:
        for line in lines:
            group = re.match(r'\s*(\w+)\s*\(([^)]*)\)\s*\{', line)
            opened, closed = line.count("{"), line.count("}")
            if table is not None:
                table.append(line)
            if group and skip_depth is None:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                if kind == "lu_table_template":
                    template = templates.setdefault(name, {})
                elif kind in ("rise_transition", "fall_transition") and pin is not None:
                    table = [name]
                elif kind == "cell":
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
            if attribute and template is not None:
                template[attribute.group(1)] = attribute.group(2).strip()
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
                elif where in ("pin", "bus") and key == "capacitance" and pin is not None:
                    cell.capacitance[pin] = float(value)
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
                if kind == "lu_table_template":
                    template = None
                if kind in ("rise_transition", "fall_transition") and table is not None:
                    body = "".join(table[1:])
                    parts = {key: numbers(found) for key, found in
                             re.findall(r'(index_1|index_2|values)\s*\(([^)]*)\)', body)}
                    variables = templates.get(table[0], {})
                    if "values" in parts and "index_1" in parts and "index_2" in parts:
                        slews, loads = parts["index_1"], parts["index_2"]
                        rows = [parts["values"][i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
                        if variables.get("variable_1") == "total_output_net_capacitance":
                            slews, loads = loads, slews
                            rows = [list(column) for column in zip(*rows)]
                        cell.transitions[pin].append((slews, loads, rows))
                    table = None
    return cells


def interpolate(x, xs, ys):
    if len(xs) == 1:
        return ys[0]
    i = max(1, min(len(xs) - 1, next((k for k, v in enumerate(xs) if v >= x), len(xs) - 1)))
    return ys[i - 1] + (ys[i] - ys[i - 1]) * (x - xs[i - 1]) / (xs[i] - xs[i - 1])


# Load in pF at which an output's transition reaches the limit, the least over its arcs
def drive_limit(cell, pin):
    if pin not in cell.limits:
        found = []
        for slews, loads, rows in cell.transitions.get(pin, []):
            curve = [interpolate(SLEW_IN, slews, [row[j] for row in rows]) for j in range(len(loads))]
            found.append(interpolate(SLEW_LIMIT, curve, loads))
        cell.limits[pin] = min(found) if found else float("inf")
    return cell.limits[pin]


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


Spare = collections.namedtuple("Spare", "name cell function region place kind group")


def spare_group(name):
    match = SPARE_NAME.match(name)
    return f"spare_{match.group(1)}_{match.group(2)}"


def spare_kind(name):
    return "tap" if SPARE_NAME.match(name).group(2).startswith("tap") else "cluster"


# A layout that already holds a change has no spare map, so its spares are read from the DEF by name.
def read_spares(release, places, layout):
    path = os.path.join(release, "reports", "spares.tsv")
    spares = []
    if os.path.exists(path) and not layout:
        with open(path) as lines:
            header = [word.strip() for word in lines.readline().split("\t")]
            for line in lines:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                name = row["instance"]
                spares.append(Spare(name, row["cell"], row["function"], row["region"],
                                    (float(row["x"]), float(row["y"])), row.get("group") or spare_kind(name),
                                    spare_group(name)))
        return spares
    for name, (master, x, y) in places.items():
        match = SPARE_NAME.match(name)
        if match:
            spares.append(Spare(name, master, match.group(3), match.group(1), (x, y), spare_kind(name), spare_group(name)))
    return spares


def read_spef(path):
    names, wires = {}, {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                wires[names.get(name, name).replace("\\", "")] = float(total)
            elif line.startswith("*") and not wires:
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    return wires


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


# Patterns on which a self-check failed go on above the search's own, so that the next search
# sees the case that its random words missed.
def with_failing(words, patterns, failing):
    sources = collections.defaultdict(list)
    for index, (other, position) in enumerate(failing):
        sources[other].append((index, position))
    known = {}

    def combined(key):
        if key not in known:
            added = 0
            for other, places in sources.items():
                value = other(key)
                for index, position in places:
                    added |= ((value >> position) & 1) << index
            known[key] = words(key) | (added << patterns)
        return known[key]
    return combined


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


# The net a clock pin's net comes from through clock buffers, and that net's driver
def clock_source(netlist, net):
    for _ in range(32):
        owner = netlist.drivers.get(net, (None,))[0]
        if owner is None or not CLOCK_BUFFER.match(netlist.instances[owner][0]):
            return net, owner
        net = netlist.instances[owner][1]["A"]
    return net, None


def endpoints(netlist, cells, aliases=None):
    aliases = aliases or {}
    found = {("port", name): name for name, direction in netlist.ports.items()
             if direction == "output" and not SCAN_OUTPUTS.match(name)}
    netlist.owner = {}
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        if cell.kind in ("logic", "passive"):
            continue
        owner = aliases.get(name, register_id(name)) if cell.kind == "register" else name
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
                cost = walker.cost(net, walker.excluded | spread) + inverted + MOVED_LOAD * (len(routed.loads[candidate]) - 1)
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


# The first change's mapping lies in its run folder, which the release may only link to.
def first_change_flops(release, layout_netlist, routed, new, cells, routed_values, new_values):
    used = {name: pins for name, (cell_name, pins) in routed.instances.items()
            if SPARE_NAME.match(name) and cells[cell_name].kind == "register" and routed.loads.get(pins.get("Q"))}
    aliases = {}
    folders = [release, os.path.dirname(os.path.realpath(layout_netlist))]
    path = next((os.path.join(folder, "patch", "mapping.tsv") for folder in folders
                 if os.path.exists(os.path.join(folder, "patch", "mapping.tsv"))), os.path.join(release, "patch", "mapping.tsv"))
    if used and os.path.exists(path):
        with open(path) as lines:
            header = lines.readline().rstrip("\n").split("\t")
            for line in lines:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                if row.get("function") in FLOPS and row.get("spare") in used:
                    aliases[row["spare"]] = register_id(row["gate"].rsplit("/", 1)[0])
    known = {register_id(name) for name, (cell_name, _) in routed.instances.items()
             if cells[cell_name].kind == "register"} | set(aliases.values())
    candidates = {register_id(name): pins for name, (cell_name, pins) in new.instances.items()
                  if cells[cell_name].kind == "register" and register_id(name) not in known}
    for spare, pins in used.items():
        if spare in aliases:
            continue
        found = [register for register, other in candidates.items()
                 if new_values[other["D"]] == routed_values[pins["D"]] and register not in aliases.values()]
        if len(found) != 1:
            raise Stop(f"spare flop {spare} of a first change matches no single register of the new netlist; "
                       f"its mapping ({path}) names the register")
        aliases[spare] = found[0]
    return aliases


# A new register joins the ungated core_clk tree, or the tree of a lane's clock gate that the routed
# netlist holds too, found by instance name or else by the value of its enable.
def clock_root(register, new, routed, cells, new_values, routed_values):
    cell_name, pins = new.instances[register]
    net, owner = clock_source(new, pins.get("CLK"))
    if owner is not None and CLOCK_GATE.match(new.instances[owner][0]):
        gate_pins = new.instances[owner][1]
        source, _ = clock_source(new, gate_pins.get("CLK"))
        if source == WRITE_CLOCK:
            raise Stop(f"new register {register} is clocked by clock gate {owner} on {WRITE_CLOCK}, "
                       f"and no spare lies in the FIFO's write domain")
        if source != CORE_CLOCK:
            raise Stop(f"new register {register} is clocked by clock gate {owner}, whose clock is {source}")
        if owner in routed.instances and CLOCK_GATE.match(routed.instances[owner][0]):
            match = owner
        else:
            enable = new_values[gate_pins["GATE"]]
            found = sorted(name for name, (other, other_pins) in routed.instances.items()
                           if CLOCK_GATE.match(other) and routed_values.get(other_pins.get("GATE")) == enable)
            if not found:
                raise Stop(f"new register {register} is clocked by clock gate {owner}, which matches no clock "
                           f"gate of the routed netlist by name or by enable")
            match = found[0]
        return routed.instances[match][1]["GCLK"]
    if owner is None and net == CORE_CLOCK:
        return CORE_CLOCK
    if owner is None and net == WRITE_CLOCK:
        raise Stop(f"new register {register} is clocked by {WRITE_CLOCK}, and no spare lies in the FIFO's write domain")
    raise Stop(f"new register {register} is clocked by {net}, neither {CORE_CLOCK} nor a lane's gated clock")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Manhattan spanning tree of the points, and the length that joins more points to a tree
def tree_length(points):
    return attach_length(points[1:], points[:1]) if points else 0.0


def attach_length(points, tree):
    tree, remaining, total = list(tree), list(points), 0.0
    if not tree:
        return tree_length(remaining)
    gaps = [min(distance(p, q) for q in tree) for p in remaining]
    while remaining:
        i = min(range(len(remaining)), key=gaps.__getitem__)
        total += gaps[i]
        joined = remaining.pop(i)
        gaps.pop(i)
        gaps = [min(gap, distance(p, joined)) for gap, p in zip(gaps, remaining)]
    return total


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--bound", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--tap-reach", type=float, default=50.0, help="um, Manhattan, from a driver to its tap buffer")
    parser.add_argument("--fit-detour", type=float, default=40.0,
                        help="um farther than the nearest spare that a stronger one may lie")
    parser.add_argument("--spef", help="wire capacitance of the layout, default: reports/slow.spef of the release")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", help="default: $CELL_LEF and $SRAM_LEF")
    parser.add_argument("--layout", help="netlist and DEF of the layout, default: final.v and final.def of the release",
                        nargs=2, metavar=("NETLIST", "DEF"))
    # 4096 patterns did not once show the change of the packer's busy flag, which reaches a
    # register only when a header waits and the packer is idle.
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-substitution", action="store_true", help="the plain backward walk only")
    parser.add_argument("--check-rounds", type=int, default=3,
                        help="failed self-checks whose failing patterns may join the search again")
    args = parser.parse_args()
    args.spef = args.spef or os.path.join(args.release, "reports", "slow.spef")

    # A stop must leave no patch of an earlier run behind.
    os.makedirs(args.out, exist_ok=True)
    for name in OUTPUTS:
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    failing = []
    try:
        for check in range(args.check_rounds + 1):
            try:
                run(args, failing, args.seed + 1 + check)
                break
            except Mismatch as mismatch:
                if check == args.check_rounds:
                    raise
                failing += [(mismatch.words, position) for position in mismatch.positions]
                print(f"{mismatch}; the search runs again with {len(mismatch.positions)} of the failing patterns")
    except Stop as stop:
        print(f"eco_patch: stopped: {stop}", file=sys.stderr)
        sys.exit(1)


def run(args, failing, check_seed):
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
    patterns = args.patterns + len(failing)
    mask = (1 << patterns) - 1
    words = with_failing(words_for(args.seed, args.patterns), args.patterns, failing)
    routed_values = simulate(routed, cells, words, mask)
    new_values = simulate(new, cells, words, mask)
    note(f"netlists: routed {len(routed.instances)} cells, new {len(new.instances)} cells, "
         f"{patterns} patterns ({len(failing)} from failed self-checks), {time.time() - started:.1f} s")

    # SPARE FLOPS OF A FIRST CHANGE
    # On a layout that already holds a change, a used spare flop stands for a register of the new
    # netlist. The first change's mapping names it, or else the new register whose D input agrees.
    aliases = first_change_flops(args.release, layout_netlist, routed, new, cells, routed_values, new_values)
    if aliases:
        routed_values = simulate(routed, cells, words, mask, aliases)
        note("spare flops of a first change: " + ", ".join(f"{spare} holds {register}" for spare, register in aliases.items()))

    # CHANGED ENDPOINTS
    routed_ends, new_ends = endpoints(routed, cells, aliases), endpoints(new, cells)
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
    flop_functions, clock_roots = {}, {}
    for register in new_registers:
        cell_name, pins = new.instances[register]
        cell = cells[cell_name]
        if set(pins) - {"CLK", "D", "RESET_B", "SET_B", "Q"} or (cell.state.get("preset") and cell.state.get("clear")):
            raise Stop(f"new register {register} is a {cell_name}, which no spare flop can take")
        flop_functions[register] = "set_flop" if cell.state.get("preset") else "flop"
        clock_roots[register] = clock_root(register, new, routed, cells, new_values, routed_values)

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

    def walk_all(registers=True):
        walker.reset()
        for _, net, _ in substitutions:
            walker.walk(net)
        for key in remaining:
            walker.walk(new_ends[key])
        for register in new_registers if registers else []:
            for pin in ("D", "RESET_B", "SET_B"):
                if pin in new.instances[register][1]:
                    walker.walk(new.instances[register][1][pin])

    if not args.no_substitution:
        substitutions, remaining = substitute(routed, new, cells, routed_values, new_values, routed_ends,
                                              new_ends, changed, walker, mask)
        walk_all(registers=False)
        if len(walker.cone) > plain:
            walker.excluded = set()
            substitutions, remaining = [], changed
    walk_all()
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

    spares, ties = collections.defaultdict(list), {}
    for spare in read_spares(args.release, places, args.layout):
        pins = routed.instances.get(spare.name, (None, {}))[1]
        if spare.function == "tie":
            ties[spare.group] = {0: pins.get("LO"), 1: pins.get("HI"), "place": spare.place}
        elif spare.function in SPARE_PINS:
            output = pins.get(SPARE_PINS[spare.function][1])
            if output is None or not routed.loads.get(output):
                spares[spare.function].append(spare)
    kinds = collections.Counter(spare.kind for group in spares.values() for spare in group)
    note(f"spares: {sum(kinds.values())} free, {kinds['cluster']} in clusters and {kinds['tap']} in tap groups, "
         f"{len(ties)} tie cells")

    # LOADS
    # A net's load after the change is its present wire from the release's SPEF and its pins, and
    # the wire that joins each new pin to the nearest pin already on the net.
    wires = read_spef(args.spef) if os.path.exists(args.spef) else {}
    if not wires:
        note(f"no SPEF at {args.spef}: present wires are estimated from the pins")

    def pin_load(owner, pin):
        if owner in (None, "port"):
            return PORT_LOAD
        return cells[routed_cell(owner)].capacitance.get(pin.split("[")[0], 0.0)

    def routed_cell(owner):
        return routed.instances[owner][0]

    def limit_of(driver):
        owner, pin = driver
        if owner is None:
            return float("inf")
        return HEADROOM * drive_limit(cells[routed_cell(owner)], pin)

    def load_after(net, driver, pins):
        old = routed.loads.get(net, []) if routed.drivers.get(net) == driver else []
        added = [key for key in pins if key not in old]
        tree = [where(*driver)] + [where(*key) for key in old]
        if old:
            present = wires.get(net, DETOUR * WIRE_CAP * tree_length(tree)) + sum(pin_load(*key) for key in old)
        else:
            present = 0.0
        return present + sum(pin_load(*key) for key in added) \
            + DETOUR * WIRE_CAP * attach_length([where(*key) for key in added], tree)

    reset_nets = {net for cell, pins in routed.instances.values() if cells[cell].kind == "register"
                  for pin, net in pins.items() if pin in ("RESET_B", "SET_B")}
    extra = collections.defaultdict(list)

    # Of the existing nets with the value, the nearest whose driver can take the new pin, else the nearest
    def member(value, point, resets=False, key=None):
        nets = walker.members(value)
        if resets:
            nets = [net for net in nets if net in reset_nets] or nets
        nets = sorted(nets, key=lambda net: distance(where(*routed.drivers[net]), point))
        if key is None:
            return nets[0]
        for net in nets:
            driver = routed.drivers[net]
            if load_after(net, driver, routed.loads.get(net, []) + extra[net] + [key]) <= limit_of(driver):
                return net
        return nets[0]

    def realize(costs):
        # MAPPING
        patch = Patch()
        signals = {}
        for register in new_registers:
            patch.gates.append([flop_functions[register], [], register])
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
        roots |= {new.instances[register][1][pin] for register in new_registers for pin in ("D", "RESET_B", "SET_B")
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
            if gate[0] in FLOPS:
                pins = new.instances[gate[2]][1]
                level = SPARE_PINS[gate[0]][0][1]
                gate[1] = [signals[pins["D"]], signals[pins[level]] if level in pins else ("const", 1)]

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
        targets = [centroid([sink_places[key] for key in feeds[("gate", index)]] or [fallback])
                   for index in range(len(patch.gates))]
        readers = collections.defaultdict(list)
        for index, (_, inputs, _) in enumerate(patch.gates):
            for source in inputs:
                if source[0] == "gate":
                    readers[source[1]].append(index)
        free = {function: list(group) for function, group in spares.items()}
        chosen, mapping = {}, []

        def output_load(index, place):
            keys = [key for key, signal in sinks.items() if signal == ("gate", index)]
            points = [sink_places[key] for key in keys]
            points += [chosen[reader].place if reader in chosen else targets[reader] for reader in readers[index]]
            return sum(pin_load(*key) for key in keys) + SPARE_INPUT * len(readers[index]) \
                + DETOUR * WIRE_CAP * tree_length([place] + points)

        for index in sorted(range(len(patch.gates)), key=lambda i: (patch.gates[i][0] not in FLOPS, i)):
            function, inputs, origin = patch.gates[index]
            target = targets[index]
            points = [sink_places[key] for key, signal in sinks.items() if signal == ("gate", index)]
            points += [where(*routed.drivers[member(source[1], target)]) for source in inputs if source[0] == "routed"]
            points += [chosen[source[1]].place for source in inputs if source[0] == "gate" and source[1] in chosen]
            points += [chosen[other].place for other in chosen if ("gate", index) in patch.gates[other][1]]
            point = centroid(points or [target])

            # An inverter of an existing net sits by that net's driver, so that the driver, often a
            # small gate, sees a short wire and the spare drives the long one.
            if function == "inverter" and inputs and inputs[0][0] == "routed":
                point = where(*routed.drivers[member(inputs[0][1], target)])
            name = f"{origin}/{index}"
            input_pins, output_pin = SPARE_PINS[function]
            reach = sorted((spare for spare in free.get(function, []) if distance(spare.place, point) <= args.bound),
                           key=lambda spare: distance(spare.place, point))
            if not reach:
                nearest = min(free.get(function, []), key=lambda spare: distance(spare.place, point), default=None)
                near = min((spare for group in free.values() for spare in group),
                           key=lambda spare: distance(spare.place, point), default=None)
                raise Shortage(f"no free {function} spare within {args.bound:g} um of patch gate {name} at "
                               f"({point[0]:.0f}, {point[1]:.0f}) um in region {near.region if near else 'none'}"
                               + (f", the nearest is {distance(nearest.place, point):.0f} um away" if nearest else ""),
                               function)

            # Of the spares that can drive the gate's estimated load, the one that adds least to the
            # nets it reads, its input pins counted as wire. A tap gate's smaller pins win near a
            # weak driver, and a cluster gate takes a load that a tap gate cannot.
            def added(spare):
                pins = sum(cells[spare.cell].capacitance.get(pin, 0.0)
                           for pin, source in zip(input_pins, inputs) if source[0] == "routed")
                return distance(spare.place, point) + pins / (DETOUR * WIRE_CAP)

            # A stronger spare far off costs the path more than a buffer beside a near one, so only
            # spares little farther than the nearest are weighed for their drive.
            fitting = [spare for spare in reach
                       if distance(spare.place, point) <= distance(reach[0].place, point) + args.fit_detour
                       and output_load(index, spare.place) <= HEADROOM * drive_limit(cells[spare.cell], output_pin)]
            # A register on a lane's gated clock takes the spare flop nearest the registers of that
            # gate's tree, whose nets are short and carry no trunk, so that its clock wire is short.
            key = added
            if function in FLOPS and clock_roots.get(origin, CORE_CLOCK) != CORE_CLOCK:
                root = clock_roots[origin]
                tree = [where(name, "CLK") for name, (cell_name, pins) in routed.instances.items()
                        if cells[cell_name].kind == "register" and "CLK" in pins and not SPARE_NAME.match(name)
                        and clock_source(routed, pins["CLK"])[0] == root]
                if tree:
                    key = lambda spare: min(distance(spare.place, place) for place in tree)
            spare = min(fitting or reach, key=key)
            free[function].remove(spare)
            chosen[index] = spare
            mapping.append((name, function, spare, distance(spare.place, point)))

        return patch, sinks, port_gates, chosen, mapping, free

    # A driver too weak for its new pins, with no buffer spare in reach, is left out of the nets
    # that the walk may take, so that the patch builds its value again from the driver's inputs.
    def attempt():
        extra.clear()
        # Mapping and placement run again with a function made dearer where its spares ran short, so
        # that the decomposition turns to the others.
        costs = dict(COSTS)
        for attempt in range(REMAPS + 1):
            try:
                patch, sinks, port_gates, chosen, mapping, free = realize(costs)
                break
            except Shortage as shortage:
                if attempt == REMAPS or not spares or shortage.function not in costs:
                    raise
                note(f"  {shortage}; mapped again")
                costs[shortage.function] += 3.0

        # REWIRING
        sink_places = {key: where(*key) for key in sinks}
        taken = set(routed.drivers) | set(routed.loads)
        fresh = (f"eco_{n}" for n in itertools.count(1) if f"eco_{n}" not in taken)
        outputs = {signal[1]: port for port, signal in port_gates.items()}
        for index in sorted(chosen):
            outputs.setdefault(index, next(fresh))

        def source_net(source, point, group=None, resets=False, key=None):
            if source[0] == "routed":
                net = member(source[1], point, resets, key)
                if key is not None:
                    extra[net].append(key)
                return net
            if source[0] == "const":
                if not ties:
                    raise Stop("a pin must be tied, and the layout has no spare tie cell")
                group = group if group in ties else min(ties, key=lambda other: distance(ties[other]["place"], point))
                return ties[group][source[1]]
            return outputs[source[1]]

        # Spare flops have their clock tied, so a used one joins the nearest leaf net of its tree: a
        # net that clocks registers and reaches the root (core_clk or a clock gate's output) through
        # clock buffers alone.
        # A leaf net's places are its driver and its registers, since the new clock wire joins the
        # net at its nearest pin. Measured from the driver alone, a lane's gated flop took 119 um of
        # wire onto the top net of its tree, and 34 clock pins went over the slew limit.
        def clock_leaves(root):
            leaves = {}
            for name, (cell_name, pins) in routed.instances.items():
                if cells[cell_name].kind != "register" or SPARE_NAME.match(name) or "CLK" not in pins:
                    continue
                if clock_source(routed, pins["CLK"])[0] == root and pins["CLK"] != CORE_CLOCK:
                    leaves.setdefault(pins["CLK"], [where(*routed.drivers[pins["CLK"]])]).append(where(name, "CLK"))
            # A net that also drives clock buffers is a trunk, whose slew every pin below it sees.
            trunks = {net for net in leaves
                      if any(owner != "port" and CLOCK_BUFFER.match(routed.instances[owner][0])
                             for owner, _ in routed.loads.get(net, []))}
            if trunks and len(trunks) < len(leaves):
                leaves = {net: places for net, places in leaves.items() if net not in trunks}
            if not leaves:
                raise Stop(f"no leaf net of the {root} clock tree in the routed netlist")
            return leaves

        edits, cuts = [], []
        trees = {}
        for index, spare in sorted(chosen.items()):
            function, inputs, origin = patch.gates[index]
            input_pins, output_pin = SPARE_PINS[function]
            pins = routed.instances[spare.name][1]
            for pin, source in zip(input_pins, inputs):
                net = source_net(source, spare.place, spare.group, pin in ("RESET_B", "SET_B"), (spare.name, pin))
                if pins.get(pin) != net:
                    edits.append((spare.name, pin, net))
            if function in FLOPS:
                root = clock_roots[origin]
                if root not in trees:
                    trees[root] = clock_leaves(root)
                leaves = trees[root]
                reach = {net: min(distance(place, spare.place) for place in places) for net, places in leaves.items()}
                leaf = min(reach, key=reach.get)
                edits.append((spare.name, "CLK", leaf))
                note(f"clock: {spare.name} joins leaf net {leaf} of the {root} tree, "
                     f"{reach[leaf]:.0f} um from its nearest pin")
            edits.append((spare.name, output_pin, outputs[index]))
        for key, signal in sinks.items():
            if key[0] != "port":
                edits.append((key[0], key[1], source_net(signal, sink_places[key], key=key)))
            elif any(owner != "port" for owner, _ in routed.loads[key[1]]):
                raise Stop(f"port {key[1]} is read inside the block, so its driver cannot be swapped")
            else:
                cuts.append(routed.drivers[key[1]])

        # TAP BUFFERS
        # A driver that cannot carry its net's new pins and wire within the transition limit keeps a
        # free buffer spare beside it, which takes the new pins. Tap buffers come first, then a
        # cluster's buf_8 for a long wire. No cell is added, moved or resized, so the stage stops
        # where no free buffer in reach can do it.
        drivers = {outputs[index]: (spare.name, SPARE_PINS[patch.gates[index][0]][1]) for index, spare in chosen.items()}
        ends = collections.defaultdict(list)
        for name, pin, net in edits:
            if (name, pin) not in drivers.values():
                ends[net].append((name, pin))
        for port in port_gates:
            ends[port].append(("port", port))
        clock_pins = {(name, "CLK") for name, pin, _ in edits if pin == "CLK"}

        def state(net):
            driver = drivers.get(net, routed.drivers.get(net))
            kept = routed.loads.get(net, []) if net not in drivers else []
            return driver, kept, load_after(net, driver, kept + ends[net])

        buffer_nets, buffered = [], []
        for net in sorted(ends, key=lambda net: (net not in routed.drivers or net in drivers, net)):
            driver, kept, load = state(net)
            if driver[0] is None or routed_cell(driver[0]) == "sky130_fd_sc_hd__conb_1" or \
                    any(key in clock_pins for key in ends[net]) or load <= limit_of(driver):
                continue
            moved = [key for key in ends[net] if key[0] != "port"]
            point = where(*driver)
            present = load_after(net, driver, kept)

            def carried(spare, keys):
                return sum(pin_load(*key) for key in keys) \
                    + DETOUR * WIRE_CAP * tree_length([spare.place] + [where(*key) for key in keys])

            # Pins that one buffer cannot carry are split in two along their wider spread, twice at most
            def serve(keys, origin, taken, depth=2):
                middle = centroid([where(*key) for key in keys])
                for spare in sorted((other for other in free.get("buffer", []) if other not in taken),
                                    key=lambda other: (other.kind != "cluster", distance(other.place, middle))):
                    if distance(spare.place, origin) <= args.bound and carried(spare, keys) <= limit_of((spare.name, "X")):
                        return [(spare, keys)]
                if depth == 0 or len(keys) < 2:
                    return None
                axis = 0 if max(where(*key)[0] for key in keys) - min(where(*key)[0] for key in keys) >= \
                    max(where(*key)[1] for key in keys) - min(where(*key)[1] for key in keys) else 1
                ordered = sorted(keys, key=lambda key: where(*key)[axis])
                first = serve(ordered[:len(ordered) // 2], origin, taken, depth - 1)
                second = first and serve(ordered[len(ordered) // 2:], origin, taken | {spare for spare, _ in first}, depth - 1)
                return first + second if second else None

            # One buffer beside the driver, or where the new pins want more than a tap buffer gives,
            # a tap buffer beside the driver that feeds cluster buf_8s nearer the pins.
            found = None
            for spare in sorted(free.get("buffer", []), key=lambda spare: (spare.kind != "tap", distance(spare.place, point))):
                if distance(spare.place, point) > (args.tap_reach if spare.kind == "tap" else args.bound):
                    continue
                before = load_after(net, driver, kept + [key for key in ends[net] if key not in moved] + [(spare.name, "A")])
                if before > limit_of(driver) and present <= limit_of(driver):
                    continue
                if carried(spare, moved) <= limit_of((spare.name, "X")):
                    found = (None, [(spare, moved)], before)
                    break
                if spare.kind == "tap":
                    groups = serve(moved, spare.place, {spare})
                    if groups and carried(spare, [(other.name, "A") for other, _ in groups]) <= limit_of((spare.name, "X")):
                        found = (spare, groups, before)
                        break
            if found is None:
                near = min(free.get("buffer", []), key=lambda spare: distance(spare.place, point), default=None)
                message = (f"net {net}: its driver {routed_cell(driver[0])} {driver[0]} would carry {load * 1e3:.1f} fF "
                           f"against {limit_of(driver) * 1e3:.1f} fF, and no free buffer spare in reach can take the "
                           f"new pins; the nearest free buffer spare is "
                           + (f"{near.name}, {distance(near.place, point):.0f} um away" if near else "none"))
                # On a placed layout the present wire is a guess from the pins, so the check only
                # reports; the stage on the routed layout, with its extraction, decides.
                if not wires:
                    note(f"load check without extraction: {message}")
                    continue
                if net in drivers or SPARE_NAME.match(driver[0]):
                    raise Stop(message)
                raise Weak(message, net)
            head, groups, before = found
            moved_pins = set(moved)
            feed = net
            described = []
            if head is not None:
                free["buffer"].remove(head)
                feed = next(fresh)
                edits += [(head.name, "A", net), (head.name, "X", feed)]
                ends[net] = [key for key in ends[net] if key not in moved_pins] + [(head.name, "A")]
                ends[feed] = [(spare.name, "A") for spare, _ in groups]
                drivers[feed] = (head.name, "X")
                buffer_nets.append(feed)
                mapping.append((f"buffer:{net}", "buffer", head, distance(head.place, point)))
                described.append(f"{head.name} ({head.cell.replace('sky130_fd_sc_hd__', '')}, "
                                 f"{carried(head, ends[feed]) * 1e3:.1f} of {limit_of((head.name, 'X')) * 1e3:.1f} fF)")
            else:
                ends[net] = [key for key in ends[net] if key not in moved_pins] + [(groups[0][0].name, "A")]
            target_of = {}
            for spare, keys in groups:
                free["buffer"].remove(spare)
                tap_net = next(fresh)
                edits += [(spare.name, "A", feed), (spare.name, "X", tap_net)]
                ends[tap_net] = keys
                drivers[tap_net] = (spare.name, "X")
                buffer_nets.append(tap_net)
                target_of.update({key: tap_net for key in keys})
                mapping.append((f"buffer:{net}", "buffer", spare, distance(spare.place, head.place if head else point)))
                described.append(f"{spare.name} ({spare.cell.replace('sky130_fd_sc_hd__', '')}, {len(keys)} "
                                 f"pin{'s' if len(keys) != 1 else ''}, {carried(spare, keys) * 1e3:.1f} of "
                                 f"{limit_of((spare.name, 'X')) * 1e3:.1f} fF)")
            edits = [(name, pin, target_of[(name, pin)] if (name, pin) in target_of and target == net else target)
                     for name, pin, target in edits]
            buffered.append(net)
            first = head or groups[0][0]
            note(f"buffer: {len(moved)} pin{'s' if len(moved) != 1 else ''} of {net} from "
                 f"{routed_cell(driver[0]).replace('sky130_fd_sc_hd__', '')} {driver[0]}, {load * 1e3:.1f} fF against "
                 f"{limit_of(driver) * 1e3:.1f} fF, move to " + ", then ".join(described)
                 + f"; the driver keeps {before * 1e3:.1f} fF, its buffer {distance(first.place, point):.0f} um away")

        # Every net that gains pins, with its estimated load against its driver's share of the limit
        margins = []
        for net in ends:
            driver, kept, load = state(net)
            if driver[0] is not None and not any(key in clock_pins for key in ends[net]) \
                    and routed_cell(driver[0]) != "sky130_fd_sc_hd__conb_1":
                margins.append((load / limit_of(driver), net, driver, load))
        over = [margin for margin in margins if margin[0] > 1.0]
        if margins:
            ratio, net, driver, load = max(margins)
            note(f"loads: {len(margins)} nets gain pins, {len(buffered)} buffered, {len(over)} over "
                 f"{HEADROOM:.0%} of the driver's limit; the highest is {net} at {load * 1e3:.1f} fF, "
                 f"{ratio * HEADROOM:.0%} of its {routed_cell(driver[0]).replace('sky130_fd_sc_hd__', '')} limit")
        for ratio, net, driver, load in sorted(over, reverse=True)[:8]:
            note(f"  over: {net} from {routed_cell(driver[0])} {driver[0]}, {load * 1e3:.1f} fF "
                 f"against {limit_of(driver) * 1e3:.1f} fF")

        patched = Netlist()
        patched.ports = routed.ports
        patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in routed.instances.items()}
        touched = set(outputs.values()) | set(buffer_nets)
        for name, pin in cuts:
            touched.add(patched.instances[name][1].pop(pin))
        for name, pin, net in edits:
            touched.add(patched.instances[name][1].get(pin))
            touched.add(net)
            patched.instances[name][1][pin] = net
        touched.discard(None)
        return patch, chosen, mapping, edits, cuts, outputs, port_gates, buffer_nets, touched, patched

    for retry in range(REBUILDS + 1):
        try:
            patch, chosen, mapping, edits, cuts, outputs, port_gates, buffer_nets, touched, patched = attempt()
            break
        except Weak as weak:
            if retry == REBUILDS:
                raise
            walker.excluded.add(weak.net)
            try:
                walk_all()
            except Stop:
                raise weak
            note(f"  {weak}; the patch builds it again from the driver's inputs, "
                 f"{len(walker.cone)} gates in the new netlist")

    # SELF-CHECK
    # The edited routed netlist is simulated again beside the new one, on patterns of a seed that
    # no search has used, and every endpoint of the new netlist must agree.
    flops = dict(aliases)
    flops.update({chosen[i].name: register_id(patch.gates[i][2]) for i in chosen if patch.gates[i][0] in FLOPS})
    check_mask = (1 << args.patterns) - 1
    check_words = words_for(check_seed, args.patterns)
    patched_values = simulate(patched, cells, check_words, check_mask, flops)
    check_values = simulate(new, cells, check_words, check_mask)
    patched_ends = endpoints(patched, cells, flops)
    failures, positions = [], set()
    for key, net in sorted(new_ends.items()):
        if key not in patched_ends:
            raise Stop(f"self-check: endpoint {key[0]} {key[1]} is missing from the edited netlist")
        differing = check_values[net] ^ patched_values[patched_ends[key]]
        if differing:
            failures.append(f"{key[0]} {key[1]}")
            for _ in range(FAILING_PATTERNS):
                if not differing:
                    break
                lowest = differing & -differing
                positions.add(lowest.bit_length() - 1)
                differing ^= lowest
    if failures:
        raise Mismatch(f"self-check: {len(failures)} endpoints of the edited netlist differ from the new netlist: "
                       + ", ".join(failures[:8]), check_words, sorted(positions))
    note(f"self-check: the edited netlist agrees with the new one at all {len(new_ends)} endpoints "
         f"on {args.patterns} other patterns")

    # OUTPUTS
    created = [outputs[index] for index in sorted(chosen) if outputs[index] not in port_gates] + buffer_nets
    with open(os.path.join(args.out, "patch.tcl"), "w") as tcl:
        tcl.write(PATCH_PROCS)
        tcl.write("\n# NETS\n")
        for net in created:
            tcl.write(f"odb::dbNet_create $block {net}\n")
        tcl.write("\n# PORT DRIVERS\n")
        for name, pin in cuts:
            tcl.write(f"eco_cut $block {{{name}}} {pin}\n")
        tcl.write("\n# PINS\n")
        for name, pin, net in edits:
            tcl.write(f"eco_move $block {{{name}}} {pin} {{{net}}}\n")
    with open(os.path.join(args.out, "touched_nets.txt"), "w") as out:
        out.writelines(f"{net}\n" for net in sorted(touched))
    with open(os.path.join(args.out, "mapping.tsv"), "w") as out:
        out.write("gate\tfunction\tspare\tdistance_um\tregion\tcell\tgroup\n")
        out.writelines(f"{name}\t{function}\t{spare.name}\t{span:.1f}\t{spare.region}\t{spare.cell}\t{spare.kind}\n"
                       for name, function, spare, span in mapping)
    regions = collections.Counter(row[2].region for row in mapping)
    groups = collections.Counter((row[2].kind, row[2].cell.replace("sky130_fd_sc_hd__", "")) for row in mapping)
    note("spares used by region: " + (", ".join(f"{r} {c}" for r, c in sorted(regions.items())) or "none"))
    for kind in ("cluster", "tap"):
        used = {cell: count for (other, cell), count in sorted(groups.items()) if other == kind}
        note(f"spares used in {kind} groups: {sum(used.values())}"
             + "".join(f", {cell} {count}" for cell, count in used.items()))
    note(f"largest distance: {max((row[3] for row in mapping), default=0.0):.1f} um, bound {args.bound:g} um")
    note(f"edits: {len(edits)} pins moved, {len(cuts)} port drivers cut, {len(created)} nets created, "
         f"{len(touched)} nets touched, {time.time() - started:.1f} s")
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
