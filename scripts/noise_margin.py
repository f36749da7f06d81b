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
from collections import defaultdict
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

LIBRARY = "sky130_fd_sc_hd"
RAILS = {"VPWR": 1, "VPB": 1, "VGND": 0, "VNB": 0}
SECTIONS = ("ss", "tt", "ff")

COARSE_STEP = 0.025  # V
FINE_STEP = 0.0005  # V
WINDOW_STEPS = 3  # coarse intervals refined below a crossing
SENSITIVE_GAIN = 0.5  # coarse secant gain that earns a refinement
SAME_BRANCH = 0.010  # V
MAX_SIDE_INPUTS = 6  # every combination up to here, a fixed sample of 64 beyond
MAX_STATE_NETS = 8
DECK_LOAD = 6000  # transistor instances per deck
DECK_TIMEOUT = 1800  # s


class Failure(Exception):
    pass


# CORNERS
class Corner:
    def __init__(self, text):
        fields = text.split(":")
        if len(fields) != 3 or fields[0] not in SECTIONS:
            raise Failure(f"corner {text}: expected SECTION:TEMPERATURE:SUPPLY with SECTION one of {', '.join(SECTIONS)}")
        try:
            self.temperature = float(fields[1])
            self.supply = float(fields[2])
        except ValueError:
            raise Failure(f"corner {text}: temperature and supply must be numbers")
        if not 0.5 < self.supply < 2.5:
            raise Failure(f"corner {text}: supply {self.supply} V is out of range")
        self.section = fields[0]
        sign = "n" if self.temperature < 0 else ""
        volts = f"{self.supply:.2f}".replace(".", "v")
        self.name = f"{self.section}_{sign}{abs(self.temperature):03.0f}C_{volts}"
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

    def stack_node(self, net):
        if net in self.ports or net in self.gated:
            return False
        return len({device.polarity for device in self.channel[net]}) == 1

    # A transistor stack node is not a stage output, so the walk goes on
    # through the stack to the net that drives gates or a port.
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

    def side_inputs(self, pin, stage):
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
        return [net for net in self.inputs if net in found]

    # SWITCH-LEVEL LOGIC
    def settle(self, fixed, start):
        values = dict(start)
        values.update(RAILS)
        values.update(fixed)
        for _ in range(4 * len(self.internal) + 4):
            changed = False
            for net in self.internal:
                value = self.driven(net, values)
                if value != values.get(net):
                    values[net] = value
                    changed = True
            if not changed:
                return values
        raise Failure(f"{self.name}: switch-level evaluation does not settle")

    def driven(self, net, values):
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
                if there in RAILS or there in self.inputs:
                    possible.add(values[there])
                    if path_sure:
                        certain.add(values[there])
                    continue
                if (there, path_sure) in seen or (there, True) in seen:
                    continue
                seen.add((there, path_sure))
                pending.append((there, path_sure))
        stored = values.get(net)
        if not possible:
            return stored
        if len(possible) > 1:
            return None
        value = possible.pop()
        if certain or stored == value:
            return value
        return None


def read_cells(spice_path, liberty_path):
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
                if sorted(word.split("=")[0].lower() for word in words[6:]) != ["l", "w"]:
                    cell.others.append(words[0])
            else:
                cell.others.append(words[0])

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


