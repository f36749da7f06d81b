#!/usr/bin/env python3

import argparse
import itertools
import multiprocessing
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

LIBRARY = "sky130_fd_sc_hd"
RAILS = {"VPWR": 1, "VPB": 1, "VGND": 0, "VNB": 0}
SECTIONS = ("ss", "tt", "ff")
LEVELS = ("low", "high")

SWEEP_STEPS = 8  # a power of two keeps the sweep points exact
MAX_INPUTS = 12  # switch-level enumeration, every combination
MAX_STATE_NETS = 8
MAX_SETTLES = 1 << 14
DECK_LOAD = 1500  # transistors per deck, larger decks run slower per transistor
DECK_TIMEOUT = 1800  # s
LEAKAGE_LIMIT = 1e-3  # of the probe current at the margin, current with the output on its rail
GATE_TOLERANCE = 0.10  # of supply, output-stage gates against their rails
CHORD_TOLERANCE = 1e-3  # relative, chord at a smaller offset against the chord at the margin


class Failure(Exception):
    pass


# CORNERS
class Corner:
    def __init__(self, text):
        fields = text.split(":")
        if len(fields) != 3 or fields[0] not in SECTIONS:
            raise Failure(f"corner {text}: expected SECTION:TEMPERATURE:SUPPLY with SECTION one of "
                          f"{', '.join(SECTIONS)}")
        try:
            self.temperature = float(fields[1])
            self.supply = float(fields[2])
        except ValueError:
            raise Failure(f"corner {text}: temperature and supply must be numbers")
        if not 0.5 < self.supply < 2.5:
            raise Failure(f"corner {text}: supply {self.supply} V is out of range")
        self.section = fields[0]
        degrees = f"n{-self.temperature:02.0f}" if self.temperature < 0 else f"{self.temperature:03.0f}"
        volts = f"{self.supply:.2f}".replace(".", "v")
        self.name = f"{self.section}_{degrees}C_{volts}"
        self.offset = round(0.3 * self.supply, 4)


def apply_offsets(corners, texts):
    for text in texts:
        key, _, value = text.partition(":")
        chosen = [corner for corner in corners if key in (corner.section, corner.name)]
        if not chosen:
            raise Failure(f"--volts-off {text}: no corner {key} given")
        try:
            offset = float(value)
        except ValueError:
            raise Failure(f"--volts-off {text}: {value!r} is not a voltage")
        for corner in chosen:
            if not 0 < offset < corner.supply / 2:
                raise Failure(f"--volts-off {text}: {offset} V is outside 0 to half of {corner.supply} V "
                              f"at {corner.name}")
            corner.offset = offset


# CELL NETLISTS
class Device:
    def __init__(self, name, first, gate, second, kind):
        self.name = name
        self.first = first
        self.gate = gate
        self.second = second
        self.kind = kind  # n, p or r

    def other(self, net):
        return self.second if net == self.first else self.first

    def conducts(self, values):
        if self.kind == "r":
            return True
        gate = values.get(self.gate)
        if gate is None:
            return None
        return gate == (1 if self.kind == "n" else 0)


