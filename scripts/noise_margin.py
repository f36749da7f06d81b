#!/usr/bin/env python3

import argparse
import itertools
import math
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

LIBRARY = "sky130_fd_sc_hd"
RAILS = {"VPWR": 1, "VPB": 1, "VGND": 0, "VNB": 0}
SECTIONS = ("ss", "tt", "ff")

COARSE_STEP = 0.025  # V
FINE_STEP = 0.001  # V
WINDOW_STEPS = 2  # coarse intervals refined around a crossing
SENSITIVE_GAIN = 0.5  # coarse secant gain that earns a refinement
SAME_BRANCH = 0.010  # V
MAX_SIDE_INPUTS = 6  # every combination up to here, a fixed sample of 64 beyond
MAX_STATE_NETS = 8
DECK_LOAD = 400  # transistor instances per deck
LATCH_LOAD = 300  # the same for decks of latches, whose flips are slow to converge
DECK_TIMEOUT = 900  # s


class Failure(Exception):
    pass


# CORNERS
class Corner:
    def __init__(self, text):
        fields = text.split(":")
        if len(fields) != 3 or fields[0] not in SECTIONS:
            raise Failure(f"corner {text}: expected SECTION:TEMPERATURE:SUPPLY, SECTION one of {', '.join(SECTIONS)}")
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
        self.intervals = max(1, round(self.supply / COARSE_STEP))


# CELL NETLISTS
class Device:
    def __init__(self, name, drain, gate, source, polarity):
        self.name = name
        self.drain = drain
        self.gate = gate
        self.source = source
        self.polarity = polarity

    def conducts(self, gate_value):
        if gate_value is None:
            return None
        return gate_value == (1 if self.polarity == "n" else 0)


class Cell:
    def __init__(self, name, ports, text):
        self.name = name
        self.ports = ports
        self.text = text
        self.devices = []
        self.others = []
        self.inputs = []
        self.clocks = set()
        self.enables = set()

    def index(self):
        self.gated = defaultdict(list)
        self.channel = defaultdict(list)
        for device in self.devices:
            self.gated[device.gate].append(device)
            self.channel[device.drain].append(device)
            self.channel[device.source].append(device)
        self.nets = sorted({net for device in self.devices for net in (device.drain, device.gate, device.source)}
                           | set(self.ports))
        self.internal = [net for net in self.nets if net not in RAILS and net not in self.inputs]
        self.components = self.channel_components()
        self.looped = self.feedback_components()
        self.storage = self.state_nets()
        self.hidden = [net for net in self.storage if net not in self.ports]

    def stack_node(self, net):
        if net in self.ports or net in self.gated:
            return False
        return len({device.polarity for device in self.channel[net]}) == 1

    # The first stage of a pin is the set of nets on the channels of the
    # transistors that the pin gates, rails and inputs aside. A node inside a
    # transistor stack is not a stage output, so the walk goes on through the
    # stack to the net that drives gates or a port.
    def first_stage(self, pin):
        stage = set()
        pending = list(self.gated.get(pin, []))
        walked = set(device.name for device in pending)
        while pending:
            device = pending.pop()
            for net in (device.drain, device.source):
                if net in RAILS or net in self.inputs:
                    continue
                if not self.stack_node(net):
                    stage.add(net)
                    continue
                for other in self.channel[net]:
                    if other.name not in walked:
                        walked.add(other.name)
                        pending.append(other)
        return sorted(stage)

    def channel_components(self):
        parent = {net: net for net in self.internal}

        def root(net):
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for device in self.devices:
            if device.drain in parent and device.source in parent:
                parent[root(device.drain)] = root(device.source)
        return {net: root(net) for net in self.internal}

    def feedback_components(self):
        edges = defaultdict(set)
        for device in self.devices:
            if device.gate not in self.components:
                continue
            for net in (device.drain, device.source):
                if net in self.components:
                    edges[self.components[device.gate]].add(self.components[net])
        looped = set()
        order = {}
        low = {}
        stack = []
        on_stack = set()
        counter = itertools.count()

        def visit(node):
            order[node] = low[node] = next(counter)
            stack.append(node)
            on_stack.add(node)
            for successor in edges[node]:
                if successor not in order:
                    visit(successor)
                    low[node] = min(low[node], low[successor])
                elif successor in on_stack:
                    low[node] = min(low[node], order[successor])
            if low[node] == order[node]:
                members = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    members.append(member)
                    if member == node:
                        break
                if len(members) > 1 or node in edges[node]:
                    looped.update(members)

        for node in sorted(set(self.components.values())):
            if node not in order:
                visit(node)
        return looped

    # Nets that can hold a state: inside a feedback loop and driving both
    # transistor polarities, as the input of a latch inverter does.
    def state_nets(self):
        nets = []
        for net in self.internal:
            if self.components[net] not in self.looped:
                continue
            if {device.polarity for device in self.gated.get(net, [])} == {"n", "p"}:
                nets.append(net)
        return nets

    # The DC levels of the first stage depend only on the channel-connected
    # components that reach its gates, directly or through other components,
    # and on the cell inputs among those gates.
    def cone(self, pin, stage):
        seen = set()
        pending = [self.components[net] for net in stage]
        found = set()
        while pending:
            component = pending.pop()
            if component in seen:
                continue
            seen.add(component)
            for net in self.internal:
                if self.components[net] != component:
                    continue
                for device in self.channel[net]:
                    if device.gate in self.inputs:
                        found.add(device.gate)
                    elif device.gate in self.components:
                        pending.append(self.components[device.gate])
        found.discard(pin)
        nets = [net for net in self.internal if self.components[net] in seen]
        return [net for net in self.inputs if net in found], nets

    # SWITCH-LEVEL LOGIC
    def settle(self, fixed, start):
        values = dict(start)
        values.update(RAILS)
        values.update(fixed)
        sources = set(RAILS) | set(self.inputs) | set(fixed)
        for _ in range(4 * len(self.internal) + 4):
            changed = False
            for net in self.internal:
                if net in fixed:
                    continue
                value = self.driven(net, values, sources)
                if value != values.get(net):
                    values[net] = value
                    changed = True
            if not changed:
                return values
        raise Failure(f"{self.name}: switch-level evaluation does not settle")

    def driven(self, net, values, sources):
        # Sources reached through conducting channels
        certain = set()
        possible = set()
        seen = {(net, True)}
        pending = [(net, True)]
        while pending:
            here, sure = pending.pop()
            for device in self.channel[here]:
                state = device.conducts(values.get(device.gate))
                if state is False:
                    continue
                there = device.source if device.drain == here else device.drain
                path_sure = sure and state is True
                if there in sources:
                    possible.add(values[there])
                    if path_sure:
                        certain.add(values[there])
                    continue
                if (there, path_sure) in seen or (there, True) in seen:
                    continue
                seen.add((there, path_sure))
                pending.append((there, path_sure))

        # Stored charge where nothing drives
        stored = values.get(net)
        if not possible:
            return stored
        if len(possible) > 1:
            return None
        value = possible.pop()
        if certain or stored == value:
            return value
        return None