# PAIRS TO JUDGE
def pairs_from_netlists(paths, cells):
    pairs = set()
    instance = re.compile(rf"^\s*({LIBRARY}__\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for path in paths:
        text = Path(path).read_text()
        for found in instance.finditer(text):
            master = found.group(1)
            if master not in cells:
                raise Failure(f"{path}: cell {master} is not in the library netlist")
            for pin, net in connection.findall(found.group(3)):
                if net and pin in cells[master].inputs:
                    pairs.add((master, pin))
    return pairs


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
    def __init__(self, cell, pin, direction, side, start, stage, storage):
        self.cell = cell
        self.pin = pin
        self.direction = direction
        self.side = side
        self.start = start
        self.stage = stage
        self.storage = storage


def combinations(cell, pin, side):
    if len(side) <= MAX_SIDE_INPUTS:
        return [dict(zip(side, values)) for values in itertools.product((0, 1), repeat=len(side))]
    sample = random.Random(f"{cell.name}:{pin}")
    chosen = {tuple([0] * len(side)), tuple([1] * len(side))}
    while len(chosen) < 2 ** MAX_SIDE_INPUTS:
        chosen.add(tuple(sample.randint(0, 1) for _ in side))
    return [dict(zip(side, values)) for values in sorted(chosen)]


# Every side-input combination and every stored state is settled at switch
# level with the pin at its starting level, then with the pin at the other
# level. A sweep is simulated where a first-stage net changes or is unknown.
def plan_pin(cell, pin):
    stage = cell.first_stage(pin)
    if not stage:
        raise Failure(f"{cell.name} pin {pin}: no first stage found")
    side = cell.side_inputs(pin, stage)
    held = {net: 0 for net in cell.inputs if net != pin and net not in side}
    storage = cell.state_nets()
    if len(storage) > MAX_STATE_NETS:
        raise Failure(f"{cell.name} pin {pin}: {len(storage)} storage nets, more than {MAX_STATE_NETS}")
    sweeps = []
    quiet = []
    for direction, (begin, end) in (("rise", (0, 1)), ("fall", (1, 0))):
        seen = set()
        for combination in combinations(cell, pin, side):
            fixed = dict(held, **combination)
            for stored in itertools.product((0, 1), repeat=len(storage)):
                start = cell.settle(dict(fixed, **{pin: begin}), dict(zip(storage, stored)))
                key = (tuple(sorted(fixed.items())), tuple(start.get(net) for net in cell.internal))
                if key in seen:
                    continue
                seen.add(key)
                finish = cell.settle(dict(fixed, **{pin: end}), start)
                if any(start.get(net) is None or finish.get(net) is None or start[net] != finish[net] for net in stage):
                    sweeps.append(Sweep(cell, pin, direction, fixed, start, stage, storage))
        if not any(sweep.direction == direction for sweep in sweeps):
            quiet.append(direction)
    if len(quiet) == 2:
        raise Failure(f"{cell.name} pin {pin}: no side-input combination or stored state leaves the first stage sensitive")
    return stage, side, sweeps, quiet


# DECKS
class Deck:
    def __init__(self, folder, title, corner, models, cells):
        self.folder = folder
        self.title = title
        self.corner = corner
        self.models = models
        self.cells = cells
        self.groups = []
        self.steps = 1


class Group:
    def __init__(self, label):
        self.label = label
        self.lines = []
        self.nodesets = []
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
    return f"x{index}.{net}".lower()


def deck_text(deck, groups):
    corner = deck.corner
    lines = [f"* {deck.title}", f'.lib "{deck.models}" {corner.section}']
    needed = {group.label[0] for group in groups}
    lines += [cell.text for cell in deck.cells if cell.name in needed]
    lines += [
        f".temp {corner.temperature:g}",
        ".option itl1=400 itl2=400",
        f"Vsupply vdd 0 {corner.supply:g}",
        "Vsweep sweep 0 0",
        f"Erise rise 0 sweep 0 {corner.supply:g}",
        "Efall fall 0 vdd rise 1",
    ]
    for group in groups:
        lines += group.lines
    for group in groups:
        lines += group.nodesets
    vectors = [vector for group in groups for vector in group.vectors]
    for start in range(0, len(vectors), 8):
        lines.append(".save " + " ".join(f"v({vector})" for vector in vectors[start:start + 8]))
    lines += [
        ".control",
        f"dc Vsweep 0 1 {1 / deck.steps!r}",
        "write sweep.raw",
        ".endc",
        ".end",
    ]
    return "\n".join(lines) + "\n"


ERROR_LINE = re.compile(r"^\s*error|simulation\(s\) aborted|iteration limit|singular matrix|no convergence"
                        r"|timestep too small|fatal", re.I)


def read_raw(path, vectors, steps):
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
    if points != steps + 1:
        raise Failure(f"{path}: {points} sweep points, expected {steps + 1}")
    body = data[marker + len(b"Binary:\n"):]
    if len(names) != variables or len(body) != 8 * points * variables:
        raise Failure(f"{path}: {len(body)} data bytes do not match {points} points of {variables} vectors")
    values = memoryview(body).cast("d")
    columns = {name: values[column::variables].tolist() for column, name in enumerate(names)}
    missing = [vector for vector in vectors if vector not in columns]
    if missing:
        raise Failure(f"{path}: vectors missing, first {missing[0]}")
    return {vector: columns[vector] for vector in vectors}


def simulate(deck, groups, folder):
    folder.mkdir(parents=True, exist_ok=True)
    # The PDK suggests HSPICE compatibility (ngbehavior=hsa) for its nf and
    # W convention. The cell netlists give W and L only, so the devices are
    # the same without it, and in that mode every sweep point restarts from
    # junction guesses, which loses the branch and costs several times the
    # iterations.
    (folder / ".spiceinit").write_text("set ng_nomodcheck\nset num_threads=1\n")
    (folder / "deck.sp").write_text(deck_text(deck, groups))
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    names = ", ".join(f"{cell} pin {pin}" for cell, pin in sorted({group.label for group in groups}))
    where = f"{names} at {deck.corner.name} ({folder})"
    try:
        run = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, env=environment, capture_output=True,
                             text=True, timeout=DECK_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{where}: ngspice took longer than {DECK_TIMEOUT} s")
    (folder / "ngspice.log").write_text(run.stdout + run.stderr)
    errors = [line for line in (run.stdout + run.stderr).splitlines() if ERROR_LINE.search(line)]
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


def pack(groups, corner, stage, build, models, cells, title, steps):
    decks = []
    deck = None
    load = 0
    for group in groups:
        if deck is None or load + group.load > DECK_LOAD:
            folder = build / corner.name / f"{stage}_{len(decks):03d}"
            deck = Deck(folder, f"{title} at {corner.name}, deck {len(decks)}", corner, models, cells)
            deck.steps = steps
            decks.append(deck)
            load = 0
        deck.groups.append(group)
        load += group.load
    return decks


# COARSE SWEEPS
def coarse_groups(plans, corner):
    groups = []
    for (cell, pin), plan in plans.items():
        group = Group((cell.name, pin))
        group.load = 0
        for sweep in plan["sweeps"]:
            index = sweep.index
            group.lines.append(f"X{index} {' '.join(port_map(sweep, index, sweep.direction))} {cell.name}")
            for net in sweep.storage:
                if sweep.start.get(net) is not None:
                    group.nodesets.append(f".nodeset v({node_name(sweep, index, net)})={sweep.start[net] * corner.supply:g}")
            sweep.saved = sorted(set(sweep.stage) | set(sweep.storage))
            group.vectors += [node_name(sweep, index, net) for net in sweep.saved]
            group.load += len(cell.devices)
        groups.append(group)
    return groups


def pin_levels(corner, direction):
    steps = corner.intervals
    if direction == "rise":
        return [corner.supply * step / steps for step in range(steps + 1)]
    return [corner.supply * (steps - step) / steps for step in range(steps + 1)]


# The crossing lies at most one interval before the first coarse interval
# whose secant gain reaches 1, as long as the gain grows toward the switching
# point. The window starts two intervals back and the fine sweep checks that
# the gain is still below 1 there.
def window(levels, curve):
    steps = len(levels) - 1
    gains = [abs((curve[step + 1] - curve[step]) / (levels[step + 1] - levels[step])) for step in range(steps)]
    first = next((step for step, gain in enumerate(gains) if gain >= 1), None)
    if first is None:
        if max(gains) < SENSITIVE_GAIN:
            return None
        first = gains.index(max(gains)) + 1
    start = min(max(first - 2, 0), steps - WINDOW_STEPS)
    return start, start + WINDOW_STEPS


# FINE SWEEPS
def fine_groups(plans, corner, coarse, counter):
    groups = []
    windows = []
    for (cell, pin), plan in plans.items():
        group = Group((cell.name, pin))
        group.load = 0
        for sweep in plan["sweeps"]:
            levels = pin_levels(corner, sweep.direction)
            spans = defaultdict(list)
            for net in sweep.stage:
                span = window(levels, coarse[node_name(sweep, sweep.index, net)])
                if span:
                    spans[span].append(net)
            for (start, end), nets in sorted(spans.items()):
                index = next(counter)
                low, high = levels[start], levels[end]
                group.lines.append(f"Bp{index} p{index} 0 V={low!r}+({high - low!r})*V(sweep)")
                group.lines.append(f"X{index} {' '.join(port_map(sweep, index, f'p{index}'))} {cell.name}")
                for net in sweep.storage:
                    value = coarse[node_name(sweep, sweep.index, net)][start]
                    group.nodesets.append(f".nodeset v({node_name(sweep, index, net)})={value:.6g}")
                group.vectors += [node_name(sweep, index, net) for net in nets]
                group.load += len(cell.devices)
                windows.append((sweep, index, start, end, low, high, nets))
        if group.lines:
            groups.append(group)
    return groups, windows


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


# RESULTS
def judge(plans, corner, windows, fine):
    steps = round(WINDOW_STEPS * corner.supply / corner.intervals / FINE_STEP)
    found = defaultdict(lambda: {"rise": [], "fall": []})
    details = []
    for sweep, index, start, end, low, high, nets in windows:
        levels = [low + (high - low) * step / steps for step in range(steps + 1)]
        where = f"{sweep.cell.name} pin {sweep.pin} at {corner.name}"
        for net in nets:
            curve = fine[node_name(sweep, index, net)]
            coarse_curve = sweep.coarse[net]
            if abs(curve[0] - coarse_curve[start]) > SAME_BRANCH or abs(curve[-1] - coarse_curve[end]) > SAME_BRANCH:
                raise Failure(f"{where}: net {net} leaves the coarse branch between {low:.3f} V and {high:.3f} V")
            level, at_edge = crossing(levels, curve)
            if at_edge and start > 0:
                raise Failure(f"{where}: net {net} already has gain 1 at {low:.3f} V, the start of its window")
            if level is None:
                continue
            found[(sweep.cell.name, sweep.pin)][sweep.direction].append(level)
            side = " ".join(f"{name}={value}" for name, value in sorted(sweep.side.items()))
            details.append((sweep.cell.name, sweep.pin, corner.name, sweep.direction, net, side or "-", f"{level:.4f}"))
    results = {}
    for (cell, pin), plan in plans.items():
        levels = found[(cell.name, pin)]
        low = min(levels["rise"]) if levels["rise"] else None
        high = max(levels["fall"]) if levels["fall"] else None
        if low is None and high is None:
            raise Failure(f"{cell.name} pin {pin} at {corner.name}: the first-stage gain never reaches 1")
        results[(cell.name, pin)] = (low, high)
    return results, details


def evaluate(plans, corners, build, models, jobs):
    counter = itertools.count(1)
    for plan in plans.values():
        for sweep in plan["sweeps"]:
            sweep.index = next(counter)
    cells = sorted({cell for cell, _ in plans}, key=lambda cell: cell.name)
    ordered = dict(sorted(plans.items(), key=lambda item: (item[0][0].name, item[0][1])))

    coarse = {}
    decks = []
    for corner in corners:
        decks += pack(coarse_groups(ordered, corner), corner, "coarse", build, models, cells,
                      "noise margin coarse sweep", corner.intervals)
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        for deck, columns in zip(decks, pool.map(run_deck, decks)):
            coarse.setdefault(deck.corner.name, {}).update(columns)

    fine_decks = []
    windows = {}
    for corner in corners:
        groups, windows[corner.name] = fine_groups(ordered, corner, coarse[corner.name], counter)
        steps = round(WINDOW_STEPS * corner.supply / corner.intervals / FINE_STEP)
        fine_decks += pack(groups, corner, "fine", build, models, cells, "noise margin fine sweep", steps)
    fine = {}
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        for deck, columns in zip(fine_decks, pool.map(run_deck, fine_decks)):
            fine.setdefault(deck.corner.name, {}).update(columns)

    results = {}
    details = []
    for corner in corners:
        for plan in ordered.values():
            for sweep in plan["sweeps"]:
                sweep.coarse = {net: coarse[corner.name][node_name(sweep, sweep.index, net)] for net in sweep.stage}
        results[corner.name], found = judge(ordered, corner, windows[corner.name], fine.get(corner.name, {}))
        details += found
    return results, details


# REPORT
def margin_text(value):
    return "none" if value is None else f"{value:.4f}"


def write_table(path, plans, corners, results):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w") as table:
        table.write("cell\tpin\tcorner\tvdd\tnml_v\tnmh_v\tvil_v\tvih_v\tstage_nets\n")
        for corner in corners:
            for (cell, pin), plan in sorted(plans.items(), key=lambda item: (item[0][0].name, item[0][1])):
                low, high = results[corner.name][(cell.name, pin)]
                margin_high = None if high is None else corner.supply - high
                table.write(f"{cell.name}\t{pin}\t{corner.name}\t{corner.supply:.2f}\t{margin_text(low)}\t"
                            f"{margin_text(margin_high)}\t{margin_text(low)}\t{margin_text(high)}\t"
                            f"{','.join(plan['stage'])}\n")


def summary(plans, corners, results):
    lines = []
    classes = ("clock", "asynchronous set/reset", "scan enable", "other")
    for corner in corners:
        lines.append(f"{corner.name} ({corner.supply:.2f} V): {len(plans)} pairs judged")
        for name in ("all",) + classes:
            chosen = [(cell, pin) for cell, pin in plans if name == "all" or receiver_class(cell, pin) == name]
            if not chosen:
                continue
            lows = [(results[corner.name][(cell.name, pin)][0], cell.name, pin) for cell, pin in chosen]
            highs = [(results[corner.name][(cell.name, pin)][1], cell.name, pin) for cell, pin in chosen]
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
        quiet = sorted(f"{cell.name}:{pin}" for cell, pin in plans if None in results[corner.name][(cell.name, pin)])
        if quiet:
            lines.append(f"  one side insensitive (margin none): {', '.join(quiet)}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="DC noise margins of standard-cell input pins from the cell netlists")
    parser.add_argument("--netlist", action="append", default=[], type=Path, help="routed Verilog netlist")
    parser.add_argument("--pair", action="append", default=[], help="CELL:PIN")
    parser.add_argument("--corner", action="append", default=[], help="SECTION:TEMPERATURE:SUPPLY, e.g. ss:100:1.60")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--build", type=Path, default=Path("build/noise_margin"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    try:
        if not arguments.corner:
            raise Failure("no --corner given")
        corners = [Corner(text) for text in arguments.corner]
        if len({corner.name for corner in corners}) != len(corners):
            raise Failure("a corner is given twice")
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

        pairs = pairs_from_netlists(arguments.netlist, cells)
        for text in arguments.pair:
            name, _, pin = text.partition(":")
            if name not in cells:
                raise Failure(f"cell {name} pin {pin} ({corner_names}): no such cell in {spice.name}")
            if pin not in cells[name].inputs:
                raise Failure(f"cell {name} pin {pin} ({corner_names}): no such input pin")
            pairs.add((name, pin))
        if not pairs:
            raise Failure("no cell pins to judge, give --netlist or --pair")

        plans = {}
        skipped = []
        for name, pin in sorted(pairs):
            cell = cells[name]
            if pin not in cell.ports:
                raise Failure(f"cell {name} pin {pin} ({corner_names}): the pin is not a port of the cell netlist")
            if is_antenna_diode(cell) and not any(text == f"{name}:{pin}" for text in arguments.pair):
                skipped.append(f"{name}:{pin}")
                continue
            if cell.others:
                raise Failure(f"cell {name} pin {pin} ({corner_names}): devices other than transistors "
                              f"({', '.join(cell.others)}) are not handled")
            try:
                stage, side, sweeps, quiet = plan_pin(cell, pin)
            except Failure as problem:
                raise Failure(f"{problem} ({corner_names})")
            plans[(cell, pin)] = {"stage": stage, "side": side, "sweeps": sweeps, "quiet": quiet}

        results, details = evaluate(plans, corners, arguments.build, models, arguments.jobs)
        write_table(arguments.out, plans, corners, results)
        with (arguments.build / "crossings.tsv").open("w") as table:
            table.write("cell\tpin\tcorner\tdirection\tnet\tside_inputs\tlevel_v\n")
            for row in details:
                table.write("\t".join(row) + "\n")
    except Failure as problem:
        sys.exit(f"noise_margin: {problem}")

    print(summary(plans, corners, results))
    if skipped:
        print(f"not judged, antenna diodes without a transistor gate: {', '.join(skipped)}")


if __name__ == "__main__":
    main()