class Cell:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.text = ""
        self.devices = []
        self.unknown = []
        self.directions = {}
        self.functions = {}
        self.stores = False

    @property
    def inputs(self):
        return [port for port in self.ports if self.directions.get(port) == "input"]

    @property
    def outputs(self):
        return [port for port in self.ports if self.directions.get(port) == "output"]

    def index(self):
        self.sources = set(RAILS) | set(self.inputs)
        self.channel = defaultdict(list)
        self.gated = defaultdict(list)
        for device in self.devices:
            self.channel[device.first].append(device)
            self.channel[device.second].append(device)
            if device.gate is not None:
                self.gated[device.gate].append(device)
        nets = {device.first for device in self.devices} | {device.second for device in self.devices}
        nets |= set(self.gated) | set(self.ports)
        self.internal = sorted(net for net in nets if net not in self.sources)
        self.component = self.channel_components()
        self.state_nets = self.loop_nets()

    def channel_components(self):
        parent = {net: net for net in self.internal}

        def root(net):
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for device in self.devices:
            if device.first in parent and device.second in parent:
                parent[root(device.first)] = root(device.second)
        return {net: root(net) for net in self.internal}

    # Nets that can store a value: stage outputs inside a feedback loop
    # between channel-connected components.
    def loop_nets(self):
        edges = defaultdict(set)
        for device in self.devices:
            if device.gate not in self.component:
                continue
            for net in (device.first, device.second):
                if net in self.component:
                    edges[self.component[device.gate]].add(self.component[net])
        order = {}
        low = {}
        stack = []
        looped = set()
        counter = itertools.count()

        def visit(node):
            order[node] = low[node] = next(counter)
            stack.append(node)
            for successor in sorted(edges[node]):
                if successor not in order:
                    visit(successor)
                    low[node] = min(low[node], low[successor])
                elif successor in stack:
                    low[node] = min(low[node], order[successor])
            if low[node] == order[node]:
                members = []
                while True:
                    member = stack.pop()
                    members.append(member)
                    if member == node:
                        break
                if len(members) > 1 or node in edges[node]:
                    looped.update(members)

        for node in sorted(set(self.component.values())):
            if node not in order:
                visit(node)
        return [net for net in self.internal if self.component[net] in looped and net in self.gated]

    def stage(self, pin):
        nets = {net for net in self.internal if self.component[net] == self.component[pin]}
        return [device for device in self.devices if device.first in nets or device.second in nets]

    # SWITCH-LEVEL EVALUATION
    def drive(self, net, values):
        certain = set()
        possible = set()
        best = {net: True}
        pending = [(net, True)]
        while pending:
            here, sure = pending.pop()
            for device in self.channel[here]:
                state = device.conducts(values)
                if state is False:
                    continue
                there = device.other(here)
                path_sure = sure and state is True
                if there in self.sources:
                    possible.add(values[there])
                    if path_sure:
                        certain.add(values[there])
                    continue
                if there in best and (best[there] or not path_sure):
                    continue
                best[there] = path_sure
                pending.append((there, path_sure))
        stored = values.get(net)
        if not possible:
            return stored, False
        if len(possible) > 1:
            return None, False
        value = next(iter(possible))
        if certain:
            return value, True
        return (value if stored == value else None), False

    def settle(self, fixed, start):
        values = dict(start)
        values.update(RAILS)
        values.update(fixed)
        for _ in range(4 * len(self.internal) + 4):
            changed = False
            for net in self.internal:
                value, _ = self.drive(net, values)
                if value != values.get(net):
                    values[net] = value
                    changed = True
            if not changed:
                driven = {net for net in self.internal if self.drive(net, values)[1]}
                return values, driven
        return None, None


def read_cells(spice_path, liberty_path):
    lines = []
    for raw in Path(spice_path).read_text().splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)
    cells = {}
    cell = None
    body = []
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            cell = Cell(words[1], words[2:])
            body = [line]
        elif keyword == ".ends" and cell is not None:
            cell.text = "\n".join(body + [line])
            cells[cell.name] = cell
            cell = None
        elif cell is not None:
            body.append(line)
            transistor = len(words) > 5 and re.fullmatch(r"sky130_fd_pr__(special_)?[np]fet_\w+", words[5])
            if words[0][0] in "Xx" and transistor:
                kind = "n" if "nfet" in words[5] else "p"
                cell.devices.append(Device(words[0], words[1], words[2], words[3], kind))
            elif words[0][0] in "Xx" and len(words) > 3 and words[3] == "sky130_fd_pr__res_generic_po":
                cell.devices.append(Device(words[0], words[1], None, words[2], "r"))
            else:
                cell.unknown.append(words[0])

    name = pin = None
    for line in Path(liberty_path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            name, pin = found.group(1), None
            continue
        if re.match(r"\s*pg_pin\s*\(", line):
            pin = None
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*(direction|function)\s*:\s*"?([^";]*)"?', line)
        if found and name in cells and pin is not None:
            key, value = found.groups()
            if key == "direction":
                cells[name].directions[pin] = value
            else:
                cells[name].functions[pin] = value.strip()
    return cells


# PAIRS TO MEASURE
VERILOG_TOKEN = re.compile(r"(\\\S+)|//[^\n]*|/\*.*?\*/|([A-Za-z_][\w$]*)"
                           r"|(\d+'[sS]?[bBoOdDhH][\w?]+|\d+)|([^\s\w])", re.S)


