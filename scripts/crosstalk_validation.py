#!/usr/bin/env python3
import argparse
import csv
import itertools
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import traceback
from collections import defaultdict
from concurrent.futures import Future, ThreadPoolExecutor, as_completed
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
from crosstalk import Unreadable, read_spef  # noqa: E402
from crosstalk_windows import sliding_maximum  # noqa: E402

LIBRARY = "sky130_fd_sc_hd"
RAILS = {"VPWR": 1, "VPB": 1, "VGND": 0, "VNB": 0}
DIODE = re.compile(r"^sky130_fd_sc_hd__diode_\d+$")

SETTLE = 0.6  # ns from the operating point to the first edge
LEAD = 0.3  # ns of a stage's input before its own waveform starts
TAIL_GLITCH = 2.5  # ns after the last edge
TAIL_DELAY = 1.5  # ns after the timer's edge at the receiver
STEP = 0.001  # ns, print step and superposition grid
MAX_STEP = 0.010  # ns; a tenth of this moved crossings by under 1 ps on 141 switching cells
CELL_SWING = 0.6  # the kit's slews are 20 to 80% of the swing
MACRO_SWING = 0.8  # the SRAM's are 10 to 90%
GUESS_DELAY = {"ss": 0.30, "tt": 0.15, "ff": 0.08}  # ns, a cell's delay before its own run measures it
ROUNDS = 2  # corrections of the superposition by a full run's residual
NUDGE = 0.008  # ns, each glitch case is also run this much earlier and later
COPIES = 40  # neighbours in one deck of responses
REACH = 0.01  # of its own peak, below which a neighbour cannot reach the glitch's moment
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




# DEVICE MODELS
INCLUDE = re.compile(r'^\s*\.inc(?:lude)?\s+"?([^"\s]+)"?', re.I)
SIZE = re.compile(r"^([0-9.eE+-]+)(u?)$")


def continued(text):
    lines = []
    for raw in text.splitlines():
        if not raw.strip() or raw.lstrip().startswith("*"):
            continue
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)
    return lines


class DeviceModels:
    """Each transistor size of the kit's cells as a device subcircuit of its own with only the model
    bin of that size. The kit's device subcircuits hold every bin, and ngspice copies all of them
    into each instance, which took nine tenths of a deck's time with a hundred and fifty cells."""

    def __init__(self, library, section):
        self.library = Path(library)
        self.section = section
        self.files = self.section_files()
        self.sources = {}
        self.sizes = {}
        self.texts = {}
        self.lock = threading.Lock()

    def section_files(self):
        text = self.library.read_text()
        found = re.search(r"^\.lib\s+%s\s*$(.*?)^\.endl" % re.escape(self.section), text, re.M | re.S | re.I)
        if not found:
            raise Failure(f"{self.library} has no section {self.section}")
        files = []

        def walk(path):
            files.append(path)
            for line in path.read_text(errors="replace").splitlines():
                include = INCLUDE.match(line)
                if include:
                    walk((path.parent / include.group(1)).resolve())

        for line in found.group(1).splitlines():
            include = INCLUDE.match(line)
            if include:
                walk((self.library.parent / include.group(1)).resolve())
        return files

    def source(self, device):
        if device not in self.sources:
            for path in self.files:
                text = path.read_text(errors="replace")
                if not re.search(r"^\.subckt\s+%s\s" % re.escape(device), text, re.M | re.I):
                    continue
                lines = []
                for line in continued(text):
                    words = line.split()
                    if not lines:
                        if len(words) > 1 and words[0].lower() == ".subckt" and words[1] == device:
                            lines.append(line)
                        continue
                    lines.append(line)
                    if words and words[0].lower() == ".ends":
                        break
                self.sources[device] = lines
                break
            else:
                raise Failure(f"device {device} is not in section {self.section} of {self.library}")
        return self.sources[device]

    def sized(self, device, width, length):
        """The name of the device's subcircuit for one size (m), written on first use."""
        with self.lock:
            key = (device, width, length)
            if key in self.sizes:
                return self.sizes[key]
            name = f"{device}__{len(self.sizes)}"
            self.sizes[key] = name
            head, cards = [], []
            for line in self.source(device):
                words = line.split()
                if words and words[0].lower() == ".model":
                    cards.append(line)
                elif not line.strip() or line.lstrip().startswith("*"):
                    continue
                else:
                    head.append(line)
            kept = [card for card in cards if self.holds(card, width, length)]
            binned = [card for card in cards if self.limits(card)]
            if binned and not any(self.limits(card) for card in kept):
                raise Failure(f"no model bin of {device} holds w {width:.3g} m, l {length:.3g} m")
            head[0] = head[0].replace(device, name, 1)
            ends = head.pop()
            self.texts[name] = head + kept + [ends]
            return name

    @staticmethod
    def limits(card):
        found = {}
        for key in ("lmin", "lmax", "wmin", "wmax"):
            match = re.search(r"\b%s\s*=\s*([0-9.eE+-]+)" % key, card, re.I)
            if match:
                found[key] = float(match.group(1))
        return found if len(found) == 4 else None

    def holds(self, card, width, length):
        limits = self.limits(card)
        if limits is None:
            return True

        # A size on the edge of two bins keeps both, and ngspice picks between them by its own rule.
        def inside(value, low, high):
            return low * (1 - 1e-6) <= value <= high * (1 + 1e-6)

        return inside(length, limits["lmin"], limits["lmax"]) and inside(width, limits["wmin"], limits["wmax"])

    def cell(self, lines):
        """A cell's subcircuit with each transistor on its sized device."""
        out = []
        for line in lines:
            words = line.split()
            if words and words[0][0] in "Xx" and len(words) >= 6:
                device = next((word for word in words[1:] if "=" not in word and word.startswith("sky130_fd_pr__")), None)
                values = dict(word.split("=", 1) for word in words if "=" in word)
                if device and "w" in values and "l" in values:
                    width, length = (self.meters(values[key]) for key in ("w", "l"))
                    if "nf" in values and float(values["nf"]) > 1:
                        width /= float(values["nf"])
                    line = line.replace(f" {device} ", f" {self.sized(device, width, length)} ", 1)
            out.append(line)
        return out

    @staticmethod
    def meters(text):
        # The kit's netlists give sizes in micrometres under a scale of 1e-6.
        found = SIZE.match(text)
        if not found:
            raise Failure(f"transistor size {text} is not understood")
        return float(found.group(1)) * (1e-6 if found.group(2) else 1.0) * 1e-6

    def lines(self):
        with self.lock:
            return [line for name in sorted(self.texts) for line in self.texts[name]]


# CONTEXT
class Context:
    """Everything that a circuit is built from."""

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
        cells = sorted({cell for cell, pins in self.instances.values() if cell.startswith(LIBRARY)})
        self.functions = Liberty(kit / f"libs.ref/{LIBRARY}/lib/{LIBRARY}__tt_025C_1v80.lib")
        self.liberty = {corner: Liberty(kit / f"libs.ref/{LIBRARY}/lib/{LIBRARY}__{corner}.lib") for corner in corners}
        self.macro_pins = macro_capacitances(self.sram_lib)
        self.subckts = self.read_subckts(cells)
        self.devices = {corner_of(corner)["section"]: DeviceModels(self.models, corner_of(corner)["section"])
                        for corner in corners}
        self.cells = {}
        self.macro_scale = dict((name, float(value)) for name, value in (text.split("=") for text in args.macro_scale))
        self.port_load = args.port_load
        print(f"validation: read the parasitics of {len(self.parasitics.nets)} nets, {len(self.instances)} instances "
              f"and the views in {time.time() - started:.0f} s", flush=True)

    def read_subckts(self, cells):
        texts = {}
        name = None
        for line in continued(self.cell_spice.read_text()):
            words = line.split()
            if words and words[0].lower() == ".subckt":
                name = words[1]
                texts[name] = {"ports": words[2:], "lines": [line]}
            elif name:
                texts[name]["lines"].append(line)
                if words and words[0].lower() == ".ends":
                    name = None
        return {name: value for name, value in texts.items() if name in cells}

    def cell_lines(self, section, cells):
        """The cells' subcircuits on sized devices, and the devices."""
        models = self.devices[section]
        lines = []
        for cell in sorted(cells):
            key = (section, cell)
            if key not in self.cells:
                self.cells[key] = models.cell(self.subckts[cell]["lines"])
            lines += self.cells[key]
        return models.lines() + lines

    def cell_of(self, instance):
        if instance not in self.instances:
            raise Failure(f"instance {instance} is not in the routed netlist")
        return self.instances[instance][0]

    def input_slew(self, corner, net):
        row = self.timing[corner].get(net)
        if row is None or row["slew_ns"] in ("-", ""):
            return None
        return float(row["slew_ns"])


