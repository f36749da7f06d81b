#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import subprocess
import sys
import threading
import time
import traceback
from argparse import Namespace
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from coupled_network import Edge, Net, delay_changes  # noqa: E402
from crosstalk import port_names, read_spef  # noqa: E402
from crosstalk_delay import DelayError, engine_nets, fastest_rows, jobs_for  # noqa: E402
from crosstalk_validation import (ERROR_LINE, STEP, Context, Failure, corner_of, deck_text, edge_slew,  # noqa: E402
                                  first_crossing, last_crossing, read_raw, switching_plan)
from crosstalk_windows import OPPOSITE, Windows, foreign_nets, reaches_macro_clock, read_windows, widened  # noqa: E402

SMALL_CELLS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|buf|clkbuf|nand2|nor2|and2|or2)_1$")
SLEW_TOLERANCE = 0.02
FIT_SPREAD = (0.25, 0.5, 1.0, 2.0, 4.0)  # first input ramps, over the output slew / 0.6
FIT_ROUNDS = 6
START = 0.6  # ns of settling before the first edge
MAX_STEP = 0.002  # ns
TAIL = 0.4  # ns after the last expected edge
NEIGHBOUR_TAIL = 2.0  # ns, longest settling of a neighbour's own edge that is simulated

COLUMNS = ["net", "edge", "side", "receiver", "driver_cell", "check_change_ns", "engine_change_ns",
           "linear_change_ns", "linear_error_ps", "cell_change_ns", "ratio_engine_cell", "cell_worst_change_ns",
           "cell_worst_shift_ps", "ratio_engine_cell_worst", "quiet_engine_ns", "quiet_linear_ns", "quiet_cell_ns",
           "engine_slew_ns", "cell_slew_ns", "input_ramp_ns", "cell_input", "neighbours", "status"]


class Skipped(Exception):
    pass


# CHECK TABLES
def read_delays(path, mode):
    rows = []
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["mode"] == mode:
                row["change"] = float(row["change_ns"])
                rows.append(row)
    if not rows:
        raise Failure(f"{path} has no rows of mode {mode}")
    return rows


def choose_victims(delays, plain, named, largest, small):
    """Victim nets with their edge of largest late change: the largest on distinct nets, the named
    ones and the largest among nets driven by the smallest cells."""
    worst = {}
    for row in delays:
        if row["side"] != "late" or not math.isfinite(row["change"]):
            continue
        known = worst.get(row["net"])
        if known is None or row["change"] > known["change"]:
            worst[row["net"]] = row
    ranked = sorted(worst.values(), key=lambda row: -row["change"])
    chosen = []
    skipped = []

    def add(row, reason):
        if (row["net"], row["edge"]) not in [(net, edge) for net, edge, reason in chosen]:
            chosen.append((row["net"], row["edge"], reason))

    count = 0
    for row in ranked:
        if count == largest:
            break
        cell = plain[row["net"]]["cell"]
        if not cell.startswith("sky130_fd_sc_hd__"):
            skipped.append(f"{row['net']} ({cell} driver, no transistor netlist)")
            continue
        add(row, "largest")
        count += 1
    for text in named:
        net, _, edge = text.partition(":")
        if net not in worst:
            raise Failure(f"net {net} has no late change in the check's table")
        add(dict(worst[net], edge=edge or worst[net]["edge"]), "named")
    count = 0
    for row in ranked:
        if count == small:
            break
        if SMALL_CELLS.match(plain[row["net"]]["cell"]) and row["net"] not in [net for net, edge, reason in chosen]:
            add(row, "small driver")
            count += 1
    return chosen, skipped


def load_windows(folder, args, spread):
    """The windows of the verdict's timing, each no narrower than those of the timing with the
    coupling at its value, and that timing's own rows."""
    periods, first_rows = read_windows(folder / "windows.tsv")
    periods, rows = read_windows(folder / "windows_next.tsv")
    rows = widened(rows, {row["net"]: row for row in first_rows})
    windows = Windows(rows, periods, args.clock, args.window_margin, args.ramp_factor,
                      foreign_nets(rows, args.clock, args.foreign_port),
                      reaches_macro_clock(rows, set(args.macro_clock_pin)), args.victim_ramp_factor, spread)
    return windows, {row["net"]: row for row in first_rows}