def tokens(text):
    for found in VERILOG_TOKEN.finditer(text):
        word = found.group(1) or found.group(2) or found.group(3) or found.group(4)
        if word:
            yield word


def pairs_from_netlist(path, cells):
    pairs = set()
    stream = list(tokens(Path(path).read_text()))
    position = 0
    while position < len(stream):
        master = stream[position]
        if not (master.startswith(f"{LIBRARY}__") and position + 2 < len(stream) and stream[position + 2] == "("):
            position += 1
            continue
        if master not in cells:
            raise Failure(f"{path}: cell {master} is not in the library netlist")
        position += 3
        depth = 1
        pin = None
        connected = False
        while depth > 0:
            if position >= len(stream):
                raise Failure(f"{path}: instance of {master} is not closed")
            word = stream[position]
            if word == "." and depth == 1:
                pin = stream[position + 1]
                connected = False
            elif word in ("(", "{"):
                depth += 1
            elif word in (")", "}"):
                depth -= 1
                if depth == 1 and pin is not None:
                    if pin not in cells[master].directions:
                        raise Failure(f"{path}: cell {master} has no pin {pin}")
                    if connected and cells[master].directions[pin] == "output":
                        pairs.add((master, pin))
                    pin = None
            elif depth >= 2 and pin is not None:
                connected = True
            position += 1
    return pairs


# OPERATING POINTS
class Point:
    def __init__(self, cell, pin, level, inputs, values, alike):
        self.cell = cell
        self.pin = pin
        self.level = level
        self.inputs = inputs
        self.values = values
        self.alike = alike

    def describe(self):
        words = [f"{name}={value}" for name, value in self.inputs.items()]
        stored = [f"{net}={self.values[net]}" for net in self.cell.state_nets if self.values.get(net) is not None]
        if stored and self.cell.stores:
            words.append("stored " + " ".join(stored))
        return " ".join(words) or "-"


def constant_level(cell, pin):
    return {"0": "low", "1": "high"}.get(cell.functions.get(pin))


# Every input combination and every stored state is settled at switch level.
# States that put the same values on the output stage (its gates and any
# input pin in its channel) give the same current at DC, so one of each is
# simulated unless every combination is asked for, or the output drives a
# gate inside the cell.
def plan_cell(job):
    cell, pins, corner_names, every = job
    where = f"({corner_names})"
    inputs = cell.inputs
    if len(inputs) > MAX_INPUTS:
        raise Failure(f"cell {cell.name} pins {', '.join(pins)} {where}: {len(inputs)} inputs, more than {MAX_INPUTS}")
    if len(cell.state_nets) > MAX_STATE_NETS or 2 ** (len(inputs) + len(cell.state_nets)) > MAX_SETTLES:
        raise Failure(f"cell {cell.name} pins {', '.join(pins)} {where}: {len(inputs)} inputs and "
                      f"{len(cell.state_nets)} storage nets are too many to enumerate")

    states = []
    cell.stores = False
    for combination in itertools.product((0, 1), repeat=len(inputs)):
        fixed = dict(zip(inputs, combination))
        seen = set()
        for stored in itertools.product((0, 1), repeat=len(cell.state_nets)):
            values, driven = cell.settle(fixed, dict(zip(cell.state_nets, stored)))
            if values is None:
                text = " ".join(f"{name}={value}" for name, value in fixed.items())
                raise Failure(f"cell {cell.name} pins {', '.join(pins)} {where}: switch-level evaluation does not "
                              f"settle for {text}")
            key = tuple(values.get(net) for net in cell.internal)
            if key not in seen:
                seen.add(key)
                states.append((fixed, values, driven))
        cell.stores = cell.stores or len(seen) > 1

    plans = {}
    for pin in pins:
        devices = cell.stage(pin)
        boundary = sorted({device.gate for device in devices if device.gate is not None}
                          | {net for device in devices for net in (device.first, device.second)
                             if net in cell.sources})
        merge = not every and pin not in cell.gated
        expected = constant_level(cell, pin)
        plans[pin] = {"boundary": boundary, "combinations": {}, "points": {}}
        for level in LEVELS:
            chosen = {}
            count = 0
            for fixed, values, driven in states:
                if values.get(pin) != LEVELS.index(level) or pin not in driven:
                    continue
                count += 1
                if merge:
                    key = tuple(values.get(net) for net in boundary)
                else:
                    key = (tuple(fixed.values()), tuple(values.get(net) for net in cell.internal))
                if key in chosen:
                    chosen[key].alike += 1
                    continue
                floating = [net for net in boundary if values.get(net) is None]
                if floating:
                    raise Failure(f"cell {cell.name} pin {pin} {where}: output stage net {floating[0]} is "
                                  f"undetermined while the output is held {level}")
                chosen[key] = Point(cell, pin, level, fixed, values, 1)
            if not chosen and expected is None:
                raise Failure(f"cell {cell.name} pin {pin} {where}: the output is never held {level} "
                              f"under any input combination")
            if chosen and expected is not None and expected != level:
                raise Failure(f"cell {cell.name} pin {pin} {where}: a constant {expected} output is also held {level}")
            plans[pin]["combinations"][level] = count
            plans[pin]["points"][level] = list(chosen.values())
    return cell.name, plans


