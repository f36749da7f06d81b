#!/usr/bin/env python3
import argparse
import heapq
import itertools
import math
import os
import re
import subprocess
import sys
import threading
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

LEVELS = ("low", "high")
TAIL = 0.005  # fraction of the peak where a response ends
SETTLE = 7.0  # bounding time constants simulated past the ramp
STEPS = (0.5e-12, 1e-12, 2e-12, 5e-12, 10e-12, 20e-12, 50e-12)  # classes of the largest simulator step (s)
STEP_DIVISOR = 2  # largest simulator steps in the faster of the ramp and the holding time constant
RAMP_PIECES = 16  # breakpoints along each ramp, and again after it
FINE_GRID = 1e-12  # s
COARSE_GRID = 2e-12  # s
COARSE_ERROR = 0.001  # of the peak, the largest miss of the coarse grid's lines at the fine points
DECK_NODES = 4000  # ngspice setup grows faster than linearly beyond this
RETRIES = 4  # doublings of the settling time before a slow response is an error
ERROR_LINE = re.compile(r"^\s*error|simulation\(s\) aborted|iteration limit|singular matrix|no convergence"
                        r"|timestep too small|fatal|unknown subckt|could not find", re.I)


class SimulationError(Exception):
    pass


# VICTIM NETWORKS
class Victim:
    """One victim's network in index form, with the checks that make it a sound circuit."""

    def __init__(self, number, spec):
        self.number = number
        try:
            self.key = str(spec["key"])
            resistors = list(spec["resistors"])
            ground = dict(spec["ground"])
            couplings = list(spec["couplings"])
            driver = spec["driver"]
            hold = dict(spec["hold"])
            ramps = dict(spec["ramps"])
            receivers = dict(spec["receivers"])
        except (KeyError, TypeError) as error:
            raise SimulationError(f"victim {spec.get('key', number) if isinstance(spec, dict) else number}: "
                                  f"malformed entry ({error})")
        where = f"victim {self.key}"

        # Nodes and resistors
        index = {driver: 0}

        def node_index(node):
            return index.setdefault(node, len(index))

        self.resistors = []
        neighbours = defaultdict(list)
        for first, second, ohms in resistors:
            ohms = float(ohms)
            if not ohms > 0 or not math.isfinite(ohms):
                raise SimulationError(f"{where}: resistor {first} {second} of {ohms} ohm")
            if first == second:
                continue
            a, b = node_index(first), node_index(second)
            self.resistors.append((a, b, ohms))
            neighbours[a].append((b, ohms))
            neighbours[b].append((a, ohms))

        # Capacitances
        self.node_ground = defaultdict(float)
        for node, farads in ground.items():
            farads = float(farads)
            if not farads >= 0 or not math.isfinite(farads):
                raise SimulationError(f"{where}: ground capacitance {farads} F at {node}")
            if farads > 0:
                self.node_ground[node_index(node)] += farads
        self.coupled = {}
        for node, aggressor, farads in couplings:
            farads = float(farads)
            if not farads >= 0 or not math.isfinite(farads):
                raise SimulationError(f"{where}: coupling {farads} F from {node} to {aggressor}")
            if aggressor not in ramps:
                raise SimulationError(f"{where}: aggressor {aggressor} has no ramp")
            nodes = self.coupled.setdefault(aggressor, defaultdict(float))
            if farads > 0:
                nodes[node_index(node)] += farads
        self.ramps = {}
        for aggressor in self.coupled:
            ramp = float(ramps[aggressor])
            if not ramp > 0 or not math.isfinite(ramp):
                raise SimulationError(f"{where}: aggressor {aggressor} has a ramp of {ramp} s")
            self.ramps[aggressor] = ramp
        self.receivers = {}
        for pin, node in receivers.items():
            self.receivers[str(pin)] = node_index(node)
        if not self.receivers:
            raise SimulationError(f"{where}: no receivers")
        self.names = {number: node for node, number in index.items()}

        # Holding resistances
        self.hold = {}
        for level, ohms in hold.items():
            if level not in LEVELS:
                raise SimulationError(f"{where}: held level {level!r} is neither low nor high")
            if ohms is None:
                continue
            ohms = float(ohms)
            if not ohms > 0 or not math.isfinite(ohms):
                raise SimulationError(f"{where}: holding resistance {ohms} ohm when held {level}")
            self.hold[level] = ohms
        if not self.hold:
            raise SimulationError(f"{where}: no holding resistance, so the net has no path to a rail")

        # Every node needs a resistive path to the driver, which alone reaches the rail.
        reach = {0: 0.0}
        queue = [(0.0, 0)]
        while queue:
            here, node = heapq.heappop(queue)
            if here > reach[node]:
                continue
            for other, ohms in neighbours[node]:
                if here + ohms < reach.get(other, math.inf):
                    reach[other] = here + ohms
                    heapq.heappush(queue, (here + ohms, other))
        floating = sorted(self.names[node] for node in range(len(index)) if node not in reach)
        if floating:
            shown = ", ".join(floating[:5]) + (f" and {len(floating) - 5} more" if len(floating) > 5 else "")
            raise SimulationError(f"{where}: node {shown} has no resistive path to the driver {driver}, "
                                  f"so it floats")
        self.nodes = len(index)

        # Time constants of the network when held at each level
        total = defaultdict(float, self.node_ground)
        for nodes in self.coupled.values():
            for node, farads in nodes.items():
                total[node] += farads
        capacitance = sum(total.values())
        if capacitance <= 0:
            raise SimulationError(f"{where}: no capacitance")
        self.total = dict(total)
        self.template = None
        self.bounding = {}
        self.holding = {}
        for level, ohms in self.hold.items():
            # The sum of the open-circuit time constants bounds the slowest of the network's own.
            self.bounding[level] = sum(farads * (ohms + reach[node]) for node, farads in total.items())
            self.holding[level] = ohms * capacitance

        # Aggressors that only couple by zero capacitance get no circuit.
        self.switching = sorted(aggressor for aggressor, nodes in self.coupled.items() if nodes)
        self.quiet = sorted(aggressor for aggressor, nodes in self.coupled.items() if not nodes)

    def network(self):
        """The resistors in a form whose node and element names take a circuit's prefix for @."""
        if self.template is None:
            self.template = "".join(f"r@_{number} @_{a} @_{b} {ohms!r}\n"
                                    for number, (a, b, ohms) in enumerate(self.resistors))
        return self.template


