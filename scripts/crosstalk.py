#!/usr/bin/env python3
import argparse
import csv
import heapq
import math
import multiprocessing
import os
import re
import shutil
import subprocess
import sys
import time

import numpy
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from current_density import read_technology  # noqa: E402
from glitch_simulation import SimulationError  # noqa: E402
from coupled_network import delay_changes, glitch_waves  # noqa: E402
from crosstalk_delay import DelayError, change_lines, engine_nets, fastest_rows, jobs_for, network, path_nets  # noqa: E402
from crosstalk_windows import Windows, WindowError, foreign_nets, widened, windowed_sum, reaches_macro_clock, read_windows, worst_alignment  # noqa: E402

SCRIPT = Path(__file__).with_suffix(".tcl")
SESSION_SECONDS = 1800

# Pins where a glitch changes state rather than timing, by kind.
STATE_PINS = {
    "CLK": "clock", "CLK_N": "clock", "GATE": "clock gate enable", "GATE_N": "clock gate enable", "RESET_B": "reset",
    "SET_B": "reset", "SCE": "scan enable",
    "clk0": "SRAM clock", "clk1": "SRAM clock", "csb0": "SRAM select", "csb1": "SRAM select", "web0": "SRAM write",
}
# Cells that pass a glitch on unchanged, so the net before them belongs to the same class.
PASSING = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
SUPPLIES = {"VDD", "VSS"}
DIODE = re.compile(r":sky130_fd_sc_hd__diode_\d+$")
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+$")


class Unreadable(Exception):
    pass


# PARASITICS
def read_spef(path):
    """Each net's ground and coupling capacitance (pF), its wire resistance (ohm) and its section."""
    names = {}
    header = []
    sections = []
    owners = {}
    with open(path) as spef:
        line = spef.readline()
        while line and not line.startswith("*D_NET"):
            header.append(line)
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                raise Unreadable(f"{path}: capacitance unit {line.split()[1:]} is not 1 PF")
            if line.startswith("*R_UNIT") and line.split()[1:] != ["1", "OHM"]:
                raise Unreadable(f"{path}: resistance unit {line.split()[1:]} is not 1 OHM")
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            line = spef.readline()
        while line:
            words = line.split()
            if not words:
                line = spef.readline()
                continue
            if words[0] != "*D_NET" or len(words) != 3:
                raise Unreadable(f"{path}: unparsed line {line.strip()!r}")
            key = words[1]
            body = []
            part = None
            line = spef.readline()
            while line and not line.startswith("*END"):
                words = line.split()
                if words and words[0] in ("*CONN", "*CAP", "*RES"):
                    part = words[0]
                elif words and part == "*CONN":
                    if words[0] not in ("*I", "*P") or len(words) < 3:
                        raise Unreadable(f"{path}: unparsed line {line.strip()!r}")
                    owners[words[1]] = key
                elif words and part == "*CAP" and len(words) not in (3, 4):
                    raise Unreadable(f"{path}: unparsed line {line.strip()!r}")
                elif words and part == "*RES" and len(words) != 4:
                    raise Unreadable(f"{path}: unparsed line {line.strip()!r}")
                elif words and part is None:
                    raise Unreadable(f"{path}: unparsed line {line.strip()!r}")
                body.append((part, words, line))
                line = spef.readline()
            if not line:
                raise Unreadable(f"{path}: net {names.get(key, key)} has no *END")
            sections.append((key, names.get(key, key), body))
            line = spef.readline()
    if not sections:
        raise Unreadable(f"{path}: no nets")

    def owner(node):
        return owners.get(node) or node.split(":")[0]

    nets = {}
    for key, name, body in sections:
        net = {"ground": 0.0, "coupling": defaultdict(float), "resistance": 0.0, "drivers": [], "resistors": [],
               "node_ground": defaultdict(float), "node_coupling": [], "coupling_nodes": []}
        for part, words, line in body:
            if part == "*CONN" and len(words) >= 3 and words[0] in ("*I", "*P"):
                if (words[0], words[2]) in (("*I", "O"), ("*P", "I")):
                    net["drivers"].append(words[1])
                continue
            if not words or not words[0].isdigit():
                continue
            if part == "*CAP" and len(words) == 3:
                net["ground"] += float(words[2])
                net["node_ground"][words[1]] += float(words[2])
            elif part == "*CAP" and len(words) == 4:
                first, second = owner(words[1]), owner(words[2])
                if first != key:
                    first, second = second, first
                    words[1], words[2] = words[2], words[1]
                if first != key or second == key:
                    raise Unreadable(f"{path}: coupling {line.strip()!r} does not join net {name} to another")
                net["coupling"][names.get(second, second)] += float(words[3])
                net["node_coupling"].append((words[1], names.get(second, second), float(words[3])))
                net["coupling_nodes"].append((words[1], names.get(second, second), words[2], float(words[3])))
            elif part == "*RES":
                net["resistance"] += float(words[3])
                net["resistors"].append((words[1], words[2], float(words[3])))
        nets[name] = net
    return header, sections, nets


def port_names(layout):
    """The names of a DEF's pins."""
    names = set()
    with open(layout) as text:
        inside = False
        for line in text:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    return names


def pin_nets(layout, pins):
    """The nets of instance pins (INSTANCE/PIN) in a DEF."""
    wanted = {tuple(pin.rsplit("/", 1)) for pin in pins}
    found = {}
    with open(layout) as text:
        inside = False
        entry = []
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(entry).split("+")[0].split()
            entry = []
            if len(words) < 2:
                continue
            for index, word in enumerate(words):
                if word == "(" and index + 2 < len(words):
                    key = (words[index + 1].replace("\\", ""), words[index + 2])
                    if key in wanted:
                        found["/".join(key)] = words[1].replace("\\", "")
    missing = [pin for pin in pins if pin not in found]
    if missing:
        raise Unreadable(f"{layout}: no net on {', '.join(missing)}")
    return found


def distances(net):
    """Resistance (ohm) from the net's driver to each of its nodes along the least resistive path,
    which bounds the resistance that a node shares with the driver's path to any other."""
    if len(net["drivers"]) != 1:
        return {}
    neighbours = defaultdict(list)
    for first, second, ohms in net["resistors"]:
        neighbours[first].append((second, ohms))
        neighbours[second].append((first, ohms))
    distance = {net["drivers"][0]: 0.0}
    queue = [(0.0, net["drivers"][0])]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, math.inf):
            continue
        for other, ohms in neighbours[node]:
            if here + ohms < distance.get(other, math.inf):
                distance[other] = here + ohms
                heapq.heappush(queue, (here + ohms, other))
    return distance


def anchor(body):
    """The first node of a net's capacitances, where an added coupling is put."""
    for part, words, line in body:
        if part == "*CAP" and words and words[0].isdigit():
            return words[1]
    raise Unreadable("a net with an added coupling has no capacitance to put it beside")


def write_spef(path, header, sections, nets, factor):
    """The parasitics with every coupling capacitance grounded on each side at the factor that
    factor(net, other) gives it, as (late, early) pairs picked by index. A node whose capacitance
    would fall below zero is written at zero, and the capacitance so dropped is returned."""
    dropped = 0.0
    with open(path, "w") as spef:
        spef.writelines(header)
        for key, name, body in sections:
            net = nets[name]
            node_total = defaultdict(float)
            order = []
            for node, capacitance in net["node_ground"].items():
                node_total[node] += capacitance
                order.append(node)
            for node, other, capacitance in net["node_coupling"]:
                if node not in node_total:
                    order.append(node)
                node_total[node] += factor(name, other) * capacitance
            for node in order:
                if node_total[node] < 0.0:
                    dropped -= node_total[node]
                    node_total[node] = 0.0
            spef.write(f"*D_NET {key} {sum(node_total.values()):.6g}\n")
            capacitances_written = False
            for part, words, line in body:
                if part == "*CAP":
                    if not capacitances_written:
                        spef.write("*CAP\n")
                        for index, node in enumerate(dict.fromkeys(order), 1):
                            spef.write(f"{index} {node} {node_total[node]:.6g}\n")
                        capacitances_written = True
                    continue
                spef.write(line)
            spef.write("*END\n\n")
    return dropped