# DECKS
def node(cell, index, net, pin):
    if net in RAILS:
        return "vdd" if RAILS[net] else "0"
    if net == pin:
        return f"p{index}"
    if net in cell.ports:
        return f"p{index}_{net}".lower()
    return f"x{index}.{net}".lower()


def instance(point, index):
    cell = point.cell
    nodes = []
    for port in cell.ports:
        if port in point.inputs:
            nodes.append("vdd" if point.inputs[port] else "0")
        else:
            nodes.append(node(cell, index, port, point.pin))
    return f"X{index} {' '.join(nodes)} {cell.name}"


class Deck:
    def __init__(self, folder, corner, models, units):
        self.folder = folder
        self.corner = corner
        self.models = models
        self.units = units  # (cell, pin, boundary, points)

    def label(self):
        return ", ".join(f"cell {cell.name} pin {pin}" for cell, pin, _, _ in self.units)

    def text(self):
        corner = self.corner
        lines = [f"* holding resistance at {corner.name}, {self.label()}",
                 f'.lib "{self.models}" {corner.section}']
        seen = set()
        for cell, _, _, _ in self.units:
            if cell.name not in seen:
                seen.add(cell.name)
                lines.append(cell.text)
        # Raise gmin to 1e-11 S because the floating nodes of off stacks
        # otherwise force gmin stepping at most sweep points, which is slow and
        # can flip a stored state. It adds well under 1 nA to the probe current.
        lines += [
            f".temp {corner.temperature:g}",
            ".option klu itl1=500 gmin=1e-11",
            f"Vsupply vdd 0 {corner.supply:g}",
            "Vsweep sweep 0 0",
            f"Eoffset offset 0 sweep 0 {corner.offset:g}",
            "Ehigh high 0 vdd offset 1",
        ]
        nodesets = []
        saves = []
        index = 0
        for cell, pin, boundary, points in self.units:
            for point in points:
                index += 1
                point.index = index
                lines.append(instance(point, index))
                if point.level == "low":
                    lines.append(f"Vp{index} offset p{index} 0")
                else:
                    lines.append(f"Vp{index} p{index} high 0")
                for net in cell.state_nets:
                    if point.values.get(net) is not None and net != pin:
                        nodesets.append(f"v({node(cell, index, net, pin)})={point.values[net] * corner.supply:g}")
                point.gates = [(net, node(cell, index, net, pin)) for net in boundary
                               if net not in RAILS and net not in point.inputs and net != pin]
                saves += [f"i(vp{index})"] + [name for _, name in point.gates]
        for start in range(0, len(nodesets), 6):
            lines.append(".nodeset " + " ".join(nodesets[start:start + 6]))
        for start in range(0, len(saves), 8):
            lines.append(".save " + " ".join(name if name.startswith("i(") else f"v({name})"
                                              for name in saves[start:start + 8]))
        lines += [
            ".control",
            f"dc Vsweep 0 1 {1 / SWEEP_STEPS!r}",
            "write sweep.raw",
            ".endc",
            ".end",
        ]
        return "\n".join(lines) + "\n"

    def load(self):
        return sum(len(cell.devices) * len(points) for cell, _, _, points in self.units)


