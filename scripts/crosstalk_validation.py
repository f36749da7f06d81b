#!/usr/bin/env python3
import argparse
import csv
import itertools
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import traceback
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
from crosstalk import Unreadable, read_spef  # noqa: E402

LIBRARY = "sky130_fd_sc_hd"
RAILS = {"VPWR": 1, "VPB": 1, "VGND": 0, "VNB": 0}
DIODE = re.compile(r"^sky130_fd_sc_hd__diode_\d+$")

SETTLE = 0.6  # ns from the operating point to the first edge
TAIL_GLITCH = 2.5  # ns after the last edge
TAIL_DELAY = 3.0  # ns
STEP = 0.001  # ns, print step and superposition grid
MAX_STEP = 0.005  # ns, largest simulator step, and a tenth of the fastest ramp
CELL_SWING = 0.6  # the kit's slews are 20 to 80% of the swing
MACRO_SWING = 0.8  # the SRAM's are 10 to 90%
COARSE_POINTS = 12  # grid points across the widest window
LEVEL_TOLERANCE = 0.1  # of the supply, rails before and after an edge
DECK_TIMEOUT = 1800  # s


class Failure(Exception):
    pass


# CORNERS
def corner_of(name):
    found = re.fullmatch(r"(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d\d)", name)
    if not found:
        raise Failure(f"corner {name}: expected a name such as ss_100C_1v60")
    process, sign, degrees, volts, hundredths = found.groups()
    return {"name": name, "section": process, "temperature": -float(degrees) if sign else float(degrees),
            "supply": float(f"{volts}.{hundredths}")}


# LIBERTY
TOKEN = re.compile(r'\s*(?:/\*.*?\*/\s*)*(?:(\w+)\s*\(([^()]*)\)\s*(\{|;)|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))', re.S)


def parse_group(text, start):
    """The attributes and subgroups of the group whose body starts at start, and the end of it."""
    attributes = {}
    groups = []
    position = start
    while True:
        found = TOKEN.match(text, position)
        if not found:
            if text[position:].strip() in ("", "\\"):
                raise Failure("Liberty group without its closing brace")
            position = text.index("\n", position) + 1 if "\n" in text[position:] else len(text)
            continue
        position = found.end()
        if found.group(6):
            return attributes, groups, position
        if found.group(4):
            attributes[found.group(4)] = found.group(5).strip().strip('"')
        elif found.group(3) == "{":
            inner, subgroups, position = parse_group(text, position)
            groups.append((found.group(1), found.group(2).strip().strip('"'), inner, subgroups))


class Liberty:
    """Pins (direction, capacitance, function) and storage of a library's cells, read when asked."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise Failure(f"{path} is missing")
        self.text = None
        self.cells = {}
        self.lock = threading.Lock()

    def get(self, name):
        with self.lock:
            if name not in self.cells:
                self.cells[name] = self.read(name)
            return self.cells[name]

    def read(self, name):
        if self.text is None:
            self.text = self.path.read_text()
        found = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), self.text)
        if not found:
            return None
        attributes, groups, _ = parse_group(self.text, found.end())
        cell = {"pins": {}, "ff": None, "latch": None, "gating": "clock_gating_integrated_cell" in attributes}
        for kind, argument, inner, subgroups in groups:
            if kind == "pin":
                cell["pins"][argument] = inner
            elif kind in ("ff", "latch"):
                names = [word.strip().strip('"') for word in argument.split(",")]
                cell[kind] = dict(inner, state=names[0], inverted=names[1] if len(names) > 1 else names[0] + "_N")
        return cell


def macro_capacitances(path):
    """Input pin capacitance (pF) of a macro by pin or bus name."""
    capacitance = {}
    current = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(bus|pin)\s*\(\s*([\w]+)\s*\)", line)
        if found:
            current = found.group(2)
            continue
        found = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
        if found and current:
            capacitance.setdefault(current, float(found.group(1)))
    return capacitance


# BOOLEAN FUNCTIONS
class Expression:
    """A Liberty function: ! and ' invert, & * and adjacency are and, | + are or, ^ is xor."""

    def __init__(self, text):
        self.tokens = re.findall(r"\w+|[!&*|+^()']", text)
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise Failure(f"function {text!r} is not understood")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def either(self):
        node = self.exclusive()
        while self.peek() in ("|", "+"):
            self.position += 1
            node = ("or", node, self.exclusive())
        return node

    def exclusive(self):
        node = self.both()
        while self.peek() == "^":
            self.position += 1
            node = ("xor", node, self.both())
        return node

    def both(self):
        node = self.unary()
        while self.peek() in ("&", "*") or (self.peek() not in (None, "|", "+", "^", ")")):
            if self.peek() in ("&", "*"):
                self.position += 1
            node = ("and", node, self.unary())
        return node

    def unary(self):
        token = self.peek()
        self.position += 1
        if token == "!":
            node = ("not", self.unary())
        elif token == "(":
            node = self.either()
            if self.peek() != ")":
                raise Failure("unbalanced function")
            self.position += 1
        elif token and re.fullmatch(r"\w+", token):
            node = ("name", token)
        else:
            raise Failure(f"unexpected {token!r} in a function")
        while self.peek() == "'":
            self.position += 1
            node = ("not", node)
        return node

    def names(self, node=None):
        node = node or self.tree
        if node[0] == "name":
            return {node[1]} - {"0", "1"}
        return set().union(*(self.names(child) for child in node[1:]))

    def value(self, values, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "name":
            return int(node[1]) if node[1] in ("0", "1") else values[node[1]]
        if kind == "not":
            return 1 - self.value(values, node[1])
        first, second = self.value(values, node[1]), self.value(values, node[2])
        return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]