# SWITCHING AND HOLDING
def sensitize(expression, pin, inputs, positive=None):
    """Values of the other inputs under which pin alone sets the output, and the polarity; with
    positive given, only a combination of that polarity."""
    others = sorted(name for name in expression.names() if name != pin)
    for values in itertools.product((1, 0), repeat=len(others)):
        fixed = dict(zip(others, values))
        low = expression.value(dict(fixed, **{pin: 0}))
        high = expression.value(dict(fixed, **{pin: 1}))
        if low != high and (positive is None or (high == 1) == positive):
            return {name: fixed.get(name, 0) for name in inputs if name != pin}, high == 1
    return None


def inputs_of(cell):
    return [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]


def switching_plan(context, corner, instance, out_pin, rising, prefer=None, input_rising=None):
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
        if prefer and prefer != clock:
            raise Failure(f"{cell_name}: the path enters at {prefer}, not at the clock {clock}")
        stored = dict(stored)
        for key in list(stored):
            if key.upper() in (ff["state"].upper(), ff["inverted"].upper()):
                stored[key] = before if key.upper() == ff["state"].upper() else after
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
        if prefer and pin != prefer:
            continue
        positive = None if input_rising is None else input_rising == rising
        found = sensitize(expression, pin, inputs, positive)
        if found is None:
            continue
        values, positive = found
        net = pins.get(pin)
        slew = context.input_slew(corner, net) if net else None
        candidates.append((slew is None, slew if slew is not None else 0.0, pin, values, positive))
    if not candidates:
        raise Failure(f"{cell_name}: no input {prefer or ''} makes {out_pin} {'rise' if rising else 'fall'}")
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


# NETWORK
class Network:
    """A victim and every net coupled to it: wires, loads, drivers and receiving pins."""

    def __init__(self, context, victim, corner):
        parasitics = context.parasitics
        if victim not in parasitics.nets:
            raise Failure(f"net {victim} has no parasitics")
        self.context = context
        self.corner = corner
        self.victim = victim
        self.notes = []
        coupling = parasitics.nets[victim]["coupling"]
        self.nets = [victim] + sorted(net for net, value in coupling.items() if value > 0 and net in parasitics.nets)
        self.order = {net: index for index, net in enumerate(self.nets)}
        self.names = {}
        self.parts = {}
        self.drivers = {}
        self.receivers = {}
        for net in self.nets:
            self.read(net)

    def node(self, spef_node):
        if spef_node not in self.names:
            self.names[spef_node] = f"n{len(self.names) + 1}"
        return self.names[spef_node]

    def read(self, net):
        parasitics = self.context.parasitics
        resistors, grounds, couplings = parasitics.elements(net)
        part = {"resistors": [(self.node(a), self.node(b), max(ohms, 1e-3)) for a, b, ohms in resistors],
                "grounds": [(self.node(node), farads) for node, farads in grounds],
                "couplings": [(self.node(own), self.node(other), other_net, farads)
                              for own, other, other_net, farads in couplings if farads > 0],
                "loads": []}
        driver = None
        self.receivers[net] = []
        for node, direction, cell in parasitics.connections(net):
            driving = (":" not in node and direction == "I") or (":" in node and direction == "O")
            name = parasitics.pin_name(node)
            if driving:
                if driver is not None:
                    raise Failure(f"net {net} has more than one driver")
                driver = {"node": self.node(node), "pin": name, "cell": cell}
                continue
            part["loads"].append((self.node(node), self.receiver_capacitance(name, cell)))
            if not DIODE.match(cell):
                self.receivers[net].append((name, self.node(node), cell))
        if driver is not None:
            linked = defaultdict(set)
            for a, b, ohms in part["resistors"]:
                linked[a].add(b)
                linked[b].add(a)
            nodes = set(linked) | {node for node, farads in part["grounds"]} | {own for own, *rest in part["couplings"]}
            nodes |= {node for node, farads in part["loads"]}
            seen = {driver["node"]}
            pending = [driver["node"]]
            while pending:
                for other in linked[pending.pop()]:
                    if other not in seen:
                        seen.add(other)
                        pending.append(other)
            # A wire piece that the extraction left apart from its driver would float in the simulator.
            for node in sorted(nodes - seen):
                part["resistors"].append((node, driver["node"], 1.0))
                self.notes.append(f"net {net}: node {node} not joined to its driver in the extraction, joined by 1 ohm")
        self.parts[net] = part
        self.drivers[net] = driver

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

    def lines(self, prefix, nets):
        """The wires of some of the nets; couplings to nets left out go to ground."""
        included = set(nets)
        ground = defaultdict(float)
        out = []
        for net in nets:
            part = self.parts[net]
            tag = f"{prefix}{self.order[net]}"
            for number, (a, b, ohms) in enumerate(part["resistors"]):
                out.append(f"R{tag}_{number} {prefix}{a} {prefix}{b} {ohms:.6g}")
            for node, farads in part["grounds"] + part["loads"]:
                ground[node] += farads
            for number, (own, other, other_net, farads) in enumerate(part["couplings"]):
                if other_net in included:
                    if self.order[other_net] > self.order[net]:
                        out.append(f"C{tag}_{number} {prefix}{own} {prefix}{other} {farads:.6g}p")
                else:
                    ground[own] += farads
            if self.drivers[net] is None:
                # An undriven net needs a path to ground, or the matrix is singular.
                node = part["resistors"][0][0] if part["resistors"] else next(iter(ground), None)
                if node:
                    out.append(f"Rfloat{tag} {prefix}{node} 0 1e9")
        for node, farads in ground.items():
            if farads > 0:
                out.append(f"Cg{prefix}{node} {prefix}{node} 0 {farads:.6g}p")
        return out