ERROR_LINE = re.compile(r"^\s*error|simulation\(s\) aborted|iteration limit|singular matrix|no convergence"
                        r"|timestep too small|fatal|unknown subckt|could not find", re.I)


def read_raw(path, expected):
    if not path.is_file():
        raise Failure(f"{path}: no output written")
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
            if len(fields) != 3 or not fields[0].isdigit():
                raise Failure(f"{path}: unparsed line {line!r}")
            name = fields[1].lower()
            names.append(name[2:-1] if name.startswith("v(") and name.endswith(")") else name)
            listing = len(names) < variables
            continue
        key, _, value = line.partition(":")
        if key in ("Title", "Date", "Command", "Plotname"):
            continue
        if key == "Flags":
            if value.strip() != "real":
                raise Failure(f"{path}: flags {value.strip()}, expected real")
        elif key == "No. Variables":
            variables = int(value)
        elif key == "No. Points":
            points = int(value)
        elif key == "Variables":
            listing = True
        else:
            raise Failure(f"{path}: unparsed line {line!r}")
    if points != SWEEP_STEPS + 1:
        raise Failure(f"{path}: {points} sweep points, expected {SWEEP_STEPS + 1} (the sweep did not converge)")
    body = data[marker + len(b"Binary:\n"):]
    if len(names) != variables or len(body) != 8 * points * variables:
        raise Failure(f"{path}: {len(body)} data bytes do not match {points} points of {variables} vectors")
    values = memoryview(body).cast("d")
    columns = {name: values[column::variables].tolist() for column, name in enumerate(names)}
    missing = [name for name in expected if name not in columns]
    if missing:
        raise Failure(f"{path}: vector {missing[0]} missing")
    return columns


def simulate(deck):
    folder = deck.folder
    folder.mkdir(parents=True, exist_ok=True)
    (folder / ".spiceinit").write_text("set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n")
    (folder / "deck.sp").write_text(deck.text())
    raw = folder / "sweep.raw"
    if raw.exists():
        raw.unlink()
    where = f"{deck.label()} at {deck.corner.name} ({folder})"
    try:
        run = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, capture_output=True, text=True,
                             env=dict(os.environ, OMP_NUM_THREADS="1"), timeout=DECK_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{where}: ngspice took longer than {DECK_TIMEOUT} s")
    log = run.stdout + run.stderr
    (folder / "ngspice.log").write_text(log)
    errors = [line for line in log.splitlines() if ERROR_LINE.search(line)]
    if run.returncode != 0 or errors:
        detail = errors[0].strip() if errors else f"exit status {run.returncode}"
        raise Failure(f"{where}: ngspice failed: {detail}")
    expected = [name for _, _, _, points in deck.units for point in points
                for name in [f"i(vp{point.index})"] + [name for _, name in point.gates]]
    try:
        columns = read_raw(raw, expected)
    except Failure as problem:
        raise Failure(f"{deck.label()} at {deck.corner.name}: {problem}")
    return measure(deck, columns)


# A failing deck with several pins is split into one deck per pin, so the
# message names the pin that fails.
def run_deck(deck):
    try:
        return simulate(deck)
    except Failure:
        if len(deck.units) == 1:
            raise
    results = []
    for unit in deck.units:
        cell, pin, _, _ = unit
        part = Deck(deck.folder / f"{cell.name}_{pin}", deck.corner, deck.models, [unit])
        results += simulate(part)
    return results


# MEASUREMENT
def measure(deck, columns):
    corner = deck.corner
    offsets = [corner.offset * step / SWEEP_STEPS for step in range(SWEEP_STEPS + 1)]
    results = []
    for cell, pin, _, points in deck.units:
        for point in points:
            where = f"cell {cell.name} pin {pin} held {point.level} at {corner.name} ({point.describe()})"
            for net, name in point.gates:
                target = corner.supply * point.values[net]
                worst = max(abs(value - target) for value in columns[name])
                if worst > GATE_TOLERANCE * corner.supply:
                    raise Failure(f"{where}: output stage net {net} moves {worst:.3f} V off its rail")
            current = columns[f"i(vp{point.index})"]
            if any(value <= 0 for value in current[1:]):
                raise Failure(f"{where}: the probe current does not flow toward the held rail")
            if abs(current[0]) > LEAKAGE_LIMIT * current[-1]:
                raise Failure(f"{where}: {current[0] * 1e6:.3g} uA flow with the output on its rail, "
                              f"so the output is not held there")
            chords = [offsets[step] / current[step] for step in range(1, SWEEP_STEPS + 1)]
            results.append({
                "cell": cell.name,
                "pin": pin,
                "level": point.level,
                "inputs": point.describe(),
                "alike": point.alike,
                "resistance": chords[-1],
                "chord_ratio": max(chords) / chords[-1],
            })
    return results