# ENGINE
def engine_jobs(names, side, windows, plain, neighbour_rows, parasitics, indices, volts, scale, jobs):
    # A late victim takes its edge from the verdict's timing, an early one from the timing with
    # the coupling at its value, and every neighbour its fastest edge over the modes.
    victim_rows = windows.rows if side == "late" else plain
    networks, victims = jobs_for(sorted(names), windows, victim_rows, side, parasitics, indices, volts, scale,
                                 neighbour_rows=neighbour_rows)
    nets = engine_nets(networks)
    results = delay_changes(nets, victims, jobs=jobs)
    return nets, {victim["key"]: victim for victim in victims}, results


class Fitted:
    """The engine's own edges, fitted once per net and edge."""

    def __init__(self, nets):
        self.nets = nets
        self.parsed = {}
        self.edges = {}
        self.lock = threading.Lock()

    def edge(self, name, edge):
        with self.lock:
            if name not in self.parsed:
                self.parsed[name] = Net(name, self.nets[name])
            if (name, edge) not in self.edges:
                self.edges[(name, edge)] = Edge(self.parsed[name], edge)
            return self.edges[(name, edge)]


# CIRCUITS
class Circuit:
    """The victim's network with its switching neighbours, each behind its own Thevenin source.
    A neighbour reaches the victim through a copy of its own node voltages, as in the engine, where
    each neighbour's edge is taken on its own network with its couplings grounded."""

    def __init__(self, nets, victim, neighbours, mutual):
        self.nets = nets
        self.victim = victim
        self.spec = nets[victim]
        self.neighbours = sorted(neighbours)
        self.mutual = mutual
        self.names = {}
        # Every node is named before the threads of one victim build their decks.
        self.lines(set(self.neighbours), {other: None for other in self.neighbours})
        self.driver_node()

    def node(self, owner, name):
        key = (owner, name)
        if key not in self.names:
            self.names[key] = f"{'v' if owner is None else 'a'}{len(self.names)}"
        return self.names[key]

    def network_lines(self, owner, spec, tag, coupled, copies):
        lines = []
        ground = defaultdict(float)
        for number, (first, second, ohms) in enumerate(spec["resistors"]):
            if first != second:
                lines.append(f"R{tag}_{number} {self.node(owner, first)} {self.node(owner, second)} {ohms:.6g}")
        for node, farads in spec["ground"].items():
            ground[node] += farads
        for number, (node, other, other_node, farads) in enumerate(spec["couplings"]):
            if owner is None and other in coupled:
                far = self.node(other, other_node)
                if not self.mutual:
                    copies.add((other, other_node))
                    far = f"c{far}"
                lines.append(f"C{tag}_{number} {self.node(owner, node)} {far} {farads * 1e12:.6g}p")
            elif owner is not None and other == self.victim and self.mutual:
                continue
            else:
                ground[node] += farads
        for node, farads in ground.items():
            if farads > 0:
                lines.append(f"Cg{tag}_{self.node(owner, node)} {self.node(owner, node)} 0 {farads * 1e12:.6g}p")
        return lines

    def lines(self, active, held=None):
        """Lines of the victim's wires and of the neighbours that switch (active) or, in a mutual
        circuit, that stay at their rail (held: neighbour -> level)."""
        copies = set()
        present = sorted(set(active) | (set(held or {}) if self.mutual else set()))
        out = self.network_lines(None, self.spec, "v", set(present), copies)
        for number, other in enumerate(present):
            out += self.network_lines(other, self.nets[other], f"n{number}", set(present), copies)
        for number, (other, node) in enumerate(sorted(copies)):
            name = self.node(other, node)
            out.append(f"E{number} c{name} 0 {name} 0 1")
        return out

    def driver_node(self, owner=None):
        return self.node(owner, self.nets[owner or self.victim]["driver_node"])

    def receiver_nodes(self, receivers):
        return {pin: self.node(None, node) for pin, node in receivers.items()}


def source_lines(tag, node, ohms, start, ramp, rising, volts):
    first, last = (0.0, volts) if rising else (volts, 0.0)
    ramp = max(ramp, 1e-4)
    return [f"Vs{tag} s{tag} 0 PWL(0 {first:g} {start:.6f}n {first:g} {start + ramp:.6f}n {last:g})",
            f"Rs{tag} s{tag} {node} {ohms:.6g}"]


def held_lines(tag, node, ohms, level, volts):
    return [f"Vs{tag} s{tag} 0 {volts if level else 0.0:g}", f"Rs{tag} s{tag} {node} {ohms:.6g}"]