# DRIVERS
class Drivers:
    """A driver for every net of a network: the victim's, each switching neighbour's at transistor
    level (or a ramp behind a resistance for ports and macros), and the quiet ones held by their
    holding resistance, or by their cell with quiet_cells."""

    def __init__(self, context, network, victim_mode, aggressors, quiet_cells=False):
        self.context = context
        self.network = network
        self.corner = network.corner
        corner = self.corner["name"]
        self.plans = {}
        self.owner = {}
        self.dropped = []
        victim = network.victim
        timing = context.timing[corner]
        for net in network.nets:
            driver = network.drivers.get(net)
            if driver is None:
                if net in aggressors:
                    self.dropped.append((net, "no driver"))
                continue
            is_victim = net == victim
            switching = net in aggressors
            if is_victim:
                rising = victim_mode.get("rising")
                level = victim_mode["level"]
            else:
                rising = aggressors[net]["rising"] if switching else None
                level = ("low" if rising else "high") if switching else "low"
            if driver["cell"] == "port" or not driver["cell"].startswith(LIBRARY):
                row = timing.get(net)
                if row is None or row["r_rise_kohm"] in ("-", ""):
                    if switching:
                        self.dropped.append((net, "no drive resistance in the timer's table"))
                        continue
                    raise Failure(f"net {net}: no drive resistance in the timer's table")
                scale = 1.0 if driver["cell"] == "port" else context.macro_scale.get(corner, 1.0)
                swing = CELL_SWING if driver["cell"] == "port" else MACRO_SWING
                slew = victim_mode.get("slew") if is_victim and victim_mode.get("slew") else (
                    float(row["slew_ns"]) if row["slew_ns"] not in ("-", "") else None)
                if slew is None and (switching or (is_victim and rising is not None)):
                    raise Failure(f"net {net}: the timer gives no edge")
                key = f"source:{net}"
                self.plans[key] = {"kind": "source", "net": net, "node": driver["node"], "level": level,
                                   "rising": rising, "ramp": (slew or 0.1) / swing,
                                   "r_low": float(row["r_fall_kohm"]) * scale, "r_high": float(row["r_rise_kohm"]) * scale}
                self.plans[key]["driver"] = f"{driver['cell']} ramp {self.plans[key]['ramp']:.3f} ns"
                self.owner[net] = key
                continue
            instance, pin = driver["pin"].rsplit("/", 1)
            cell = context.cell_of(instance)
            if not is_victim and not switching and not quiet_cells and instance not in self.plans:
                found = None
                for held in ("low", "high"):
                    found = context.holding.get((cell, pin, corner, held))
                    if found:
                        break
                if not found:
                    raise Failure(f"no holding resistance for {cell}/{pin} at {corner}")
                key = f"hold:{net}"
                self.plans[key] = {"kind": "resistor", "net": net, "node": driver["node"], "level": held,
                                   "kohm": found[2], "driver": f"{cell} held {held} by {found[2]:.2f} kohm"}
                self.owner[net] = key
                continue
            plan = self.plans.get(instance)
            if plan is not None:
                # One instance drives two nets of the circuit: the first that switches owns it.
                plan["output_nodes"][pin] = driver["node"]
                plan["outputs"][pin] = net
                self.owner[net] = instance
                if switching:
                    self.dropped.append((net, f"driven by {instance} with {plan['owner']}"))
                continue
            plan = {"kind": "cell", "instance": instance, "cell": cell, "owner": net, "net": net,
                    "output_nodes": {pin: driver["node"]}, "outputs": {pin: net}, "node": driver["node"]}
            try:
                plan["hold"] = holding_plan(context, corner, instance, pin, level)
            except Failure:
                if is_victim or switching:
                    raise
                plan["hold"] = holding_plan(context, corner, instance, pin, "high")
            plan["switch"] = None
            if is_victim and rising is not None:
                plan["switch"] = switching_plan(context, corner, instance, pin, rising, prefer=victim_mode.get("input"),
                                                input_rising=victim_mode.get("input_rising"))
                plan["switch"]["ramp"] = (victim_mode.get("slew") or 0.1) / CELL_SWING
            elif switching:
                try:
                    mode = switching_plan(context, corner, instance, pin, rising)
                except Failure as error:
                    self.dropped.append((net, str(error)))
                    mode = None
                if mode is not None:
                    slew = context.input_slew(corner, context.instances[instance][1].get(mode["pin"]))
                    if slew is None:
                        self.dropped.append((net, f"the timer gives no edge on {instance}/{mode['pin']}"))
                    else:
                        mode["ramp"] = slew / CELL_SWING
                        plan["switch"] = mode
            plan["driver"] = f"{cell}" + (f" from {plan['switch']['pin']}" if plan["switch"] else f" held {level}")
            self.plans[instance] = plan
            self.owner[net] = instance
        dropped = {net for net, reason in self.dropped}
        self.switching = sorted(net for net in aggressors if net not in dropped and net in self.owner)
        for plan in self.plans.values():
            if plan["kind"] != "cell":
                continue
            plan["spare"] = {}
            cell = context.functions.get(plan["cell"])
            for pin, data in cell["pins"].items():
                if data.get("direction") == "output" and pin not in plan["output_nodes"]:
                    net = context.instances[plan["instance"]][1].get(pin)
                    plan["spare"][pin] = context.parasitics.total(net) if net in context.parasitics.nets else 0.0

    def plan_of(self, net):
        return self.plans[self.owner[net]]

    def ramp(self, net):
        plan = self.plan_of(net)
        return plan["ramp"] if plan["kind"] == "source" else plan["switch"]["ramp"]

    def lines(self, key, prefix, tag, nets, starts, victim_wave=None):
        """The lines of one driver. starts: net -> start of the input ramp (ns) for those that
        switch; victim_wave: PWL points of the victim driver's input, times in ns."""
        plan = self.plans[key]
        supply = self.corner["supply"]
        out, initial = [], []
        if plan["kind"] == "resistor":
            rail = "vdd" if plan["level"] == "high" else "0"
            return [f"Rh{tag} {prefix}{plan['node']} {rail} {plan['kohm'] * 1e3:.6g}"], []
        if plan["kind"] == "source":
            net = plan["net"]
            start = starts.get(net)
            if net == self.network.victim and victim_wave is not None:
                out.append(f"Vs{tag} s{tag} 0 {pwl(victim_wave)}")
                resistance = plan["r_high"] if plan["rising"] else plan["r_low"]
            elif start is None:
                level = supply if plan["level"] == "high" else 0.0
                resistance = plan["r_high"] if plan["level"] == "high" else plan["r_low"]
                out.append(f"Vs{tag} s{tag} 0 {level:g}")
            else:
                first, last = (0.0, supply) if plan["rising"] else (supply, 0.0)
                resistance = plan["r_high"] if plan["rising"] else plan["r_low"]
                out.append(f"Vs{tag} s{tag} 0 {ramp_points(start, plan['ramp'], first, last)}")
            out.append(f"Rs{tag} s{tag} {prefix}{plan['node']} {resistance * 1e3:.6g}")
            return out, []
        switching = any(net in starts for net in plan["outputs"].values()) or (
            plan["owner"] == self.network.victim and victim_wave is not None)
        mode = plan["switch"] if switching and plan["switch"] else plan["hold"]
        start = starts.get(plan["owner"])
        ports = []
        for port in self.context.subckts[plan["cell"]]["ports"]:
            if port in RAILS:
                ports.append("vdd" if RAILS[port] else "0")
            elif port in plan["output_nodes"] and plan["outputs"][port] in nets:
                ports.append(f"{prefix}{plan['output_nodes'][port]}")
            elif port in plan["output_nodes"] or port in plan["spare"]:
                node = f"o{tag}_{port}".lower()
                ports.append(node)
                load = plan["spare"].get(port, 0.0)
                if port in plan["output_nodes"]:
                    load = self.context.parasitics.total(plan["outputs"][port])
                out.append(f"Cspare{tag}_{port} {node} 0 {load + 1e-6:.6g}p")
            else:
                node = f"i{tag}_{port}".lower()
                ports.append(node)
                if switching and port == mode["pin"]:
                    if victim_wave is not None and plan["owner"] == self.network.victim:
                        out.append(f"Vi{tag}_{port} {node} 0 {pwl(victim_wave)}")
                    else:
                        first, last = (0.0, supply) if mode["rising_input"] else (supply, 0.0)
                        out.append(f"Vi{tag}_{port} {node} 0 {ramp_points(start, mode['ramp'], first, last)}")
                elif port in mode["values"]:
                    out.append(f"Vi{tag}_{port} {node} 0 {supply * mode['values'][port]:g}")
                else:
                    raise Failure(f"{plan['cell']} input {port} has no value")
        out.append(f"X{tag} {' '.join(ports)} {plan['cell']}")
        for name, value in sorted(mode["stored"].items()):
            initial.append(f"v(x{tag}.{name.lower()})={value * supply:g}")
        return out, initial


# DECKS
def ramp_points(start, duration, first, last):
    return f"PWL(0 {first:g} {start:.6g}n {first:g} {start + duration:.6g}n {last:g})"