class Circuit:
    """One victim held at one level under one aggressor, all others quiet."""

    def __init__(self, victim, level, aggressor, stop):
        self.victim = victim
        self.level = level
        self.aggressor = aggressor
        self.ramp = victim.ramps[aggressor]
        self.stop = stop
        fastest = min(self.ramp, victim.holding[level]) / STEP_DIVISOR
        self.step = max([step for step in STEPS if step <= fastest] or [STEPS[0]])


# DECKS
def deck_text(circuits, volts, step, stop):
    lines = ["* coupled glitch responses"]
    # Collinear corners along each ramp, and as many after it, are breakpoints, so the simulator
    # keeps short steps while the aggressor moves and the response turns, and lengthens them in
    # the decay.
    sources = {}
    for ramp in sorted({circuit.ramp for circuit in circuits}):
        sources[ramp] = f"s{len(sources)}"
        corners = " ".join(f"{ramp * piece / RAMP_PIECES!r} {volts * min(piece, RAMP_PIECES) / RAMP_PIECES!r}"
                           for piece in range(2 * RAMP_PIECES + 1))
        lines.append(f"v{sources[ramp]} {sources[ramp]} 0 pwl({corners})")

    # Quiet aggressors are ideal sources at the rail, so their couplings join the ground capacitance.
    saves = []
    for number, circuit in enumerate(circuits):
        victim = circuit.victim
        prefix = f"c{number}"
        active = victim.coupled[circuit.aggressor]
        parts = [victim.network().replace("@", prefix), f"rh{number} {prefix}_0 0 {victim.hold[circuit.level]!r}\n"]
        for node, farads in victim.total.items():
            grounded = farads - active.get(node, 0.0)
            if grounded > farads * 1e-9:
                parts.append(f"cg{prefix}_{node} {prefix}_{node} 0 {grounded!r}\n")
        for node, farads in active.items():
            parts.append(f"cc{prefix}_{node} {prefix}_{node} {sources[circuit.ramp]} {farads!r}\n")
        lines.append("".join(parts).rstrip("\n"))
        saves += sorted({f"{prefix}_{node}" for node in victim.receivers.values()})
    for start in range(0, len(saves), 16):
        lines.append(".save " + " ".join(f"v({node})" for node in saves[start:start + 16]))

    # The default charge tolerance (10 fC) is far above these charges, so it is lowered for the
    # step control to act at all. Initial conditions are used because every node starts at its
    # held rail, and no operating point is needed for the linear network.
    lines.append(".options chgtol=1e-22 reltol=1e-4 trtol=1")
    lines.append(f".tran {FINE_GRID!r} {stop!r} 0 {step!r} uic")
    lines.append(".end")
    return "\n".join(lines) + "\n"