def plain_transistor(words):
    keys = {word.split("=")[0].lower() for word in words[6:]}
    return {"w", "l"} <= keys <= {"w", "l", "m"}


def read_cells(spice_path, liberty_path):
    # Subcircuits
    cells = {}
    lines = []
    for raw in Path(spice_path).read_text().splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)
    cell = None
    body = []
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            cell = Cell(words[1], words[2:], None)
            body = [line]
        elif keyword == ".ends" and cell is not None:
            body.append(line)
            cell.text = "\n".join(body)
            cells[cell.name] = cell
            cell = None
        elif cell is not None:
            body.append(line)
            model = words[5] if len(words) > 5 else ""
            if words[0][0] in "Xx" and re.fullmatch(r"sky130_fd_pr__(special_)?[np]fet_\w+", model):
                polarity = "n" if "nfet" in model else "p"
                cell.devices.append(Device(words[0], words[1], words[2], words[3], polarity))
                if not plain_transistor(words):
                    cell.others.append(words[0])
            else:
                cell.others.append(words[0])

    # Pin directions and clocks
    name = pin = None
    for line in Path(liberty_path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            name, pin = found.group(1), None
            continue
        found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*(direction|clock|clock_gate_enable_pin)\s*:\s*"?(\w+)"?', line)
        if not found or name not in cells or pin is None:
            continue
        key, value = found.groups()
        if key == "direction" and value == "input" and pin not in cells[name].inputs:
            cells[name].inputs.append(pin)
        elif key == "clock" and value == "true":
            cells[name].clocks.add(pin)
        elif key == "clock_gate_enable_pin" and value == "true":
            cells[name].enables.add(pin)

    for cell in cells.values():
        cell.index()
    return cells


# MACROS
# A macro's input pin is judged by the subcircuit whose transistors it gates
# first, found by following the pin's net down the hierarchy. That leaf is
# simulated alone, with its supply ports on the rails and every other input
# at both levels, as a cell's side inputs are.
SUPPLY_NAMES = {"vdd": "VPWR", "vccd1": "VPWR", "vpwr": "VPWR", "gnd": "VGND", "vssd1": "VGND", "vgnd": "VGND"}


class Macro:
    def __init__(self, path):
        self.path = path
        self.subcircuits = {}
        self.directions = {}
        self.read()
        used = {words[-1] for _, _, body in self.subcircuits.values() for words in body if not is_device(words)}
        tops = [name for name in self.subcircuits if name not in used]
        if path.stem.lower() in tops:
            tops = [path.stem.lower()]
        if len(tops) != 1:
            raise Failure(f"{path}: expected one top subcircuit or one named as the file, found {', '.join(tops) or 'none'}")
        self.key = tops[0]
        self.name, self.ports, _ = self.subcircuits[self.key]
        self.inputs = [port for port in self.ports if self.directions.get((self.key, port.lower())) == "I"]
        if not self.inputs:
            raise Failure(f"{path}: the top subcircuit {self.name} lists no input pin in its PININFO")
        self.leaves = {}

    def read(self):
        lines = []
        for raw in self.path.read_text().splitlines():
            if raw.startswith("+") and lines:
                lines[-1] += " " + raw[1:]
            else:
                lines.append(raw)
        current = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0].upper() == "*.PININFO" and current:
                for item in words[1:]:
                    port, _, direction = item.rpartition(":")
                    self.directions[(current, port.lower())] = direction
                continue
            if words[0].startswith("*"):
                continue
            keyword = words[0].lower()
            if keyword == ".subckt":
                current = words[1].lower()
                self.subcircuits[current] = (words[1], words[2:], [])
            elif keyword == ".ends":
                current = None
            elif current:
                self.subcircuits[current][2].append([word.lower() for word in words])

    def gated(self, key, net):
        found = []
        for words in self.subcircuits[key][2]:
            if is_device(words):
                if words[2] == net:
                    found.append((key, net))
                continue
            nodes = [word for word in words[1:] if "=" not in word]
            child = nodes.pop()
            if child not in self.subcircuits:
                raise Failure(f"{self.path}: instance {words[0]} of {child}, which the netlist does not define")
            ports = [port.lower() for port in self.subcircuits[child][1]]
            for port, node in zip(ports, nodes):
                if node == net:
                    found += self.gated(child, port)
        return found

    # The stage of every input pin, as (leaf cell, leaf pin)
    def stages(self):
        stages = {}
        for pin in self.inputs:
            found = sorted(set(self.gated(self.key, pin.lower())))
            if not found:
                raise Failure(f"macro {self.name} pin {pin}: no transistor gate on the pin's net")
            if len(found) > 1:
                raise Failure(f"macro {self.name} pin {pin}: gates transistors in {len(found)} subcircuits "
                              f"({', '.join(key for key, _ in found)}), expected one")
            key, port = found[0]
            stages[pin] = (self.leaf(key), port)
        return stages

    def leaf(self, key):
        if key in self.leaves:
            return self.leaves[key]
        name, ports, body = self.subcircuits[key]

        def mapped(net):
            return SUPPLY_NAMES.get(net, net)

        ports = [mapped(port.lower()) for port in ports]
        if "VPWR" not in ports or "VGND" not in ports:
            raise Failure(f"macro {self.name}: subcircuit {name} has no supply port among {', '.join(ports)}")
        cell = Cell(name, ports, None)
        lines = [f".subckt {name} {' '.join(ports)}"]
        for words in body:
            if not is_device(words) or not plain_transistor(words):
                raise Failure(f"macro {self.name}: subcircuit {name} holds {words[0]}, which is not a transistor")
            nets = [mapped(net) for net in words[1:5]]
            lines.append(" ".join([words[0], *nets, *words[5:]]))
            cell.devices.append(Device(words[0], nets[0], nets[1], nets[2], "n" if "nfet" in words[5] else "p"))
        lines.append(".ends")
        cell.text = "\n".join(lines)
        channels = {net for device in cell.devices for net in (device.drain, device.source)}
        gates = {device.gate for device in cell.devices}
        cell.inputs = [port for port in ports if port not in RAILS and port in gates and port not in channels]
        cell.index()
        self.leaves[key] = cell
        return cell