def pwl(points):
    pairs = [f"{moment:.6g}n {value:.5g}" for moment, value in points]
    lines = [" ".join(pairs[start:start + 8]) for start in range(0, len(pairs), 8)]
    return "PWL(" + "\n+ ".join(lines) + ")"


def deck_text(context, corner, title, bodies, initial, cells, saves, stop, max_step, careful):
    lines = [f"* {title}", f'.lib "{context.models}" {corner["section"]}']
    lines += context.cell_lines(corner["section"], cells)
    # The default sparse solver spent four fifths of its time factoring the coupled networks.
    lines += [f".temp {corner['temperature']:g}", ".option klu", f"Vsupply vdd 0 {corner['supply']:g}"]
    if careful:
        lines.append(".option method=gear reltol=1e-4 itl4=100")
    lines += bodies
    for start in range(0, len(initial), 6):
        lines.append(".ic " + " ".join(initial[start:start + 6]))
    for start in range(0, len(saves), 8):
        lines.append(".save " + " ".join(f"v({node})" for node in saves[start:start + 8]))
    lines += [".control", "set filetype=binary", f"tran {STEP}n {stop:.6g}n 0 {max_step:.6g}n", "write wave.raw",
              ".endc", ".end"]
    return "\n".join(lines) + "\n"


def full_deck(drivers, name, starts, victim_wave, stop, max_step, careful=False):
    """Every net of the network with every driver; starts: net -> ramp start (ns)."""
    network = drivers.network
    bodies = network.lines("", network.nets)
    initial = []
    for index, key in enumerate(sorted(drivers.plans), 1):
        out, ics = drivers.lines(key, "", str(index), set(network.nets), starts, victim_wave)
        bodies += out
        initial += ics
    cells = {plan["cell"] for plan in drivers.plans.values() if plan["kind"] == "cell"}
    return bodies, initial, cells


def copies_deck(drivers, nets, starts, ohms):
    """The victim with a neighbour coupled to it, once for each of the nets, and once alone, with
    the other couplings grounded and the victim's driver a resistance to ground: a linear network
    whose responses add. Returns the deck's lines and each copy's prefix."""
    network = drivers.network
    victim = network.victim
    node = network.drivers[victim]["node"]
    bodies, initial, cells, prefixes = [], [], set(), {}
    for index, net in enumerate([None] + list(nets)):
        prefix = f"k{index}_"
        prefixes[net] = prefix
        chosen = [victim] if net is None else [victim, net]
        bodies += network.lines(prefix, chosen)
        bodies.append(f"Rv{index} {prefix}{node} 0 {ohms:.6g}")
        if net is None:
            continue
        out, ics = drivers.lines(drivers.owner[net], prefix, f"{index}", set(chosen), {net: starts[net]})
        bodies += out
        initial += ics
        plan = drivers.plan_of(net)
        if plan["kind"] == "cell":
            cells.add(plan["cell"])
    return bodies, initial, cells, prefixes


def alone_runs(job, label, starts, stop, max_step, nodes):
    """Each switching neighbour's waves alone, in decks of a few dozen copies run side by side.
    Returns net -> (waves, prefix); the copy without a neighbour is k0_ in every deck."""
    switching = list(job.drivers.switching)
    futures = []
    for first in range(0, len(switching), COPIES):
        chunk = switching[first:first + COPIES]

        def make(careful, chunk=chunk):
            bodies, initial, cells, prefixes = copies_deck(job.drivers, chunk, starts, job.victim_ohms)
            saves = [f"{prefix}{node}" for prefix in prefixes.values() for node in nodes]
            saves += [f"{prefixes[net]}{job.network.drivers[net]['node']}" for net in chunk]
            return deck_text(job.context, job.corner, f"{label}, each neighbour alone", bodies, initial, cells, saves,
                             stop, max_step, careful)
        job.runs += 1
        futures.append((chunk, job.simulator.submit(job.label, f"alone_{first // COPIES:02d}", make, stop)))
    found = {}
    for chunk, future in futures:
        waves = future.result()
        for index, net in enumerate(chunk, 1):
            found[net] = (waves, f"k{index}_")
    return found


# RAW FILES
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




ERROR_LINE = re.compile(r"^\s*error|simulation\(s\) aborted|iteration limit|singular matrix|no convergence"
                        r"|timestep too small|fatal|unknown subckt|could not find|unable to find", re.I)


# SIMULATOR
class Simulator:
    def __init__(self, folder, jobs):
        self.folder = folder
        self.pool = ThreadPoolExecutor(jobs)
        self.lock = threading.Lock()
        self.count = 0
        self.retried = []

    def run(self, label, name, make_deck, stop):
        folder = self.folder / label / name
        for careful in (False, True):
            folder.mkdir(parents=True, exist_ok=True)
            (folder / ".spiceinit").write_text("set ng_nomodcheck\nset num_threads=1\n")
            (folder / "deck.sp").write_text(make_deck(careful))
            (folder / "wave.raw").unlink(missing_ok=True)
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
            errors = [line.strip() for line in output.splitlines() if ERROR_LINE.search(line)]
            if status == 0 and not errors and (folder / "wave.raw").is_file():
                waves = read_raw(folder / "wave.raw")
                if waves["time"][-1] >= stop * 0.999:
                    return waves
                errors = [f"stopped at {waves['time'][-1]:.3f} ns of {stop:.3f} ns"]
            detail = errors[0] if errors else f"exit status {status}"
            if careful:
                raise Failure(f"{folder}: ngspice failed: {detail}")
            with self.lock:
                self.retried.append(f"{label}/{name}: {detail}")

    def submit(self, label, name, make_deck, stop):
        return self.pool.submit(self.run, label, name, make_deck, stop)


# WAVEFORMS
def resample(waves, node, grid):
    return np.interp(grid, waves["time"], waves[node])


def last_crossing(grid, values, level=0.5):
    """Where a waveform rising from 0 to 1 last crosses level, or None."""
    below = np.nonzero(values < level)[0]
    if len(below) == 0 or below[-1] == len(values) - 1:
        return None
    index = below[-1]
    first, second = values[index], values[index + 1]
    return grid[index] + (level - first) / (second - first) * (grid[index + 1] - grid[index])


def first_crossing(grid, values, level=0.5):
    """Where a waveform rising from 0 to 1 first reaches level, or None."""
    above = np.nonzero(values >= level)[0]
    if len(above) == 0 or above[0] == 0:
        return None
    index = above[0] - 1
    first, second = values[index], values[index + 1]
    return grid[index] + (level - first) / (second - first) * (grid[index + 1] - grid[index])


def edge_slew(grid, values):
    """20% to 80% of a waveform rising from 0 to 1, as the kit's tables give slews."""
    low, high = last_crossing(grid, values, 0.2), last_crossing(grid, values, 0.8)
    return None if low is None or high is None else high - low


def place(values, offset_points, length):
    """values moved later by offset_points on a grid of length, zero outside, the last value held."""
    out = np.zeros(length)
    begin = max(offset_points, 0)
    end = min(offset_points + len(values), length)
    if end > begin:
        out[begin:end] = values[begin - offset_points:end - offset_points]
    if offset_points + len(values) < length and end > begin:
        out[end:] = values[-1]
    return out


def sliding(values, width, pick):
    """pick (np.minimum or np.maximum) of each sample and the width samples before it."""
    result = values.copy()
    span = 1
    while span * 2 <= width + 1:
        result = pick(result, delayed(result, span))
        span *= 2
    rest = width + 1 - span
    if rest > 0:
        result = pick(result, delayed(result, rest))
    return result


def delayed(values, points):
    if points >= len(values):
        return np.zeros(len(values))
    return np.concatenate([np.zeros(points), values[:-points]])


class Response:
    """A neighbour's effect at one receiver, on the grid from its own output's crossing."""

    def __init__(self, values, first):
        self.values = values
        self.first = first  # ns from the neighbour's crossing to the first sample

    def at(self, grid, arrival):
        return place(self.values, int(round((arrival + self.first - grid[0]) / STEP)), len(grid))