# SIMULATION
class Runner:
    def __init__(self, folder, jobs, timeout):
        self.folder = folder
        self.slots = threading.Semaphore(jobs)
        self.timeout = timeout
        self.lock = threading.Lock()
        self.count = 0

    def run(self, name, deck, stop):
        folder = self.folder / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / ".spiceinit").write_text("set ng_nomodcheck\nset num_threads=1\n")
        (folder / "deck.sp").write_text(deck)
        (folder / "wave.raw").unlink(missing_ok=True)
        with self.slots:
            try:
                run = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, capture_output=True, text=True,
                                     timeout=self.timeout, env=dict(os.environ, OMP_NUM_THREADS="1"))
                output, status = run.stdout + run.stderr, run.returncode
            except subprocess.TimeoutExpired:
                output, status = f"ngspice stopped after {self.timeout} s", None
        (folder / "ngspice.log").write_text(output)
        with self.lock:
            self.count += 1
        if status is None:
            raise Skipped(f"{name}: not run, stopped after {self.timeout} s")
        errors = [line.strip() for line in output.splitlines() if ERROR_LINE.search(line)]
        if status != 0 or errors or not (folder / "wave.raw").is_file():
            raise Failure(f"{name}: ngspice failed: {errors[0] if errors else f'exit status {status}'}")
        waves = read_raw(folder / "wave.raw")
        if waves["time"][-1] < stop * 0.999:
            raise Failure(f"{name}: stopped at {waves['time'][-1]:.3f} ns of {stop:.3f} ns")
        return waves


def normalized(waves, node, rising, volts):
    values = waves[node] / volts
    return values if rising else 1.0 - values


def crossing(waves, node, rising, volts, last=False):
    values = normalized(waves, node, rising, volts)
    found = (last_crossing if last else first_crossing)(waves["time"], values)
    return math.nan if found is None else found


def driver_edge(waves, node, rising, volts):
    values = normalized(waves, node, rising, volts)
    slew = edge_slew(waves["time"], values)
    return first_crossing(waves["time"], values), math.nan if slew is None else slew