def read_raw(path):
    data = Path(path).read_bytes()
    marker = data.find(b"Binary:\n")
    if marker < 0:
        raise ValueError("no binary section")
    names = []
    variables = points = None
    listing = False
    for line in data[:marker].decode(errors="replace").splitlines():
        if listing:
            fields = line.split()
            if len(fields) < 2 or not fields[0].isdigit():
                raise ValueError(f"unparsed line {line!r}")
            names.append(fields[1])
            continue
        key, _, value = line.partition(":")
        if key == "Flags" and value.strip() != "real":
            raise ValueError(f"flags {value.strip()}")
        elif key == "No. Variables":
            variables = int(value)
        elif key == "No. Points":
            points = int(value)
        elif key == "Variables":
            listing = True
    if variables is None or points is None or len(names) != variables:
        raise ValueError("incomplete header")
    body = data[marker + len(b"Binary:\n"):]
    if len(body) != 8 * points * variables:
        raise ValueError(f"{len(body)} data bytes do not match {points} points of {variables} vectors")
    return names, np.frombuffer(body, dtype="<f8").reshape(points, variables)


def describe(circuits):
    keys = sorted({circuit.victim.key for circuit in circuits})
    shown = ", ".join(keys[:5])
    return f"victim {shown}" if len(keys) == 1 else f"victims {shown}" + (
        f" and {len(keys) - 5} more" if len(keys) > 5 else "")