def allowed(window, period, shift, earliest, latest):
    """Intervals of arrival (ns of simulation) that a window gives within [earliest, latest]."""
    if window is None:
        return [(earliest, latest)]
    low, high = window
    pieces = []
    first = math.floor((earliest - (high + shift)) / period)
    last = math.ceil((latest - (low + shift)) / period)
    for turn in range(first, last + 1):
        begin, end = max(low + shift + turn * period, earliest), min(high + shift + turn * period, latest)
        if begin <= end:
            pieces.append((begin, end))
    return pieces


def envelope(grid, response, pieces, pick):
    """pick over every allowed arrival of the response at each moment, with the arrival that gives it."""
    best = np.zeros(len(grid))
    for begin, end in pieces:
        placed = response.at(grid, begin)
        width = int(round((end - begin) / STEP))
        best = pick(best, sliding(placed, width, pick))
    return best


def best_arrival(grid, response, pieces, moment, better):
    """The allowed arrival whose response at moment is the most extreme, by better (np.argmin or np.argmax)."""
    candidates = np.concatenate([np.arange(begin, end + STEP / 2, STEP) for begin, end in pieces]) if pieces else []
    if len(candidates) == 0:
        return None
    offsets = moment - candidates - response.first
    index = np.round(offsets / STEP).astype(int)
    inside = (index >= 0) & (index < len(response.values))
    values = np.where(inside, response.values[np.clip(index, 0, len(response.values) - 1)], 0.0)
    tail = index >= len(response.values)
    values = np.where(tail, response.values[-1], values)
    return float(candidates[better(values)])


# GLITCH
class GlitchJob:
    """A quiet net held at one level with every neighbour switching in its window."""

    def __init__(self, context, simulator, row, quiet_cells):
        self.context = context
        self.simulator = simulator
        self.row = row
        self.label = row["label"]
        self.corner = corner_of(row["corner"])
        self.supply = self.corner["supply"]
        self.level = row["held"]
        rising = self.level == "low"
        self.network = Network(context, row["net"], self.corner)
        aggressors = {net: {"rising": rising, "window": window} for net, window in row["windows"].items()
                      if net in self.network.order}
        self.drivers = Drivers(context, self.network, {"level": self.level}, aggressors, quiet_cells)
        self.windows = {net: row["windows"][net] for net in self.drivers.switching}
        self.receivers = [item for item in self.network.receivers[row["net"]] if item[0] in row["checks"]] or \
            self.network.receivers[row["net"]]
        if not self.receivers:
            raise Failure(f"net {row['net']} has no receiver")
        self.results = []
        self.notes = list(self.network.notes) + [f"{net} stays quiet: {reason}" for net, reason in self.drivers.dropped]
        self.runs = 0
        self.unreached = 0
        plan = self.drivers.plan_of(row["net"])
        if plan["kind"] == "cell":
            self.victim_ohms = plan["hold"].get("kohm", 1.0) * 1e3
        else:
            self.victim_ohms = (plan["r_high"] if self.level == "high" else plan["r_low"]) * 1e3

    def deviation(self, waves, node, grid):
        values = resample(waves, node, grid)
        return values if self.level == "low" else self.supply - values

    def full(self, name, starts, stop, max_step):
        def make(careful):
            bodies, initial, cells = full_deck(self.drivers, name, starts, None, stop, max_step, careful)
            saves = [node for pin, node, cell in self.receivers] + [self.network.drivers[net]["node"] for net in starts]
            return deck_text(self.context, self.corner, f"glitch on {self.network.victim}, {name}", bodies, initial,
                             cells, saves, stop, max_step, careful)
        self.runs += 1
        return self.simulator.submit(self.label, name, make, stop)

    def run(self):
        started = time.time()
        switching = self.drivers.switching
        ramps = [self.drivers.ramp(net) for net in switching] or [0.1]
        max_step = min(MAX_STEP, min(ramps) / 2)
        start = SETTLE
        stop = start + max(ramps) + TAIL_GLITCH
        quiet_future = self.full("quiet", {}, stop, max_step)
        starts = {net: start for net in switching}
        alone = alone_runs(self, f"glitch on {self.network.victim}", starts, stop, max_step,
                           [node for pin, node, cell in self.receivers])
        quiet = quiet_future.result()
        grid = np.arange(0.0, stop, STEP)
        responses = {}
        delays = {}
        for net in switching:
            copies, prefix = alone[net]
            values = resample(copies, prefix + self.network.drivers[net]["node"], grid) / self.supply
            crossing = last_crossing(grid, values if self.level == "low" else 1.0 - values)
            if crossing is None:
                self.notes.append(f"{net} did not switch alone, left quiet")
                continue
            delays[net] = crossing - start
            responses[net] = {}
            for pin, node, cell in self.receivers:
                change = self.deviation(copies, prefix + node, grid) - self.deviation(copies, "k0_" + node, grid)
                responses[net][pin] = Response(change, grid[0] - crossing)
        period = float(self.row["period"])
        cases = {}
        predicted = {}
        for pin, node, cell in self.receivers:
            base = float(self.deviation(quiet, node, grid).mean())
            arrivals, peak = self.search({net: responses[net][pin] for net in responses}, period)
            predicted[pin] = base + peak
            key = tuple(sorted((net, round(value, 3)) for net, value in arrivals.items()))
            cases.setdefault(key, (arrivals, []))[1].append(pin)

        # Each case is simulated in full, and the highest also moved by a few steps either way.
        measured = {}
        futures = []
        ordered = sorted(cases.values(), key=lambda case: -max(predicted[pin] for pin in case[1]))
        for number, (arrivals, pins) in enumerate(ordered):
            for nudge in (0.0, -NUDGE, NUDGE) if number == 0 else (0.0,):
                moved = {net: self.clip(net, value + nudge, period) for net, value in arrivals.items()}
                inputs = {net: value - delays[net] for net, value in moved.items()}
                origin = min(inputs.values(), default=0.0) - SETTLE
                case_starts = {net: value - origin for net, value in inputs.items()}
                case_stop = max(case_starts.values(), default=SETTLE) + max(ramps) + TAIL_GLITCH
                futures.append((moved, origin, self.full(f"case_{number:02d}_{len(futures):02d}", case_starts, case_stop,
                                                         max_step), case_stop))
        for moved, origin, future, case_stop in futures:
            waves = future.result()
            case_grid = np.arange(0.0, case_stop, STEP)
            for pin, node, cell in self.receivers:
                deviation = self.deviation(waves, node, case_grid)
                peak = float(deviation.max())
                area = float(np.clip(deviation, 0.0, None).sum() * STEP)
                if pin not in measured or peak > measured[pin][0]:
                    measured[pin] = (peak, area / peak if peak > 0 else 0.0, moved)
        for pin, node, cell in self.receivers:
            peak, width, moved = measured[pin]
            check = self.row["checks"].get(pin)
            self.results.append({"pin": pin, "cell": cell, "check": check, "peak": peak, "width": width,
                                 "predicted": predicted[pin]})
        self.seconds = time.time() - started

    def clip(self, net, value, period):
        window = self.windows.get(net)
        if window is None:
            return value
        low, high = window
        turn = math.floor((value - low) / period)
        local = value - turn * period
        return turn * period + min(max(local, low), high)

    def search(self, responses, period):
        """Arrivals (ns of the cycle) of every neighbour that give the highest sum of responses at one
        moment. For each moment each response is taken at its highest within its window, so on the
        superposed responses the search is exhaustive."""
        points = int(round(period / STEP))
        total = np.zeros(points)
        parts = {}
        for net, response in responses.items():
            window = self.windows[net]
            if window is None:
                total += float(response.values.max())
                continue
            low, high = window
            circle = np.zeros(points)
            begin = int(round((low + response.first) / STEP))
            index = (begin + np.arange(len(response.values))) % points
            np.maximum.at(circle, index, response.values)
            width = int(round((high - low) / STEP))
            parts[net] = (circle, width)
            total += sliding_maximum(circle, min(width, points - 1))
        moment = int(np.argmax(total))
        arrivals = {}
        for net, response in responses.items():
            window = self.windows[net]
            if window is None:
                arrivals[net] = moment * STEP - response.first - int(np.argmax(response.values)) * STEP
                continue
            circle, width = parts[net]
            back = circle[(moment - np.arange(width + 1)) % points]
            # A neighbour whose window keeps it from the moment stays quiet, so the run stays short.
            if back.max() < REACH * float(response.values.max()):
                self.unreached += 1
                continue
            arrivals[net] = window[0] + int(np.argmax(back)) * STEP
        # Every arrival is taken on the turn of the cycle nearest the moment.
        for net in arrivals:
            arrivals[net] += round((moment * STEP - arrivals[net]) / period) * period
        return arrivals, float(total[moment])