# ONE VICTIM EDGE AND SIDE
class Comparison:
    def __init__(self, setup, name, edge, side, reason):
        self.setup = setup
        self.name = name
        self.edge = edge
        self.side = side
        self.reason = reason
        self.key = f"{name}|{edge}"
        self.label = f"{re.sub(r'[^A-Za-z0-9_]+', '_', name)}_{edge}_{side}"
        self.rising = edge == "rise"
        self.volts = setup.volts
        self.nets, self.jobs, self.results = setup.engine[side]
        self.fitted = setup.fitted[side]
        self.job = self.jobs[self.key]
        self.figures = self.results[self.key]
        self.pins = sorted(self.figures)
        self.victim_net = self.job["net"]
        self.neighbour_side = "against" if side == "late" else "with"
        self.neighbour_edge = OPPOSITE[edge] if side == "late" else edge
        self.spans = self.job[self.neighbour_side]
        # A neighbour that the engine leaves unplaced adds nothing at the bound, so it stays quiet.
        self.placed = {pin: {other: offset for other, offset in self.figures[pin][f"{side}_placements"].items()
                             if offset is not None} for pin in self.pins}
        self.circuit = Circuit(self.nets, self.victim_net, self.spans, setup.args.mutual)
        self.receivers = self.circuit.receiver_nodes(self.job["receivers"])
        self.rows = {}
        self.notes = []
        count = int(round(setup.args.shift_range / setup.args.shift_step))
        self.shifts = [number * setup.args.shift_step for number in range(-count, count + 1) if number]

    # Placement sets
    def sets(self):
        """Receivers grouped by the engine's placements (ns, rounded to the picosecond), the groups
        with the largest engine change first, at most the given number."""
        groups = {}
        for pin in self.pins:
            placed = tuple(sorted((other, round(offset * 1e12)) for other, offset in self.placed[pin].items()))
            groups.setdefault(placed, []).append(pin)
        change = self.figures
        ordered = sorted(groups.items(), key=lambda item: -max(abs_change(change[pin][f"{self.side}_delay"])
                                                               for pin in item[1]))
        return [(dict((other, ps * 1e-3) for other, ps in placed), pins)
                for placed, pins in ordered[:self.setup.args.sets]]

    def clipped(self, placed, shift):
        moved = {}
        for other, offset in placed.items():
            span = self.spans.get(other)
            value = offset + shift
            if span is not None:
                value = min(max(value, span[0] * 1e9), span[1] * 1e9)
            moved[other] = value
        return moved

    def neighbour_lines(self, placed, reference):
        out = []
        for number, (other, offset) in enumerate(sorted(placed.items())):
            own = self.fitted.edge(other, self.neighbour_edge)
            start = reference + offset - own.lead * 1e9
            out += source_lines(f"n{number}", self.circuit.driver_node(other), own.network.ohms, start,
                                own.ramp * 1e9, self.neighbour_edge == "rise", self.volts)
        if self.setup.args.mutual:
            level = 1 if self.neighbour_edge == "fall" else 0
            for number, other in enumerate(sorted(set(self.spans) - set(placed)), len(placed)):
                own = self.fitted.edge(other, self.neighbour_edge)
                out += held_lines(f"n{number}", self.circuit.driver_node(other), own.network.ohms, level, self.volts)
        return out

    def earliest_start(self, sets):
        """The reference moment (ns) at which every neighbour source starts after 0.1 ns."""
        needed = 0.0
        for placed, pins in sets:
            for other, offset in placed.items():
                own = self.fitted.edge(other, self.neighbour_edge)
                needed = max(needed, own.lead * 1e9 - offset - min(self.shifts, default=0.0) + 0.1)
        return needed

    def stop_after(self, reference, sets, extra=0.0):
        engine = max(self.figures[pin]["quiet_delay"] + 3 * self.figures[pin]["quiet_slew"] for pin in self.pins) * 1e9
        longest = engine + extra
        for placed, pins in sets:
            for other, offset in placed.items():
                own = self.fitted.edge(other, self.neighbour_edge)
                tail = min((own.end - own.lead) * 1e9, NEIGHBOUR_TAIL)
                longest = max(longest, offset + max(self.shifts, default=0.0) + tail)
        return reference + longest + TAIL

    def saves(self):
        return [self.circuit.driver_node()] + sorted(set(self.receivers.values()))

    def deck(self, title, bodies, stop, cells=(), initial=()):
        if cells:
            return deck_text(self.setup.context, self.setup.corner, title, bodies, list(initial), set(cells),
                             self.saves(), stop, MAX_STEP, False)

        # A deck without transistors loads no device models, which took most of its time.
        saves = self.saves()
        lines = [f"* {title}", f".temp {self.setup.corner['temperature']:g}", ".option klu", *bodies]
        lines += [".save " + " ".join(f"v({node})" for node in saves[start:start + 8])
                  for start in range(0, len(saves), 8)]
        lines += [".control", "set filetype=binary", f"tran {STEP}n {stop:.6g}n 0 {MAX_STEP:.6g}n", "write wave.raw",
                  ".endc", ".end"]
        return "\n".join(lines) + "\n"

    # Linear driver
    def linear(self, name, placed, reference, stop):
        own = self.fitted.edge(self.victim_net, self.edge)
        held = {other: None for other in self.spans}
        bodies = self.circuit.lines(set(placed), held)
        bodies += source_lines("v", self.circuit.driver_node(), own.network.ohms, reference - own.lead * 1e9,
                               own.ramp * 1e9, self.rising, self.volts)
        bodies += self.neighbour_lines(placed, reference)
        title = f"{self.name} {self.edge} {self.side}, linear driver, {'quiet' if not placed else name}"
        return self.setup.runner.run(f"{self.label}/linear_{name}", self.deck(title, bodies, stop), stop)

    # Cell driver
    def cell_plan(self):
        row = self.setup.plain[self.name]
        instance, pin = row["driver"].rsplit("/", 1)
        plan = switching_plan(self.setup.context, self.setup.corner["name"], instance, pin, self.rising)
        return instance, pin, row["cell"], plan

    def cell(self, name, placed, input_start, ramp, reference, stop):
        context = self.setup.context
        instance, out_pin, cell, plan = self.plan
        pins = context.instances[instance][1]
        supply = self.volts
        held = {other: None for other in self.spans}
        bodies = self.circuit.lines(set(placed), held)
        ports = []
        for port in context.subckts[cell]["ports"]:
            if port in ("VPWR", "VPB"):
                ports.append("vdd")
            elif port in ("VGND", "VNB"):
                ports.append("0")
            elif port == out_pin:
                ports.append(self.circuit.driver_node())
            elif context.functions.get(cell)["pins"].get(port, {}).get("direction") == "output":
                net = pins.get(port)
                load = context.parasitics.total(net) if net in context.parasitics.nets else 0.0
                ports.append(f"spare_{port.lower()}")
                bodies.append(f"Cspare_{port} spare_{port.lower()} 0 {load + 1e-6:.6g}p")
            elif port == plan["pin"]:
                first, last = (0.0, supply) if plan["rising_input"] else (supply, 0.0)
                ports.append(f"input_{port.lower()}")
                bodies.append(f"Vin_{port} input_{port.lower()} 0 PWL(0 {first:g} {input_start:.6f}n {first:g} "
                              f"{input_start + ramp:.6f}n {last:g})")
            elif port in plan["values"]:
                ports.append(f"input_{port.lower()}")
                bodies.append(f"Vin_{port} input_{port.lower()} 0 {supply * plan['values'][port]:g}")
            else:
                raise Failure(f"{cell} input {port} has no value")
        bodies.append(f"Xdriver {' '.join(ports)} {cell}")
        initial = [f"v(xdriver.{node.lower()})={value * supply:g}" for node, value in sorted(plan["stored"].items())]
        bodies += self.neighbour_lines(placed, reference)
        title = f"{self.name} {self.edge} {self.side}, {cell} from {plan['pin']}, {'quiet' if not placed else name}"
        return self.setup.runner.run(f"{self.label}/cell_{name}", self.deck(title, bodies, stop, [cell], initial), stop)

    def fit_ramp(self, target, stop):
        """The input ramp (ns, rail to rail) whose quiet edge at the driver pin has the target slew,
        and the edge's 50% crossing after the ramp's start. A spread of ramps is run at once, then
        the ramp is interpolated on the logarithms between the two trials that bracket the target."""
        trials = []

        def trial(item):
            number, ramp = item
            waves = self.cell(f"fit{number}", {}, START, ramp, 0.0, stop + ramp)
            moment, slew = driver_edge(waves, self.circuit.driver_node(), self.rising, self.volts)
            if moment is None or not math.isfinite(slew):
                raise Failure(f"{self.label}: the cell's driver pin does not switch")
            return ramp, slew, moment - START

        guess = max(target / 0.6, 0.005)
        with ThreadPoolExecutor(len(FIT_SPREAD)) as pool:
            trials += pool.map(trial, enumerate(guess * factor for factor in FIT_SPREAD))
        for number in range(len(FIT_SPREAD), len(FIT_SPREAD) + FIT_ROUNDS):
            trials.sort()
            best = min(trials, key=lambda item: abs(item[1] / target - 1))
            if abs(best[1] / target - 1) <= SLEW_TOLERANCE / 2:
                break
            below = [item for item in trials if item[1] < target]
            above = [item for item in trials if item[1] > target]
            if not below or not above:
                # The output slew can hardly move with the input ramp, so the secant through the
                # two nearest trials goes on, at most a factor of four beyond them.
                (ramp_a, slew_a, _), (ramp_b, slew_b, _) = (trials[:2] if not below else trials[-2:])
                power = math.log(ramp_b / ramp_a) / max(math.log(slew_b / slew_a), 1e-6)
                edge = ramp_a if not below else ramp_b
                step = power * math.log(target / (slew_a if not below else slew_b))
                ramp = edge * math.exp(min(max(step, math.log(0.25)), math.log(4.0)))
            else:
                (ramp_a, slew_a, _), (ramp_b, slew_b, _) = below[-1], above[0]
                share = math.log(target / slew_a) / math.log(slew_b / slew_a)
                ramp = math.exp(math.log(ramp_a) + share * math.log(ramp_b / ramp_a))
            if ramp < 0.001 or ramp > 40 * target:
                break
            trials.append(trial((number, ramp)))
        return min(trials, key=lambda item: abs(item[1] / target - 1))

    # Whole comparison
    def run(self):
        args = self.setup.args
        sets = self.sets()
        covered = {pin: number for number, (placed, pins) in enumerate(sets) for pin in pins}
        own = self.fitted.edge(self.victim_net, self.edge)
        reference = max(own.lead * 1e9 + 0.2, self.earliest_start(sets))
        stop = self.stop_after(reference, sets)
        driver = self.circuit.driver_node()

        # Linear driver, quiet and switching
        quiet = self.linear("quiet", {}, reference, stop)
        quiet_moment, quiet_slew = driver_edge(quiet, driver, self.rising, self.volts)
        quiet_times = {pin: crossing(quiet, node, self.rising, self.volts) for pin, node in self.receivers.items()}
        with ThreadPoolExecutor(max(len(sets), 1)) as pool:
            switched = list(pool.map(lambda item: self.linear(f"set{item[0]}", item[1][0], reference, stop),
                                     enumerate(sets)))
        last = self.side == "late"
        linear = {}
        for pin in self.pins:
            if pin in covered:
                moment = crossing(switched[covered[pin]], self.receivers[pin], self.rising, self.volts, last)
                linear[pin] = moment - quiet_times[pin]

        # Cell driver, its input ramp fitted to the engine's edge at the driver pin
        self.plan = self.cell_plan()
        target = quiet_slew
        quiet_span = stop - reference
        ramp, slew, delay = self.fit_ramp(target, START + 2.0 + quiet_span)
        matched = abs(slew / target - 1) <= SLEW_TOLERANCE
        if not matched:
            self.notes.append(f"cell slew {slew:.4f} ns against {target:.4f} ns")
        cell_reference = max(reference, delay + START)
        input_start = cell_reference - delay
        cell_stop = self.stop_after(cell_reference, sets)
        quiet_cell = self.cell("quiet", {}, input_start, ramp, 0.0, cell_stop)
        cell_moment, cell_slew = driver_edge(quiet_cell, driver, self.rising, self.volts)
        cell_quiet_times = {pin: crossing(quiet_cell, node, self.rising, self.volts)
                            for pin, node in self.receivers.items()}

        runs = [(number, shift) for number in range(len(sets)) for shift in [0.0] + self.shifts]

        def cell_run(item):
            number, shift = item
            placed = self.clipped(sets[number][0], shift)
            try:
                return item, self.cell(f"set{number}_{round(shift * 1e3):+d}ps", placed, input_start, ramp,
                                       cell_moment, cell_stop)
            except Skipped as error:
                self.notes.append(str(error))
                return item, None

        with ThreadPoolExecutor(max(len(runs), 1)) as pool:
            cell_waves = dict(pool.map(cell_run, runs))

        for pin in self.pins:
            figures = self.figures[pin]
            check = self.setup.check.get((self.name, self.edge, self.side, pin))
            row = {"net": self.name, "edge": self.edge, "side": self.side, "receiver": pin,
                   "driver_cell": self.plan[2], "check_change_ns": ns(check),
                   "engine_change_ns": ns(figures[f"{self.side}_delay"] * 1e9),
                   "quiet_engine_ns": ns(figures["quiet_delay"] * 1e9),
                   "quiet_linear_ns": ns(quiet_times[pin] - quiet_moment),
                   "quiet_cell_ns": ns(cell_quiet_times[pin] - cell_moment),
                   "engine_slew_ns": ns(quiet_slew), "cell_slew_ns": ns(cell_slew), "input_ramp_ns": ns(ramp),
                   "cell_input": f"{self.plan[3]['pin']}{'^' if self.plan[3]['rising_input'] else 'v'}",
                   "neighbours": str(len(self.placed[pin])), "status": "matched" if matched else "slew not matched"}
            if pin not in covered:
                row["status"] = f"placements not simulated (beyond {args.sets} sets)"
                self.rows[pin] = row
                continue
            number = covered[pin]
            engine = figures[f"{self.side}_delay"] * 1e9
            row["linear_change_ns"] = ns(linear[pin])
            row["linear_error_ps"] = f"{(linear[pin] - engine) * 1e3:.2f}" if math.isfinite(engine) else "-"
            changes = {}
            for (index, shift), waves in cell_waves.items():
                if index != number or waves is None:
                    continue
                moment = crossing(waves, self.receivers[pin], self.rising, self.volts, last)
                changes[shift] = moment - cell_quiet_times[pin]
            if 0.0 in changes:
                row["cell_change_ns"] = ns(changes[0.0])
                row["ratio_engine_cell"] = ratio(engine, changes[0.0], last)
            else:
                row["status"] += ", cell run not done"
            if changes:
                pick = max if last else min
                worst = pick(changes, key=lambda shift: changes[shift])
                row["cell_worst_change_ns"] = ns(changes[worst])
                row["cell_worst_shift_ps"] = f"{worst * 1e3:+.0f}"
                row["ratio_engine_cell_worst"] = ratio(engine, changes[worst], last)
            self.rows[pin] = row
        return self