def is_device(words):
    return len(words) > 5 and words[0][0] in "Xx" and re.fullmatch(r"sky130_fd_pr__(special_)?[np]fet_\w+", words[5])


# PAIRS TO JUDGE
def macro_pairs(text, path, macros):
    pairs = set()
    names = "|".join(re.escape(name) for name in macros)
    if not names:
        return pairs
    instance = re.compile(rf"^\s*({names})\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
    for found in instance.finditer(text):
        macro = macros[found.group(1)]
        for pin, net in connection.findall(found.group(3)):
            if net.startswith("{"):
                items = [item.strip() for item in net[1:-1].split(",")]
                width = sum(port.startswith(pin + "[") for port in macro.ports)
                if width and width != len(items):
                    raise Failure(f"{path}: {len(items)} nets on the {width}-bit pin {pin} of {macro.name}")
                bits = [(f"{pin}[{len(items) - 1 - position}]", item) for position, item in enumerate(items)]
            else:
                bits = [(pin, net)]
            for name, item in bits:
                if name not in macro.inputs:
                    if any(port.startswith(name.split("[")[0] + "[") or port == name for port in macro.inputs):
                        raise Failure(f"{path}: pin {name} of {macro.name} is not a single input bit")
                    continue
                if item and not re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+", item):
                    pairs.add((macro.name, name))
    return pairs


def pairs_from_netlists(paths, cells, macros):
    pairs = set()
    instance = re.compile(rf"^\s*({LIBRARY}__\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    others = set()
    for path in paths:
        text = Path(path).read_text()
        for found in instance.finditer(text):
            master = found.group(1)
            if master not in cells:
                raise Failure(f"{path}: cell {master} is not in the library netlist")
            for pin, net in connection.findall(found.group(3)):
                if net and pin in cells[master].inputs:
                    pairs.add((master, pin))
        pairs |= macro_pairs(text, path, macros)
        masters = re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|[A-Za-z_]\S*)\s*\(", text, re.M)
        others |= {master for master in masters if not master.startswith(LIBRARY + "__") and master not in macros
                   and master not in ("module", "input", "output", "inout", "wire", "assign")}
    return pairs, others


def is_antenna_diode(cell):
    return not cell.devices and all(name.upper().startswith("XD") for name in cell.others)


def receiver_class(cell, pin):
    if pin in cell.clocks or pin in cell.enables:
        return "clock"
    if pin in ("RESET_B", "SET_B", "RESET", "SET"):
        return "asynchronous set/reset"
    if pin == "SCE":
        return "scan enable"
    return "other"


# SWEEP PLAN
class Sweep:
    def __init__(self, cell, pin, direction, side, start, stage, state):
        self.cell = cell
        self.pin = pin
        self.direction = direction
        self.side = side
        self.start = start
        self.stage = stage
        self.state = state
        self.saved = sorted(set(stage) | set(state))


def combinations(cell, pin, side):
    if len(side) <= MAX_SIDE_INPUTS:
        return [dict(zip(side, values)) for values in itertools.product((0, 1), repeat=len(side))]
    sample = random.Random(f"{cell.name}:{pin}")
    chosen = {tuple([0] * len(side)), tuple([1] * len(side))}
    while len(chosen) < 2 ** MAX_SIDE_INPUTS:
        chosen.add(tuple(sample.randint(0, 1) for _ in side))
    return [dict(zip(side, values)) for values in sorted(chosen)]


# Inputs outside the cone are held low, since they cannot move the first
# stage. Every combination of the inputs in the cone and every value of its
# storage nets is settled at switch level with the pin at its starting level,
# then with the pin at the other level. A sweep is simulated where a
# first-stage net changes or is unknown. A direction in which none changes
# has no margin (RESET_B rising, where the latches hold the reset state).
def plan_pin(cell, pin):
    stage = cell.first_stage(pin)
    if not stage:
        raise Failure(f"{cell.name} pin {pin}: no first stage found")
    side, cone = cell.cone(pin, stage)
    outside = {net: 0 for net in cell.inputs if net != pin and net not in side}
    storage = [net for net in cell.storage if net in cone]
    if len(storage) > MAX_STATE_NETS:
        raise Failure(f"{cell.name} pin {pin}: {len(storage)} storage nets, more than {MAX_STATE_NETS}")
    sweeps = []
    quiet = []
    for direction, (begin, end) in (("rise", (0, 1)), ("fall", (1, 0))):
        seen = set()
        for combination in combinations(cell, pin, side):
            fixed = dict(outside, **combination)
            for stored in itertools.product((0, 1), repeat=len(storage)):
                forced = cell.settle(dict(fixed, **{pin: begin}, **dict(zip(storage, stored))), {})
                start = cell.settle(dict(fixed, **{pin: begin}), forced)
                key = (tuple(combination.items()), tuple(start.get(net) for net in storage))
                if key in seen:
                    continue
                seen.add(key)
                finish = cell.settle(dict(fixed, **{pin: end}), start)
                if any(start.get(net) is None or finish.get(net) is None or start[net] != finish[net]
                       for net in stage):
                    sweeps.append(Sweep(cell, pin, direction, fixed, start, stage, storage))
        if not any(sweep.direction == direction for sweep in sweeps):
            quiet.append(direction)
    if len(quiet) == 2:
        raise Failure(f"{cell.name} pin {pin}: no side-input combination or stored state leaves "
                      f"the first stage sensitive")
    return stage, side, sweeps, quiet


# DECKS
class Deck:
    def __init__(self, folder, title, corner, models, cells, stage, steps):
        self.folder = folder
        self.title = title
        self.corner = corner
        self.models = models
        self.cells = cells
        self.stage = stage
        self.steps = steps
        self.groups = []


class Group:
    def __init__(self, sweep):
        self.label = (sweep.cell.name, sweep.pin)
        self.latch = bool(sweep.state)
        self.load = len(sweep.cell.devices)
        self.lines = []
        self.vectors = []


def port_map(sweep, index, driver):
    nodes = []
    for port in sweep.cell.ports:
        if port in RAILS:
            nodes.append("vdd" if RAILS[port] else "0")
        elif port == sweep.pin:
            nodes.append(driver)
        elif port in sweep.side:
            nodes.append("vdd" if sweep.side[port] else "0")
        else:
            nodes.append(f"o{index}_{port}".lower())
    return nodes


def node_name(sweep, index, net):
    if net in sweep.cell.ports:
        return f"o{index}_{net}".lower()
    if sweep.state and net in sweep.cell.hidden:
        return f"s{index}_{sweep.cell.hidden.index(net)}"
    return f"x{index}.{net}".lower()


# A stored state is set by clamping the state nets through 1 kOhm while the
# sweep variable is below zero, for two points with the pin at its starting
# level. The clamp is released at zero. A nodeset alone would not hold it: at
# the second point of a DC sweep the device predictor extrapolates from an
# empty history and can flip a latch. The nodesets still guide a point that
# ngspice has to solve again from scratch.
def instance_lines(sweep, index, driver, state):
    cell = sweep.cell
    nodes = " ".join(port_map(sweep, index, driver))
    if not sweep.state:
        return [f"X{index} {nodes} {cell.name}"]
    hidden = " ".join(f"s{index}_{position}" for position in range(len(cell.hidden)))
    lines = [f"X{index} {nodes} {hidden} {cell.name}__open"]
    for net, value in state.items():
        node = node_name(sweep, index, net)
        lines.append(f"B{node} {node} 0 I=V(hold)*(V({node})-({value:.6g}))*1m")
        lines.append(f".nodeset v({node})={value:.6g}")
    return lines


def deck_text(deck, groups):
    corner = deck.corner
    lines = [f"* {deck.title}", f'.lib "{deck.models}" {corner.section}']

    # Cells and their open copies
    needed = {group.label[0] for group in groups}
    for cell in deck.cells:
        if cell.name in needed:
            lines.append(cell.text)
            if cell.hidden:
                body = cell.text.splitlines()[1:]
                lines.append("\n".join([f".subckt {cell.name}__open {' '.join(cell.ports + cell.hidden)}"] + body))

    # A gain is taken over steps of 1 mV in the fine sweeps, so their points
    # are solved to 1e-5 of the level. The default tolerance allows errors of
    # a millivolt, which device bypass leaves in place.
    step = 1 / deck.steps
    supply = f"{corner.supply:g}"
    lines += [
        f".temp {corner.temperature:g}",
        ".option itl1=400 itl2=400 " + ("bypass=1" if deck.stage == "coarse" else "reltol=1e-5 vntol=1e-8"),
        f"Vsupply vdd 0 {supply}",
        "Vsweep sweep 0 0",
        f"Bhold hold 0 V=u(-V(sweep)-{step / 2!r})",
        f"Brise rise 0 V={supply}*max(V(sweep),0)",
        f"Bfall fall 0 V={supply}*(1-max(V(sweep),0))",
    ]

    # Instances and saved levels
    for group in groups:
        lines += group.lines
    vectors = [vector for group in groups for vector in group.vectors]
    for start in range(0, len(vectors), 8):
        lines.append(".save " + " ".join(f"v({vector})" for vector in vectors[start:start + 8]))
    lines += [
        ".control",
        f"dc Vsweep {-2 * step!r} {1 + step / 2!r} {step!r}",
        "write sweep.raw",
        ".endc",
        ".end",
    ]
    return "\n".join(lines) + "\n"


ERROR_LINE = re.compile(r"^\s*error|simulation\(s\) aborted|iteration limit|singular matrix|no convergence"
                        r"|timestep too small|fatal", re.I)


def read_raw(path, vectors, steps):
    # Header
    data = Path(path).read_bytes()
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
            name = fields[1]
            names.append(name[2:-1] if name.startswith("v(") and name.endswith(")") else name)
            if len(names) == variables:
                listing = False
            continue
        key, _, value = line.partition(":")
        if key in ("Title", "Date", "Command", "Plotname", "Flags"):
            if key == "Flags" and value.strip() != "real":
                raise Failure(f"{path}: flags {value.strip()}, expected real")
            continue
        if key == "No. Variables":
            variables = int(value)
        elif key == "No. Points":
            points = int(value)
        elif key == "Variables":
            listing = True
        else:
            raise Failure(f"{path}: unparsed line {line!r}")

    # Levels, the two clamped points dropped
    if points != steps + 3:
        raise Failure(f"{path}: {points} sweep points, expected {steps + 3}")
    body = data[marker + len(b"Binary:\n"):]
    if len(names) != variables or len(body) != 8 * points * variables:
        raise Failure(f"{path}: {len(body)} data bytes do not match {points} points of {variables} vectors")
    values = memoryview(body).cast("d")
    columns = {name: values[column::variables].tolist()[2:] for column, name in enumerate(names)}
    scale = columns.get("v-sweep", [])
    if not scale or abs(scale[0]) > 1e-9 or abs(scale[-1] - 1) > 1e-9:
        raise Failure(f"{path}: the sweep does not run from 0 to 1")
    missing = [vector for vector in vectors if vector not in columns]
    if missing:
        raise Failure(f"{path}: vectors missing, first {missing[0]}")
    return {vector: columns[vector] for vector in vectors}


def simulate(deck, groups, folder):
    folder.mkdir(parents=True, exist_ok=True)
    # The kit's own spinit turns on a compatibility mode. The decks run in
    # ngspice's ordinary mode instead, because the netlists need none of it,
    # and another compatibility mode moved some margins by up to 20 mV. A deck pays for
    # that in model expansion, which grows faster than the number of
    # transistors, so decks are kept small.
    (folder / ".spiceinit").write_text("set ng_nomodcheck\nset num_threads=1\n")
    (folder / "deck.sp").write_text(deck_text(deck, groups))
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    names = ", ".join(f"{cell} pin {pin}" for cell, pin in sorted({group.label for group in groups}))
    where = f"{names} at {deck.corner.name} ({folder})"
    log = folder / "ngspice.log"
    try:
        with log.open("w") as handle:
            run = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, env=environment, stdout=handle,
                                 stderr=subprocess.STDOUT, timeout=DECK_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{where}: ngspice took longer than {DECK_TIMEOUT} s")
    errors = [line for line in log.read_text().splitlines() if ERROR_LINE.search(line)]
    if run.returncode != 0 or errors:
        detail = errors[0].strip() if errors else f"exit status {run.returncode}"
        raise Failure(f"{where}: ngspice failed: {detail}")
    vectors = [vector for group in groups for vector in group.vectors]
    try:
        return read_raw(folder / "sweep.raw", vectors, deck.steps)
    except Failure as problem:
        raise Failure(f"{where}: {problem}")


# A failing deck is split into one deck per cell and pin, so the message
# names the pin that fails.
def run_deck(deck):
    try:
        return simulate(deck, deck.groups, deck.folder)
    except Failure:
        if len({group.label for group in deck.groups}) == 1:
            raise
    columns = {}
    labels = sorted({group.label for group in deck.groups})
    for number, label in enumerate(labels):
        part = [group for group in deck.groups if group.label == label]
        columns.update(simulate(deck, part, deck.folder / f"part_{number:02d}"))
    return columns


# A deck pays about 5 s to load the models, and every Newton iteration of
# a sweep point runs over the whole deck. A latch that flips takes hundreds
# of iterations at the fast corner, so latches go in smaller decks.
def pack(groups, corner, stage, build, models, cells, title, steps):
    decks = []
    for latch, limit in ((False, DECK_LOAD), (True, LATCH_LOAD)):
        deck = None
        for group in groups:
            if group.latch != latch:
                continue
            if deck is None or load + group.load > limit:
                folder = build / corner.name / f"{stage}_{len(decks):03d}"
                title_line = f"{title} at {corner.name}, deck {len(decks)}"
                deck = Deck(folder, title_line, corner, models, cells, stage, steps)
                decks.append(deck)
                load = 0
            deck.groups.append(group)
            load += group.load
    return decks


# COARSE SWEEPS
def coarse_groups(plans, corner):
    groups = []
    for (cell, pin), plan in plans.items():
        for sweep in plan["sweeps"]:
            group = Group(sweep)
            index = sweep.index
            state = {net: sweep.start[net] * corner.supply for net in sweep.state
                     if sweep.start.get(net) is not None}
            group.lines += instance_lines(sweep, index, sweep.direction, state)
            group.vectors += [node_name(sweep, index, net) for net in sweep.saved]
            groups.append(group)
    return groups


def pin_levels(corner, direction):
    steps = corner.intervals
    if direction == "rise":
        return [corner.supply * step / steps for step in range(steps + 1)]
    return [corner.supply * (steps - step) / steps for step in range(steps + 1)]


# The crossing lies at most one interval before the first coarse interval
# whose secant gain reaches 1, as long as the gain grows toward the switching
# point. The window starts one interval back and the fine sweep checks that
# the gain is still below 1 there.
def window(levels, curve, supply):
    if max(curve) - min(curve) < supply / 2:
        return None
    steps = len(levels) - 1
    gains = [abs((curve[step + 1] - curve[step]) / (levels[step + 1] - levels[step])) for step in range(steps)]
    first = next((step for step, gain in enumerate(gains) if gain >= 1), None)
    if first is None:
        if max(gains) < SENSITIVE_GAIN:
            return None
        first = gains.index(max(gains)) + 1
    start = min(max(first - 1, 0), steps - WINDOW_STEPS)
    return start, start + WINDOW_STEPS


# FINE SWEEPS
class Window:
    def __init__(self, sweep, corner, first, last, nets, state, begin, finish=None, origin=None):
        self.sweep = sweep
        self.corner = corner
        self.first = first
        self.last = last
        self.nets = nets
        self.state = state
        self.begin = begin
        self.finish = finish
        self.origin = origin


def first_windows(plans, corner, coarse):
    windows = []
    for plan in plans.values():
        for sweep in plan["sweeps"]:
            levels = pin_levels(corner, sweep.direction)
            curves = {net: coarse[node_name(sweep, sweep.index, net)] for net in sweep.saved}
            spans = defaultdict(list)
            for net in sweep.stage:
                span = window(levels, curves[net], corner.supply)
                if span:
                    spans[span].append(net)
            origin = {net: curves[net][0] for net in sweep.saved}
            for (start, end), nets in sorted(spans.items()):
                windows.append(Window(sweep, corner, levels[start], levels[end], nets,
                                      {net: curves[net][start] for net in sweep.state},
                                      {net: curves[net][start] for net in nets},
                                      {net: curves[net][end] for net in nets}, origin))
    return windows


def fine_groups(windows, counter):
    groups = []
    for window in windows:
        sweep = window.sweep
        group = Group(sweep)
        groups.append(group)
        index = window.index = next(counter)
        span = window.last - window.first
        group.lines.append(f"Bp{index} p{index} 0 V={window.first!r}+({span!r})*max(V(sweep),0)")
        group.lines += instance_lines(sweep, index, f"p{index}", window.state)
        group.vectors += [node_name(sweep, index, net) for net in sorted(set(window.nets) | set(sweep.state))]
    return groups


# The gain is the secant over each fine step, placed at its middle, and the
# level where it first reaches 1 is interpolated between two middles.
def crossing(levels, curve):
    for step in range(len(levels) - 1):
        middle = (levels[step] + levels[step + 1]) / 2
        gain = abs((curve[step + 1] - curve[step]) / (levels[step + 1] - levels[step]))
        if gain >= 1:
            if step == 0:
                return levels[0], True
            fraction = (1 - previous_gain) / (gain - previous_gain)
            return previous_middle + fraction * (middle - previous_middle), False
        previous_middle, previous_gain = middle, gain
    return None, False


# The coarse sweep can misplace a window near a latch flip: with a step of
# 25 mV and the loose tolerance, Newton may land in the other state early, or
# hold a state a little past the point where it vanishes. Where the fine sweep
# still holds the old state at the end of its window, the search goes on from
# there to the end of the sweep. Where it does not start on the coarse branch,
# or starts with a gain of 1 already, the sweep is run again at the fine step
# from its own start.
def judge(window, steps, columns, found, details):
    sweep = window.sweep
    corner = window.corner
    levels = [window.first + (window.last - window.first) * step / steps for step in range(steps + 1)]
    where = f"{sweep.cell.name} pin {sweep.pin} at {corner.name}"
    side = " ".join(f"{name}={value}" for name, value in sorted(sweep.side.items())) or "-"
    opening = corner.supply - final_level(corner, sweep)
    final = final_level(corner, sweep)
    follow = []
    for net in window.nets:
        curve = columns[node_name(sweep, window.index, net)]
        level, at_edge = crossing(levels, curve)
        if abs(curve[0] - window.begin[net]) > SAME_BRANCH or at_edge:
            if window.origin is None:
                raise Failure(f"{where}: net {net} starts at {curve[0]:.3f} V with a gain of "
                              f"{'1 or more' if at_edge else 'less than 1'} in the fine sweep from "
                              f"{window.first:.3f} V, where the coarse sweep has {window.begin[net]:.3f} V "
                              f"({sweep.direction}, {side})")
            state = {name: window.origin[name] for name in sweep.state}
            follow.append(Window(sweep, corner, opening, window.last, [net], state, {net: window.origin[net]}))
            continue
        if level is not None:
            found[(corner.name, sweep.cell.name, sweep.pin)][sweep.direction].append((level, sweep))
            details.append((sweep.cell.name, sweep.pin, corner.name, sweep.direction, net, side, f"{level:.4f}"))
        elif window.finish and abs(curve[-1] - window.finish[net]) > SAME_BRANCH and window.last != final:
            state = {name: columns[node_name(sweep, window.index, name)][-1] for name in sweep.state}
            follow.append(Window(sweep, corner, window.last, final, [net], state, {net: curve[-1]}))
    return follow


def final_level(corner, sweep):
    return corner.supply if sweep.direction == "rise" else 0.0


def fine_steps(corner, stage):
    if stage == "fine":
        return round(WINDOW_STEPS * corner.supply / corner.intervals / FINE_STEP)
    return math.ceil(corner.supply / FINE_STEP)


def evaluate(plans, corners, build, models, jobs):
    counter = itertools.count(1)
    for plan in plans.values():
        for sweep in plan["sweeps"]:
            sweep.index = next(counter)
    cells = sorted({cell for cell, _ in plans}, key=lambda cell: cell.name)
    ordered = dict(sorted(plans.items(), key=lambda item: (item[0][0].name, item[0][1])))

    # Coarse sweeps
    decks = []
    for corner in corners:
        decks += pack(coarse_groups(ordered, corner), corner, "coarse", build, models, cells,
                      "noise margin coarse sweep", corner.intervals)
    coarse = defaultdict(dict)
    began = time.monotonic()
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        for deck, columns in zip(decks, pool.map(run_deck, decks)):
            coarse[deck.corner.name].update(columns)
    print(f"coarse sweeps: {len(decks)} decks, {time.monotonic() - began:.0f} s", file=sys.stderr)

    # Fine sweeps, then the extended ones
    pending = {corner.name: first_windows(ordered, corner, coarse[corner.name]) for corner in corners}
    found = defaultdict(lambda: {"rise": [], "fall": []})
    details = []
    for stage in ("fine", "extended"):
        decks = []
        for corner in corners:
            groups = fine_groups(pending[corner.name], counter)
            decks += pack(groups, corner, stage, build, models, cells, f"noise margin {stage} sweep",
                          fine_steps(corner, stage))
        columns = defaultdict(dict)
        began = time.monotonic()
        with ProcessPoolExecutor(max_workers=jobs) as pool:
            for deck, result in zip(decks, pool.map(run_deck, decks)):
                columns[deck.corner.name].update(result)
        print(f"{stage} sweeps: {len(decks)} decks, {time.monotonic() - began:.0f} s", file=sys.stderr)
        for corner in corners:
            follow = []
            for window in pending[corner.name]:
                follow += judge(window, fine_steps(corner, stage), columns[corner.name], found, details)
            pending[corner.name] = follow

    # VIL is the lowest crossing of the rising sweeps and VIH the highest of
    # the falling ones, over every first-stage net, combination and state.
    results = {}
    for corner in corners:
        results[corner.name] = {}
        for (cell, pin) in ordered:
            levels = found[(corner.name, cell.name, pin)]
            low = min(levels["rise"], key=lambda item: item[0]) if levels["rise"] else (None, None)
            high = max(levels["fall"], key=lambda item: item[0]) if levels["fall"] else (None, None)
            if low[0] is None and high[0] is None:
                raise Failure(f"{cell.name} pin {pin} at {corner.name}: the first-stage gain never reaches 1")
            results[corner.name][(cell, pin)] = (low[0], high[0], low[1], high[1])
    return results, details


# REPORT
class Row:
    def __init__(self, name, pin, cell, cell_pin, kind):
        self.name = name
        self.pin = pin
        self.cell = cell
        self.cell_pin = cell_pin
        self.kind = kind
        self.key = (cell, cell_pin)


def margin_text(value):
    return "none" if value is None else f"{value:.4f}"


# The side inputs and the stored state of the sweep that set the margin
def inputs_text(sweep):
    if sweep is None:
        return "-"
    items = [f"{net}={value}" for net, value in sorted(sweep.side.items())]
    items += [f"{net}={sweep.start[net]}" for net in sweep.state if sweep.start.get(net) is not None]
    return " ".join(items) or "-"


def write_table(path, rows, plans, corners, results):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w") as table:
        table.write("cell\tpin\tcorner\tvdd\tnml_v\tnmh_v\tvil_v\tvih_v\tstage_nets\tinputs_low\tinputs_high\n")
        for corner in corners:
            for row in rows:
                low, high, low_sweep, high_sweep = results[corner.name][row.key]
                margin_high = None if high is None else corner.supply - high
                stage = plans[row.key]["stage"]
                if row.kind == "SRAM":
                    stage = [f"{row.cell.name}/{net}" for net in stage]
                table.write(f"{row.name}\t{row.pin}\t{corner.name}\t{corner.supply:.2f}\t{margin_text(low)}\t"
                            f"{margin_text(margin_high)}\t{margin_text(low)}\t{margin_text(high)}\t"
                            f"{','.join(stage)}\t{inputs_text(low_sweep)}\t{inputs_text(high_sweep)}\n")


CLASSES = ("clock", "asynchronous set/reset", "scan enable", "SRAM", "other")


def summary(rows, corners, results):
    lines = []
    for corner in corners:
        lines.append(f"{corner.name} ({corner.supply:.2f} V): {len(rows)} pins judged")
        for name in ("all",) + CLASSES:
            chosen = [row for row in rows if name == "all" or row.kind == name]
            if not chosen:
                continue
            lows = [(results[corner.name][row.key][0], row.name, row.pin) for row in chosen]
            highs = [(results[corner.name][row.key][1], row.name, row.pin) for row in chosen]
            lows = [item for item in lows if item[0] is not None]
            highs = [(corner.supply - item[0], item[1], item[2]) for item in highs if item[0] is not None]
            text = f"  {name + ' (' + str(len(chosen)) + ')':<30}"
            if lows:
                value, cell, pin = min(lows)
                text += f" NML {value:.3f} V {cell}:{pin}"
            if highs:
                value, cell, pin = min(highs)
                text += f"   NMH {value:.3f} V {cell}:{pin}"
            lines.append(text)
        quiet = sorted(f"{row.name}:{row.pin}" for row in rows if None in results[corner.name][row.key][:2])
        if quiet:
            lines.append(f"  one side insensitive (margin none): {', '.join(quiet)}")
    return "\n".join(lines)


# SETUP
def parse_corners(texts, jobs):
    if not texts:
        raise Failure("no --corner given")
    corners = [Corner(text) for text in texts]
    if len({corner.name for corner in corners}) != len(corners):
        raise Failure("a corner is given twice")
    if not 1 <= jobs <= 4:
        raise Failure("--jobs must be between 1 and 4")
    return corners


def kit(inputs):
    if "PDK_ROOT" not in os.environ:
        raise Failure("PDK_ROOT is not set")
    if shutil.which("ngspice") is None:
        raise Failure("ngspice is not on the path")
    pdk = Path(os.environ["PDK_ROOT"]) / "sky130A"
    models = pdk / "libs.tech/combined/sky130.lib.spice"
    spice = pdk / f"libs.ref/{LIBRARY}/spice/{LIBRARY}.spice"
    liberty = pdk / f"libs.ref/{LIBRARY}/lib/{LIBRARY}__tt_025C_1v80.lib"
    for path in (models, spice, liberty, *inputs):
        if not path.is_file():
            raise Failure(f"{path}: no such file")
    return models, read_cells(spice, liberty)


def read_macros(paths):
    macros = {}
    for path in paths:
        macro = Macro(path)
        if macro.name in macros:
            raise Failure(f"{path}: the macro {macro.name} is given twice")
        macros[macro.name] = macro
    return macros


def rows_for(pairs, cells, macros, named, where):
    rows = []
    skipped = []
    stages = {}
    for name, pin in sorted(pairs):
        if name in macros:
            macro = macros[name]
            if pin not in macro.inputs:
                raise Failure(f"macro {name} pin {pin} ({where}): no such input pin")
            if name not in stages:
                stages[name] = macro.stages()
            leaf, port = stages[name][pin]
            rows.append(Row(name, pin, leaf, port, "SRAM"))
            continue
        if name not in cells:
            raise Failure(f"cell {name} pin {pin} ({where}): no such cell in {LIBRARY}.spice or the macros")
        cell = cells[name]
        if pin not in cell.inputs:
            raise Failure(f"cell {name} pin {pin} ({where}): no such input pin")
        if pin not in cell.ports:
            raise Failure(f"cell {name} pin {pin} ({where}): the pin is not a port of the cell netlist")
        if is_antenna_diode(cell) and (name, pin) not in named:
            skipped.append(f"{name}:{pin}")
            continue
        if cell.others:
            raise Failure(f"cell {name} pin {pin} ({where}): devices other than transistors "
                          f"({', '.join(cell.others)}) are not handled")
        rows.append(Row(name, pin, cell, pin, receiver_class(cell, pin)))
    return rows, skipped


def named_pairs(texts):
    pairs = set()
    for text in texts:
        name, colon, pin = text.partition(":")
        if not colon or not name or not pin:
            raise Failure(f"--pair {text}: expected CELL:PIN")
        pairs.add((name, pin))
    return pairs


def plan_rows(rows, where):
    plans = {}
    for row in rows:
        if row.key in plans:
            continue
        try:
            stage, side, sweeps, quiet = plan_pin(row.cell, row.cell_pin)
        except Failure as problem:
            raise Failure(f"{problem} ({where})")
        plans[row.key] = {"stage": stage, "side": side, "sweeps": sweeps, "quiet": quiet}
    return plans


def main():
    parser = argparse.ArgumentParser(description="DC noise margins of standard-cell and macro input pins")
    parser.add_argument("--netlist", action="append", default=[], type=Path, help="routed Verilog netlist")
    parser.add_argument("--macro", action="append", default=[], type=Path, help="SPICE netlist of a macro")
    parser.add_argument("--pair", action="append", default=[], help="CELL:PIN")
    parser.add_argument("--corner", action="append", default=[], help="SECTION:TEMPERATURE:SUPPLY, e.g. ss:100:1.60")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--build", type=Path, default=Path("build/noise_margin"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    try:
        corners = parse_corners(arguments.corner, arguments.jobs)
        where = ", ".join(corner.name for corner in corners)
        models, cells = kit(arguments.netlist + arguments.macro)
        macros = read_macros(arguments.macro)

        # Pairs to judge
        named = named_pairs(arguments.pair)
        pairs, others = pairs_from_netlists(arguments.netlist, cells, macros)
        rows, skipped = rows_for(pairs | named, cells, macros, named, where)
        if not rows:
            raise Failure("no cell pins to judge, give --netlist or --pair")
        plans = plan_rows(rows, where)

        # Simulation and tables
        results, details = evaluate(plans, corners, arguments.build, models, arguments.jobs)
        write_table(arguments.out, rows, plans, corners, results)
        with (arguments.build / "crossings.tsv").open("w") as table:
            table.write("cell\tpin\tcorner\tdirection\tnet\tside_inputs\tlevel_v\n")
            for row in details:
                table.write("\t".join(row) + "\n")
    except Failure as problem:
        sys.exit(f"noise_margin: {problem}")

    print(summary(rows, corners, results))
    if skipped:
        print(f"not judged, antenna diodes without a transistor gate: {', '.join(skipped)}")
    if others:
        print(f"not judged, masters without a SPICE netlist (give --macro): {', '.join(sorted(others))}")


if __name__ == "__main__":
    main()