# PATH STAGES
class StageJob:
    """One stage of a path: its driver at transistor level with the edge that the stage before gave
    at its input, and its net with every neighbour quiet and with every neighbour switching in its
    window, placed for the largest change in the stage's delay at the path's receiver."""

    def __init__(self, context, simulator, stage, quiet_cells):
        self.context = context
        self.simulator = simulator
        self.stage = stage
        self.label = stage["label"]
        self.corner = corner_of(stage["corner"])
        self.supply = self.corner["supply"]
        self.rising = stage["edge"] == "rise"
        self.late = stage["side"] == "late"
        self.network = Network(context, stage["net"], self.corner)
        aggressor_rising = self.rising != self.late
        aggressors = {net: {"rising": aggressor_rising, "window": window} for net, window in stage["windows"].items()
                      if net in self.network.order}
        victim_mode = {"level": "low" if self.rising else "high", "rising": self.rising, "slew": stage["slew_in"],
                       "input": stage["input"] if stage["input"] not in ("-", "") else None,
                       "input_rising": stage["input_edge"] == "rise" if stage["input_edge"] in ("rise", "fall") else None}
        self.drivers = Drivers(context, self.network, victim_mode, aggressors, quiet_cells)
        self.windows = {net: stage["windows"][net] for net in self.drivers.switching}
        found = [item for item in self.network.receivers[stage["net"]] if item[0] == stage["receiver"]]
        if not found:
            raise Failure(f"{stage['receiver']} does not receive {stage['net']}")
        self.receiver = found[0]
        self.notes = list(self.network.notes) + [f"{net} stays quiet: {reason}" for net, reason in self.drivers.dropped]
        self.runs = 0
        plan = self.drivers.plan_of(stage["net"])
        self.source = plan["kind"] == "source"
        self.input_rising = plan["rising"] if self.source else plan["switch"]["rising_input"]
        row = context.timing[self.corner["name"]].get(stage["net"], {})
        drive = row.get("r_rise_kohm" if self.rising else "r_fall_kohm", "-")
        self.victim_ohms = float(drive) * 1e3 if drive not in ("-", "", None) else 1e3

    def fraction(self, waves, node, grid):
        values = resample(waves, node, grid) / self.supply
        return values if self.rising else 1.0 - values

    def input_points(self, wave):
        """The PWL of the driver's input: the wave given (ns from its crossing, V), or the timer's ramp."""
        if wave is None:
            ramp = self.stage["slew_in"] / CELL_SWING
            first, last = (0.0, self.supply) if self.input_rising else (self.supply, 0.0)
            wave = [(-ramp / 2, first), (ramp / 2, last)]
        lead = max(-wave[0][0], 0.0) + LEAD
        points = [(0.0, wave[0][1])] + [(SETTLE + lead + moment, value) for moment, value in wave]
        return points, SETTLE + lead

    def full(self, name, starts, points, stop, max_step):
        def make(careful):
            bodies, initial, cells = full_deck(self.drivers, name, starts, points, stop, max_step, careful)
            saves = [self.receiver[1], self.network.drivers[self.network.victim]["node"]]
            saves += [self.network.drivers[net]["node"] for net in starts]
            return deck_text(self.context, self.corner, f"stage {self.network.victim}, {name}", bodies, initial, cells,
                             saves, stop, max_step, careful)
        self.runs += 1
        return self.simulator.submit(self.label, name, make, stop)

    def measure(self, waves, grid, start):
        values = self.fraction(waves, self.receiver[1], grid)
        crossing = (last_crossing if self.late else first_crossing)(grid, values)
        if crossing is None:
            raise Failure(f"{self.label}: {self.receiver[0]} does not settle by {grid[-1]:.2f} ns")
        return crossing - start, edge_slew(grid, values), values

    def wave_out(self, waves, grid, crossing_time):
        """The receiver's waveform from shortly before its edge, as the next stage's input."""
        values = resample(waves, self.receiver[1], grid)
        fraction = values / self.supply if self.rising else 1.0 - values / self.supply
        moving = np.nonzero(np.abs(fraction) > 0.01)[0]
        first = max(int(moving[0]) - 20 if len(moving) else 0, 0)
        chosen = np.arange(first, len(grid), 2)
        return [(float(grid[index] - crossing_time), float(values[index])) for index in chosen]

    def run(self, quiet_wave, coupled_wave):
        started = time.time()
        stage = self.stage
        switching = self.drivers.switching
        ramps = [self.drivers.ramp(net) for net in switching] + [stage["slew_in"] / CELL_SWING]
        max_step = min(MAX_STEP, min(ramps) / 2)
        points_coupled, start = self.input_points(coupled_wave)
        points_quiet, start_quiet = self.input_points(quiet_wave)
        timer_delay = max(stage["arrival_out"] - stage["arrival_in"], 0.05)
        stop = max(start + 1.5 * timer_delay + 4 * stage["slew_out"] + TAIL_DELAY, points_coupled[-1][0] + 0.5,
                   points_quiet[-1][0] + 0.5)
        grid = np.arange(0.0, stop, STEP)

        # Base runs and each neighbour alone
        base_future = self.full("quiet", {}, points_coupled, stop, max_step)
        same = quiet_wave is coupled_wave
        quiet_future = base_future if same else self.full("quiet_chain", {}, points_quiet, stop, max_step)
        guess = GUESS_DELAY[self.corner["section"]]
        estimate = start + timer_delay
        starts = {net: max(estimate - self.drivers.ramp(net) / 2 - guess, 0.1) for net in switching}
        alone = alone_runs(self, f"stage {self.network.victim}", starts, stop, max_step, [self.receiver[1]]) \
            if switching else {}
        base = base_future.result()
        base_delay, base_slew, base_values = self.measure(base, grid, start)
        quiet = quiet_future.result()
        quiet_delay, quiet_slew, _ = self.measure(quiet, grid, start_quiet)
        self.quiet_wave = self.wave_out(quiet, grid, start_quiet + quiet_delay)
        self.result = {"base_delay": base_delay, "base_slew": base_slew, "quiet_delay": quiet_delay,
                       "quiet_slew": quiet_slew, "switching": len(switching), "neighbours": len(self.network.nets) - 1}
        if not switching:
            self.coupled_wave = self.wave_out(base, grid, start + base_delay)
            self.result.update(coupled_delay=base_delay, coupled_slew=base_slew, predicted=base_delay)
            self.seconds = time.time() - started
            return
        responses, delays = {}, {}
        for net in switching:
            copies, prefix = alone[net]
            values = resample(copies, prefix + self.network.drivers[net]["node"], grid) / self.supply
            crossing = last_crossing(grid, values if self.rising != self.late else 1.0 - values)
            if crossing is None:
                self.notes.append(f"{net} did not switch alone, left quiet")
                continue
            delays[net] = crossing - starts[net]
            change = self.fraction(copies, prefix + self.receiver[1], grid) - self.fraction(copies, "k0_" + self.receiver[1], grid)
            responses[net] = Response(change, grid[0] - crossing)

        # Superposition, then corrections by each full run's residual
        shift = start - stage["arrival_in"]
        pieces = {net: allowed(self.windows[net], stage["period"], shift, 0.1 + delays[net], stop) for net in responses}
        correction = np.zeros(len(grid))
        tried = []
        best = None
        for number in range(ROUNDS + 1):
            arrivals, predicted = self.search(grid, base_values + correction, responses, pieces)
            if any(all(abs(arrivals.get(net, -1) - other.get(net, -1)) < 2 * STEP for net in set(arrivals) | set(other))
                   for other in tried):
                break
            tried.append(arrivals)
            case_starts = {net: value - delays[net] for net, value in arrivals.items()}
            waves = self.full(f"case_{number:02d}", case_starts, points_coupled, stop, max_step).result()
            delay, slew, values = self.measure(waves, grid, start)
            if best is None or (delay > best[0] if self.late else delay < best[0]):
                best = (delay, slew, predicted - start, waves)
            superposed = base_values + sum((responses[net].at(grid, value) for net, value in arrivals.items()),
                                           np.zeros(len(grid)))
            correction = values - superposed
        delay, slew, predicted, waves = best
        self.coupled_wave = self.wave_out(waves, grid, start + delay)
        self.result.update(coupled_delay=delay, coupled_slew=slew, predicted=predicted)
        self.seconds = time.time() - started

    def search(self, grid, base, responses, pieces):
        """Arrivals that make the receiver's last crossing of half the swing latest (late side) or its
        first crossing earliest (early side). At each moment every response is taken at its extreme
        over its allowed arrivals, so the moment found is exact on the superposed responses."""
        pick, better = (np.minimum, np.argmin) if self.late else (np.maximum, np.argmax)
        total = base.copy()
        for net, response in responses.items():
            total += envelope(grid, response, pieces[net], pick)
        if self.late:
            found = np.nonzero(total < 0.5)[0]
            moment = grid[found[-1]] if len(found) else grid[0]
        else:
            found = np.nonzero(total >= 0.5)[0]
            moment = grid[found[0]] if len(found) else grid[-1]
        arrivals = {}
        for net, response in responses.items():
            value = best_arrival(grid, response, pieces[net], moment, better)
            if value is not None:
                arrivals[net] = value
        return arrivals, float(moment)