def abs_change(value):
    return abs(value) if math.isfinite(value) else math.inf


def ns(value):
    if value is None:
        return "-"
    return f"{value:.5f}" if math.isfinite(value) else str(value)


def ratio(engine, cell, late):
    """Engine over cell, with the sign of a bound: above 1 where the engine covers the cell on the
    late side. An early change is negative, so its ratio compares the magnitudes the same way."""
    if not math.isfinite(engine) or not math.isfinite(cell):
        return "-"
    if abs(cell) < 5e-4:
        return "inf" if (engine > 0) == late else "-inf"
    return f"{engine / cell:.3f}"


# TABLE
def write_table(path, comparisons, failures):
    lines = ["\t".join(COLUMNS)]
    for comparison in comparisons:
        for pin in sorted(comparison.rows):
            row = dict(comparison.rows[pin])
            if comparison.notes:
                row["status"] += "; " + "; ".join(comparison.notes)
            lines.append("\t".join(row.get(column, "-") for column in COLUMNS))
    for label, error in failures:
        net, edge, side = label
        lines.append("\t".join([net, edge, side] + ["-"] * (len(COLUMNS) - 4) + [f"not run: {error}"]))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def summary(comparisons):
    below = []
    for comparison in comparisons:
        for row in comparison.rows.values():
            for key, label in (("cell_change_ns", "at the engine's placements"),
                               ("cell_worst_change_ns", "at the worst shifted placement")):
                if row.get(key, "-") in ("-", "inf", "-inf"):
                    continue
                engine, cell = float(row["engine_change_ns"]), float(row[key])
                short = cell - engine if row["side"] == "late" else engine - cell
                if short > 0:
                    below.append((short, row, label))
    return sorted(below, key=lambda item: -item[0])