class Runner:
    def __init__(self, volts, build, timeout):
        self.volts = volts
        self.build = Path(build)
        self.build.mkdir(parents=True, exist_ok=True)
        (self.build / ".spiceinit").write_text("set num_threads=1\n")
        self.environment = dict(os.environ, OMP_NUM_THREADS="1")
        self.timeout = timeout
        self.numbers = itertools.count()
        self.lock = threading.Lock()

    def simulate(self, circuits):
        """Each circuit's time points and receiver voltages, from one ngspice run."""
        with self.lock:
            name = f"deck_{next(self.numbers):05d}"
        step = min(circuit.step for circuit in circuits)
        stop = max(circuit.stop for circuit in circuits)
        deck = self.build / f"{name}.sp"
        raw = self.build / f"{name}.raw"
        log = self.build / f"{name}.log"
        raw.unlink(missing_ok=True)
        deck.write_text(deck_text(circuits, self.volts, step, stop))
        try:
            run = subprocess.run(["ngspice", "-b", "-r", raw.name, deck.name], cwd=self.build, env=self.environment,
                                 capture_output=True, text=True, timeout=self.timeout)
        except subprocess.TimeoutExpired:
            raise SimulationError(f"{describe(circuits)}: ngspice took longer than {self.timeout} s on {deck}")
        log.write_text(run.stdout + run.stderr)
        errors = [line.strip() for line in (run.stdout + run.stderr).splitlines() if ERROR_LINE.search(line)]
        if run.returncode != 0 or errors:
            detail = errors[0] if errors else f"exit status {run.returncode}"
            raise SimulationError(f"{describe(circuits)}: ngspice failed on {deck}: {detail}")
        try:
            names, values = read_raw(raw)
        except (OSError, ValueError) as error:
            raise SimulationError(f"{describe(circuits)}: output of {deck} unreadable: {error}")
        position = {name: column for column, name in enumerate(names)}
        times = values[:, position["time"]] if "time" in position else None
        if times is None or len(times) < 3 or times[-1] < stop * (1 - 1e-9) or not np.all(np.diff(times) > 0):
            raise SimulationError(f"{describe(circuits)}: {deck} did not reach {stop:.4g} s")
        if not np.all(np.isfinite(values)):
            raise SimulationError(f"{describe(circuits)}: {deck} gives non-finite voltages")
        columns = []
        for number, circuit in enumerate(circuits):
            columns.append({})
            for pin, node in circuit.victim.receivers.items():
                column = position.get(f"v(c{number}_{node})")
                if column is None:
                    raise SimulationError(f"{describe([circuit])}: {deck} lacks receiver {pin}")
                columns[-1][pin] = column

        # The first point with initial conditions comes after the start, where every response is zero.
        if times[0] > 0:
            values = np.vstack((np.zeros((1, values.shape[1])), values))
            values[0, position["time"]] = 0.0
            times = values[:, position["time"]]
        raw.unlink()
        return [(circuits, times, values, columns)]

    def run(self, circuits):
        """As simulate, but a failing deck is split until the failing victims are found, so the
        result can hold several decks."""
        try:
            return self.simulate(circuits)
        except SimulationError as error:
            victims = sorted({circuit.victim.number for circuit in circuits})
            if len(victims) == 1 or "longer than" in str(error):
                raise
            half = set(victims[:len(victims) // 2])
            first = [circuit for circuit in circuits if circuit.victim.number in half]
            second = [circuit for circuit in circuits if circuit.victim.number not in half]
            return self.run(first) + self.run(second)


def batches(circuits, jobs):
    """Circuits grouped by largest step and by settling time into decks of at most DECK_NODES nodes,
    and enough decks to keep every job busy."""
    total = sum(circuit.victim.nodes for circuit in circuits)
    limit = max(min(DECK_NODES, total / (3 * jobs)), DECK_NODES / 20)
    grouped = defaultdict(list)
    for circuit in circuits:
        grouped[circuit.step].append(circuit)
    decks = []
    for step, members in grouped.items():
        members.sort(key=lambda circuit: circuit.stop)
        current = []
        nodes = 0
        for circuit in members:
            if current and nodes + circuit.victim.nodes > limit:
                decks.append(current)
                current = []
                nodes = 0
            current.append(circuit)
            nodes += circuit.victim.nodes
        if current:
            decks.append(current)
    decks.sort(key=lambda deck: -sum(circuit.victim.nodes * circuit.stop / circuit.step for circuit in deck))
    return decks


# RESPONSES
def shapes(circuits, times, values, columns):
    """Each circuit's responses on a uniform grid with their peak, time of peak and area at each
    receiver, or None for a circuit whose response has not yet fallen to the tail."""
    points = len(times)
    tops = np.argmax(values, axis=0)
    peaks = values[tops, np.arange(values.shape[1])]
    lasts = points - 1 - np.argmax((values > TAIL * peaks)[::-1], axis=0)
    areas = np.trapezoid(values, times, axis=0)

    # Interpolation from the simulator's points onto the fine grid, shared by the deck
    grid = np.arange(int(times[-1] / FINE_GRID) + 1) * FINE_GRID
    left = np.clip(np.searchsorted(times, grid, side="right") - 1, 0, points - 2)
    fraction = ((grid - times[left]) / (times[left + 1] - times[left])).astype(np.float32)
    rest = 1 - fraction
    series = np.ascontiguousarray(values.T, dtype=np.float32)

    found = []
    for circuit, pins in zip(circuits, columns):
        chosen = np.array(list(pins.values()))
        if np.any(peaks[chosen] <= 0):
            pin = next(pin for pin, column in pins.items() if peaks[column] <= 0)
            raise SimulationError(f"{describe([circuit])}: no response at {pin} to aggressor {circuit.aggressor}")
        if np.any(lasts[chosen] >= points - 1):
            found.append(None)
            continue
        length = min(2 * int(math.ceil(times[lasts[chosen] + 1].max() / COARSE_GRID)) + 1, len(left))
        rows = series[chosen]
        sampled = rows[:, left[:length]] * rest[:length] + rows[:, left[:length] + 1] * fraction[:length]

        # The coarse grid serves when the fine samples between its points lie on its lines.
        dt = FINE_GRID
        if length >= 3:
            between = np.abs(sampled[:, 1:-1:2] - (sampled[:, :-2:2] + sampled[:, 2::2]) / 2).max(axis=1)
            if np.all(between <= COARSE_ERROR * peaks[chosen]):
                sampled = sampled[:, ::2]
                dt = COARSE_GRID
        sampled = np.ascontiguousarray(sampled)
        found.append({
            "dt": dt,
            "receivers": {pin: sampled[index] for index, pin in enumerate(pins)},
            "peak": {pin: float(peaks[column]) for pin, column in pins.items()},
            "peak_time": {pin: float(times[tops[column]]) for pin, column in pins.items()},
            "area": {pin: float(areas[column]) for pin, column in pins.items()},
        })
    return found


def silent(victim):
    zero = {pin: 0.0 for pin in victim.receivers}
    return {"dt": FINE_GRID, "receivers": {pin: np.zeros(1, dtype=np.float32) for pin in victim.receivers},
            "peak": dict(zero), "peak_time": dict(zero), "area": dict(zero)}


def responses(victims, volts, build, jobs=4, timeout=1200):
    """Each aggressor's own glitch at every receiver of every victim, held low and held high.

    result[key][held][aggressor] holds dt (s) and, for each receiver pin, the response (V, float32,
    sampled every dt from the start of the aggressor's ramp until it stays below 0.5% of its peak)
    under "receivers", and its peak (V), time of peak (s) and area (V s) from the simulator's own
    points under "peak", "peak_time" and "area". dt is 2 ps where linear interpolation of those
    samples stays within 0.1% of the peak of the 1 ps samples, and 1 ps elsewhere. Responses are
    distances from the held rail, so a held-high response is a drop below the supply under a
    falling aggressor. Aggressors coupled by zero capacitance get a single zero sample. The
    timeout (s) applies to each ngspice run."""
    volts = float(volts)
    if not volts > 0:
        raise SimulationError(f"supply of {volts} V")
    if jobs < 1:
        raise SimulationError(f"{jobs} jobs")
    prepared = []
    keys = set()
    for number, spec in enumerate(victims):
        victim = Victim(number, spec)
        if victim.key in keys:
            raise SimulationError(f"victim {victim.key} is given twice")
        keys.add(victim.key)
        prepared.append(victim)

    result = {victim.key: {level: {} for level in victim.hold} for victim in prepared}
    pending = []
    for victim in prepared:
        for level in victim.hold:
            for aggressor in victim.quiet:
                result[victim.key][level][aggressor] = silent(victim)
            for aggressor in victim.switching:
                stop = victim.ramps[aggressor] + SETTLE * victim.bounding[level]
                pending.append(Circuit(victim, level, aggressor, stop))

    runner = Runner(volts, build, timeout)
    for _ in range(RETRIES + 1):
        if not pending:
            break
        slow = []
        with ThreadPoolExecutor(jobs) as pool:
            for parts in pool.map(runner.run, batches(pending, jobs)):
                for circuits, times, values, columns in parts:
                    for circuit, response in zip(circuits, shapes(circuits, times, values, columns)):
                        if response is None:
                            slow.append(circuit)
                        else:
                            result[circuit.victim.key][circuit.level][circuit.aggressor] = response
        for circuit in slow:
            circuit.stop = circuit.ramp + 2 * (circuit.stop - circuit.ramp)
        pending = slow
    if pending:
        raise SimulationError(f"{describe(pending)}: a response is still above {TAIL * 100:g}% of its peak after "
                              f"{max(circuit.stop for circuit in pending):.4g} s")
    return result


# NETS OF AN EXTRACTION
def spef_victims(path, names, count, ramp, low, high):
    sys.path.insert(0, str(Path(__file__).parent))
    from crosstalk import read_spef

    header, sections, nets = read_spef(path)
    receivers = {}
    for key, name, body in sections:
        receivers[name] = {words[1]: words[1] for part, words, line in body
                           if part == "*CONN" and len(words) >= 3 and words[0] == "*I" and words[2] == "I"}
    eligible = [name for name, net in nets.items()
                if len(net["drivers"]) == 1 and receivers[name] and any(net["coupling"].values())]
    if names:
        missing = [name for name in names if name not in nets]
        if missing:
            raise SimulationError(f"{path}: no net {', '.join(missing)}")
        chosen = names
    else:
        stride = max(len(eligible) / count, 1.0)
        chosen = [eligible[int(index * stride)] for index in range(min(count, len(eligible)))]
    victims = []
    for name in chosen:
        net = nets[name]
        if len(net["drivers"]) != 1:
            raise SimulationError(f"net {name} has {len(net['drivers'])} drivers")
        victims.append({
            "key": name,
            "resistors": net["resistors"],
            "ground": {node: farads * 1e-12 for node, farads in net["node_ground"].items()},
            "couplings": [(node, other, farads * 1e-12) for node, other, farads in net["node_coupling"]],
            "driver": net["drivers"][0],
            "hold": {"low": low, "high": high},
            "ramps": {other: ramp for other in net["coupling"]},
            "receivers": receivers[name],
        })
    return victims


def main():
    parser = argparse.ArgumentParser(description="Coupled glitch responses of nets of an extraction, by aggressor")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--net", action="append", default=[], help="a net to simulate")
    parser.add_argument("--count", type=int, default=0, help="nets taken evenly from those with a driver, "
                        "an input pin and coupling, when no net is named")
    parser.add_argument("--volts", type=float, default=1.6)
    parser.add_argument("--ramp", type=float, default=50e-12, help="every aggressor's edge (s)")
    parser.add_argument("--hold-low", type=float, default=5000.0, help="ohm")
    parser.add_argument("--hold-high", type=float, default=10000.0, help="ohm")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.net and args.count < 1:
        parser.error("name a net or give a count")

    try:
        started = time.time()
        victims = spef_victims(args.spef, args.net, args.count, args.ramp, args.hold_low, args.hold_high)
        read = time.time()
        result = responses(victims, args.volts, args.out, args.jobs, args.timeout)
        done = time.time()
    except SimulationError as error:
        print(f"glitch_simulation: {error}", file=sys.stderr)
        return 1

    circuits = sum(len(by_aggressor) for levels in result.values() for by_aggressor in levels.values())
    if args.net:
        for victim in victims:
            for level, by_aggressor in result[victim["key"]].items():
                for aggressor, response in sorted(by_aggressor.items()):
                    for pin in sorted(response["receivers"]):
                        print(f"{victim['key']} held {level} aggressor {aggressor} at {pin}: peak "
                              f"{response['peak'][pin]:.4f} V at {response['peak_time'][pin] * 1e12:.1f} ps, area "
                              f"{response['area'][pin] * 1e12:.3f} V ps, {len(response['receivers'][pin])} samples "
                              f"of {response['dt'] * 1e12:g} ps")
    aligned = max((sum(response["peak"][pin] for response in by_aggressor.values())
                   for levels in result.values() for by_aggressor in levels.values() if by_aggressor
                   for pin in next(iter(by_aggressor.values()))["peak"]), default=0.0)
    print(f"glitch_simulation: {len(victims)} nets, {circuits} circuits with {args.jobs} jobs in "
          f"{done - read:.1f} s (extraction read in {read - started:.1f} s); largest sum of aligned peaks "
          f"{aligned:.3f} V")
    return 0


if __name__ == "__main__":
    sys.exit(main())