def pack(plans, corner, build, models):
    decks = []
    units = []
    load = 0
    for (cell, pin), plan in plans:
        points = plan["points"]["low"] + plan["points"]["high"]
        size = len(cell.devices) * len(points)
        if units and load + size > DECK_LOAD:
            decks.append(Deck(build / corner.name / f"deck_{len(decks):03d}", corner, models, units))
            units = []
            load = 0
        units.append((cell, pin, plan["boundary"], points))
        load += size
    if units:
        decks.append(Deck(build / corner.name / f"deck_{len(decks):03d}", corner, models, units))
    return decks


# REPORT
def write_table(path, plans, corners, best):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w") as table:
        table.write("cell\tpin\tcorner\tvdd\tvolts_off\tr_low_kohm\tr_high_kohm\tworst_inputs_low\tworst_inputs_high\n")
        for corner in corners:
            for (cell, pin), _ in plans:
                fields = [cell.name, pin, corner.name, f"{corner.supply:.2f}", f"{corner.offset:.3f}"]
                resistances = []
                inputs = []
                for level in LEVELS:
                    result = best.get((corner.name, cell.name, pin, level))
                    resistances.append("-" if result is None else f"{result['resistance'] / 1e3:.5g}")
                    inputs.append("-" if result is None else result["inputs"])
                table.write("\t".join(fields + resistances + inputs) + "\n")


def write_points(path, corners, measured):
    with path.open("w") as table:
        table.write("cell\tpin\tcorner\tlevel\tinputs\tcombinations_alike\tr_kohm\tchord_ratio\n")
        for corner in corners:
            for result in sorted(measured[corner.name], key=lambda item: (item["cell"], item["pin"], item["level"])):
                table.write(f"{result['cell']}\t{result['pin']}\t{corner.name}\t{result['level']}\t{result['inputs']}\t"
                            f"{result['alike']}\t{result['resistance'] / 1e3:.5g}\t{result['chord_ratio']:.6f}\n")