def main():
    parser = argparse.ArgumentParser(description="The crosstalk check's linear victim driver against the driving "
                                     "cell's transistor netlist, in the same coupled circuit")
    parser.add_argument("--check", required=True, help="folder of a complete crosstalk run")
    parser.add_argument("--out", required=True, help="table written (TSV)")
    parser.add_argument("--build", default="build/driver_comparison", help="folder of the decks and waves")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--net", action="append", default=[], help="NET or NET:EDGE, a victim besides the largest")
    parser.add_argument("--largest", type=int, default=10, help="nets of the largest late changes")
    parser.add_argument("--small", type=int, default=3,
                        help="nets of the largest late changes among the smallest drivers")
    parser.add_argument("--sides", default="late,early")
    parser.add_argument("--sets", type=int, default=3, help="placement sets simulated for each victim edge")
    parser.add_argument("--shift-range", type=float, default=0.020,
                        help="ns by which every neighbour moves both ways for the cell's worst placement, 0 for none")
    parser.add_argument("--shift-step", type=float, default=0.005, help="ns")
    parser.add_argument("--mutual", action="store_true",
                        help="couplings as capacitors between the nets, so a neighbour feels the victim too")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--layout", default="build/flow/final.def")
    parser.add_argument("--holding", default="signoff/devices/holding_resistance.tsv")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--window-margin", type=float, default=0.36)
    parser.add_argument("--ramp-factor", type=float, default=0.8)
    parser.add_argument("--victim-ramp-factor", type=float, default=0.6)
    parser.add_argument("--foreign-port", action="append", help="s_axis_* unless given")
    parser.add_argument("--macro-clock-pin", action="append", help="clk0 and clk1 unless given")
    parser.add_argument("--macro-scale", type=float, default=1.95, help="factor on an SRAM's drive resistance")
    parser.add_argument("--volts", type=float, help="supply, from the corner's name unless given")
    parser.add_argument("--engine-only", action="store_true", help="the engine against the check's table, no decks")
    parser.add_argument("--engine-jobs", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=5, help="simulations at once")
    parser.add_argument("--timeout", type=int, default=600, help="s for one deck")
    args = parser.parse_args()
    args.foreign_port = args.foreign_port or ["s_axis_*"]
    args.macro_clock_pin = args.macro_clock_pin or ["clk0", "clk1"]

    started = time.time()
    check = Path(args.check)
    corner = corner_of(args.corner)
    volts = args.volts or corner["supply"]
    sides = [side for side in args.sides.split(",") if side]
    try:
        delays = read_delays(check / args.corner / "delays.tsv", args.mode)
        context = Context(Namespace(spef=str(check / "max" / "extracted.spef"), netlist=args.netlist,
                                    timing=str(check), holding=args.holding, sram_lib=None,
                                    macro_scale=[f"{args.corner}={args.macro_scale}"], port_load=0.020), [args.corner])
        parasitics = {"late": context.parasitics.nets}
        if "early" in sides:
            parasitics["early"] = read_spef(check / "min" / "extracted.spef")[2]
        indices = {name: key for key, name in context.parasitics.names.items()}
        ports = port_names(args.layout)
        spread = {name: net["resistance"] * (net["ground"] + sum(net["coupling"].values())) * 1e-3
                  for name, net in context.parasitics.nets.items() if name in ports}
        modes = sorted(path.parent.name for path in (check / args.corner).glob("*/windows_next.tsv"))
        loaded = {mode: load_windows(check / args.corner / mode, args, spread) for mode in modes}
        windows, plain = loaded[args.mode]
        neighbour_rows = fastest_rows([found[0].rows for found in loaded.values()])
        chosen, skipped = choose_victims(delays, plain, args.net, args.largest, args.small)
    except (Failure, DelayError, OSError, KeyError) as error:
        print(f"driver comparison: {error}")
        return 2
    for text in skipped:
        print(f"driver comparison: skipped {text}")
    for net, edge, reason in chosen:
        print(f"driver comparison: victim {net} {edge} ({reason})")

    setup = Namespace(args=args, context=context, corner=corner, volts=volts, plain=plain)
    setup.check = {(row["net"], row["edge"], row["side"], row["receiver"]): row["change"] for row in delays}
    setup.engine, setup.fitted = {}, {}
    for side in sides:
        clock = time.time()
        setup.engine[side] = engine_jobs({net for net, edge, reason in chosen}, side, windows, plain, neighbour_rows,
                                         parasitics[side], indices, volts, args.macro_scale, args.engine_jobs)
        setup.fitted[side] = Fitted(setup.engine[side][0])
        print(f"driver comparison: engine, {side} side, {time.time() - clock:.0f} s", flush=True)
    setup.runner = Runner(Path(args.build).resolve(), args.jobs, args.timeout)
    if args.engine_only:
        worst = 0.0
        for side in sides:
            for net, edge, reason in chosen:
                for pin, figures in setup.engine[side][2][f"{net}|{edge}"].items():
                    engine = figures[f"{side}_delay"] * 1e9
                    check = setup.check.get((net, edge, side, pin), math.nan)
                    worst = max(worst, abs(engine - check)) if math.isfinite(engine - check) else worst
                    print(f"{net}\t{edge}\t{side}\t{pin}\t{check:.5f}\t{engine:.5f}")
        print(f"driver comparison: largest difference from the check's table {worst * 1e3:.2f} ps")
        return 0

    known = {key[:3] for key in setup.check}
    wanted = [(net, edge, side, reason) for side in sides for net, edge, reason in chosen if (net, edge, side) in known]
    done, failures = [], []
    lock = threading.Lock()

    def compare(item):
        net, edge, side, reason = item
        try:
            comparison = Comparison(setup, net, edge, side, reason).run()
        except (Failure, Skipped, DelayError) as error:
            with lock:
                failures.append(((net, edge, side), str(error)))
            print(f"driver comparison: {net} {edge} {side}: {error}", flush=True)
            return
        except Exception as error:  # noqa: BLE001, one victim's fault must not lose the others' rows
            traceback.print_exc()
            with lock:
                failures.append(((net, edge, side), f"{type(error).__name__}: {error}"))
            return
        with lock:
            done.append(comparison)
            write_table(args.out, sorted(done, key=lambda item: (item.side != "late", item.name)), failures)
        print(f"driver comparison: {net} {edge} {side} done ({time.time() - started:.0f} s)", flush=True)

    with ThreadPoolExecutor(args.jobs * 2) as pool:
        list(pool.map(compare, wanted))
    done.sort(key=lambda item: (item.side != "late", wanted.index((item.name, item.edge, item.side, item.reason))))
    write_table(args.out, done, failures)

    below = summary(done)
    for short, row, label in below[:10]:
        print(f"driver comparison: below the cell by {short * 1e3:.1f} ps {label}: {row['net']} {row['edge']} "
              f"{row['side']} at {row['receiver']} (engine {row['engine_change_ns']} ns)")
    print(f"driver comparison: {len(done)} victim edges compared, {len(failures)} not, {setup.runner.count} "
          f"simulations, {len(below)} receivers below the cell ({time.time() - started:.0f} s)")
    return 1 if below or failures else 0


if __name__ == "__main__":
    sys.exit(main())