# NETLIST
def read_netlist(path):
    """Each instance's cell and the net on each of its scalar pins."""
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]*?)\s*\)")
    text = Path(path).read_text()
    body = text[text.find(");", text.find("module")) + 2:]
    for found in statement.finditer(body):
        cell, name = found.group(1), found.group(2).lstrip("\\")
        if cell in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(found.group(3)) if net.strip()}
        instances[name] = (cell, pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_timing_nets(folder, corner):
    """The timer's table of each net at a corner, over both modes, with the fastest edge."""
    merged = {}
    for path in sorted(Path(folder, corner).glob("*/windows_next.tsv")):
        with open(path) as table:
            table.readline()
            for row in csv.DictReader(table, delimiter="\t"):
                edges = [float(row[key]) for key in ("fast_rise_ns", "fast_fall_ns") if row[key] not in ("-", "")]
                row["slew_ns"] = f"{min(edges)}" if edges else "-"
                known = merged.setdefault(row["net"], dict(row))
                if row["slew_ns"] not in ("-", "") and (known["slew_ns"] in ("-", "")
                                                          or float(row["slew_ns"]) < float(known["slew_ns"])):
                    known["slew_ns"] = row["slew_ns"]
    if not merged:
        raise Failure(f"no windows_next.tsv under {Path(folder, corner)}")
    return merged


def read_paths(folder, corner):
    nets = []
    for path in sorted(Path(folder, corner).glob("*/setup_paths.tsv")):
        with open(path) as table:
            nets += [set(row["data_nets"].split(",")) for row in csv.DictReader(table, delimiter="\t")]
    return nets


def read_holding(path):
    """The inputs and stored values with which each output holds each level most weakly."""
    held = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            for level in ("low", "high"):
                if row[f"r_{level}_kohm"] in ("-", ""):
                    continue
                # A tie cell has no inputs to list.
                text = row[f"worst_inputs_{level}"].strip("-")
                inputs, _, stored = text.partition("stored")
                held[(row["cell"], row["pin"], row["corner"], level)] = (
                    {word.split("=")[0]: int(word.split("=")[1]) for word in inputs.split()},
                    {word.rsplit("=", 1)[0]: int(word.rsplit("=", 1)[1]) for word in stored.split()},
                    float(row[f"r_{level}_kohm"]))
    return held


# PARASITICS
class Parasitics:
    def __init__(self, path):
        header, sections, self.nets = read_spef(path)
        self.names = {}
        for line in header:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                self.names[words[0]] = words[1].replace("\\", "")
        self.keys = {name: key for key, name, body in sections}
        self.bodies = {name: body for key, name, body in sections}
        self.owners = {}
        for key, name, body in sections:
            for part, words, line in body:
                if part == "*CONN" and words and words[0] in ("*I", "*P"):
                    self.owners[words[1]] = name

    def owner(self, node):
        return self.owners.get(node) or self.names.get(node.split(":")[0], node.split(":")[0])

    def pin_name(self, node):
        """INSTANCE/PIN of an instance pin node, port:NAME of a port node."""
        if ":" in node:
            key, pin = node.rsplit(":", 1)
            return f"{self.names.get(key, key)}/{pin}"
        return f"port:{self.names.get(node, node)}"

    def connections(self, name):
        """(node, direction, cell) of each pin on a net; a port's cell is 'port'."""
        pins = []
        for part, words, line in self.bodies[name]:
            if part == "*CONN" and words and words[0] in ("*I", "*P"):
                cell = words[words.index("*D") + 1] if "*D" in words else "port"
                pins.append((words[1], words[2], cell))
        return pins

    def elements(self, name):
        """Resistors, ground capacitors and couplings (own node, other node, other net, pF) of a net."""
        resistors, grounds, couplings = [], [], []
        for part, words, line in self.bodies[name]:
            if not words or not words[0].isdigit():
                continue
            if part == "*RES":
                resistors.append((words[1], words[2], float(words[3])))
            elif part == "*CAP" and len(words) == 3:
                grounds.append((words[1], float(words[2])))
            elif part == "*CAP" and len(words) == 4:
                first, second = words[1], words[2]
                if self.owner(first) != name:
                    first, second = second, first
                couplings.append((first, second, self.owner(second), float(words[3])))
        return resistors, grounds, couplings

    def total(self, name):
        net = self.nets[name]
        return net["ground"] + sum(net["coupling"].values())


# ROWS
def parse_rows(path):
    rows = []
    with open(path) as table:
        lines = [line for line in table if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    needed = {"kind", "net", "corner", "held_or_direction", "input_slew_ns", "aggressors", "check"}
    if not reader.fieldnames or needed - set(reader.fieldnames):
        raise Failure(f"{path}: columns {', '.join(sorted(needed))} are needed")
    for number, row in enumerate(reader, 1):
        where = f"{path} row {number}"
        if row["kind"] not in ("glitch", "delay"):
            raise Failure(f"{where}: kind {row['kind']!r} is neither glitch nor delay")
        allowed = ("low", "high") if row["kind"] == "glitch" else ("rise", "fall")
        if row["held_or_direction"] not in allowed:
            raise Failure(f"{where}: {row['held_or_direction']!r} is not {' or '.join(allowed)}")
        if row["kind"] == "delay":
            try:
                row["slew"] = float(row["input_slew_ns"])
            except ValueError:
                raise Failure(f"{where}: a delay row needs an input slew")
        row["windows"] = {}
        for text in filter(None, row["aggressors"].split(",")):
            found = re.fullmatch(r"(.+)@(-?[0-9.eE+-]+):(-?[0-9.eE+-]+)", text.strip())
            if not found or float(found.group(2)) > float(found.group(3)):
                raise Failure(f"{where}: aggressor {text!r} is not NET@EARLIEST:LATEST")
            row["windows"][found.group(1)] = (float(found.group(2)), float(found.group(3)))
        if not row["windows"]:
            raise Failure(f"{where}: no aggressor")
        row["checks"] = {}
        for text in filter(None, row["check"].split(",")):
            pin, _, value = text.strip().rpartition("=")
            try:
                row["checks"][pin] = float(value)
            except ValueError:
                raise Failure(f"{where}: check {text!r} is not PIN=VALUE")
        row["label"] = f"{number:02d}_{row['kind']}_{re.sub(r'[^A-Za-z0-9_]+', '_', row['net'])}"
        rows.append(row)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


# DRIVERS
class Context:
    """Everything that a row's circuit is built from."""

    def __init__(self, args, corners):
        kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
        self.models = kit / "libs.tech/combined/sky130.lib.spice"
        self.cell_spice = kit / f"libs.ref/{LIBRARY}/spice/{LIBRARY}.spice"
        self.sram_lib = Path(args.sram_lib) if args.sram_lib else next(
            (kit / "libs.ref/sky130_sram_macros/lib").glob("sky130_sram_2kbyte_1rw1r_32x512_8_TT_*.lib"))
        for path in (self.models, self.cell_spice, self.sram_lib, Path(args.spef), Path(args.netlist),
                     Path(args.holding)):
            if not path.is_file():
                raise Failure(f"{path} is missing")
        started = time.time()
        self.parasitics = Parasitics(args.spef)
        self.instances = read_netlist(args.netlist)
        self.holding = read_holding(args.holding)
        self.timing = {corner: read_timing_nets(args.timing, corner) for corner in corners}
        self.paths = {corner: read_paths(args.timing, corner) for corner in corners}
        cells = sorted({cell for cell, pins in self.instances.values() if cell.startswith(LIBRARY)})
        self.functions = Liberty(kit / f"libs.ref/{LIBRARY}/lib/{LIBRARY}__tt_025C_1v80.lib")
        self.liberty = {corner: Liberty(kit / f"libs.ref/{LIBRARY}/lib/{LIBRARY}__{corner}.lib") for corner in corners}
        self.macro_pins = macro_capacitances(self.sram_lib)
        self.subckts = self.read_subckts(cells)
        self.macro_scale = dict((name, float(value)) for name, value in (text.split("=") for text in args.macro_scale))
        self.port_load = args.port_load
        print(f"validation: read the parasitics of {len(self.parasitics.nets)} nets, {len(self.instances)} instances "
              f"and the views in {time.time() - started:.0f} s", flush=True)

    def read_subckts(self, cells):
        texts = {}
        lines = []
        for raw in self.cell_spice.read_text().splitlines():
            if raw.startswith("+") and lines:
                lines[-1] += " " + raw[1:]
            else:
                lines.append(raw)
        name = None
        for line in lines:
            words = line.split()
            if words and words[0].lower() == ".subckt":
                name = words[1]
                texts[name] = {"ports": words[2:], "lines": [line]}
            elif name:
                texts[name]["lines"].append(line)
                if words and words[0].lower() == ".ends":
                    name = None
        return {name: value for name, value in texts.items() if name in cells}

    def cell_of(self, instance):
        if instance not in self.instances:
            raise Failure(f"instance {instance} is not in the routed netlist")
        return self.instances[instance][0]

    def input_slew(self, corner, net):
        row = self.timing[corner].get(net)
        if row is None or row["slew_ns"] in ("-", ""):
            return None
        return float(row["slew_ns"])


def sensitize(expression, pin, inputs):
    """Values of the other inputs under which pin alone sets the output, and the polarity."""
    others = sorted(name for name in expression.names() if name != pin)
    for values in itertools.product((1, 0), repeat=len(others)):
        fixed = dict(zip(others, values))
        low = expression.value(dict(fixed, **{pin: 0}))
        high = expression.value(dict(fixed, **{pin: 1}))
        if low != high:
            return {name: fixed.get(name, 0) for name in inputs if name != pin}, high == 1
    return None


def inputs_of(cell):
    return [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]


def switching_plan(context, corner, instance, out_pin, rising, prefer=None, with_path=None):
    """How a kit cell's output is made to switch: the input that ramps, its direction, the other
    inputs' values and the stored values to start from."""
    cell_name = context.cell_of(instance)
    cell = context.functions.get(cell_name)
    if cell is None:
        raise Failure(f"cell {cell_name} is not in the Liberty library")
    pins = context.instances[instance][1]
    inputs = inputs_of(cell)
    output = cell["pins"][out_pin]
    start_level = "low" if rising else "high"
    stored = context.holding.get((cell_name, out_pin, corner, start_level), ({}, {}, None))[1]

    if cell["ff"]:
        ff = cell["ff"]
        clock = ff["clocked_on"].strip()
        active_low = clock.startswith("!")
        clock = clock.lstrip("!").strip("() ")
        values = {}
        for key, inactive in (("clear", 0), ("preset", 0)):
            if key in ff:
                expression = Expression(ff[key])
                for combination in itertools.product((0, 1), repeat=len(expression.names())):
                    trial = dict(zip(sorted(expression.names()), combination))
                    if expression.value(trial) == inactive:
                        values.update(trial)
                        break
        function = Expression(output["function"])

        def output_of(state):
            return function.value({ff["state"]: state, ff["inverted"]: 1 - state})

        target = 1 if rising else 0
        before = next(state for state in (0, 1) if output_of(state) == 1 - target)
        after = 1 - before
        next_state = Expression(ff["next_state"])
        free = sorted(next_state.names() - {ff["state"], ff["inverted"]} - set(values) - {clock})
        for combination in itertools.product((0, 1), repeat=len(free)):
            trial = dict(values, **dict(zip(free, combination)), **{ff["state"]: before, ff["inverted"]: after})
            if next_state.value(trial) == after:
                values.update(dict(zip(free, combination)))
                break
        else:
            raise Failure(f"{cell_name}: no input makes the flop take the new value")
        values = {name: values.get(name, 0) for name in inputs if name != clock}
        return {"pin": clock, "rising_input": not active_low, "values": values, "stored": stored}

    if cell["gating"]:
        clock = next(pin for pin in inputs if cell["pins"][pin].get("clock_gate_clock_pin") == "true")
        values = {pin: 1 if cell["pins"][pin].get("clock_gate_enable_pin") == "true" else 0
                  for pin in inputs if pin != clock}
        return {"pin": clock, "rising_input": rising, "values": values, "stored": stored}

    if cell["latch"]:
        latch = cell["latch"]
        enable = Expression(latch["enable"])
        data = Expression(latch["data_in"])
        opened = next(dict(zip(sorted(enable.names()), combination))
                      for combination in itertools.product((0, 1), repeat=len(enable.names()))
                      if enable.value(dict(zip(sorted(enable.names()), combination))) == 1)
        function = Expression(output["function"])

        class Transparent:
            def names(self):
                return data.names()

            def value(self, trial):
                return function.value({latch["state"]: data.value(trial), latch["inverted"]: 1 - data.value(trial)})

        expression = Transparent()
        inputs = [pin for pin in inputs if pin not in opened]
    else:
        text = output.get("function")
        if not text:
            raise Failure(f"{cell_name}/{out_pin} has no function")
        expression = Expression(text)
        opened = {}

    candidates = []
    for pin in inputs:
        found = sensitize(expression, pin, inputs)
        if found is None:
            continue
        values, positive = found
        net = pins.get(pin)
        slew = context.input_slew(corner, net) if net else None
        on_path = bool(with_path and net in with_path)
        candidates.append((pin != prefer, not on_path, slew is None, slew if slew is not None else 0.0, pin,
                           values, positive))
    if not candidates:
        raise Failure(f"{cell_name}: no input controls {out_pin}")
    if prefer and prefer not in [item[4] for item in candidates]:
        raise Failure(f"{cell_name}: input {prefer} cannot control {out_pin}")
    *_, pin, values, positive = min(candidates)
    return {"pin": pin, "rising_input": rising == positive, "values": dict(values, **opened), "stored": stored}


def holding_plan(context, corner, instance, out_pin, level):
    """Inputs and stored values with which a kit cell holds its output most weakly."""
    cell_name = context.cell_of(instance)
    found = context.holding.get((cell_name, out_pin, corner, level))
    if found:
        return {"values": dict(found[0]), "stored": dict(found[1]), "kohm": found[2]}
    cell = context.functions.get(cell_name)
    text = cell and cell["pins"].get(out_pin, {}).get("function")
    if not text or cell["ff"] or cell["latch"] or cell["gating"]:
        raise Failure(f"no holding inputs for {cell_name}/{out_pin} at {corner} {level}")
    expression = Expression(text)
    inputs = inputs_of(cell)
    for combination in itertools.product((0, 1), repeat=len(inputs)):
        values = dict(zip(inputs, combination))
        if expression.value(values) == (1 if level == "high" else 0):
            return {"values": values, "stored": {}}
    raise Failure(f"{cell_name}/{out_pin} cannot hold {level}")


# CIRCUIT
class Circuit:
    """The victim, its coupled neighbours with their RC networks and drivers, and the receivers."""

    def __init__(self, context, row, corner, ground_below):
        self.context = context
        self.row = row
        self.corner = corner
        self.supply = corner["supply"]
        parasitics = context.parasitics
        victim = row["net"]
        if victim not in parasitics.nets:
            raise Failure(f"net {victim} has no parasitics")
        self.victim = victim
        coupling = parasitics.nets[victim]["coupling"]
        for net in row["windows"]:
            if net not in coupling:
                raise Failure(f"aggressor {net} is not coupled to {victim}")
        self.notes = []
        grounded = [net for net, value in coupling.items()
                    if net not in row["windows"] and (value * 1e3 < ground_below or net not in parasitics.nets)]
        if grounded and ground_below > 0:
            self.notes.append(f"{len(grounded)} quiet neighbours under {ground_below} fF grounded")
        self.nets = [victim] + sorted(net for net in coupling if net not in grounded and coupling[net] > 0)
        self.node_names = {}
        self.lines = []
        self.drivers = {}  # net -> driver record
        self.receivers = {}  # net -> [(pin name, node)]

    def node(self, spef_node):
        if spef_node not in self.node_names:
            self.node_names[spef_node] = f"n{len(self.node_names) + 1}"
        return self.node_names[spef_node]

    def build(self):
        parasitics = self.context.parasitics
        included = set(self.nets)
        order = {net: index for index, net in enumerate(self.nets)}
        counter = itertools.count(1)
        to_ground = defaultdict(float)
        for net in self.nets:
            resistors, grounds, couplings = parasitics.elements(net)
            for first, second, ohms in resistors:
                self.lines.append(f"R{next(counter)} {self.node(first)} {self.node(second)} {max(ohms, 1e-3):.6g}")
            for node, farads in grounds:
                to_ground[self.node(node)] += farads
            for own, other, other_net, farads in couplings:
                if farads <= 0:
                    continue
                if other_net in included:
                    if order[other_net] > order[net]:
                        self.lines.append(f"C{next(counter)} {self.node(own)} {self.node(other)} {farads:.6g}p")
                else:
                    to_ground[self.node(own)] += farads
            self.connect(net, resistors, {node for node, farads in grounds} | {own for own, *rest in couplings})
        for node, farads in to_ground.items():
            if farads > 0:
                self.lines.append(f"Cg{node} {node} 0 {farads:.6g}p")

    def connect(self, net, resistors, owned):
        """The driver and the receiving pins of a net."""
        parasitics = self.context.parasitics
        driver = None
        self.receivers[net] = []
        for node, direction, cell in parasitics.connections(net):
            driving = (node.startswith("*") and ":" not in node and direction == "I") or (":" in node and direction == "O")
            name = parasitics.pin_name(node)
            if driving:
                if driver is not None:
                    raise Failure(f"net {net} has more than one driver")
                driver = {"node": self.node(node), "pin": name, "cell": cell}
                continue
            capacitance = self.receiver_capacitance(name, cell)
            self.lines.append(f"Cload_{self.node(node)} {self.node(node)} 0 {capacitance:.6g}p")
            if not DIODE.match(cell):
                self.receivers[net].append((name, self.node(node), cell))
        # A net whose wire is not joined to its driver would float in the simulator.
        joined = self.components(net, resistors, driver, owned)
        for node in joined:
            self.lines.append(f"Rjoin_{self.node(node)} {self.node(node)} {driver['node']} 1")
            self.notes.append(f"net {net}: node {node} not joined to its driver in the extraction, joined by 1 ohm")
        self.drivers[net] = driver

    def components(self, net, resistors, driver, owned):
        if driver is None:
            return []
        reverse = {value: key for key, value in self.node_names.items()}
        start = reverse[driver["node"]]
        linked = defaultdict(set)
        for first, second, ohms in resistors:
            linked[first].add(second)
            linked[second].add(first)
        nodes = set(linked) | owned
        for node, direction, cell in self.context.parasitics.connections(net):
            nodes.add(node)
        seen = {start}
        pending = [start]
        while pending:
            for other in linked[pending.pop()]:
                if other not in seen:
                    seen.add(other)
                    pending.append(other)
        return sorted(nodes - seen)

    def receiver_capacitance(self, name, cell):
        if name.startswith("port:"):
            return self.context.port_load
        pin = name.rsplit("/", 1)[1]
        if cell.startswith(LIBRARY):
            data = (self.context.liberty[self.corner["name"]].get(cell) or {}).get("pins", {}).get(pin)
            if data is None or "capacitance" not in data:
                raise Failure(f"no capacitance for {cell}/{pin}")
            return float(data["capacitance"])
        base = re.sub(r"\[\d+\]$", "", pin)
        if base not in self.context.macro_pins:
            raise Failure(f"no capacitance for {cell}/{pin}")
        return self.context.macro_pins[base]


# SCENARIOS AND DECKS
def ramp_points(start, duration, first, last):
    return f"PWL(0 {first:g} {start:.6g}n {first:g} {start + duration:.6g}n {last:g})"


class Scenario:
    """One simulation: which drivers switch, when, and the stop time (all in ns of simulation)."""

    def __init__(self, name, switching, stop, max_step):
        self.name = name
        self.switching = switching  # net -> start (ns)
        self.stop = stop
        self.max_step = max_step


def deck_text(circuit, plans, scenario, saves, careful):
    corner = circuit.corner
    supply = corner["supply"]
    context = circuit.context
    lines = [f"* {circuit.row['kind']} on {circuit.victim} at {corner['name']}, {scenario.name}",
             f'.lib "{context.models}" {corner["section"]}']
    cells = sorted({plan["cell"] for plan in plans.values() if plan["kind"] == "cell"})
    for cell in cells:
        lines += context.subckts[cell]["lines"]
    # The default sparse solver spent four fifths of its time factoring the coupled networks.
    lines += [f".temp {corner['temperature']:g}", ".option klu", f"Vsupply vdd 0 {supply:g}"]
    if careful:
        lines.append(".option method=gear reltol=1e-4 itl4=100")
    lines += circuit.lines
    initial = []
    for index, (key, plan) in enumerate(sorted(plans.items()), 1):
        if plan["kind"] == "resistor":
            lines.append(f"Rh{index} {plan['node']} {'vdd' if plan['level'] == 'high' else '0'} {plan['kohm'] * 1e3:.6g}")
            continue
        if plan["kind"] == "source":
            net = plan["net"]
            start = scenario.switching.get(net)
            low, high = 0.0, supply
            if start is None:
                level = high if plan["level"] == "high" else low
                resistance = plan["r_high"] if plan["level"] == "high" else plan["r_low"]
                lines.append(f"Vs{index} s{index} 0 {level:g}")
            else:
                first, last = (low, high) if plan["rising"] else (high, low)
                resistance = plan["r_high"] if plan["rising"] else plan["r_low"]
                lines.append(f"Vs{index} s{index} 0 {ramp_points(start, plan['ramp'], first, last)}")
            lines.append(f"Rs{index} s{index} {plan['node']} {resistance * 1e3:.6g}")
            continue
        ports = []
        mode = plan["switch"] if any(net in scenario.switching for net in plan["outputs"]) else plan["hold"]
        start = next((scenario.switching[net] for net in plan["outputs"] if net in scenario.switching), None)
        for port in context.subckts[plan["cell"]]["ports"]:
            if port in RAILS:
                ports.append("vdd" if RAILS[port] else "0")
            elif port in plan["output_nodes"]:
                ports.append(plan["output_nodes"][port])
            else:
                node = f"i{index}_{port}".lower()
                ports.append(node)
                if start is not None and port == mode["pin"]:
                    first, last = (0.0, supply) if mode["rising_input"] else (supply, 0.0)
                    lines.append(f"Vi{index}_{port} {node} 0 {ramp_points(start, mode['ramp'], first, last)}")
                elif port in mode["values"]:
                    lines.append(f"Vi{index}_{port} {node} 0 {supply * mode['values'][port]:g}")
                else:
                    raise Failure(f"{plan['cell']} input {port} has no value")
        lines.append(f"X{index} {' '.join(ports)} {plan['cell']}")
        for net, value in sorted(mode["stored"].items()):
            initial.append(f"v(x{index}.{net.lower()})={value * supply:g}")
        for pin, node in plan["spare_outputs"]:
            lines.append(f"Cspare{index}_{pin} {node} 0 {plan['spare_load'].get(pin, 0.0) + 1e-6:.6g}p")
    for start in range(0, len(initial), 6):
        lines.append(".ic " + " ".join(initial[start:start + 6]))
    for start in range(0, len(saves), 8):
        lines.append(".save " + " ".join(f"v({node})" for node in saves[start:start + 8]))
    lines += [".control", "set filetype=binary",
              f"tran {STEP}n {scenario.stop:.6g}n 0 {scenario.max_step:.6g}n",
              "write wave.raw", ".endc", ".end"]
    return "\n".join(lines) + "\n"


ERROR_LINE = re.compile(r"^\s*error|simulation\(s\) aborted|iteration limit|singular matrix|no convergence"
                        r"|timestep too small|fatal|unknown subckt|could not find|unable to find", re.I)


def read_raw(path):
    data = path.read_bytes()
    marker = data.find(b"Binary:\n")
    if marker < 0:
        raise Failure(f"{path}: no binary section")
    names = []
    points = variables = None
    listing = False
    for line in data[:marker].decode().splitlines():
        if listing:
            fields = line.split()
            names.append(fields[1].lower())
            listing = len(names) < variables
            continue
        key, _, value = line.partition(":")
        if key == "No. Variables":
            variables = int(value)
        elif key == "No. Points":
            points = int(value)
        elif key == "Variables":
            listing = True
        elif key == "Flags" and value.strip() != "real":
            raise Failure(f"{path}: flags {value.strip()}, expected real")
    body = np.frombuffer(data[marker + len(b"Binary:\n"):], dtype=np.float64)
    if len(body) != points * variables:
        raise Failure(f"{path}: {len(body)} values do not match {points} points of {variables} vectors")
    table = body.reshape(points, variables)
    waves = {}
    for column, name in enumerate(names):
        waves[name[2:-1] if name.startswith("v(") else name] = table[:, column]
    waves["time"] = waves["time"] * 1e9
    return waves


class Simulator:
    def __init__(self, folder, jobs):
        self.folder = folder
        self.pool = ThreadPoolExecutor(jobs)
        self.lock = threading.Lock()
        self.count = 0
        self.retried = []
        self.cpu = defaultdict(float)

    def run(self, label, circuit, plans, scenario, saves):
        folder = self.folder / label / scenario.name
        for careful in (False, True):
            folder.mkdir(parents=True, exist_ok=True)
            (folder / ".spiceinit").write_text("set ng_nomodcheck\nset num_threads=1\n")
            (folder / "deck.sp").write_text(deck_text(circuit, plans, scenario, saves, careful))
            (folder / "wave.raw").unlink(missing_ok=True)
            started = time.time()
            try:
                run = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, capture_output=True, text=True,
                                     timeout=DECK_TIMEOUT, env=dict(os.environ, OMP_NUM_THREADS="1"))
                output = run.stdout + run.stderr
                status = run.returncode
            except subprocess.TimeoutExpired:
                output, status = f"ngspice took longer than {DECK_TIMEOUT} s", -1
            (folder / "ngspice.log").write_text(output)
            with self.lock:
                self.count += 1
                self.cpu[label] += time.time() - started
            errors = [line.strip() for line in output.splitlines() if ERROR_LINE.search(line)]
            if status == 0 and not errors and (folder / "wave.raw").is_file():
                waves = read_raw(folder / "wave.raw")
                if waves["time"][-1] >= scenario.stop * 0.999:
                    return waves
                errors = [f"stopped at {waves['time'][-1]:.3f} ns of {scenario.stop:.3f} ns"]
            detail = errors[0] if errors else f"exit status {status}"
            if careful:
                raise Failure(f"{folder}: ngspice failed: {detail}")
            with self.lock:
                self.retried.append(f"{label}/{scenario.name}: {detail}")

    def batch(self, label, circuit, plans, scenarios, saves):
        futures = [self.pool.submit(self.run, label, circuit, plans, scenario, saves) for scenario in scenarios]
        return [future.result() for future in futures]


# WAVEFORMS
def resample(waves, node, grid):
    return np.interp(grid, waves["time"], waves[node])


def shifted(values, shift_points):
    """values delayed by a whole number of grid points, the first value held before."""
    if shift_points <= 0:
        return values
    return np.concatenate([np.full(shift_points, values[0]), values[:-shift_points]])


def last_crossing(time_axis, rising_fraction):
    """The time where a waveform scaled to rise from 0 to 1 last crosses one half, or None."""
    below = np.nonzero(rising_fraction < 0.5)[0]
    if len(below) == 0 or below[-1] == len(rising_fraction) - 1:
        return None
    index = below[-1]
    first, second = rising_fraction[index], rising_fraction[index + 1]
    return time_axis[index] + (0.5 - first) / (second - first) * (time_axis[index + 1] - time_axis[index])


# ROW
class Row:
    def __init__(self, context, simulator, row, ground_below, quiet_cells):
        self.context = context
        self.quiet_cells = quiet_cells
        self.simulator = simulator
        self.row = row
        self.corner = corner_of(row["corner"])
        self.supply = self.corner["supply"]
        self.label = row["label"]
        self.results = []
        self.circuit = Circuit(context, row, self.corner, ground_below)
        self.circuit.build()
        self.glitch = row["kind"] == "glitch"
        if self.glitch:
            self.level = row["held_or_direction"]
            self.aggressor_rising = self.level == "low"
        else:
            self.victim_rising = row["held_or_direction"] == "rise"
            self.aggressor_rising = not self.victim_rising
        self.plans = self.make_plans()
        receivers = self.circuit.receivers[self.circuit.victim]
        if not receivers:
            raise Failure(f"net {self.circuit.victim} has no receiver")
        unknown = set(row["checks"]) - {name for name, node, cell in receivers}
        if unknown:
            raise Failure(f"{', '.join(sorted(unknown))} do not receive net {self.circuit.victim}")
        self.receivers = receivers
        self.saves = [node for name, node, cell in receivers] + [self.circuit.drivers[net]["node"]
                                                                  for net in [self.circuit.victim, *row["windows"]]]

    def make_plans(self):
        """A driver record for each instance or source that drives a net of the circuit."""
        context = self.context
        corner = self.corner["name"]
        timing = context.timing[corner]
        plans = {}
        order = sorted(self.circuit.nets, key=lambda net: (net != self.circuit.victim, net not in self.row["windows"]))
        for net in order:
            driver = self.circuit.drivers.get(net)
            if driver is None:
                # An undriven net gets a path to ground, or the simulator finds the matrix singular.
                self.circuit.notes.append(f"net {net} has no driver, held by 1 Gohm to ground")
                node = self.circuit.node(self.context.parasitics.connections(net)[0][0]
                                         if self.context.parasitics.connections(net)
                                         else self.context.parasitics.elements(net)[1][0][0])
                self.circuit.lines.append(f"Rfloat_{node} {node} 0 1e9")
                continue
            switching = (net == self.circuit.victim and not self.glitch) or net in self.row["windows"]
            rising = self.victim_rising if net == self.circuit.victim and not self.glitch else self.aggressor_rising
            if net == self.circuit.victim:
                level = self.level if self.glitch else ("low" if self.victim_rising else "high")
            else:
                level = ("low" if self.aggressor_rising else "high") if net in self.row["windows"] else "low"
            if driver["cell"] == "port" or not driver["cell"].startswith(LIBRARY):
                source = timing.get(net)
                if source is None or source["r_rise_kohm"] in ("-", ""):
                    raise Failure(f"net {net}: no drive resistance in the timer's table")
                scale = 1.0 if driver["cell"] == "port" else context.macro_scale.get(corner, 1.0)
                swing = CELL_SWING if driver["cell"] == "port" else MACRO_SWING
                if net == self.circuit.victim and not self.glitch:
                    ramp = self.row["slew"] / swing
                else:
                    ramp = float(source["slew_ns"]) / swing
                plans[net] = {"kind": "source", "net": net, "node": driver["node"], "level": level,
                              "rising": rising, "ramp": ramp, "driver": f"{driver['cell']} ramp {ramp:.3f} ns",
                              "r_low": float(source["r_fall_kohm"]) * scale,
                              "r_high": float(source["r_rise_kohm"]) * scale}
                plans[net]["driver"] += f" through {plans[net]['r_high' if rising else 'r_low']:.2f} kohm"
                continue
            instance, pin = driver["pin"].rsplit("/", 1)
            cell = context.cell_of(instance)
            if cell != driver["cell"]:
                raise Failure(f"{instance} is {cell} in the netlist and {driver['cell']} in the extraction")
            # Hold quiet neighbours by their holding resistance unless asked otherwise. The kit's device
            # models sit inside each transistor's subcircuit and are expanded per instance, which took two
            # thirds of a simulation with every neighbour's cell in it.
            quiet = net != self.circuit.victim and not switching and instance not in plans
            if quiet and not self.quiet_cells:
                for level in ("low", "high"):
                    found = context.holding.get((cell, pin, corner, level))
                    if found:
                        plans[net] = {"kind": "resistor", "net": net, "node": driver["node"], "level": level,
                                      "kohm": found[2], "driver": f"{cell} held {level} by {found[2]:.2f} kohm"}
                        break
                else:
                    raise Failure(f"no holding resistance for {cell}/{pin} at {corner}")
                continue
            plan = plans.setdefault(instance, {"kind": "cell", "cell": cell, "outputs": [], "output_nodes": {},
                                               "hold": None, "switch": None})
            plan["outputs"].append(net)
            plan["output_nodes"][pin] = driver["node"]
            owner_priority = 2 if net == self.circuit.victim else 1 if switching else 0
            if plan.get("priority", -1) >= owner_priority:
                if switching:
                    raise Failure(f"{instance} drives {net} and {plan['owner']}, which cannot switch apart")
                continue
            plan["priority"] = owner_priority
            plan["owner"] = net
            try:
                plan["hold"] = holding_plan(context, corner, instance, pin, level)
            except Failure:
                # A tie cell holds one level only, which a quiet neighbour may take.
                if net == self.circuit.victim or switching:
                    raise
                level = "high"
                plan["hold"] = holding_plan(context, corner, instance, pin, level)
            if switching:
                on_path = None
                if not self.glitch:
                    on_path = next((nets for nets in context.paths[corner] if net in nets), None)
                victim = net == self.circuit.victim
                mode = switching_plan(context, corner, instance, pin, rising,
                                      prefer=(self.row.get("input") or None) if victim else None,
                                      with_path=on_path if victim else None)
                if net == self.circuit.victim and not self.glitch:
                    slew = self.row["slew"]
                else:
                    slew = context.input_slew(corner, context.instances[instance][1].get(mode["pin"]))
                    if slew is None:
                        raise Failure(f"net {net}: the timer gives no edge on {instance}/{mode['pin']}")
                mode["ramp"] = slew / CELL_SWING
                plan["switch"] = mode
                plan["driver"] = f"{cell} from {mode['pin']} ramp {mode['ramp']:.3f} ns"
            else:
                plan["driver"] = f"{cell} held {level}"
        # Outputs of the circuit's drivers that lead elsewhere carry their net's capacitance.
        for plan in plans.values():
            if plan["kind"] != "cell":
                continue
            instance = next(key for key, value in plans.items() if value is plan)
            plan["spare_outputs"] = []
            plan["spare_load"] = {}
            cell = context.functions.get(plan["cell"])
            for pin, data in cell["pins"].items():
                if data.get("direction") == "output" and pin not in plan["output_nodes"]:
                    node = f"spare_{instance}_{pin}"
                    node = "o" + re.sub(r"[^a-z0-9_]", "_", node.lower())
                    plan["output_nodes"][pin] = node
                    plan["spare_outputs"].append((pin, node))
                    net = context.instances[instance][1].get(pin)
                    if net in context.parasitics.nets:
                        plan["spare_load"][pin] = context.parasitics.total(net)
        return plans

    # Times: a row's times t map to SETTLE + t - base in the simulation.
    def times(self):
        windows = self.row["windows"]
        self.base = min(earliest for earliest, latest in windows.values())
        if not self.glitch:
            self.base = min(self.base, 0.0)
        ramps = [plan["ramp"] if plan["kind"] == "source" else plan["switch"]["ramp"]
                 for plan in self.plans.values() if plan["kind"] == "source" or plan.get("switch")]
        last = max(latest for earliest, latest in windows.values())
        if not self.glitch:
            last = max(last, 0.0)
        self.stop = SETTLE + last - self.base + max(ramps) + (TAIL_GLITCH if self.glitch else TAIL_DELAY)
        self.max_step = min(MAX_STEP, min(ramps) / 10)
        self.grid = np.arange(0.0, self.stop, STEP)

    def simulate_many(self, cases):
        scenarios = []
        for starts, name in cases:
            switching = {net: SETTLE + start - self.base for net, start in starts.items()}
            if not self.glitch:
                switching[self.circuit.victim] = SETTLE - self.base
            scenarios.append(Scenario(name, switching, self.stop, self.max_step))
        results = self.simulator.batch(self.label, self.circuit, self.plans, scenarios, self.saves)
        for waves, scenario in zip(results, scenarios):
            self.verify(waves, scenario.switching, scenario.name)
        return results

    def verify(self, waves, switching, name):
        """Every switching driver starts and ends on its rails, and the victim starts on its own."""
        supply = self.supply
        for net in [self.circuit.victim, *self.row["windows"]]:
            node = self.circuit.drivers[net]["node"]
            values = waves[node]
            time_axis = waves["time"]
            if net == self.circuit.victim:
                rising = self.victim_rising if not self.glitch else None
                first = (0.0 if rising else supply) if rising is not None else (0.0 if self.level == "low" else supply)
            else:
                rising = self.aggressor_rising if net in switching else None
                if rising is None:
                    continue
                first = 0.0 if rising else supply
            before = values[time_axis <= min(switching.values(), default=SETTLE) - 0.05]
            if len(before) and abs(before[-1] - first) > LEVEL_TOLERANCE * supply:
                raise Failure(f"{self.label}/{name}: {net} starts at {before[-1]:.3f} V, not {first:g} V")
            if rising is not None:
                last = supply if rising else 0.0
                if abs(values[-1] - last) > LEVEL_TOLERANCE * supply:
                    raise Failure(f"{self.label}/{name}: {net} ends at {values[-1]:.3f} V, not {last:g} V")

    # GLITCH
    def deviation(self, waves, node):
        values = resample(waves, node, self.grid)
        return values if self.level == "low" else self.supply - values

    def run_glitch(self):
        windows = self.row["windows"]
        aggressors = sorted(windows)
        quiet, *singles = self.simulate_many([({}, "quiet")] + [({net: windows[net][0]}, f"alone_{index:02d}")
                                                                for index, net in enumerate(aggressors)])
        base = {name: self.deviation(quiet, node) for name, node, cell in self.receivers}
        alone = {name: {net: self.deviation(waves, node) - base[name] for net, waves in zip(aggressors, singles)}
                 for name, node, cell in self.receivers}

        def predicted(name, shifts):
            total = base[name].copy()
            for net, shift in shifts.items():
                total += shifted(alone[name][net], int(round(shift / STEP)))
            return float(total.max())

        cases = {}
        for name, node, cell in self.receivers:
            shifts = self.search(lambda trial, name=name: predicted(name, trial),
                                 {net: alone[name][net] for net in aggressors})
            key = tuple(round(shifts[net], 4) for net in aggressors)
            cases.setdefault(key, shifts)
        measured = self.full_runs(cases, self.glitch_measure)
        self.refine(measured, self.glitch_measure, lambda name: {net: float(alone[name][net].max()) for net in aggressors})
        for name, node, cell in self.receivers:
            value, area, starts = measured[name]
            check = self.row["checks"].get(name)
            self.results.append({"pin": name, "cell": cell, "check": check, "simulated": value, "area": area,
                                 "quiet": None, "coupled": None, "starts": starts})

    def glitch_measure(self, waves, shifts):
        values = {}
        for name, node, cell in self.receivers:
            deviation = self.deviation(waves, node)
            value = float(deviation.max())
            area = float(np.clip(deviation, 0.0, None).sum() * STEP)
            values[name] = (value, area, self.starts_text(shifts))
        return values

    # DELAY
    def rising_fraction(self, waves, node):
        values = resample(waves, node, self.grid) / self.supply
        return values if self.victim_rising else 1.0 - values

    def input_middle(self):
        plan = self.plans.get(self.circuit.victim) or next(
            plan for plan in self.plans.values() if plan["kind"] == "cell" and self.circuit.victim in plan["outputs"])
        ramp = plan["ramp"] if plan["kind"] == "source" else plan["switch"]["ramp"]
        return SETTLE - self.base + ramp / 2

    def run_delay(self):
        windows = self.row["windows"]
        aggressors = sorted(windows)
        quiet, *singles = self.simulate_many([({}, "quiet")] + [({net: windows[net][0]}, f"alone_{index:02d}")
                                                                for index, net in enumerate(aggressors)])
        middle = self.input_middle()
        base = {name: self.rising_fraction(quiet, node) for name, node, cell in self.receivers}
        quiet_delay = {}
        for name, node, cell in self.receivers:
            crossing = last_crossing(self.grid, base[name])
            if crossing is None:
                raise Failure(f"{self.label}: {name} does not switch without aggressors")
            quiet_delay[name] = crossing - middle
        alone = {name: {net: self.rising_fraction(waves, node) - base[name] for net, waves in zip(aggressors, singles)}
                 for name, node, cell in self.receivers}

        def predicted(name, shifts):
            total = base[name].copy()
            for net, shift in shifts.items():
                total += shifted(alone[name][net], int(round(shift / STEP)))
            crossing = last_crossing(self.grid, total)
            return self.stop if crossing is None else crossing

        cases = {}
        for name, node, cell in self.receivers:
            shifts = self.search(lambda trial, name=name: predicted(name, trial),
                                 {net: -alone[name][net] for net in aggressors})
            cases.setdefault(tuple(round(shifts[net], 4) for net in aggressors), shifts)

        def measure(waves, shifts):
            values = {}
            for name, node, cell in self.receivers:
                crossing = last_crossing(self.grid, self.rising_fraction(waves, node))
                if crossing is None:
                    raise Failure(f"{self.label}: {name} does not switch with the aggressors at {self.starts_text(shifts)}")
                values[name] = (crossing - middle - quiet_delay[name], None, self.starts_text(shifts))
            return values

        measured = self.full_runs(cases, measure)
        self.refine(measured, measure, lambda name: {net: float(-alone[name][net].min()) for net in aggressors})
        for name, node, cell in self.receivers:
            value, _, starts = measured[name]
            check = self.row["checks"].get(name)
            self.results.append({"pin": name, "cell": cell, "check": check, "simulated": value, "area": None,
                                 "quiet": quiet_delay[name], "coupled": quiet_delay[name] + value, "starts": starts})

    # SEARCH
    def search(self, objective, effects):
        """Shifts of each aggressor within its window (ns from its earliest) that maximise the
        objective on the superposed waveforms: a coarse grid, coordinate by coordinate from several
        starts, then a fine one around the best."""
        windows = self.row["windows"]
        aggressors = sorted(windows)
        widest = max(latest - earliest for earliest, latest in windows.values())
        coarse = max(widest / COARSE_POINTS, 5 * STEP)
        strongest = max(aggressors, key=lambda net: float(effects[net].max()))
        peaks = {net: int(np.argmax(effects[net])) * STEP for net in aggressors}

        def grid(net, step, centre=None, span=None):
            earliest, latest = windows[net]
            width = latest - earliest
            if centre is None:
                points = np.arange(0.0, width + step / 2, step)
            else:
                points = np.arange(max(0.0, centre - span), min(width, centre + span) + step / 2, step)
            return sorted(set(np.round(np.append(points, [0.0, width] if centre is None else []), 6)))

        def ascend(shifts, step, span=None):
            value = objective(shifts)
            for _ in range(4):
                improved = False
                for net in aggressors:
                    for point in grid(net, step, shifts[net] if span else None, span):
                        trial = dict(shifts, **{net: float(point)})
                        result = objective(trial)
                        if result > value + 1e-9:
                            value, shifts, improved = result, trial, True
                if not improved:
                    break
            return value, shifts

        best = None
        width = windows[strongest][1] - windows[strongest][0]
        for fraction in (0.0, 0.5, 1.0):
            anchor = peaks[strongest] + fraction * width
            shifts = {net: float(np.clip(anchor - peaks[net], 0.0, windows[net][1] - windows[net][0]))
                      for net in aggressors}
            found = ascend(shifts, coarse)
            if best is None or found[0] > best[0]:
                best = found
        return ascend(best[1], max(coarse / 8, STEP), coarse)[1]

    def starts_text(self, shifts):
        return ",".join(f"{net}@{self.row['windows'][net][0] + shifts[net]:.3f}" for net in sorted(shifts))

    def full_runs(self, cases, measure):
        """Full simulations of the predicted worst cases; each receiver keeps its largest value."""
        self.tried = {}
        return self.run_cases(list(cases.values()), measure, {})

    def run_cases(self, shift_list, measure, measured):
        fresh = []
        for shifts in shift_list:
            key = tuple(round(shifts[net], 4) for net in sorted(shifts))
            if key not in self.tried:
                self.tried[key] = shifts
                fresh.append(shifts)
        names = [f"case_{len(self.tried) - len(fresh) + index:03d}" for index in range(len(fresh))]
        windows = self.row["windows"]
        results = self.simulate_many([({net: windows[net][0] + shift for net, shift in shifts.items()}, name)
                                      for shifts, name in zip(fresh, names)])
        for shifts, waves in zip(fresh, results):
            for name, value in measure(waves, shifts).items():
                if name not in measured or value[0] > measured[name][0]:
                    measured[name] = value + (shifts,) if len(value) == 3 else value
        return measured

    def refine(self, measured, measure, effects_of, rounds=2, count=2):
        """Coordinate steps around each receiver's worst case with full simulations, halving the step."""
        windows = self.row["windows"]
        widest = max(latest - earliest for earliest, latest in windows.values())
        if widest <= 0:
            self.finish(measured)
            return
        step = max(widest / COARSE_POINTS, 5 * STEP) / 2
        for _ in range(rounds):
            trials = []
            for name, node, cell in self.receivers:
                shifts = measured[name][3]
                effects = effects_of(name)
                movable = [net for net in sorted(windows, key=lambda net: -effects[net])
                           if windows[net][1] > windows[net][0]][:count]
                for net in movable:
                    for sign in (-1, 1):
                        value = float(np.clip(shifts[net] + sign * step, 0.0, windows[net][1] - windows[net][0]))
                        trials.append(dict(shifts, **{net: value}))
            self.run_cases(trials, measure, measured)
            step /= 2
        self.finish(measured)

    def finish(self, measured):
        for name in list(measured):
            measured[name] = measured[name][:3]

    def run(self):
        started = time.time()
        self.times()
        if self.glitch:
            self.run_glitch()
        else:
            self.run_delay()
        self.seconds = time.time() - started


# REPORT
COLUMNS = ["kind", "net", "corner", "pin", "check", "simulated", "margin", "ok", "area_v_ns", "quiet_ns",
           "coupled_ns", "starts_ns", "driver"]


def number(value, digits=4):
    return "-" if value is None else f"{value:.{digits}f}"


def report(row, job, error):
    """The table's lines of a row, its summary line on the output, and how many receivers it misses."""
    unit = "V" if row["kind"] == "glitch" else "ns"
    head = f"{row['kind']} {row['net']} {row['corner']} {row['held_or_direction']}"
    lines = []
    if job is None:
        print(f"FAILED {head}: {error}", flush=True)
        for pin, check in sorted(row["checks"].items()):
            lines.append("\t".join([row["kind"], row["net"], row["corner"], pin, f"{check:.4f}", "failed", "-", "no",
                                    "-", "-", "-", "-", "-"]))
        return lines, 0
    victim_driver = job.plans.get(row["net"]) or next(
        plan for plan in job.plans.values() if plan["kind"] == "cell" and row["net"] in plan["outputs"])
    worst = None
    below = 0
    for result in job.results:
        check = result["check"]
        margin = None if check is None else check - result["simulated"]
        ok = "-" if check is None else "yes" if margin >= 0 else "no"
        below += ok == "no"
        if margin is not None and (worst is None or margin < worst[0]):
            worst = (margin, result)
        lines.append("\t".join([row["kind"], row["net"], row["corner"], result["pin"], number(check),
                                number(result["simulated"]), number(margin), ok, number(result["area"]),
                                number(result["quiet"]), number(result["coupled"]), result["starts"],
                                victim_driver["driver"]]))
    simulations = len(job.tried) + 1 + len(row["windows"])
    summary = (f"{len(job.results)} receivers, {len(job.circuit.nets) - 1} neighbours, {simulations} simulations, "
               f"{job.seconds:.0f} s")
    if worst:
        margin, result = worst
        verdict = "OK" if margin >= 0 else "BELOW"
        print(f"{verdict} {head}: worst {result['pin']} simulated {result['simulated']:.4f} {unit} against "
              f"{result['check']:.4f} {unit} (margin {margin:+.4f} {unit}); {summary}", flush=True)
    else:
        top = max(job.results, key=lambda item: item["simulated"])
        print(f"UNCHECKED {head}: {top['pin']} simulated {top['simulated']:.4f} {unit}; {summary}", flush=True)
    for note in job.circuit.notes:
        print(f"    note: {note}", flush=True)
    return lines, below


def main():
    parser = argparse.ArgumentParser(description="Transistor-level simulation of coupled nets against the crosstalk "
                                     "check's figures")
    parser.add_argument("--nets", required=True,
                        help="rows to simulate: kind (glitch or delay), net, corner, held_or_direction (low or high, "
                        "rise or fall), input_slew_ns (delay rows), aggressors (NET@EARLIEST:LATEST, ns, the start of "
                        "the input ramp of each aggressor's driver; in delay rows counted from the start of the "
                        "victim's input ramp), check (PIN=VALUE, V of glitch peak or ns of added delay, with PIN as "
                        "INSTANCE/PIN or port:NAME) and optionally input (the victim driver's input that switches)")
    parser.add_argument("--out", required=True, help="the table written, one row per receiver")
    parser.add_argument("--spef", default="build/crosstalk/max/extracted.spef")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--timing", default="build/crosstalk", help="folder of the timer's tables, CORNER/MODE/windows_next.tsv")
    parser.add_argument("--holding", default="signoff/devices/holding_resistance.tsv")
    parser.add_argument("--sram-lib", help="the SRAM's Liberty, for its pin capacitance")
    parser.add_argument("--macro-scale", action="append", default=["ss_100C_1v60=1.95"],
                        help="CORNER=FACTOR on an SRAM's drive resistance")
    parser.add_argument("--port-load", type=float, default=0.020, help="pF on an output port")
    parser.add_argument("--ground-below", type=float, default=0.0,
                        help="fF; couplings to quiet neighbours below this are grounded instead of simulated")
    parser.add_argument("--quiet-cells", action="store_true",
                        help="quiet neighbours' drivers as transistors too, rather than their holding resistance")
    parser.add_argument("--build", default="build/crosstalk_validation")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    try:
        if shutil.which("ngspice") is None:
            raise Failure("ngspice is not on the path")
        rows = parse_rows(args.nets)
        corners = sorted({row["corner"] for row in rows})
        for corner in corners:
            corner_of(corner)
        context = Context(args, corners)
    except (Failure, Unreadable, OSError) as error:
        print(f"validation: {error}")
        return 2

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    simulator = Simulator(build, args.jobs)

    def work(row):
        try:
            job = Row(context, simulator, row, args.ground_below, args.quiet_cells)
            job.run()
            return job, None
        except (Failure, Unreadable) as error:
            return None, str(error)
        except Exception as error:  # noqa: BLE001, an unforeseen fault fails the row rather than the run
            return None, f"{type(error).__name__}: {error}"

    lines = ["\t".join(COLUMNS)]
    failed = missed = 0
    tables = {}
    with ThreadPoolExecutor(args.jobs) as pool:
        futures = {pool.submit(work, row): index for index, row in enumerate(rows)}
        for future in as_completed(futures):
            row = rows[futures[future]]
            job, error = future.result()
            text, below = report(row, job, error)
            tables[futures[future]] = text
            failed += job is None
            missed += below
    for index in range(len(rows)):
        lines += tables[index]

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    for text in simulator.retried:
        print(f"validation: retried with the gear method after {text}")
    print(f"validation: {len(rows)} rows, {simulator.count} simulations, {failed} failed, {missed} receivers below "
          f"the simulation ({time.time() - started:.0f} s)")
    if failed:
        return 2
    return 1 if missed else 0


if __name__ == "__main__":
    # Exit 1 means a check below the simulation, so a crash must not end with it.
    try:
        sys.exit(main())
    except Exception:  # noqa: BLE001
        traceback.print_exc()
        sys.exit(2)