def summary(plans, corners, best, measured):
    lines = []
    for corner in corners:
        chosen = [(result["resistance"], cell.name, pin, level)
                  for (cell, pin), _ in plans for level in LEVELS
                  for result in [best.get((corner.name, cell.name, pin, level))] if result is not None]
        held = sum(plan["combinations"][level] for _, plan in plans for level in LEVELS)
        lines.append(f"{corner.name} ({corner.supply:.2f} V, {corner.offset:.3f} V off the rail): "
                     f"{len(plans)} output pins, {held} held input and state combinations, "
                     f"{len(measured[corner.name])} operating points simulated")
        lines.append("  largest holding resistances:")
        for resistance, cell, pin, level in sorted(chosen, reverse=True)[:10]:
            lines.append(f"    {resistance / 1e3:8.3f} kohm  held {level:<4}  {cell}:{pin}")
        ratio = max(result["chord_ratio"] for result in measured[corner.name])
        rising = [result for result in measured[corner.name] if result["chord_ratio"] > 1 + CHORD_TOLERANCE]
        lines.append(f"  chord resistance at smaller offsets: at most {ratio:.4f} times the value at the margin"
                     + (f", {len(rising)} points exceed it" if rising else ""))
        for result in rising[:10]:
            lines.append(f"    {result['cell']}:{result['pin']} held {result['level']} ({result['inputs']}) "
                         f"ratio {result['chord_ratio']:.4f}")
        # The glitch bound takes the chord at the margin as the largest, so a larger one fails.
        if rising:
            print("\n".join(lines))
            raise Failure(f"{corner.name}: {len(rising)} points hold with a larger chord resistance below the margin "
                          f"than at it")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Holding resistance of standard-cell outputs from the device models")
    parser.add_argument("--netlist", action="append", default=[], type=Path, help="routed Verilog netlist")
    parser.add_argument("--pair", action="append", default=[], help="CELL:PIN")
    parser.add_argument("--corner", action="append", default=[], help="SECTION:TEMPERATURE:SUPPLY, e.g. ss:100:1.60")
    parser.add_argument("--volts-off", action="append", default=[],
                        help="SECTION:VOLTS, output offset from the rail (default 0.3 of the supply)")
    parser.add_argument("--every-combination", action="store_true",
                        help="simulate every held combination and state, not one per output-stage condition")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--build", type=Path, default=Path("build/holding_resistance"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    try:
        if not arguments.corner:
            raise Failure("no --corner given")
        corners = [Corner(text) for text in arguments.corner]
        if len({corner.name for corner in corners}) != len(corners):
            raise Failure("a corner is given twice")
        apply_offsets(corners, arguments.volts_off)
        corner_names = ", ".join(corner.name for corner in corners)
        if not 1 <= arguments.jobs <= 4:
            raise Failure("--jobs must be between 1 and 4")
        if "PDK_ROOT" not in os.environ:
            raise Failure("PDK_ROOT is not set")
        if shutil.which("ngspice") is None:
            raise Failure("ngspice is not on the path")
        pdk = Path(os.environ["PDK_ROOT"]) / "sky130A"
        models = pdk / "libs.tech/combined/sky130.lib.spice"
        spice = pdk / f"libs.ref/{LIBRARY}/spice/{LIBRARY}.spice"
        liberty = pdk / f"libs.ref/{LIBRARY}/lib/{LIBRARY}__tt_025C_1v80.lib"
        for path in (models, spice, liberty, *arguments.netlist):
            if not path.is_file():
                raise Failure(f"{path}: no such file")
        cells = read_cells(spice, liberty)

        pairs = set()
        for path in arguments.netlist:
            pairs |= pairs_from_netlist(path, cells)
        for text in arguments.pair:
            name, _, pin = text.partition(":")
            if name not in cells:
                raise Failure(f"cell {name} pin {pin} ({corner_names}): no such cell in {spice.name}")
            if pin not in cells[name].ports:
                raise Failure(f"cell {name} pin {pin} ({corner_names}): no such pin in the cell netlist")
            if cells[name].directions.get(pin) != "output":
                raise Failure(f"cell {name} pin {pin} ({corner_names}): not an output in {liberty.name}")
            pairs.add((name, pin))
        if not pairs:
            raise Failure("no output pins to measure, give --netlist or --pair")

        by_cell = defaultdict(list)
        for name, pin in sorted(pairs):
            cell = cells[name]
            if pin not in cell.ports:
                raise Failure(f"cell {name} pin {pin} ({corner_names}): the pin is not a port of the cell netlist")
            if cell.unknown:
                raise Failure(f"cell {name} pin {pin} ({corner_names}): devices other than transistors and poly "
                              f"resistors ({', '.join(cell.unknown)}) are not handled")
            by_cell[name].append(pin)
        for name in by_cell:
            cells[name].index()

        jobs = [(cells[name], pins, corner_names, arguments.every_combination)
                for name, pins in sorted(by_cell.items())]
        with multiprocessing.Pool(arguments.jobs) as pool:
            planned = dict(pool.imap(plan_cell, jobs))
            plans = [((cells[name], pin), planned[name][pin]) for name, pins in sorted(by_cell.items()) for pin in pins]
            decks = [deck for corner in corners for deck in pack(plans, corner, arguments.build, models)]
            order = sorted(range(len(decks)), key=lambda number: -decks[number].load())
            measured = {corner.name: [] for corner in corners}
            for number, results in zip(order, pool.imap(run_deck, [decks[number] for number in order])):
                measured[decks[number].corner.name] += results

        best = {}
        for corner in corners:
            for result in measured[corner.name]:
                key = (corner.name, result["cell"], result["pin"], result["level"])
                if key not in best or result["resistance"] > best[key]["resistance"]:
                    best[key] = result
        write_table(arguments.out, plans, corners, best)
        write_points(arguments.build / "points.tsv", corners, measured)
        print(summary(plans, corners, best, measured))
    except Failure as problem:
        sys.exit(f"holding_resistance: {problem}")


if __name__ == "__main__":
    main()