# SESSIONS
FORKED = {}


def forked_call(item):
    return FORKED["function"](item)


def in_processes(function, items):
    """The function on each item in forked processes, which share the caller's data as it stands."""
    FORKED["function"] = function
    with multiprocessing.get_context("fork").Pool(len(items)) as pool:
        return pool.map(forked_call, items)


def run_session(env, log, timeout=SESSION_SECONDS):
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", env["CROSSTALK_THREADS"], "-exit",
                                 str(SCRIPT)], env=env, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the session for {log.parent.name} took over {timeout // 60} minutes")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not re.search(r"^crosstalk: (extracted|timed)$", result.stdout, re.M):
        raise Unreadable(f"the session for {log.parent.name} failed (exit {result.returncode}), see {log}")
    for line in (result.stdout + result.stderr).splitlines():
        if re.match(r"\[(ERROR|CRITICAL)", line):
            raise Unreadable(f"{log}: {line}")
        # The two clocks are asynchronous, so they have no common period.
        if re.match(r"\[WARNING (ORD|ODB|STA|RCX)-", line) and not line.startswith("[WARNING STA-1010] No common period"):
            raise Unreadable(f"{log}: {line}")


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise Unreadable(f"{path} is empty")
    return rows


# DEVICE TABLES
# Both are keyed by the model section of the corner (ss, tt, ff).
def section(corner):
    return corner.split("_")[0]


def read_margins(path):
    """Low and high noise margin (V) of each input pin; an input whose first stage never switches
    on one side has no limit there."""
    margins = {}
    for row in read_table(path):
        try:
            margins[(row["cell"], row["pin"], section(row["corner"]))] = tuple(
                math.inf if row[key] == "none" else float(row[key]) for key in ("nml_v", "nmh_v"))
        except (KeyError, ValueError):
            raise Unreadable(f"{path}: unparsed row {row}")
    return margins


def read_holding(path):
    holding = {}
    for row in read_table(path):
        try:
            # A tie cell's output is held at one level only.
            holding[(row["cell"], row["pin"], section(row["corner"]))] = tuple(
                None if row[key] == "-" else float(row[key]) for key in ("r_low_kohm", "r_high_kohm", "volts_off"))
        except (KeyError, ValueError):
            raise Unreadable(f"{path}: unparsed row {row}")
    return holding


def largest_margins(path):
    """The options that take each corner's holding resistances at its largest finite margin, or at
    just under half the supply, beyond which the check takes no margin."""
    largest = defaultdict(float)
    for row in read_table(path):
        try:
            values = [float(row[key]) for key in ("nml_v", "nmh_v") if row[key] != "none"]
            corner = section(row["corner"])
            largest[corner] = min(max(largest[corner], *values, 0.0), 0.49 * float(row["vdd"]))
        except (KeyError, ValueError):
            raise Unreadable(f"{path}: unparsed row {row}")
    if not largest:
        raise Unreadable(f"{path} holds no finite margin")
    return " ".join(f"--volts-off {corner}:{value:.3f}" for corner, value in sorted(largest.items()))


# GLITCH
def classify(rows):
    """Each net's class: the kind of state-changing pin that it reaches through buffers and
    inverters, or data."""
    by_pin = {}
    for row in rows:
        for load in row["loads"].split(","):
            if load:
                by_pin[load.rsplit(":", 1)[0]] = row["net"]
    kind = {}
    for row in rows:
        for load in row["loads"].split(","):
            pin = load.rsplit(":", 1)[0].rsplit("/", 1)[-1]
            if pin in STATE_PINS and not load.startswith("port:"):
                kind.setdefault(row["net"], STATE_PINS[pin])
        if row["clocks"] != "-":
            kind[row["net"]] = "clock"
    driven = {row["net"]: row for row in rows}
    changed = True
    while changed:
        changed = False
        for net, label in list(kind.items()):
            row = driven.get(net)
            if row is None or not PASSING.match(row["cell"] or ""):
                continue
            source = by_pin.get(f"{row['driver'].rsplit('/', 1)[0]}/A")
            if source and source not in kind:
                kind[source] = label
                changed = True
    return kind


def bound(volts, net, aggressors, hold_kohm, reach):
    """Bound on the peak of a quiet net's glitch, whatever the timing of its switching neighbours:
    the sum over the neighbours of the smaller of two bounds on each one's own response.

    Charge: a neighbour's edge puts at most Cc V on a node of capacitance C, which raises no node
    above V times the largest share Cc / C that it has at any node, since the wires and the driver
    only take charge away.

    Current: the current that each coupling injects, at most Cc V / t, reaches the rail through at
    most the holding resistance and the wire from the driver to its node (Devgan's bound)."""
    return sum(single_bounds(volts, net, aggressors, hold_kohm, reach).values())


def single_bounds(volts, net, aggressors, hold_kohm, reach):
    """Each neighbour's own bound, the smaller of its charge and current bounds. Every response is
    positive, so their sum bounds the glitch at any alignment."""
    node_total = defaultdict(float)
    for node, capacitance in net["node_ground"].items():
        node_total[node] += capacitance
    for node, other, capacitance in net["node_coupling"]:
        node_total[node] += capacitance
    shares = defaultdict(lambda: defaultdict(float))
    devgan = defaultdict(float)
    for node, other, capacitance in net["node_coupling"]:
        if other not in aggressors:
            continue
        shares[other][node] += capacitance / node_total[node] if node_total[node] > 0 else 1.0
        wire = reach.get(node, net["resistance"]) / 1000.0
        devgan[other] += volts * (hold_kohm + wire) * capacitance / max(aggressors[other], 1e-6)
    return {other: min(volts * min(1.0, max(shares[other].values())), devgan[other]) for other in shares}


def read_immunity(path):
    """Height (V) of a rectangular pulse that each input pin tolerates, by held level and pulse
    width (ns), widths ascending; None where no height up to the supply fails."""
    curves = defaultdict(list)
    for row in read_table(path):
        try:
            height = None if row["height_v"] == "none" else float(row["height_v"])
            curves[(row["cell"], row["pin"], section(row["corner"]), row["held"])].append((float(row["width_ns"]), height))
        except (KeyError, ValueError):
            raise Unreadable(f"{path}: unparsed row {row}")
    return {key: sorted(values) for key, values in curves.items()}


def tolerated(curve, width_ns, margin):
    """The height tolerated at a pulse width: the table's value at the smallest width at or above
    it, since the tolerated height falls with width, and never above the DC margin beyond the
    table's widest pulse."""
    if curve is None:
        return margin
    for width, height in curve:
        if width >= width_ns:
            return math.inf if height is None else height
    height = curve[-1][1]
    return margin if height is None else min(height, margin)


def receivers_of(row, margins, immunity, assumed, process, held):
    """Each receiving pin of a net with its DC margin on the held side and its immunity curve."""
    found = []
    for load in row["loads"].split(","):
        if not load or DIODE.search(load):
            continue
        if load.startswith("port:"):
            found.append((load, load[5:], "port", None, assumed["margin_low" if held == "low" else "margin_high"], None))
            continue
        load_pin, load_cell = load.rsplit(":", 1)
        instance, pin = load_pin.rsplit("/", 1)
        pair = margins.get((load_cell, pin, process))
        if pair is None:
            if not assumed["weakest"].search(load_cell):
                raise Unreadable(f"no noise margin for {load_cell}/{pin} at {process}")
            pair = (assumed["margin_low"], assumed["margin_high"])
        curve = immunity.get((load_cell, pin, process, held))
        # Parasitics without a name map name the instances themselves.
        if assumed["indices"] and instance not in assumed["indices"]:
            raise Unreadable(f"instance {instance} is not in the parasitics' name map")
        found.append((load_pin, f"{assumed['indices'].get(instance, instance)}:{pin}", load_cell, pin,
                      pair[0 if held == "low" else 1], curve))
    return found


def victim_nets(rows, nets, holding, assumed, macro_scale, process, volts):
    """The nets judged for glitches, each with its driver's holding resistances and offset."""
    judged = []
    unjudged = 0
    for row in rows:
        name = row["net"]
        if name in SUPPLIES:
            continue
        loads = [load for load in row["loads"].split(",") if load and not DIODE.search(load)]
        if not loads:
            unjudged += 1
            continue
        if row["driver"] == "-":
            raise Unreadable(f"net {name} has loads but not one driver")
        # The kit's cells, and the driving cell of an input port, hold by the resistance that the
        # device models give; an SRAM's outputs by its view's drive resistance, scaled as its delays
        # are away from the typical corner.
        cell, pin = (assumed["port_driver"] if row["cell"] == "port" else (row["cell"], row["driver"].rsplit("/", 1)[-1]))
        if cell.startswith("sky130_fd_sc_hd__"):
            found = holding.get((cell, pin, process))
            if found is None:
                raise Unreadable(f"no holding resistance for {cell}/{pin} at {process}")
            low, high, offset = found
        else:
            try:
                low, high = float(row["r_fall_kohm"]) * macro_scale, float(row["r_rise_kohm"]) * macro_scale
            except ValueError:
                raise Unreadable(f"net {name}: no holding resistance for {row['cell']}")
            offset = volts
        if name not in nets:
            raise Unreadable(f"net {name} has no parasitics")
        judged.append((row, low, high, offset))
    return judged, unjudged


def held_open(window, tail, period):
    if window is None or window[1] + tail - window[0] >= period:
        return None
    return (window[0], window[1] + tail)


def judge_glitches(corner, volts, modes, windows, nets, margins, immunity, holding, assumed, macro_scale, simulate,
                   batch=300):
    """Every quiet net at a corner: a bound with every neighbour at its fastest edge at once, and for
    the nets that the bound does not clear, every neighbour's response on the net's network aligned
    within its window for the highest peak at each receiver, in each mode, judged at the glitch's
    width."""
    process = section(corner)
    first = windows[modes[0]]
    rows = list(first.rows.values())
    kind = classify(rows)
    judged, unjudged = victim_nets(rows, nets, holding, assumed, macro_scale, process, volts)
    results = []
    pending = []
    screened = simulated = 0
    for row, low, high, offset in judged:
        name = row["net"]
        net = nets[name]
        aggressors = {}
        for other in net["coupling"]:
            if other not in first.rows:
                raise Unreadable(f"net {other}, coupled to {name}, is not in the timer's nets")
            if first.switching(other):
                aggressors[other] = first.fastest[other]
        if not aggressors:
            continue
        reach = distances(net)
        levels = []
        for held, resistance in (("low", low), ("high", high)):
            if resistance is None:
                continue
            receivers = receivers_of(row, margins, immunity, assumed, process, held)
            floor = min(min([margin, *(height for width, height in (curve or []) if height is not None)])
                        for load, node, cell, pin, margin, curve in receivers)
            limit = min(floor, offset)
            peak = bound(volts, net, aggressors, resistance, reach)
            screened += 1
            # The neighbours' own bounds add up, so in each mode only those that can switch at one
            # moment count. A response outlasts its neighbour's edge, so each window is held open
            # for ten times the largest time constant that the net can have.
            if peak > limit:
                tail = 10 * (resistance + max(reach.values(), default=net["resistance"]) / 1000.0) * (
                    net["ground"] + sum(net["coupling"].values()))
                currents = single_bounds(volts, net, aggressors, resistance, reach)
                edge = "rise" if held == "low" else "fall"
                windowed = max(windowed_sum(windows[mode].period, currents,
                                            {other: held_open(windows[mode].aggressor[other][edge], tail,
                                                              windows[mode].period) for other in currents})
                               for mode in modes)
                peak = min(peak, windowed)
            if peak <= limit:
                results.append(record(name, kind, corner, "bound", held, "every receiver", peak, None, limit, row,
                                      resistance, net, aggressors))
            else:
                levels.append((held, resistance, receivers))
        if levels:
            pending.append((row, offset, net, aggressors, levels))

    # Simulation in batches, so that the responses of a few hundred nets are held at a time
    for begin in range(0, len(pending), batch):
        chunk = pending[begin:begin + batch]
        jobs = [{"key": f"{row['net']}@{corner}"} for row, offset, net, aggressors, levels in chunk]
        clock = time.time()
        responses = simulate(chunk)
        simulated_seconds = time.time() - clock
        clock = time.time()
        for (row, offset, net, aggressors, levels), job in zip(chunk, jobs):
            simulated += 1
            by_held = responses.get(job["key"])
            if by_held is None:
                raise Unreadable(f"no simulated response for {job['key']}")
            simulated_set = set(aggressors)
            reach = distances(net)
            for held, resistance, found in levels:
                edge = "rise" if held == "low" else "fall"
                # No alignment takes a node past the bound of every neighbour.
                ceiling = bound(volts, net, aggressors, resistance, reach)
                for mode in modes:
                    mode_windows = windows[mode]
                    period = mode_windows.period * 1e-9
                    for load, node, cell, pin, margin, curve in found:
                        waves = {}
                        areas = {}
                        dt = None
                        for other in simulated_set:
                            answer = by_held[held].get(other)
                            if answer is None or load not in answer["receivers"]:
                                raise Unreadable(f"no response of {row['net']} at {load} to {other} at {corner}")
                            dt = answer["dt"]
                            waves[other] = answer["receivers"][load]
                            areas[other] = answer["area"][load]
                        spans = {}
                        for other in simulated_set:
                            window = mode_windows.aggressor[other][edge]
                            spans[other] = None if window is None else (window[0] * 1e-9, window[1] * 1e-9)
                        # With every neighbour at its peak at once the glitch is at its highest, and
                        # the widest pulse sets the lowest tolerated height.
                        aligned = sum(float(wave.max()) for wave in waves.values())
                        if aligned <= min(tolerated(curve, math.inf, margin), offset):
                            peak, reaching = aligned, list(waves)
                        else:
                            peak, reaching, moment = worst_alignment(period, dt, waves, spans)
                        peak = min(peak, ceiling)
                        area = sum(areas[other] for other in reaching)
                        width_ns = area / peak * 1e9 if peak > 0 else 0.0
                        limit = min(tolerated(curve, width_ns, margin), offset)
                        item = record(row["net"], kind, corner, "simulated", held, load, peak, width_ns, limit, row,
                                      resistance, net, {other: aggressors[other] for other in reaching})
                        item["mode"] = mode
                        item["alignment"] = {other: spans.get(other) for other in reaching}
                        results.append(item)
        print(f"crosstalk: {corner}, {begin + len(chunk)} of {len(pending)} nets simulated ({simulated_seconds:.0f} s) "
              f"and aligned ({time.time() - clock:.0f} s)", flush=True)
    return results, unjudged, kind, screened, simulated


def record(name, kind, corner, method, held, receiver, peak, width_ns, limit, row, resistance, net, aggressors):
    strongest = sorted(((net["coupling"][other], other) for other in aggressors), reverse=True)[:3]
    return {
        "net": name, "class": kind.get(name, "data"), "corner": corner, "mode": "every", "method": method, "held": held,
        "receiver": receiver, "peak_v": peak, "width_ns": width_ns, "limit_v": limit,
        "ratio": peak / limit if limit > 0 else math.inf, "driver": row["cell"], "hold_kohm": resistance,
        "coupling_ff": sum(net["coupling"][other] for other in aggressors) * 1e3,
        "total_ff": (net["ground"] + sum(net["coupling"].values())) * 1e3,
        "ramp_ns": min(aggressors.values()), "aggressors": strongest,
    }

# PENDING ROWS
def read_pending(path, prefix):
    """The rows of the pending list that name an item of this check at this level."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith(prefix + "."):
            rows[words[0][len(prefix) + 1:]] = words[1].strip() if len(words) > 1 else ""
    return rows


# REPORT
def describe(item):
    aggressors = ", ".join(f"{other} {capacitance * 1e3:.1f} fF" for capacitance, other in item["aggressors"])
    width = f", {item['width_ns']:.3f} ns wide" if item["width_ns"] is not None else ""
    return (f"{item['ratio'] * 100:6.1f}%  {item['peak_v']:.3f} V{width} against {item['limit_v']:.3f} V held {item['held']} "
            f"at {item['corner']} {item['mode']} ({item['method']})  net {item['net']} ({item['class']}, {item['driver']} "
            f"{item['hold_kohm']:.2f} kohm, {item['coupling_ff']:.1f} fF switching of {item['total_ff']:.1f} fF, fastest "
            f"edge {item['ramp_ns']:.3f} ns, receiver {item['receiver']})  aggressors {aggressors}")


def worst_by_net(items):
    """Each net once, at its worst corner, mode, level and receiver, worst first."""
    worst = {}
    for item in items:
        if item["net"] not in worst or item["ratio"] > worst[item["net"]]["ratio"]:
            worst[item["net"]] = item
    return sorted(worst.values(), key=lambda item: -item["ratio"])


def spef_indices(header):
    """The parasitics' name map, from names to indices."""
    indices = {}
    for line in header:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            indices[words[1].replace("\\", "")] = words[0]
    return indices


def worst_paths(folder, period, credit_per_ns, per_endpoint):
    """Each check's listed paths as (slack, nets): setup by endpoint with the derates' credit, hold
    as the timer lists them."""
    found = {"setup": [], "hold": []}
    if (folder / "setup_paths.tsv").is_file():
        for endpoint, (value, row) in setup_figures(folder / "setup_paths.tsv", period, credit_per_ns,
                                                    per_endpoint).items():
            found["setup"].append((value, row["data_nets"].split(",") + row["capture_nets"].split(",")))
    for row in read_table(folder / "hold_paths.tsv"):
        found["hold"].append((float(row["slack_ns"]), row["data_nets"].split(",") + row["capture_nets"].split(",")))
    return found


def setup_figures(path, period, credit_per_ns, per_endpoint):
    """Setup slack of every endpoint below zero without credit, each path given back the derates'
    share of the tree that launch and capture share. An endpoint with all its listed paths taken
    keeps the last one's slack without credit, which bounds the paths not listed."""
    by_endpoint = defaultdict(list)
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    for row in rows:
        slack = float(row["slack_ns"])
        credit = 0.0
        if row["common"] != "-":
            arrivals = [float(row[key]) % (period / 2) for key in ("common_early_rise", "common_early_fall")
                        if row[key] != "-"]
            if not arrivals:
                raise Unreadable(f"{path}: no arrival at the shared pin {row['common']}")
            credit = credit_per_ns * min(arrivals)
        by_endpoint[row["endpoint"]].append((slack + credit, slack, int(row["rank"]), row))
    endpoints = {}
    for endpoint, listed in by_endpoint.items():
        worst = min(listed, key=lambda item: item[0])
        value = worst[0]
        if len(listed) >= per_endpoint:
            value = min(value, max(item[1] for item in listed))
        endpoints[endpoint] = (value, worst[3])
    return endpoints


def main():
    if sys.argv[1:2] == ["--largest-margins"]:
        try:
            print(largest_margins(sys.argv[2]))
        except (Unreadable, IndexError) as error:
            print(f"crosstalk: {error}", file=sys.stderr)
            return 1
        return 0
    parser = argparse.ArgumentParser(description="Crosstalk delay and glitch analysis of a routed layout")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--kit-lef", required=True, help="the kit's technology LEF, for cut resistances")
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME:ROLE:LIBERTY:VOLTS, a sign-off corner with its cell library and supply")
    parser.add_argument("--rules-max", required=True, help="extraction rules of the largest coupling, for the late side")
    parser.add_argument("--rules-min", required=True, help="extraction rules of the least, for the early side")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--macro-scale", action="append", default=[],
                        help="CORNER=FACTOR on a macro's drive resistance away from its typical view")
    parser.add_argument("--macro-clock-pin", action="append", default=[], help="macro pins clocked on both edges")
    parser.add_argument("--mode", action="append", required=True, help="NAME:SDC")
    parser.add_argument("--var", action="append", default=[], help="NAME=VALUE for the SDC")
    parser.add_argument("--clock", required=True, help="the clock whose cycle the windows are on")
    parser.add_argument("--foreign-port", action="append", default=[],
                        help="input ports timed on another clock (glob), whose fan-out gets no window")
    parser.add_argument("--window-margin", type=float, required=True,
                        help="ns added on both sides of every window, at least the clock uncertainty")
    parser.add_argument("--derate", required=True, help="EARLY:LATE timing derates of the clock tree")
    parser.add_argument("--paths-per-endpoint", type=int, default=5)
    parser.add_argument("--waveform-paths", type=int, default=50,
                        help="worst paths of each check below zero whose nets get waveform changes in each round")
    parser.add_argument("--waveform-rounds", type=int, default=8)
    parser.add_argument("--rounds", type=int, default=6, help="timing rounds at most")
    parser.add_argument("--victim-ramp-factor", type=float, default=0.6,
                        help="slew over full-swing edge time for a victim; the smallest of the libraries' spans")
    parser.add_argument("--window-start", choices=("plain", "bound"), default="plain")
    parser.add_argument("--glitch-corner", action="append", required=True, help="corner names judged for glitches")
    parser.add_argument("--margins", required=True, help="noise margins of the cells' input pins")
    parser.add_argument("--immunity", required=True, help="pulse heights that the cells' input pins tolerate")
    parser.add_argument("--holding", required=True, help="holding resistance of the cells' output pins")
    parser.add_argument("--assume-weakest", default="^$",
                        help="cells whose inputs take the weakest margin of the table where it lacks them")
    parser.add_argument("--threshold", type=float, required=True, help="coupling threshold (fF) of the extraction")
    parser.add_argument("--ramp-factor", type=float, required=True,
                        help="slew over full-swing edge time; the largest of the libraries' thresholds")
    parser.add_argument("--port-driver", required=True)
    parser.add_argument("--spef", action="append", default=[], help="max=FILE or min=FILE, parasitics given")
    parser.add_argument("--add-coupling", action="append", default=[], nargs=3, metavar=("NET", "NET", "FF"),
                        help="a coupling capacitance added between two nets, each named or given by an "
                        "instance pin (INSTANCE/PIN), for the failing cases")
    parser.add_argument("--fixed-factor", type=float,
                        help="one late switch factor on every coupling without windows, for the failing cases")
    parser.add_argument("--pending", help="the pending list, whose rows under --key are open items")
    parser.add_argument("--key", default="crosstalk", help="the key of this check at this level in the pending list")
    parser.add_argument("--stale", action="store_true", help="a pending row whose item passes is a miss")
    parser.add_argument("--prune", action="store_true", help="keeps no parasitics once judged")
    parser.add_argument("--reuse", action="store_true", help="reuse the extraction of an earlier run")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulation-jobs", type=int, default=8)
    parser.add_argument("--plain-nets", help="nets whose couplings keep the factor 1, to find a cause; the verdict is "
                        "then no pass")
    parser.add_argument("--timing-only", action="store_true", help="stop after the timing, to find a cause")
    parser.add_argument("--stage-list", help="NET DRIVER RECEIVER lines whose stage delays are reported")
    parser.add_argument("--stages-only", action="store_true", help="stop once the stage delays are written")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not args.stages_only:
        (out / "report.txt").unlink(missing_ok=True)
    started = time.time()

    def cannot(error):
        print(f"crosstalk: {error}")
        print("CROSSTALK FAIL: the check could not run")
        return 1

    try:
        for path in [args.layout, args.margins, args.immunity, args.holding, *args.lef, args.kit_lef, *args.macro_lib,
                     args.rules_max, args.rules_min]:
            if not Path(path).is_file():
                raise Unreadable(f"{path} is missing")
        corners = {}
        for text in args.corner:
            name, role, library, volts = text.split(":")
            if not Path(library).is_file():
                raise Unreadable(f"{library} is missing")
            corners[name] = {"role": role, "library": library, "volts": float(volts)}
        modes = dict(text.split(":", 1) for text in args.mode)
        given = dict(text.split("=", 1) for text in args.spef)
        scales = {name: float(value) for name, value in (text.split("=", 1) for text in args.macro_scale)}
        early_derate, late_derate = (float(value) for value in args.derate.split(":"))
        credit_per_ns = (late_derate - early_derate) / early_derate
        for name in args.glitch_corner:
            if name not in corners:
                raise Unreadable(f"glitch corner {name} is not a corner")
        technology, _ = read_technology(args.kit_lef)
        resistances = " ".join(f"{name} {data['resistance']}" for name, data in technology.items()
                               if "resistance" in data and data.get("type") == "CUT")
        base = dict(os.environ, CROSSTALK_LEFS=" ".join(args.lef), CROSSTALK_DEF=args.layout,
                    CROSSTALK_THREADS=str(args.threads), CROSSTALK_PORT_DRIVER=args.port_driver,
                    CROSSTALK_PATHS_PER_ENDPOINT=str(args.paths_per_endpoint),
                    CROSSTALK_HOLD_PATHS=str(max(args.waveform_paths, 10)))
        base.update(dict(text.split("=", 1) for text in args.var))

        # Extraction with the rules of the most and the least coupling, or the parasitics given
        rules = {"max": args.rules_max, "min": args.rules_min}

        def extract(side):
            folder = out / side
            folder.mkdir(exist_ok=True)
            if side in given:
                if not Path(given[side]).is_file():
                    raise Unreadable(f"{given[side]} is missing")
                return given[side]
            if args.reuse and (folder / "extracted.spef").is_file():
                return str(folder / "extracted.spef")
            env = dict(base, CROSSTALK_STEP="extract", CROSSTALK_OUT=str(folder), CROSSTALK_RULES=rules[side],
                       CROSSTALK_THRESHOLD=str(args.threshold), CROSSTALK_RESISTANCES=resistances)
            run_session(env, folder / "extract.log")
            return str(folder / "extracted.spef")

        with ThreadPoolExecutor(2) as pool:
            extracted = dict(zip(rules, pool.map(extract, rules)))

        parasitics = {}
        spef_parts = {}
        for side in rules:
            header, sections, nets = read_spef(extracted[side])
            couplings = sum(len(net["coupling"]) for net in nets.values()) // 2
            if couplings == 0:
                raise Unreadable(f"{extracted[side]} holds no coupling capacitance")
            named = pin_nets(args.layout, [net for first, second, femto in args.add_coupling
                                           for net in (first, second) if "/" in net]) if args.add_coupling else {}
            nodes = {}
            for first, second, femto in args.add_coupling:
                first, second = named.get(first, first), named.get(second, second)
                print(f"crosstalk: {side} gets {femto} fF between {first} and {second}", flush=True)
                for one, other in ((first, second), (second, first)):
                    if one not in nets:
                        raise Unreadable(f"no net {one} to couple")
                    nets[one]["coupling"][other] += float(femto) * 1e-3
                    node = anchor([item for key, name, body in sections if name == one for item in body])
                    nets[one]["node_coupling"].append((node, other, float(femto) * 1e-3))
                    nodes[one] = node
            for first, second, femto in args.add_coupling:
                first, second = named.get(first, first), named.get(second, second)
                for one, other in ((first, second), (second, first)):
                    nets[one]["coupling_nodes"].append((nodes[one], other, nodes[other], float(femto) * 1e-3))
            parasitics[side] = nets
            spef_parts[side] = (header, sections, nets)
            print(f"crosstalk: {side} parasitics of {len(nets)} nets, {couplings} couplings at or above "
                  f"{args.threshold} fF", flush=True)

        # Windows, from parasitics that bound every coupling: three times its value late, and minus
        # once early, as no switch factor lies outside them.
        # The first windows come from the coupling at its value, and grow round by round with the
        # deltas that they admit until they stop growing. With --window-start bound they come instead
        # from three times each coupling late and minus once early, as no switch factor lies outside
        # these, and narrow round by round.
        start_late, start_early = (3.0, -1.0) if args.window_start == "bound" else (1.0, 1.0)

        def bounding(net, other):
            return 1.0 if other in SUPPLIES else start_late

        def bounding_early(net, other):
            return 1.0 if other in SUPPLIES else start_early

        jobs = [(mode, corner) for corner in corners for mode in modes]
        reused = args.reuse and all((out / corner / mode / "windows.tsv").is_file() for mode, corner in jobs)
        (out / "window").mkdir(exist_ok=True)
        if not reused:
            write_spef(out / "window" / "max.spef", *spef_parts["max"], bounding)
            dropped = write_spef(out / "window" / "min.spef", *spef_parts["min"], bounding_early)
            print(f"crosstalk: window parasitics written, {dropped * 1e3:.1f} fF of early capacitance below zero "
                  "set to zero", flush=True)

        def session(job, step, late, early, extra=None):
            mode, corner = job
            folder = out / corner / mode
            folder.mkdir(parents=True, exist_ok=True)
            env = dict(base, **(extra or {}), CROSSTALK_STEP=step, CROSSTALK_OUT=str(folder), CROSSTALK_SDC=modes[mode],
                       CROSSTALK_LIBS=" ".join([corners[corner]["library"], *args.macro_lib]),
                       CROSSTALK_MIN_SPEF=str(early), CROSSTALK_MAX_SPEF=str(late), SIGNOFF_MODE=mode,
                       SIGNOFF_CORNER=corner, SIGNOFF_ROLE=corners[corner]["role"])
            run_session(env, folder / f"{step}.log")
            return job

        with ThreadPoolExecutor(args.jobs) as pool:
            list(pool.map(lambda job: job if reused else session(job, "window", out / "window" / "max.spef", out / "window" / "min.spef"),
                          jobs))
        for name in ("max.spef", "min.spef"):
            (out / "window" / name).unlink(missing_ok=True)

        nets_max = spef_parts["max"][2]
        ports = port_names(args.layout)
        port_spread = {name: net["resistance"] * (net["ground"] + sum(net["coupling"].values())) * 1e-3
                       for name, net in nets_max.items() if name in ports}

        def load_windows(name, earlier=None):
            found = {}
            for mode, corner in jobs:
                periods, rows = read_windows(out / corner / mode / name)
                if earlier is not None:
                    rows = widened(rows, earlier[(mode, corner)].rows)
                foreign = foreign_nets(rows, args.clock, args.foreign_port)
                macro_clocked = reaches_macro_clock(rows, set(args.macro_clock_pin))
                found[(mode, corner)] = Windows(rows, periods, args.clock, args.window_margin, args.ramp_factor,
                                                foreign, macro_clocked, args.victim_ramp_factor, port_spread)
            return found

        # A cause is looked for by taking some nets' coupling at its value, never in a verdict.
        plain_nets = frozenset(Path(args.plain_nets).read_text().split()) if args.plain_nets else frozenset()

        # Switch factors from each mode and corner's windows and edges
        def write_factored(job):
            mode, corner = job
            found = windows[job]
            cache = {}

            def pair(net, other):
                key = (net, other)
                if key not in cache:
                    if net in changed.get(job, ()):
                        cache[key] = (1.0, 1.0)
                    elif net in plain_nets or other in plain_nets:
                        cache[key] = (1.0, 1.0)
                    elif args.fixed_factor is not None:
                        cache[key] = (1.0, 1.0) if other in SUPPLIES else (args.fixed_factor, 0.0)
                    elif net not in found.rows:
                        raise Unreadable(f"net {net} has parasitics but is not in the timer's nets")
                    else:
                        cache[key] = found.factors(net, other)
                return cache[key]

            folder = out / corner / mode
            write_spef(folder / "late.spef", *spef_parts["max"], lambda net, other: pair(net, other)[0])
            write_spef(folder / "early.spef", *spef_parts["min"], lambda net, other: pair(net, other)[1])
            nets = spef_parts["max"][2]
            raised = [(net, other) for (net, other), (late, early) in cache.items() if late > 1.0]
            return (len(cache), len(raised), max((late for late, early in cache.values()), default=1.0),
                    sum(1 for late, early in cache.values() if early < 1.0),
                    sum(nets[net]["coupling"][other] for net, other in raised))

        # Windows narrow round by round: each round's factors come from windows that hold every
        # switching time, so its timing bounds the delays and its windows hold them again.
        windows = load_windows("windows.tsv")
        previous = None
        timed = args.reuse and all((out / corner / mode / "factors.txt").is_file() for mode, corner in jobs)
        if timed:
            factor_counts = {job: tuple(float(value) for value in (out / job[1] / job[0] / "factors.txt").read_text().split())
                             for job in jobs}
            windows = load_windows("windows_next.tsv")
        changed = {}
        settled = False
        # Once the windows stop growing, the timing is done once more with factors from the final
        # windows, and the verdict is taken from that round.
        for round_number in range(1, 0 if timed else args.rounds + 2):
            factor_counts = dict(zip(jobs, in_processes(write_factored, jobs)))
            with ThreadPoolExecutor(args.jobs) as pool:
                list(pool.map(lambda job: session(job, "time", out / job[1] / job[0] / "late.spef",
                                                  out / job[1] / job[0] / "early.spef"), jobs))
            raised = sum(counts[4] for counts in factor_counts.values())
            print(f"crosstalk: round {round_number}, {raised * 1e3:.0f} fF of coupling raised late over the modes "
                  "and corners", flush=True)
            for job, counts in factor_counts.items():
                (out / job[1] / job[0] / "factors.txt").write_text(" ".join(str(value) for value in counts) + "\n")
            if args.window_start == "bound":
                windows = load_windows("windows_next.tsv")
                if previous is not None and raised > 0.98 * previous:
                    break
            else:
                windows = load_windows("windows_next.tsv", windows)
                if settled:
                    growth = raised / previous - 1.0 if previous else 0.0
                    print(f"crosstalk: verdict timed with the final windows, which raised {growth * 100:.2f}% more "
                          "coupling than the round before", flush=True)
                    break
                if previous is not None and raised < 1.005 * previous:
                    settled = True
            previous = raised
            if round_number == args.rounds and not settled and args.window_start != "bound":
                raise Unreadable(f"the windows still grow after {args.rounds} rounds")
        final_growth = (raised / previous - 1.0) if not timed and previous else 0.0

        # Waveform changes on the worst paths. Each round takes the nets of the worst paths of
        # every check below zero that have no change yet, grounds their coupling at its value,
        # gives their net arcs the changes that the waveforms bound, and times again, until the
        # worst path of each check has a change on every net or passes.
        wave_summary = {}
        if args.fixed_factor is None and not plain_nets and args.waveform_paths > 0:
            indices = spef_indices(spef_parts["max"][0])
            # The victims' own edges come from the timing with the coupling at its value.
            plain_rows = {job: {row["net"]: row for row in read_windows(out / job[1] / job[0] / "windows.tsv")[1]}
                          for job in jobs}
            changed.update({job: set() for job in jobs})
            for mode, corner in jobs:
                shutil.copy(out / corner / mode / "timing.txt", out / corner / mode / "timing_screen.txt")
            lines = {job: {} for job in jobs}
            tables = {job: {} for job in jobs}
            # A victim's late edge is the slowest that the latest timing gives its driver: first the
            # timing with the coupling at its value, then each round's. A changed net whose driver
            # has slowed since is taken again, so the rounds end on a fixed point of the edges.
            latest = dict(plain_rows)
            used = {job: {} for job in jobs}
            coupled_nets = {name for name, net in parasitics["max"].items()
                            if name not in SUPPLIES and net["drivers"] and net["resistors"]
                            and any(other not in SUPPLIES and farads > 0 for other, farads in net["coupling"].items())
                            and any(load for load in plain_rows[jobs[0]].get(name, {}).get("loads", "").split(","))}

            def slews(row):
                return tuple(float(row[key]) if row.get(key, "-") not in ("-", "") else 0.0
                             for key in ("slow_rise_ns", "slow_fall_ns"))

            for wave_round in range(1, args.waveform_rounds + 2):
                wanted = {}
                for job in jobs:
                    mode, corner = job
                    folder = out / corner / mode
                    stale = {net for net, before in used[job].items()
                             if any(now > 1.01 * old + 0.001 for now, old in zip(slews(latest[job][net]), before))}
                    checks = worst_paths(folder, windows[job].period, credit_per_ns, args.paths_per_endpoint)
                    chosen = {check: path_nets(paths, args.waveform_paths) for check, paths in checks.items()}
                    settled = all(not paths or all(net in changed[job] for net in paths[0][1])
                                  for paths in chosen.values())
                    # Where no path is below zero any more, every coupled net still on its factors
                    # is taken, since the factors bound no waveform change.
                    passing = not any(chosen.values())
                    rest = (coupled_nets - changed[job]) if passing else set()
                    if settled and not stale and not rest:
                        continue
                    fresh = rest if passing else set() if settled else {
                        net for paths in chosen.values() for slack, nets in paths for net in nets} - changed[job]
                    wanted[job] = sorted(fresh | stale)
                if not wanted:
                    break
                if wave_round > args.waveform_rounds:
                    raise Unreadable(f"the worst paths still take nets without a waveform change, or changed nets' "
                                     f"edges still slow down, after {args.waveform_rounds} rounds")
                # Every mode and corner goes to the engine at once, one call for each side. The early
                # side takes the victim's fastest edge with the coupling at its value, slower than
                # any that the final timing can give it. Every mode at a corner shares the
                # neighbours, each at its fastest edge over the modes.
                found = {}
                neighbour_rows = {corner: fastest_rows([windows[(mode, corner)].rows for mode in modes])
                                  for corner in corners}
                for side, rules_side in (("late", "max"), ("early", "min")):
                    networks, victims = {}, []
                    for job, names in wanted.items():
                        mode, corner = job
                        victim_rows = latest[job] if side == "late" else plain_rows[job]
                        more_networks, more_victims = jobs_for(names, windows[job], victim_rows, side,
                                                               parasitics[rules_side], indices,
                                                               corners[corner]["volts"], scales.get(corner, 1.0),
                                                               f"{mode}:{corner}:", neighbour_rows[corner], f"{corner}:")
                        networks.update(more_networks)
                        victims.extend(more_victims)
                    clock = time.time()
                    found[side] = delay_changes(engine_nets(networks), victims, jobs=args.simulation_jobs)
                    print(f"crosstalk: waveform round {wave_round}, {side} changes of {len(victims)} victim edges "
                          f"({time.time() - clock:.0f} s)", flush=True)
                for job, names in wanted.items():
                    mode, corner = job
                    prefix = f"{mode}:{corner}:"
                    mine = {side: {key[len(prefix):]: value for key, value in results.items() if key.startswith(prefix)}
                            for side, results in found.items()}
                    again = sum(1 for name in names if name in changed[job])
                    for name in names:
                        lines[job][name] = []
                        tables[job][name] = []
                        used[job][name] = slews(latest[job][name])
                    for side in ("late", "early"):
                        for key, by_receiver in mine[side].items():
                            name = key.split("|")[0]
                            lines[job][name].extend(change_lines({key: by_receiver}, windows[job].rows, side,
                                                                 windows[job].period, early_derate))
                    for key, by_receiver in mine["late"].items():
                        name, edge = key.split("|")
                        for receiver, late_figures in by_receiver.items():
                            early_figures = mine["early"].get(key, {}).get(receiver)
                            for side, figures in (("late", late_figures), ("early", early_figures)):
                                if figures is None:
                                    raise Unreadable(f"net {name}: no {side} change at {receiver}")
                                tables[job][name].append((name, edge, side, receiver, figures["quiet_delay"] * 1e9,
                                                          figures["quiet_slew"] * 1e9, figures[f"{side}_delay"] * 1e9,
                                                          figures[f"{side}_slew"] * 1e9))
                    changed[job].update(names)
                    (out / corner / mode / "changes.txt").write_text(
                        "".join(line + "\n" for net_lines in lines[job].values() for line in net_lines))
                    print(f"crosstalk: waveform round {wave_round}, {corner} {mode}: {len(names) - again} more nets and "
                          f"{again} again for slower edges, {len(changed[job])} in all", flush=True)
                in_processes(write_factored, list(wanted))
                with ThreadPoolExecutor(args.jobs) as pool:
                    list(pool.map(lambda job: session(job, "time", out / job[1] / job[0] / "late.spef",
                                                      out / job[1] / job[0] / "early.spef",
                                                      {"CROSSTALK_CHANGES": str(out / job[1] / job[0] / "changes.txt"),
                                                       "CROSSTALK_WINDOWS_NAME": "windows_wave.tsv",
                                                       "CROSSTALK_HOLD_PATHS": str(args.waveform_paths)}), wanted))
                for job in wanted:
                    latest[job] = {row["net"]: row for row in read_windows(out / job[1] / job[0] / "windows_wave.tsv")[1]}
            for job in jobs:
                # The neighbours of changed nets were aligned in the factors' windows, which must
                # still hold every changed net's own arrivals.
                outside, excess = 0, 0.0
                wave_table = out / job[1] / job[0] / "windows_wave.tsv"
                if changed[job] and wave_table.is_file():
                    periods, rows = read_windows(wave_table)
                    known = windows[job].rows
                    for row in rows:
                        if row["net"] not in changed[job]:
                            continue
                        beyond = 0.0
                        for edge in ("rise", "fall"):
                            early, late = row[f"early_{edge}"], row[f"late_{edge}"]
                            was_early, was_late = known[row["net"]][f"early_{edge}"], known[row["net"]][f"late_{edge}"]
                            if "-" in (early, late, was_early, was_late):
                                continue
                            beyond = max(beyond, float(was_early) - float(early), float(late) - float(was_late))
                        if beyond > 0.0005:
                            outside += 1
                            excess = max(excess, beyond)
                wave_summary[job] = (len(changed[job]), sum(len(net_lines) for net_lines in lines[job].values()),
                                     wave_round - 1, outside, excess)
            for corner in corners:
                with open(out / corner / "delays.tsv", "w") as table:
                    table.write("net\tedge\tside\treceiver\tquiet_delay_ns\tquiet_slew_ns\tchange_ns\tslew_change_ns\tmode\n")
                    for mode in modes:
                        for row in (row for net_rows in tables[(mode, corner)].values() for row in net_rows):
                            table.write("\t".join([*row[:4], *(f"{value:.5f}" for value in row[4:]), mode]) + "\n")

        # Stage delays for the comparison with a full simulation: the final round's parasitics and
        # the coupling at its value, at the first corner and mode.
        if args.stage_list:
            job = jobs[0]
            folder = out / job[1] / job[0]
            write_factored(job)
            plain = out / "window" / "plain.spef"
            write_spef(plain, *spef_parts["max"], lambda net, other: 1.0)
            for label, late_file in (("coupled", folder / "late.spef"), ("plain", plain)):
                stage_folder = out / "stages" / label
                stage_folder.mkdir(parents=True, exist_ok=True)
                env = dict(base, CROSSTALK_STEP="stages", CROSSTALK_OUT=str(stage_folder), CROSSTALK_SDC=modes[job[0]],
                           CROSSTALK_LIBS=" ".join([corners[job[1]]["library"], *args.macro_lib]),
                           CROSSTALK_MIN_SPEF=str(folder / "early.spef"), CROSSTALK_MAX_SPEF=str(late_file),
                           CROSSTALK_STAGE_LIST=str(Path(args.stage_list).resolve()), SIGNOFF_MODE=job[0],
                           SIGNOFF_CORNER=job[1], SIGNOFF_ROLE=corners[job[1]]["role"])
                run_session(env, stage_folder / "stages.log")
            plain.unlink()
            if args.stages_only:
                print("crosstalk: stage delays written")
                return 0
        for mode, corner in jobs:
            for name in ("late.spef", "early.spef"):
                (out / corner / mode / name).unlink(missing_ok=True)
        if args.prune:
            for side in rules:
                if side not in given:
                    (out / side / "extracted.spef").unlink(missing_ok=True)
    except (Unreadable, WindowError, DelayError, SimulationError) as error:
        return cannot(error)

    method = (f"one late switch factor of {args.fixed_factor} on every coupling and none early, without windows"
              if args.fixed_factor is not None else
              "switch factors from the edges where windows overlap, 1 elsewhere, and on the nets of the worst paths "
              "delay and slew changes from waveforms instead; setup given back the derates' share of the shared tree")
    lines = [f"Coupling kept at or above {args.threshold} fF, late side from {args.rules_max}, early side from "
             f"{args.rules_min}; {method}.",
             f"The verdict's timing used the final windows, whose own timing raised {final_growth * 100:.2f}% more "
             "coupling than the round before.", ""]

    # Timing
    lines.append("TIMING WITH COUPLING")
    late = parasitics["max"]
    summaries = []
    try:
        for mode, corner in jobs:
            folder = out / corner / mode
            found = windows[(mode, corner)]
            count, raised, highest, lowered, raised_pf = factor_counts[(mode, corner)]
            count, raised, lowered = int(count), int(raised), int(lowered)
            parsed = {}
            for text in (folder / "timing.txt").read_text().splitlines():
                plain = re.match(r"^setup worst (-?[0-9.]+) ns without credit$", text)
                hold = re.match(r"^hold worst (-?[0-9.]+) ns, (\d+) endpoints below zero$", text)
                if plain:
                    parsed["plain"] = float(plain[1])
                elif hold:
                    parsed["hold"] = (float(hold[1]), int(hold[2]))
                else:
                    raise Unreadable(f"{folder / 'timing.txt'}: unparsed line {text!r}")
            if set(parsed) != {"plain", "hold"}:
                raise Unreadable(f"{folder / 'timing.txt'} lacks setup or hold")
            endpoints = setup_figures(folder / "setup_paths.tsv", found.period, credit_per_ns, args.paths_per_endpoint)
            # Endpoints at or above zero without credit are not listed, and the credit cannot take
            # them below it.
            if endpoints:
                worst_end, (worst, worst_row) = min(endpoints.items(), key=lambda item: item[1][0])
                worst = min(worst, max(parsed["plain"], 0.0))
                below = sum(1 for value, row in endpoints.values() if value < 0.0)
            elif parsed["plain"] >= 0.0:
                worst, below, worst_row = parsed["plain"], 0, None
            else:
                raise Unreadable(f"{folder / 'setup_paths.tsv'} lists no path although setup is "
                                 f"{parsed['plain']:+.3f} ns without credit")
            summaries.append(("setup", worst, below))
            summaries.append(("hold", *parsed["hold"]))
            lines.append(f"setup {mode:5s} {corner:13s} worst {worst:+.3f} ns, {below} endpoints below zero "
                         f"({parsed['plain']:+.3f} ns without any credit)")
            lines.append(f"hold  {mode:5s} {corner:13s} worst {parsed['hold'][0]:+.3f} ns, {parsed['hold'][1]} endpoints "
                         "below zero")
            lines.append(f"      {raised} of {count} coupling sides switch within the victim's window late ({raised_pf * 1e3:.0f} "
                         f"fF, factor up to {highest:.2f}), {lowered} early")
            if (mode, corner) in wave_summary:
                screen = (folder / "timing_screen.txt").read_text().split()
                lines.append(f"      switch factors alone: setup {float(screen[2]):+.3f} ns without credit, hold "
                             f"{float(screen[8]):+.3f} ns")
                changed_nets, arcs, wave_rounds, outside, excess = wave_summary[(mode, corner)]
                lines.append(f"      waveform changes on {changed_nets} nets of the worst paths ({arcs} net arcs) in "
                             f"{wave_rounds} rounds, factors on the rest; {outside} changed nets switch outside the "
                             f"windows that aligned their neighbours (by up to {excess:.3f} ns)")
            ranked = sorted(endpoints.items(), key=lambda item: item[1][0])[:5]
            rows = [(f"setup {rank:>2d}", value, row) for rank, (endpoint, (value, row)) in enumerate(ranked, 1)]
            rows += [(f"hold  {row['rank']:>2s}", float(row["slack_ns"]), row)
                     for row in read_table(folder / "hold_paths.tsv")[:5]]
            for label, value, row in rows:
                weights = []
                for column in ("data_nets", "capture_nets"):
                    for net in row[column].split(","):
                        if net and net not in late:
                            raise Unreadable(f"net {net} of a path has no parasitics")
                        if net:
                            weights.append((sum(late[net]["coupling"].values()), net))
                top = ", ".join(f"{net} {coupling * 1e3:.1f} fF" for coupling, net in sorted(set(weights), reverse=True)[:3])
                end = row.get("endpoint", "")
                lines.append(f"    {label} {value:+.3f} ns  {row['startpoint']} -> {end}  most coupled: {top}")
    except Unreadable as error:
        return cannot(error)

    print("\n".join(lines), flush=True)
    if args.timing_only or args.plain_nets:
        (out / "report.txt").write_text("\n".join(lines) + "\n")
        print("CROSSTALK FAIL: timing only, to find a cause, which is never a verdict")
        return 1

    # Glitches at every glitch corner, each mode's windows aligning the neighbours
    try:
        margins = read_margins(args.margins)
        immunity = read_immunity(args.immunity)
        holding = read_holding(args.holding)
        results = []
        unjudged = {}
        kinds = {}
        counts = {}
        indices = spef_indices(spef_parts["max"][0])
        for corner in args.glitch_corner:
            volts = corners[corner]["volts"]
            known = [pair for key, pair in margins.items() if key[2] == section(corner)]
            if not known:
                raise Unreadable(f"no noise margins at {corner}")
            assumed = {"indices": indices, "margin_low": min(pair[0] for pair in known),
                       "margin_high": min(pair[1] for pair in known),
                       "port_driver": tuple(args.port_driver.split("/")), "weakest": re.compile(args.assume_weakest)}

            fastest = fastest_rows([windows[(mode, corner)].rows for mode in modes])

            def simulate(chunk, volts=volts, corner=corner, rows=fastest):
                # Each neighbour's own edge, the fastest that the timer gives its driver, reaches
                # the victim through its own wires; the victim is held by its holding resistance.
                scale = scales.get(corner, 1.0)
                networks = {}
                victims = []
                for row, offset, net, aggressors, levels in chunk:
                    name = row["net"]
                    spec = network(name, net, row, indices, "early", scale)
                    hold = {held: resistance * 1e3 for held, resistance, found in levels}
                    # A quiet victim's own edge is never used, and a tie net's is zero.
                    spec["driver"] = dict(spec["driver"], fit="none",
                                          resistance={"rise": hold.get("low", hold.get("high")),
                                                      "fall": hold.get("high", hold.get("low"))},
                                          slew={edge: max(slew, 1e-12) for edge, slew in spec["driver"]["slew"].items()})
                    networks[f"{name}@quiet"] = spec
                    for other in aggressors:
                        if other not in networks:
                            networks[other] = network(other, late[other], rows[other], indices, "aggressor", scale)
                    for held, resistance, found in levels:
                        victims.append({"key": f"{name}@{corner}|{held}", "net": f"{name}@quiet", "held": held,
                                        "volts": volts, "receivers": {load: node for load, node, *rest in found},
                                        "neighbours": sorted(aggressors)})
                result = {}
                for key, by_other in glitch_waves(engine_nets(networks), victims, jobs=args.simulation_jobs).items():
                    base, held = key.rsplit("|", 1)
                    result.setdefault(base, {})[held] = by_other
                return result

            found, unjudged[corner], kinds[corner], screened, simulated = judge_glitches(
                corner, volts, list(modes), {mode: windows[(mode, corner)] for mode in modes}, late, margins, immunity,
                holding, assumed, scales.get(corner, 1.0), simulate)
            if not found:
                raise Unreadable(f"no net judged for glitches at {corner}")
            if not any(kind != "data" for kind in kinds[corner].values()):
                raise Unreadable(f"no state-changing net found at {corner}")
            counts[corner] = (screened, simulated)
            results.extend(found)
    except (Unreadable, ValueError, SimulationError) as error:
        return cannot(error)

    lines.append("")
    lines.append("GLITCHES, NEIGHBOURS ALIGNED WITHIN THEIR WINDOWS")
    for corner, (screened, simulated) in counts.items():
        lines.append(f"{corner}: {screened} net sides screened by the bound, {simulated} nets simulated")
    for label in sorted({item["class"] for item in results}):
        items = worst_by_net(item for item in results if item["class"] == label)
        lines.append(f"{label}: {len(items)} nets, worst {describe(items[0])}")
    state = worst_by_net(item for item in results if item["class"] != "data")
    data = worst_by_net(item for item in results if item["class"] == "data")
    lines.append("ten worst, state-changing nets:")
    lines.extend(f"    {describe(item)}" for item in state[:10])
    lines.append("ten worst, data nets:")
    lines.extend(f"    {describe(item)}" for item in data[:10])
    for corner, count in unjudged.items():
        lines.append(f"{corner}: {count} nets without a receiver are not judged")
    over_state = [item for item in state if item["ratio"] > 1.0]
    over_data = [item for item in data if item["ratio"] > 1.0]
    for label, items in (("state-changing", over_state), ("data", over_data)):
        if items:
            lines.append(f"{len(items)} {label} nets over their limit, the worst:")
            lines.extend(f"OVER {describe(item)}" for item in items[:20])

    columns = ("net", "class", "corner", "mode", "method", "held", "receiver", "peak_v", "width_ns", "limit_v", "ratio",
               "driver", "hold_kohm", "coupling_ff", "total_ff", "ramp_ns")
    with open(out / "glitches.tsv", "w") as table:
        table.write("\t".join(columns) + "\taligned\n")
        for item in sorted(results, key=lambda item: -item["ratio"]):
            values = ["-" if item[key] is None else f"{item[key]:.5g}" if isinstance(item[key], float) else str(item[key])
                      for key in columns]
            aligned = ",".join(f"{other}@{'any' if span is None else f'{span[0] * 1e9:.3f}:{span[1] * 1e9:.3f}'}"
                               for other, span in item.get("alignment", {}).items())
            table.write("\t".join(values) + f"\t{aligned or '-'}\n")

    # Items and the pending list
    worst_setup = min(worst for check, worst, below in summaries if check == "setup")
    worst_hold = min(worst for check, worst, below in summaries if check == "hold")
    below_setup = any(below for check, worst, below in summaries if check == "setup")
    below_hold = any(below for check, worst, below in summaries if check == "hold")
    worst_state = state[0]["ratio"] if state else 0.0
    worst_data = data[0]["ratio"] if data else 0.0
    # The switch factors bound no waveform change, so timing passes only where no coupled net is
    # left on them.
    unproven = (0 if args.fixed_factor is not None else
                max((len(coupled_nets - changed.get(job, set())) for job in jobs), default=0) if changed else len(late))
    proof = f"; {unproven} coupled nets keep switch factors, which bound no waveform change" if unproven else ""
    items = {
        "setup": (worst_setup >= 0 and not below_setup and not unproven,
                  f"setup with coupling, worst {worst_setup:+.3f} ns{proof if worst_setup >= 0 else ''}"),
        "hold": (worst_hold >= 0 and not below_hold and not unproven,
                 f"hold with coupling, worst {worst_hold:+.3f} ns{proof if worst_hold >= 0 else ''}"),
        "glitch_state": (not over_state, f"glitches on state-changing nets, worst {worst_state * 100:.1f}% of the "
                         f"tolerated height, {len(over_state)} nets over"),
        "glitch_data": (not over_data, f"glitches on data nets, worst {worst_data * 100:.1f}% of the tolerated height, "
                        f"{len(over_data)} nets over"),
    }
    pending = read_pending(args.pending, args.key) if args.pending else {}
    misses = []
    lines.append("")
    for key, (ok, what) in items.items():
        if ok:
            lines.append(f"PASS {what}")
        elif key in pending:
            lines.append(f"OPEN {what} ({args.key}.{key}: {pending[key]})")
        else:
            lines.append(f"MISS {what}")
            misses.append(key)
    if args.stale:
        for key in sorted(pending):
            if key not in items:
                lines.append(f"MISS {args.key}.{key} is pending but names no item")
                misses.append(key)
            elif items[key][0]:
                lines.append(f"MISS {args.key}.{key} is pending but passes")
                misses.append(key)
    opened = any(not ok for ok, what in items.values())
    verdict = "FAIL" if misses else "OPEN" if opened else "PASS"
    lines.append("")
    lines.append(f"CROSSTALK {verdict}: setup {worst_setup:+.3f} ns, hold {worst_hold:+.3f} ns with coupling; worst glitch "
                 f"{worst_state * 100:.1f}% of the tolerated height on a state-changing net, {worst_data * 100:.1f}% on "
                 f"data ({time.time() - started:.0f} s)")
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