# INPUT TABLES
def read_table(path):
    with open(path) as table:
        lines = [line for line in table if line.strip() and not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def parse_windows(text, where):
    windows = {}
    for item in filter(None, text.split(",")):
        found = re.fullmatch(r"(.+)@(?:(any)|(-?[0-9.eE+-]+):(-?[0-9.eE+-]+))", item.strip())
        if not found:
            raise Failure(f"{where}: neighbour {item!r} is not NET@EARLIEST:LATEST or NET@any")
        windows[found.group(1)] = None if found.group(2) else (float(found.group(3)), float(found.group(4)))
    return windows


def glitch_rows(path):
    rows = []
    for number, row in enumerate(read_table(path), 1):
        where = f"{path} row {number}"
        if row.get("held") not in ("low", "high"):
            raise Failure(f"{where}: held {row.get('held')!r} is neither low nor high")
        row["windows"] = parse_windows(row["windows"], where)
        row["checks"] = {}
        for item in filter(None, row["check"].split(",")):
            pin, _, value = item.rpartition("=")
            peak, _, width = value.partition(":")
            row["checks"][pin] = (float(peak), float(width) if width not in ("", "-") else None)
        row["label"] = f"glitch_{number:02d}_{re.sub(r'[^A-Za-z0-9_]+', '_', row['net'])}"
        rows.append(row)
    return rows


def stage_rows(path):
    stages = []
    for number, row in enumerate(read_table(path), 1):
        where = f"{path} row {number}"
        row["windows"] = parse_windows(row["windows"], where)
        for key in ("arrival_in", "slew_in", "arrival_out", "slew_out", "period"):
            row[key] = float(row[key])
        row["label"] = f"stage_{number:03d}_{re.sub(r'[^A-Za-z0-9_]+', '_', row['net'])}_{row['side']}"
        stages.append(row)
    return stages


# PATHS
def run_chains(context, simulator, stages, quiet_cells):
    """Each path's launch chain (launch clock, then data) and capture chain, stage after stage. A
    stage that two chains share with the same stages before it is simulated once."""
    chains = defaultdict(list)
    for stage in stages:
        chains[(stage["path"], stage["chain"])].append(stage)
    cache = {}
    lock = threading.Lock()

    def chain(items):
        quiet_wave = coupled_wave = None
        prefix = ()
        done = []
        for stage in items:
            prefix += ((stage["net"], stage["driver"], stage["input"], stage["receiver"], stage["edge"], stage["side"]),)
            with lock:
                future = cache.get(prefix)
                owner = future is None
                if owner:
                    future = Future()
                    cache[prefix] = future
            if owner:
                try:
                    job = StageJob(context, simulator, stage, quiet_cells)
                    # A port or a macro starts its stage from the timer's edge.
                    restart = stage["input"] in ("-", "")
                    job.run(None if restart else quiet_wave, None if restart else coupled_wave)
                    future.set_result(job)
                    print(f"stage {stage['path']} {stage['chain']} {stage['index']} {stage['net']}: "
                          f"{job.result['coupled_delay'] - job.result['base_delay']:+.4f} ns at {stage['receiver']} "
                          f"({job.result['switching']} of {job.result['neighbours']} neighbours switching, "
                          f"{job.runs} runs, {job.seconds:.0f} s)", flush=True)
                except Exception as error:  # noqa: BLE001, a failed stage ends its chain only
                    future.set_exception(error)
            try:
                job = future.result()
            except Exception as error:  # noqa: BLE001
                done.append((stage, None, f"{type(error).__name__}: {error}"))
                return done
            quiet_wave, coupled_wave = job.quiet_wave, job.coupled_wave
            done.append((stage, job, None))
        return done

    results = {}
    with ThreadPoolExecutor(len(chains)) as pool:
        futures = {pool.submit(chain, items): key for key, items in chains.items()}
        for future in as_completed(futures):
            results[futures[future]] = future.result()
    return results


# REPORT
def number(value, digits=4):
    return "-" if value is None else f"{value:.{digits}f}"


def ratio(check, simulated):
    return None if check is None or simulated is None or abs(simulated) < 1e-6 else check / simulated


GLITCH_COLUMNS = ["net", "class", "corner", "mode", "held", "receiver", "check_peak_v", "check_width_ns",
                  "simulated_peak_v", "simulated_width_ns", "ratio", "ok", "superposed_peak_v", "switching",
                  "neighbours", "runs", "seconds"]
STAGE_COLUMNS = ["path", "check", "chain", "branch", "index", "net", "driver", "receiver", "edge", "side",
                 "check_change_ns", "simulated_change_ns", "ratio", "ok", "quiet_delay_ns", "coupled_delay_ns",
                 "superposed_delay_ns", "quiet_slew_ns", "coupled_slew_ns", "check_slew_change_ns",
                 "chain_quiet_delay_ns", "switching", "neighbours", "runs", "seconds"]


def glitch_lines(row, job, error):
    head = f"glitch {row['net']} ({row.get('class', '-')}, {row['corner']}, {row.get('mode', '-')}, held {row['held']})"
    if job is None:
        print(f"FAILED {head}: {error}", flush=True)
        return [[row["net"], row.get("class", "-"), row["corner"], row.get("mode", "-"), row["held"], pin,
                 number(peak), number(width), "failed"] + ["-"] * 8 for pin, (peak, width) in sorted(row["checks"].items())], 0
    lines, below = [], 0
    for result in job.results:
        check = row["checks"].get(result["pin"])
        peak, width = check if check else (None, None)
        ok = "-" if peak is None else "yes" if peak >= result["peak"] else "no"
        below += ok == "no"
        lines.append([row["net"], row.get("class", "-"), row["corner"], row.get("mode", "-"), row["held"],
                      result["pin"], number(peak), number(width), number(result["peak"]), number(result["width"]),
                      number(ratio(peak, result["peak"]), 2), ok, number(result["predicted"]),
                      str(len(job.drivers.switching)), str(len(job.network.nets) - 1), str(job.runs),
                      f"{job.seconds:.0f}"])
    worst = max(job.results, key=lambda result: result["peak"])
    print(f"{'BELOW' if below else 'OK'} {head}: {worst['pin']} simulated {worst['peak']:.4f} V, "
          f"{worst['width']:.3f} ns wide; {len(job.drivers.switching)} of {len(job.network.nets) - 1} neighbours "
          f"switching, {job.unreached} out of reach, {job.runs} runs, {job.seconds:.0f} s", flush=True)
    return lines, below


def stage_line(stage, job, error):
    check = float(stage["check_change_ns"]) if stage.get("check_change_ns") not in (None, "", "-") else None
    fields = [stage["path"], stage["check"], stage["chain"], stage["branch"], stage["index"], stage["net"],
              stage["driver"], stage["receiver"], stage["edge"], stage["side"], number(check)]
    if job is None:
        return fields + ["failed"] + ["-"] * 13, 0, error
    result = job.result
    change = result["coupled_delay"] - result["base_delay"]
    if check is None:
        ok = "-"
    elif stage["side"] == "late":
        ok = "yes" if check >= change else "no"
    else:
        ok = "yes" if check <= change else "no"
    return fields + [number(change), number(ratio(check, change), 2), ok, number(result["base_delay"]),
                     number(result["coupled_delay"]), number(result["predicted"]), number(result["base_slew"]),
                     number(result["coupled_slew"]), stage.get("check_slew_change_ns", "-") or "-",
                     number(result["quiet_delay"]), str(result["switching"]), str(result["neighbours"]), str(job.runs),
                     f"{job.seconds:.0f}"], ok == "no", None


def path_summary(results):
    """Each path's change of arrival at its end and of its capture clock, simulated and the check's."""
    lines = ["path\tcheck\tlaunch_data_change_ns\tcapture_change_ns\tslack_change_ns\tcheck_slack_change_ns\tratio\tstages"]
    paths = defaultdict(dict)
    for (path, chain), done in results.items():
        paths[path][chain] = done
    for path in sorted(paths, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        totals, checks, complete, kind = {}, {}, True, "-"
        for chain in ("launch", "capture"):
            done = paths[path].get(chain, [])
            complete &= bool(done) and all(job is not None for stage, job, error in done)
            jobs = [job for stage, job, error in done if job is not None]
            totals[chain] = sum(job.result["coupled_delay"] - job.result["quiet_delay"] for job in jobs)
            figures = [stage.get("check_change_ns") for stage, job, error in done]
            checks[chain] = None if any(value in (None, "", "-") for value in figures) else sum(map(float, figures))
            kind = done[0][0]["check"] if done else kind
        sign = 1 if kind == "setup" else -1
        simulated = sign * (totals["capture"] - totals["launch"])
        check = None if None in checks.values() else sign * (checks["capture"] - checks["launch"])
        count = sum(len(done) for done in paths[path].values())
        lines.append("\t".join([path, kind, number(totals["launch"]), number(totals["capture"]), number(simulated),
                                number(check), number(ratio(check, simulated), 2),
                                f"{count}{'' if complete else ' (incomplete)'}"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Transistor-level simulation of coupled nets and path stages "
                                     "against the crosstalk check's figures")
    parser.add_argument("--glitches", help="quiet nets: net, class, corner, mode, held (low or high), period, windows "
                        "(NET@EARLIEST:LATEST or NET@any, ns of the cycle at which the neighbour's driver output "
                        "crosses half the supply) and check (PIN=PEAK_V:WIDTH_NS)")
    parser.add_argument("--stages", help="path stages in order, from the comparison's paths step")
    parser.add_argument("--out", required=True, help="folder of the tables written")
    parser.add_argument("--spef", default="build/crosstalk/max/extracted.spef")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--timing", default="build/crosstalk", help="folder of the timer's tables, CORNER/MODE/windows_next.tsv")
    parser.add_argument("--holding", default="signoff/devices/holding_resistance.tsv")
    parser.add_argument("--sram-lib", help="the SRAM's Liberty, for its pin capacitance")
    parser.add_argument("--macro-scale", action="append", default=["ss_100C_1v60=1.95"],
                        help="CORNER=FACTOR on an SRAM's drive resistance")
    parser.add_argument("--port-load", type=float, default=0.020, help="pF on an output port")
    parser.add_argument("--quiet-cells", action="store_true",
                        help="quiet neighbours' drivers as transistors too, rather than their holding resistance")
    parser.add_argument("--build", default="build/crosstalk_validation")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    try:
        if shutil.which("ngspice") is None:
            raise Failure("ngspice is not on the path")
        if not args.glitches and not args.stages:
            raise Failure("nothing to simulate: give --glitches, --stages or both")
        rows = glitch_rows(args.glitches) if args.glitches else []
        stages = stage_rows(args.stages) if args.stages else []
        corners = sorted({row["corner"] for row in rows} | {stage["corner"] for stage in stages})
        for corner in corners:
            corner_of(corner)
        context = Context(args, corners)
    except (Failure, Unreadable, OSError) as error:
        print(f"validation: {error}")
        return 2

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    simulator = Simulator(build, args.jobs)
    failed = below = 0

    def glitch(row):
        try:
            job = GlitchJob(context, simulator, row, args.quiet_cells)
            job.run()
            return job, None
        except (Failure, Unreadable) as error:
            return None, str(error)
        except Exception as error:  # noqa: BLE001, an unforeseen fault fails the row rather than the run
            return None, f"{type(error).__name__}: {error}"

    with ThreadPoolExecutor(max(args.jobs, 1)) as pool:
        path_future = pool.submit(run_chains, context, simulator, stages, args.quiet_cells) if stages else None
        tables = {}
        futures = {pool.submit(glitch, row): index for index, row in enumerate(rows)}
        for future in as_completed(futures):
            row = rows[futures[future]]
            job, error = future.result()
            tables[futures[future]], missed = glitch_lines(row, job, error)
            failed += job is None
            below += missed
        if rows:
            lines = ["\t".join(GLITCH_COLUMNS)] + ["\t".join(line) for index in range(len(rows)) for line in tables[index]]
            (out / "glitches.tsv").write_text("\n".join(lines) + "\n")
        if path_future:
            results = path_future.result()
            lines = ["\t".join(STAGE_COLUMNS)]
            for key in sorted(results, key=lambda item: (int(re.sub(r"\D", "", item[0]) or 0), item[1])):
                for stage, job, error in results[key]:
                    fields, missed, error = stage_line(stage, job, error)
                    lines.append("\t".join(fields))
                    below += missed
                    if error:
                        failed += 1
                        print(f"FAILED stage {stage['path']} {stage['chain']} {stage['index']} {stage['net']}: {error}")
            (out / "stages.tsv").write_text("\n".join(lines) + "\n")
            summary = path_summary(results)
            (out / "paths.tsv").write_text("\n".join(summary) + "\n")
            for line in summary[1:]:
                print(f"path {line}")

    for text in simulator.retried:
        print(f"validation: retried with the gear method after {text}")
    print(f"validation: {len(rows)} nets, {len(stages)} stages, {simulator.count} simulations, {failed} failed, "
          f"{below} receivers where the check is below the simulation ({time.time() - started:.0f} s)")
    if failed:
        return 2
    return 1 if below else 0


if __name__ == "__main__":
    # Exit 1 means a check below the simulation, so a crash must not end with it.
    try:
        sys.exit(main())
    except Exception:  # noqa: BLE001
        traceback.print_exc()
        sys.exit(2)
