import ctypes
import heapq
import math
import mmap
import multiprocessing
import os
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
from crosstalk_windows import EDGES, OPPOSITE  # noqa: E402
from glitch_simulation import COARSE_ERROR, COARSE_GRID, FINE_GRID, TAIL, SimulationError, Victim, silent  # noqa: E402

NEGLIGIBLE = 1e-9  # of a net's capacitance, below which a node's own is left out of the dynamics
SETTLE = 10.0  # slowest time constants for an edge or a noise pulse to die away
STEPS = (1e-12, 2e-12, 5e-12)  # s, grid steps of the delay changes
EDGE_POINTS = 20  # grid points at least in the fastest edge of a job, at its driver
FIT_POINTS = 1000  # grid points in the timer's slew while a source ramp is fitted
BLOCK = 1 << 21  # samples held at once for one block of aggressors
CACHE_BYTES = 256 << 20  # neighbour edges kept by each worker


# NETWORKS
FIT_STEPS = 12  # resistance steps before a neighbour's edge is given up
FITTED_NETS = 200000  # fitted nets kept between calls
FITTED = {}


class Network:
    """An RC network held by a resistance from its driver node, in modal form.

    Nodes whose capacitance is negligible are eliminated, so a current into them reaches the
    others at once. A node's voltage is shape @ z plus feed @ j for injected currents j, where
    each mode z_k obeys dz_k/dt = -rates_k z_k + (shape.T @ j)_k."""

    def __init__(self, size, resistors, capacitance, driver, ohms, where):
        capacitance = np.asarray(capacitance, dtype=float)
        conductance = np.zeros((size, size))
        if resistors:
            first, second, ohm = (np.array(column) for column in zip(*resistors))
            first = first.astype(int)
            second = second.astype(int)
            siemens = 1.0 / ohm.astype(float)
            np.add.at(conductance, (first, first), siemens)
            np.add.at(conductance, (second, second), siemens)
            np.add.at(conductance, (first, second), -siemens)
            np.add.at(conductance, (second, first), -siemens)
        conductance[driver, driver] += 1.0 / ohms
        total = capacitance.sum()
        if not total > 0:
            raise SimulationError(f"{where}: no capacitance")

        # Kron reduction of the nodes without capacitance
        kept = np.flatnonzero(capacitance > NEGLIGIBLE * total)
        dropped = np.flatnonzero(capacitance <= NEGLIGIBLE * total)
        reduced = conductance[np.ix_(kept, kept)]
        self.feed = None
        if len(dropped):
            inner = conductance[np.ix_(dropped, dropped)]
            transfer = np.linalg.solve(inner, conductance[np.ix_(dropped, kept)])
            reduced = reduced - conductance[np.ix_(kept, dropped)] @ transfer
            self.feed = np.zeros((size, size))
            self.feed[np.ix_(dropped, dropped)] = np.linalg.inv(inner)

        # Symmetric form of C dv/dt + G v = j
        scale = 1.0 / np.sqrt(capacitance[kept])
        matrix = scale[:, None] * reduced * scale[None, :]
        rates, modes = np.linalg.eigh((matrix + matrix.T) / 2)
        if not rates[0] > 0 or not np.all(np.isfinite(rates)):
            raise SimulationError(f"{where}: the network has no decaying modes")
        self.rates = rates
        self.shape = np.zeros((size, len(kept)))
        self.shape[kept] = scale[:, None] * modes
        if len(dropped):
            self.shape[dropped] = -transfer @ self.shape[kept]
        self.driver = driver
        self.ohms = ohms
        self.slowest = 1.0 / rates[0]

    def feed_of(self, rows, columns):
        if self.feed is None:
            return np.zeros((len(rows), len(columns)))
        return self.feed[np.ix_(rows, columns)]

    # Source ramps at the driver
    def source_weights(self, nodes):
        weights = self.shape[nodes] * (self.shape[self.driver] / self.ohms)
        return weights, self.feed_of(nodes, [self.driver])[:, 0] / self.ohms

    def ramp_response(self, nodes, times, ramp):
        weights, direct = self.source_weights(nodes)
        return weights @ ramp_basis(self.rates, times, ramp) + np.outer(direct, ramp_input(times, ramp))


def ramp_input(times, ramp):
    if ramp > 0:
        return np.clip(times / ramp, 0.0, 1.0)
    return (times > 0).astype(float)


def ramp_basis(rates, times, ramp):
    """Each mode's response to a current rising from 0 to 1 over [0, ramp] and held."""
    times = np.asarray(times, dtype=float)
    rate = rates[:, None]
    if ramp <= 0:
        return -np.expm1(-rate * np.maximum(times, 0.0)) / rate
    inside = np.clip(times, 0.0, ramp)
    during = (inside / rate + np.expm1(-rate * inside) / rate ** 2) / ramp
    after = 1.0 / rate + np.expm1(-rate * ramp) / (rate ** 2 * ramp) * np.exp(-rate * np.maximum(times - ramp, 0.0))
    return np.where(times < ramp, during, after)


def crossings(times, waves, level, last=False):
    """Time at which each row of waves crosses level upwards, the first or the last time, by linear
    interpolation; -inf where a row starts at or above it, inf where it never gets there or ends below."""
    above = waves >= level
    found = np.empty(len(waves))
    for row, (wave, flags) in enumerate(zip(waves, above)):
        if last:
            if not flags[-1]:
                found[row] = math.inf
                continue
            below = np.flatnonzero(~flags)
            if not len(below):
                found[row] = -math.inf
                continue
            index = below[-1] + 1
        else:
            if flags[0]:
                found[row] = -math.inf
                continue
            index = int(np.argmax(flags))
            if not flags[index]:
                found[row] = math.inf
                continue
        before, after = wave[index - 1], wave[index]
        found[row] = times[index - 1] + (times[index] - times[index - 1]) * (level - before) / (after - before)
    return found


# WORKERS
FORKED = {}


def one_blas_thread():
    # Forked workers each run their own small products, so the BLAS that numpy loaded is held to
    # one thread in each to avoid oversubscribing the machine.
    try:
        with open("/proc/self/maps") as maps:
            libraries = {line.split()[-1] for line in maps if "openblas" in line.lower() and "/" in line}
    except OSError:
        return
    for path in libraries:
        try:
            library = ctypes.CDLL(path)
        except OSError:
            continue
        for name in ("scipy_openblas_set_num_threads64_", "scipy_openblas_set_num_threads", "openblas_set_num_threads64_",
                     "openblas_set_num_threads"):
            if hasattr(library, name):
                getattr(library, name)(ctypes.c_int(1))
                break


def forked_call(item):
    return FORKED["function"](item)


def in_workers(function, items, jobs):
    """function over items, in forked workers when there are several jobs; results in item order.
    The workers share the caller's data as it stands at the fork."""
    if jobs <= 1 or len(items) <= 1:
        return [function(item) for item in items]
    FORKED["function"] = function
    context = multiprocessing.get_context("fork")
    with context.Pool(min(jobs, len(items)), initializer=one_blas_thread) as pool:
        return pool.map(forked_call, items, chunksize=1)


def shares(weights, jobs, parts_per_job=8):
    """Indices split into about parts_per_job groups per job of similar total weight."""
    count = max(1, min(len(weights), jobs * parts_per_job))
    groups = [[] for _ in range(count)]
    loads = [(0.0, group) for group in range(count)]
    for index in sorted(range(len(weights)), key=lambda index: -weights[index]):
        load, group = heapq.heappop(loads)
        groups[group].append(index)
        heapq.heappush(loads, (load + weights[index], group))
    return [group for group in groups if group]


def spec_size(spec, *parts):
    try:
        return sum(len(spec[part]) for part in parts) + 1
    except (KeyError, TypeError):
        return 1


# GLITCH RESPONSES
class Level:
    """One victim held at one level, with each switching aggressor's ramp as a current pulse into
    the modes, and the mode weights that give the response at every receiver."""

    def __init__(self, victim, level, volts):
        capacitance = np.zeros(victim.nodes)
        for node, farads in victim.total.items():
            capacitance[node] = farads
        network = Network(victim.nodes, victim.resistors, capacitance, 0, victim.hold[level], f"victim {victim.key}")
        self.pins = list(victim.receivers)
        nodes = [victim.receivers[pin] for pin in self.pins]
        self.rates = rates = network.rates
        self.aggressors = victim.switching
        currents = np.zeros((len(self.aggressors), victim.nodes))
        for row, aggressor in enumerate(self.aggressors):
            for node, farads in victim.coupled[aggressor].items():
                currents[row, node] += farads * volts / victim.ramps[aggressor]
        self.ramps = ramps = np.array([victim.ramps[aggressor] for aggressor in self.aggressors])

        # Weights of the modes during each ramp and after it. The decay after a ramp is counted
        # from the first grid point past its end, so that no exponential overflows.
        dt = FINE_GRID
        self.starts = np.ceil(ramps / dt - 1e-9).astype(int)
        offsets = self.starts * dt - ramps
        self.direct = currents @ network.feed_of(nodes, range(victim.nodes)).T
        self.during = network.shape[nodes][None, :, :] * ((currents @ network.shape) / rates)[:, None, :]
        self.ended = self.during * -np.expm1(-np.outer(ramps, rates))[:, None, :]
        self.after = self.ended * np.exp(-np.outer(offsets, rates))[:, None, :]
        self.at_end = self.ended.sum(axis=2) + self.direct
        self.areas = (self.during * ramps[:, None, None]).sum(axis=2) + self.direct * ramps[:, None]

    def length(self):
        """Grid points for every response to fall below the tail, from a bound on its decay."""
        magnitude = np.abs(self.after).sum(axis=2)
        floor = TAIL * np.maximum(np.abs(self.at_end), 1e-300)
        decay = np.minimum(np.log(np.maximum(magnitude / floor, 1.0)), 50.0) / self.rates[0]
        return int(np.max(self.starts + np.ceil(decay.max(axis=1) / FINE_GRID))) + 4

    def waves(self, block, length):
        dt = FINE_GRID
        times = np.arange(length) * dt
        modes = len(self.rates)
        count, receivers = len(block), len(self.pins)
        tails = (self.after[block].reshape(-1, modes) @ np.exp(-np.outer(self.rates, times)))
        tails = tails.reshape(count, receivers, length)
        width = int(self.starts[block].max())
        rising = -np.expm1(-np.outer(self.rates, times[:width]))
        heads = (self.during[block].reshape(-1, modes) @ rising).reshape(count, receivers, width)
        heads += self.direct[block][:, :, None]
        waves = np.empty((count, receivers, length), dtype=np.float32)
        for row, number in enumerate(block):
            start = self.starts[number]
            waves[row, :, start:] = tails[row, :, :length - start]
            waves[row, :, :start] = heads[row, :, :start]
        waves[:, :, 0] = 0.0
        return waves

    def peaks(self, block, waves):
        """Each response's peak and its time between the grid points. A response rises while its
        aggressor ramps, so its peak lies at the ramp's end or after it. Near the highest sample it
        is found by Newton steps on the slope, kept within a bracket that each step halves where
        Newton would leave it."""
        dt = FINE_GRID
        rates = self.rates
        tops = np.argmax(waves, axis=2)
        sampled = np.take_along_axis(waves, tops[:, :, None], axis=2)[:, :, 0].astype(float)
        weights = self.ended[block]
        ends = self.ramps[block][:, None]

        def slope_and_bend(moments):
            decay = weights * np.exp(-rates * (moments - ends)[:, :, None])
            return -(decay * rates).sum(axis=2), (decay * rates ** 2).sum(axis=2)

        lowest = np.maximum(ends, (tops - 1) * dt)
        highest = np.maximum(ends, (tops + 1) * dt)
        rising = slope_and_bend(lowest)[0] > 0
        falling = slope_and_bend(highest)[0] < 0
        moments = np.where(rising, np.where(falling, (lowest + highest) / 2, highest), lowest)
        inside = rising & falling
        for _ in range(10):
            slope, bend = slope_and_bend(moments)
            lowest = np.where(inside & (slope > 0), moments, lowest)
            highest = np.where(inside & (slope <= 0), moments, highest)
            newton = moments - slope / np.where(bend < 0, bend, -1.0)
            usable = (bend < 0) & (newton > lowest) & (newton < highest)
            moments = np.where(inside, np.where(usable, newton, (lowest + highest) / 2), moments)
        refined = (weights * np.exp(-rates * (moments - ends)[:, :, None])).sum(axis=2)
        peaks = np.maximum(sampled, refined)
        times = np.where(refined >= sampled, moments, tops * dt)
        at_ramp = self.at_end[block] >= peaks
        return np.where(at_ramp, self.at_end[block], peaks), np.where(at_ramp, ends, times)

    def settled(self, block, peaks, length):
        """Whether the bound on each response past the grid is below its tail."""
        remainder = np.abs(self.after[block]) * np.exp(-np.outer(length - 1 - self.starts[block], self.rates))[:, None, :]
        return np.all(remainder.sum(axis=2) <= TAIL * np.maximum(peaks, 1e-300))

    def shapes(self, block, length, factors):
        """One block of aggressors' responses in the result's form, or None where the grid is too
        short for one of them to settle."""
        waves = self.waves(block, length)
        peaks, peak_times = self.peaks(block, waves)
        if not self.settled(block, peaks, length):
            return None

        # Length to the tail, and the longest step whose lines stay on the fine samples
        above = (waves > (TAIL * peaks)[:, :, None].astype(np.float32))[:, :, ::-1]
        lasts = np.where(above.any(axis=2), length - 1 - np.argmax(above, axis=2), 0)
        ends = lasts.max(axis=1) + 1
        if np.any(ends + 1 > length):
            return None
        chosen = np.ones(len(block), dtype=int)
        limits = (COARSE_ERROR * peaks).astype(np.float32)
        for factor in factors[1:]:
            intervals = -(-ends // factor)
            span = min(int(intervals.max()), (length - 1) // factor)
            coarse = waves[:, :, :factor * span + 1:factor]
            misses = np.zeros((len(block), len(self.pins), span), dtype=np.float32)
            for offset in range(1, factor):
                share = np.float32(offset / factor)
                line = coarse[:, :, :-1] * (1 - share) + coarse[:, :, 1:] * share
                np.maximum(misses, np.abs(waves[:, :, offset:factor * span:factor] - line), out=misses)
            misses *= np.arange(span)[None, None, :] < intervals[:, None, None]
            fits = np.all(misses.max(axis=2) <= limits, axis=1) & (intervals * factor < length)
            chosen = np.where(fits, factor, chosen)

        found = {}
        for row, number in enumerate(block):
            factor = chosen[row]
            stop = factor * -(-ends[row] // factor) + 1
            samples = np.ascontiguousarray(waves[row, :, :stop:factor])
            found[self.aggressors[number]] = {
                "dt": float(factor * FINE_GRID),
                "receivers": {pin: samples[column] for column, pin in enumerate(self.pins)},
                "peak": {pin: float(peaks[row, column]) for column, pin in enumerate(self.pins)},
                "peak_time": {pin: float(peak_times[row, column]) for column, pin in enumerate(self.pins)},
                "area": {pin: float(self.areas[number, column]) for column, pin in enumerate(self.pins)},
            }
        return found


def level_responses(victim, level, volts, factors):
    """Every aggressor's glitch at the victim's receivers, held at one level."""
    result = {aggressor: silent(victim) for aggressor in victim.quiet}
    if not victim.switching:
        return result
    held = Level(victim, level, volts)
    length = held.length()
    for _ in range(8):
        found = {}
        size = max(1, BLOCK // (len(held.pins) * length))
        for begin in range(0, len(held.aggressors), size):
            part = held.shapes(np.arange(begin, min(begin + size, len(held.aggressors))), length, factors)
            if part is None:
                break
            found.update(part)
        else:
            result.update(found)
            return result
        length *= 2
    raise SimulationError(f"victim {victim.key}: a response held {level} does not settle within {length * FINE_GRID:.4g} s")


def victim_responses(numbers):
    """Responses of a group of victims. Every sample array is moved into one buffer and replaced
    by its place there; the buffer goes to the memory shared with the caller where it fits, since
    sending gigabytes of samples back through the pool's pipes takes longer than computing them."""
    found = []
    for number in numbers:
        victim = Victim(number, FORKED["victims"][number])
        found.append((victim.key, {level: level_responses(victim, level, FORKED["volts"], FORKED["factors"])
                                    for level in victim.hold}))
    arrays = []
    place = 0
    for key, levels in found:
        for by_aggressor in levels.values():
            for response in by_aggressor.values():
                for pin, samples in response["receivers"].items():
                    arrays.append(samples)
                    response["receivers"][pin] = (place, len(samples))
                    place += len(samples)
    buffer = np.concatenate(arrays) if arrays else np.zeros(0, dtype=np.float32)
    shared = FORKED.get("shared")
    if shared is None:
        return buffer, found
    with shared["used"].get_lock():
        start = shared["used"].value
        if (start + len(buffer)) * 4 > len(shared["memory"]):
            return buffer, found
        shared["used"].value = start + len(buffer)
    np.frombuffer(shared["memory"], dtype=np.float32, count=len(buffer), offset=4 * start)[:] = buffer
    return start, found


def unpacked(buffer, found):
    for key, levels in found:
        for by_aggressor in levels.values():
            for response in by_aggressor.values():
                receivers = response["receivers"]
                for pin, (place, count) in receivers.items():
                    receivers[pin] = buffer[place:place + count]
    return found


def responses(victims, volts, jobs=4, steps=(FINE_GRID, COARSE_GRID)):
    """Each aggressor's own glitch at every receiver of every victim, held low and held high, from
    the victim's linear network, in the form of glitch_simulation.responses().

    result[key][held][aggressor] holds dt (s) and, for each receiver pin, the response (V, float32,
    sampled every dt from the start of the aggressor's ramp until it stays below 0.5% of its peak)
    under "receivers", its peak (V) and time of peak (s) between the samples, and its area (V s)
    to the end of the decay, under "peak", "peak_time" and "area". dt is the longest of steps (s,
    whole multiples of 1 ps) at which linear interpolation of the samples stays within 0.1% of the
    peak of the 1 ps samples, so by default 2 ps or 1 ps as from the simulator. Responses are
    distances from the held rail. Aggressors coupled by zero capacitance get a single zero
    sample."""
    volts = float(volts)
    if not volts > 0 or not math.isfinite(volts):
        raise SimulationError(f"supply of {volts} V")
    if jobs < 1:
        raise SimulationError(f"{jobs} jobs")
    factors = sorted({int(round(step / FINE_GRID)) for step in steps})
    if factors[0] != 1 or any(abs(step / FINE_GRID - round(step / FINE_GRID)) > 1e-6 for step in steps):
        raise SimulationError(f"steps {steps} are not whole multiples of {FINE_GRID} s from {FINE_GRID} s up")
    # The workers check each victim's network, so only the keys are checked here.
    keys = []
    seen = set()
    for number, spec in enumerate(victims):
        if not isinstance(spec, dict) or "key" not in spec:
            Victim(number, spec)
        key = str(spec["key"])
        if key in seen:
            raise SimulationError(f"victim {key} is given twice")
        seen.add(key)
        keys.append(key)
    weights = [spec_size(spec, "hold") * spec_size(spec, "couplings", "resistors") for spec in victims]

    FORKED.update(victims=victims, volts=volts, factors=factors, shared=None)
    groups = shares(weights, jobs)
    if jobs > 1 and len(groups) > 1:
        # Pages of an anonymous shared mapping are only taken as they are written, so half the
        # machine's memory is reserved for the samples. Without the mapping they come back
        # through the pipes.
        try:
            size = os.sysconf("SC_PAGE_SIZE") * os.sysconf("SC_PHYS_PAGES") // 2
            memory = mmap.mmap(-1, size)
        except (OSError, ValueError):
            memory = None
        if memory is not None:
            FORKED["shared"] = {"memory": memory, "used": multiprocessing.get_context("fork").Value("q", 0)}
    result = {}
    for buffer, found in in_workers(victim_responses, groups, jobs):
        if not isinstance(buffer, np.ndarray):
            buffer = np.frombuffer(FORKED["shared"]["memory"], dtype=np.float32)[buffer:]
        result.update(unpacked(buffer, found))
    FORKED.update(victims=None, shared=None)
    return {key: result[key] for key in keys}


# SOURCE RAMPS
class Net:
    """One net of the delay changes: its network in index form and its couplings by neighbour."""

    def __init__(self, name, spec):
        where = f"net {name}"
        try:
            resistors = list(spec["resistors"])
            ground = dict(spec["ground"])
            couplings = [tuple(coupling) for coupling in spec["couplings"]]
            driver_node = spec["driver_node"]
            driver = dict(spec["driver"])
            resistance = driver["resistance"]
            slews = dict(driver["slew"])
            low, high = (float(value) for value in driver["thresholds"])
            self.fit = driver.get("fit", "ramp")
        except (KeyError, TypeError, ValueError) as error:
            raise SimulationError(f"{where}: malformed entry ({error!r})")
        if self.fit not in ("ramp", "resistance", "none"):
            raise SimulationError(f"{where}: fit {self.fit!r} is not ramp, resistance or none")
        if any(len(coupling) != 4 for coupling in couplings):
            raise SimulationError(f"{where}: a coupling is not (node, neighbour, neighbour node, F)")
        if not 0 < low < 0.5 < high < 1:
            raise SimulationError(f"{where}: slew thresholds {low} and {high}")
        self.name = name
        self.thresholds = {"rise": (low, high), "fall": (1 - high, 1 - low)}
        self.ohms = {}
        self.slews = {}
        for edge in EDGES:
            try:
                ohms = float(resistance[edge] if isinstance(resistance, dict) else resistance)
                slew = float(slews[edge])
            except (KeyError, TypeError, ValueError) as error:
                raise SimulationError(f"{where}: no driver resistance or slew for the {edge} ({error!r})")
            if not ohms > 0 or not math.isfinite(ohms):
                raise SimulationError(f"{where}: driver resistance {ohms} ohm for the {edge}")
            if not slew > 0 or not math.isfinite(slew):
                raise SimulationError(f"{where}: driver slew {slew} s for the {edge}")
            self.ohms[edge] = ohms
            self.slews[edge] = slew

        # The victim checks number the nodes, the driver first, and refuse floating nodes and
        # negative or non-finite elements.
        try:
            checked = Victim(0, {"key": name, "resistors": resistors, "ground": ground,
                                 "couplings": [(node, other, farads) for node, other, other_node, farads in couplings],
                                 "driver": driver_node, "hold": {"low": self.ohms["rise"]},
                                 "ramps": {other: 1.0 for node, other, other_node, farads in couplings},
                                 "receivers": {"driver": driver_node}})
        except SimulationError as error:
            raise SimulationError(str(error).replace(f"victim {name}", where, 1))
        self.index = {node: number for number, node in checked.names.items()}
        self.size = checked.nodes
        self.resistors = checked.resistors
        self.capacitance = np.zeros(self.size)
        for node, farads in checked.total.items():
            self.capacitance[node] = farads
        self.coupled = defaultdict(list)
        for node, other, other_node, farads in couplings:
            if float(farads) > 0:
                self.coupled[other].append((self.index[node], other_node, float(farads)))


class Edge:
    """A net's own edge, rising in normalized form: its network, the source ramp that gives the
    timer's slew at the driver with every coupling grounded, and that ramp's lead on the driver's
    50% crossing."""

    def __init__(self, net, edge, network=None):
        self.network = network or Network(net.size, net.resistors, net.capacitance, 0, net.ohms[edge], f"net {net.name}")
        self.slew = net.slews[edge]
        low, high = net.thresholds[edge]
        first, last, middle = driver_crossings(self.network, 0.0, [low, high, 0.5])
        self.ramp, self.lead = 0.0, float(middle)
        self.matched = last - first <= self.slew * (1 + 1e-6)
        if not self.matched and net.fit == "resistance":
            # A neighbour's edge must be no slower than the timer's, so where even a step behind
            # the drive resistance is slower, the resistance is lowered until the step matches.
            self.network, (first, last, middle) = fitted_resistance(net, self.network, self.slew, low, high)
            self.matched = True
        self.fastest = max(self.slew, last - first)
        self.lead = float(middle)
        if last - first < self.slew:
            self.ramp = float(fitted_ramp(self.network, self.slew, low, high, last - first, last))
            self.lead = float(driver_crossings(self.network, self.ramp, [0.5])[0])
        self.end = self.ramp + SETTLE * float(self.network.slowest)


def driver_crossings(network, ramp, levels):
    """Times at which the driver node's edge crosses each level, by Newton steps kept within a
    bracket that each step halves where Newton would leave it."""
    levels = np.asarray(levels, dtype=float)
    weights, direct = network.source_weights([network.driver])
    weights, direct = weights[0], direct[0]
    rates = network.rates[:, None]
    # The driver's own response has only positive modal weights, so it reaches a level below 1
    # within a known time.
    low = np.zeros(len(levels))
    high = ramp + network.slowest * np.log(1 / (1 - levels)) * 1.01 + 1e-15
    times = (low + high) / 2
    for _ in range(60):
        inside = np.maximum(times, 0.0)
        decay = np.exp(-rates * np.maximum(inside - ramp, 0.0))
        if ramp > 0:
            during = inside < ramp
            rising = -np.expm1(-rates * np.minimum(inside, ramp))
            basis = np.where(during, (np.minimum(inside, ramp) - rising / rates) / (rates * ramp),
                             1 / rates - rising * decay / (rates ** 2 * ramp))
            values = weights @ basis + direct * np.minimum(inside / ramp, 1.0) - levels
            slopes = weights @ (rising * decay / rates) / ramp + direct * during / ramp
        else:
            values = weights @ (-np.expm1(-rates * inside) / rates) + direct - levels
            slopes = weights @ decay
        low = np.where(values < 0, times, low)
        high = np.where(values < 0, high, times)
        if np.all(np.abs(values) < 1e-12):
            break
        newton = times - values / np.where(slopes > 0, slopes, 1.0)
        times = np.where((slopes > 0) & (newton > low) & (newton < high), newton, (low + high) / 2)
    return times


def fitted_resistance(net, network, slew, low, high):
    """The network behind a lower driver resistance whose step response at the driver node has a
    slew between 99% and 100% of the given one, with its crossings of low, high and 50%. The slew
    grows with the resistance, nearly in proportion, so a step scales the resistance by the ratio
    of the slews until one undershoots, and a bisection follows. A driver node without capacitance
    jumps at once, and past the high threshold its slew reads zero."""
    ohms, top, bottom, best = network.ohms, network.ohms, None, None
    current = network
    crossed = driver_crossings(current, 0.0, [low, high, 0.5])
    for _ in range(4 * FIT_STEPS):
        measured = crossed[1] - crossed[0]
        if 0.99 * slew <= measured <= slew:
            return current, crossed
        if measured > slew:
            top = ohms
        else:
            bottom, best = ohms, (current, crossed)
        if bottom is None:
            ohms *= slew / measured * 0.995
        elif top / bottom < 1.001:
            return best
        else:
            ohms = math.sqrt(top * bottom)
        current = Network(net.size, net.resistors, net.capacitance, 0, ohms, f"net {net.name}")
        crossed = driver_crossings(current, 0.0, [low, high, 0.5])
    if best is None:
        raise SimulationError(f"net {net.name}: no driver resistance found for a slew of {slew} s")
    return best


def fitted_ramp(network, slew, low, high, step_slew, step_high):
    """Duration of the source ramp whose edge at the driver node has the given slew between the
    low and high fractions, for a network whose step response is faster."""
    # The response to a ramp of duration T is the difference over T of the unit-slope ramp's
    # response, tabulated once on a grid, so the bisection runs over ramps of whole grid steps.
    step = slew / FIT_POINTS
    longest = slew / (high - low)
    weights, direct = network.source_weights([network.driver])
    rates = network.rates[:, None]
    for _ in range(12):
        points = int(math.ceil((longest + step_high) / step)) + 2
        times = np.arange(points) * step
        unit = weights[0] @ (times / rates + np.expm1(-rates * times) / rates ** 2) + direct[0] * times
        found = {0: step_slew}

        def slew_of(count):
            if count not in found:
                wave = (unit - np.concatenate((np.zeros(count), unit[:points - count]))) / (count * step)
                wave = np.maximum.accumulate(wave)[None, :]
                found[count] = float(crossings(times, wave, high)[0] - crossings(times, wave, low)[0])
            return found[count]

        top = int(math.ceil(longest / step))
        if slew_of(top) >= slew:
            break
        longest *= 2
    else:
        raise SimulationError(f"no source ramp gives a slew of {slew} s")
    bottom = 0
    while top - bottom > 1:
        middle = (top + bottom) // 2
        if slew_of(middle) < slew:
            bottom = middle
        else:
            top = middle
    return step * (bottom + (slew - slew_of(bottom)) / (slew_of(top) - slew_of(bottom)))


def fit_nets(items):
    found = []
    for name, edges in items:
        net = Net(name, FORKED["specs"][name])
        networks = {}
        fits = {}
        for edge in edges:
            ohms = net.ohms[edge]
            if ohms not in networks:
                networks[ohms] = Network(net.size, net.resistors, net.capacitance, 0, ohms, f"net {name}")
            fits[edge] = Edge(net, edge, networks[ohms])
        found.append((net, fits))
    return found


# DELAY CHANGES
class Job:
    """One victim edge with the neighbours that switch against it and with it."""

    def __init__(self, spec, nets):
        try:
            self.key = str(spec["key"])
            self.net = spec["net"]
            self.edge = spec["edge"]
            volts = float(spec["volts"])
            receivers = dict(spec["receivers"])
            sides = {"against": dict(spec.get("against") or {}), "with": dict(spec.get("with") or {})}
        except (KeyError, TypeError, ValueError) as error:
            raise SimulationError(f"job {spec.get('key') if isinstance(spec, dict) else spec}: malformed entry "
                                  f"({error!r})")
        where = f"job {self.key}"
        if self.edge not in EDGES:
            raise SimulationError(f"{where}: edge {self.edge!r} is neither rise nor fall")
        if self.net not in nets:
            raise SimulationError(f"{where}: no network for the victim {self.net}")
        if not volts > 0 or not math.isfinite(volts):
            raise SimulationError(f"{where}: supply of {volts} V")
        self.volts = volts
        victim = nets[self.net]
        if not receivers:
            raise SimulationError(f"{where}: no receivers")
        self.receivers = {}
        for pin, node in receivers.items():
            if node not in victim.index:
                raise SimulationError(f"{where}: receiver {pin} at {node}, which is not a node of {self.net}")
            self.receivers[str(pin)] = victim.index[node]

        # Neighbours, each with its edge and its couplings as (victim node, neighbour node, F).
        # A neighbour may switch either way, so it can be on both sides.
        self.sides = {}
        for side, listed in sides.items():
            edge = OPPOSITE[self.edge] if side == "against" else self.edge
            self.sides[side] = []
            for other, span in listed.items():
                if other == self.net:
                    raise SimulationError(f"{where}: the victim is its own neighbour")
                if other not in nets:
                    raise SimulationError(f"{where}: unknown neighbour {other}")
                if span is not None:
                    try:
                        span = (float(span[0]), float(span[1]))
                    except (TypeError, ValueError, IndexError):
                        span = (math.nan, math.nan)
                    if not all(math.isfinite(value) for value in span) or span[1] < span[0]:
                        raise SimulationError(f"{where}: neighbour {other} has the range {span}")
                entries = []
                for node, other_node, farads in victim.coupled.get(other, []):
                    if other_node not in nets[other].index:
                        raise SimulationError(f"{where}: {self.net} couples to node {other_node}, which is not a node "
                                              f"of {other}")
                    entries.append((node, nets[other].index[other_node], farads))
                if entries:
                    self.sides[side].append((other, edge, span, entries))

    def edges(self):
        return [(self.net, self.edge)] + [(other, edge) for members in self.sides.values()
                                          for other, edge, span, entries in members]


def wanted_edges(victims):
    """Each net's edges that the jobs ask for, read before the jobs are checked."""
    wanted = defaultdict(set)
    for spec in victims:
        try:
            edge = spec["edge"]
            if edge not in EDGES:
                continue
            wanted[spec["net"]].add(edge)
            for side, other_edge in (("against", OPPOSITE[edge]), ("with", edge)):
                for other in spec.get(side) or {}:
                    wanted[other].add(other_edge)
        except (KeyError, TypeError, AttributeError):
            continue
    return wanted


def job_step(job):
    """The coarsest grid step that gives the fastest edge of the job enough points."""
    fastest = min(FORKED["edges"][pair].fastest for pair in job.edges())
    return max([step for step in STEPS if step <= fastest / EDGE_POINTS] or [STEPS[0]])


def neighbour_edge(name, edge, step):
    """A neighbour's own edge at every one of its nodes on the grid of multiples of step, with its
    driver's 50% crossing at 0, from the last point where it is still zero."""
    cache = FORKED["cache"]
    key = (name, edge, step)
    if key not in cache:
        own = FORKED["edges"][(name, edge)]
        first = int(math.floor(-own.lead / step))
        last = int(math.ceil((own.end - own.lead) / step))
        times = np.arange(first, last + 1) * step + own.lead
        waves = own.network.ramp_response(np.arange(len(own.network.shape)), times, own.ramp)
        if FORKED["cached"] + waves.nbytes > CACHE_BYTES:
            cache.clear()
            FORKED["cached"] = 0
        FORKED["cached"] += waves.nbytes
        cache[key] = (first, waves)
    return cache[key]


def fft_size(count):
    size = 1
    while size < count:
        size *= 2
    for smaller in (size * 3 // 4, size * 5 // 8):
        if smaller >= count:
            return smaller
    return size


def noise_waves(job, own, step):
    """Each neighbour's noise at the receivers with its driver's 50% crossing at the victim's,
    on the lattice from first on, from its own edge injected through the couplings."""
    network = own.network
    listed = [(side, other, edge, entries) for side, members in job.sides.items()
              for other, edge, span, entries in members]
    edges = {(other, edge): neighbour_edge(other, edge, step) for side, other, edge, entries in listed}
    first = min(start for start, waves in edges.values())
    last = max(start + waves.shape[1] - 1 for start, waves in edges.values())
    last += int(math.ceil(SETTLE * network.slowest / step))
    length = last - first

    # Charge steps per neighbour and victim node
    charges = []
    owners = []
    places = []
    for number, (side, other, edge, entries) in enumerate(listed):
        start, waves = edges[(other, edge)]
        by_node = defaultdict(lambda: np.zeros(waves.shape[1]))
        for node, other_node, farads in entries:
            by_node[node] += farads * waves[other_node]
        for node, charge in by_node.items():
            steps = np.zeros(length)
            offset = start - first
            steps[offset:offset + len(charge) - 1] = np.diff(charge)
            charges.append(steps)
            owners.append(number)
            places.append(node)
    owners = np.array(owners)
    places = np.array(places)

    # Kernels from each coupled node to each receiver. They are exact for a current that is
    # constant over each grid step, which a neighbour's edge taken as straight between the
    # grid points gives.
    coupled = np.unique(places)
    rates = network.rates[:, None]
    lags = np.arange(length + 1)
    basis = np.exp(-rates * np.maximum(lags - 1, 0) * step) * (-np.expm1(-rates * step)) / (rates * step)
    basis[:, 0] = 0.0
    nodes = list(job.receivers.values())
    pairs = network.shape[nodes][:, None, :] * network.shape[coupled][None, :, :]
    kernels = (pairs.reshape(-1, len(network.rates)) @ basis).reshape(len(nodes), len(coupled), length + 1)
    kernels[:, :, 1] += network.feed_of(nodes, coupled) / step

    size = fft_size(2 * length + 2)
    kernel_spectra = np.fft.rfft(kernels, size, axis=2)
    charge_spectra = np.fft.rfft(np.array(charges), size, axis=1)
    signs = np.array([-1.0 if side == "against" else 1.0 for side, other, edge, entries in listed])
    noises = np.empty((len(listed), len(nodes), length + 1))
    block = max(1, (4 << 20) // (len(listed) * kernel_spectra.shape[2]))
    for begin in range(0, len(nodes), block):
        rows = slice(begin, min(begin + block, len(nodes)))
        spectra = np.zeros((len(listed), rows.stop - begin, kernel_spectra.shape[2]), dtype=complex)
        for column, node in enumerate(coupled):
            chosen = np.flatnonzero(places == node)
            spectra[owners[chosen]] += charge_spectra[chosen][:, None, :] * kernel_spectra[rows, column][None, :, :]
        noises[:, rows] = np.fft.irfft(spectra, size, axis=2)[:, :, :length + 1]
    noises *= signs[:, None, None]
    return first, {(side, other): noises[number] for number, (side, other, edge, entries) in enumerate(listed)}


def envelope(noise, width, pick):
    """pick (np.minimum or np.maximum) over width successive placements of noise, one step apart,
    with zero where a placement leaves no noise; width + n - 1 points for n points of noise."""
    rows, count = noise.shape
    if width >= count:
        # Windows at least as long as the noise see all of it in the middle, and its head or its
        # tail at the ends.
        found = np.empty((rows, count + width - 1))
        found[:, :count] = pick.accumulate(noise, axis=1)
        found[:, count:width] = found[:, count - 1:count]
        found[:, width:] = pick.accumulate(noise[:, ::-1], axis=1)[:, ::-1][:, 1:]
        return pick(found, 0.0)
    total = count + 2 * (width - 1)
    padded = np.zeros((rows, total + (-total) % width))
    padded[:, width - 1:width - 1 + count] = noise
    blocks = padded.reshape(rows, -1, width)
    forward = pick.accumulate(blocks, axis=2).reshape(rows, -1)
    backward = pick.accumulate(blocks[:, :, ::-1], axis=2)[:, :, ::-1].reshape(rows, -1)
    return pick(backward[:, :count + width - 1], forward[:, width - 1:count + 2 * (width - 1)])


def job_changes(job):
    nets = FORKED["nets"]
    net = nets[job.net]
    own = FORKED["edges"][(job.net, job.edge)]
    step = FORKED["step"] or job_step(job)
    low, high = net.thresholds[job.edge]
    pins = list(job.receivers)
    nodes = [job.receivers[pin] for pin in pins]
    slow = sorted({f"{name} {edge}" for name, edge in job.edges() if not FORKED["edges"][(name, edge)].matched})

    noises = {}
    first = 0
    if any(job.sides.values()):
        first, noises = noise_waves(job, own, step)
    length = max([wave.shape[1] for wave in noises.values()] + [1])

    # Lattice for the edge and every placement
    begin = int(math.floor(-own.lead / step))
    end = int(math.ceil((own.end - own.lead) / step))
    for members in job.sides.values():
        for other, edge, span, entries in members:
            if span is not None:
                begin = min(begin, first + int(math.floor(span[0] / step)))
                end = max(end, first + length + int(math.ceil(span[1] / step)))
    begin -= 1
    end += 1
    times = np.arange(begin, end + 1) * step
    quiet = own.network.ramp_response(nodes, times + own.lead, own.ramp)
    quiet_times = {level: crossings(times, quiet, level) for level in (0.5, low, high)}

    found = {pin: {"quiet_delay": float(quiet_times[0.5][column]),
                   "quiet_slew": float(quiet_times[high][column] - quiet_times[low][column]),
                   "slow_sources": slow} for column, pin in enumerate(pins)}
    for side, pick, label in (("against", np.minimum, "late"), ("with", np.maximum, "early")):
        total = quiet.copy()
        spans = {}
        for other, edge, span, entries in job.sides[side]:
            noise = noises[(side, other)]
            if span is None:
                total += pick(pick.reduce(noise, axis=1), 0.0)[:, None]
                continue
            lowest, highest = int(math.floor(span[0] / step)), int(math.ceil(span[1] / step))
            spans[other] = (lowest, highest)
            reach = envelope(noise, highest - lowest + 1, pick)
            offset = first + lowest - begin
            total[:, offset:offset + reach.shape[1]] += reach

        last = label == "late"
        moments = crossings(times, total, 0.5, last)
        for column, pin in enumerate(pins):
            moment = moments[column]
            chosen = placements(job.sides[side], side, noises, spans, pick, total[column], column, times, first, step,
                                last)
            found[pin][f"{label}_delay"] = float(moment - quiet_times[0.5][column])
            found[pin][f"{label}_placements"] = chosen
            if not math.isfinite(moment):
                found[pin][f"{label}_slew"] = float(moment)
                continue
            # The edge that the next stage sees is the victim's own with the neighbours placed as
            # for the bound, since the envelope itself need not be one waveform beyond that moment.
            wave = quiet[column].copy()
            for other, edge, span, entries in job.sides[side]:
                if chosen[other] is None:
                    continue
                noise = noises[(side, other)][column]
                start = first + int(round(chosen[other] / step)) - begin
                head, tail = max(start, 0), min(start + len(noise), len(wave))
                if tail > head:
                    wave[head:tail] += noise[head - start:tail - start]
            ends = [crossings(times, wave[None, :], level, last)[0] for level in (low, high)]
            slew = ends[1] - ends[0]
            change = float(slew - found[pin]["quiet_slew"]) if math.isfinite(slew) else float(slew)
            # The late edge passed on is never taken faster than the quiet one, nor the early slower.
            found[pin][f"{label}_slew"] = max(change, 0.0) if last else min(change, 0.0)
    return job.key, found


def placements(members, side, noises, spans, pick, total, column, times, first, step, last):
    """Each neighbour's offset from the victim (s) that reaches the bound, at the lattice point
    where the envelope last lies below the threshold (late side) or first reaches it (early side)."""
    if not members:
        return {}
    if last:
        below = np.flatnonzero(total < 0.5)
        index = below[-1] if len(below) else 0
    else:
        above = np.flatnonzero(total >= 0.5)
        index = above[0] if len(above) else len(total) - 1
    moment = int(round(times[index] / step))
    chosen = {}
    for other, edge, span, entries in members:
        noise = noises[(side, other)][column]
        if other not in spans:
            extreme = int(np.argmin(noise) if pick is np.minimum else np.argmax(noise))
            chosen[other] = float((moment - first - extreme) * step)
            continue
        lowest, highest = spans[other]
        shifts = np.arange(lowest, highest + 1)
        where = moment - shifts - first
        inside = (where >= 0) & (where < len(noise))
        values = np.where(inside, noise[np.clip(where, 0, len(noise) - 1)], 0.0)
        best = int(np.argmin(values) if pick is np.minimum else np.argmax(values))
        # A neighbour that adds nothing at that moment is left out of the edge passed on, since
        # any of its placements would do and a tie must not put its noise elsewhere.
        chosen[other] = float(shifts[best] * step) if values[best] != 0.0 else None
    return chosen


def job_group(numbers):
    return [job_changes(FORKED["jobs"][number]) for number in numbers]


def job_noise(job):
    """Each neighbour's noise at each receiver of a quiet victim, in volts from the held rail."""
    own = FORKED["edges"][(job.net, job.edge)]
    step = FORKED["step"] or job_step(job)
    first, noises = noise_waves(job, own, step)
    pins = list(job.receivers)
    found = {}
    for (side, other), waves in noises.items():
        waves = np.maximum(waves * job.volts, 0.0)
        # Each response ends where every receiver's has fallen below a small share of its peak.
        peak = float(waves.max())
        alive = np.flatnonzero((waves > TAIL * peak).any(axis=0)) if peak > 0 else np.array([0])
        end = int(alive[-1]) + 2 if len(alive) else 1
        found[other] = {"dt": step, "peak": peak,
                        "receivers": {pin: waves[column, :end].astype(np.float32) for column, pin in enumerate(pins)},
                        "area": {pin: float(waves[column].sum() * step) for column, pin in enumerate(pins)}}
    return job.key, found


def noise_group(numbers):
    return [job_noise(FORKED["jobs"][number]) for number in numbers]


def glitch_waves(nets, victims, jobs=4, step=None):
    """Each neighbour's glitch at each receiver of each quiet victim, from the neighbour's own edge
    at each of its coupling nodes, on the victim's network held by its resistance.

    nets: as for delay_changes, where a victim's driver resistance is its holding resistance (fit
    "none"). victims: [{"key", "net", "held": "low" or "high", "volts", "receivers": {pin: node},
    "neighbours": [names]}]; a victim held low sees its neighbours rise, one held high sees them
    fall. result[key][neighbour] holds dt (s), receivers {pin: volts from the held rail, float32,
    from a common start} and area {pin: V s}."""
    specs = []
    for victim in victims:
        try:
            edge = {"low": "rise", "high": "fall"}[victim["held"]]
            specs.append({"key": victim["key"], "net": victim["net"], "edge": edge, "volts": victim["volts"],
                          "receivers": victim["receivers"], "against": {},
                          "with": {other: None for other in victim["neighbours"]}})
        except (KeyError, TypeError) as error:
            raise SimulationError(f"victim {victim.get('key') if isinstance(victim, dict) else victim}: malformed "
                                  f"entry ({error!r})")
    found = run_jobs(nets, specs, jobs, step, noise_group)

    # A neighbour coupled only by zero capacitance puts no glitch on the victim.
    for victim in victims:
        responses = found[victim["key"]]
        for other in victim["neighbours"]:
            if other not in responses:
                responses[other] = {"dt": FINE_GRID, "peak": 0.0,
                                    "receivers": {pin: np.zeros(1, dtype=np.float32) for pin in victim["receivers"]},
                                    "area": {pin: 0.0 for pin in victim["receivers"]}}
    return found


def delay_changes(nets, victims, jobs=4, step=None):
    """Delay and slew changes at each receiver of each victim edge from its neighbours' own edges,
    placed anywhere in their ranges, on the victim's linear network.

    nets: name -> {"resistors": [(a, b, ohm)], "ground": {node: F}, "couplings": [(node, neighbour,
    neighbour node, F)], "driver_node": node, "driver": {"resistance": ohm or {"rise": ohm, "fall":
    ohm}, "slew": {"rise": s, "fall": s}, "thresholds": (low, high)}} for every victim and listed
    neighbour. victims: [{"key", "net", "edge": "rise" or "fall", "volts", "receivers": {pin: node},
    "against": {neighbour: (earliest, latest) or None}, "with": {...}}], the ranges (s) holding the
    neighbour's driver 50% crossing against the victim's, None for anywhere.

    result[key][pin] holds the quiet delay from the driver's 50% crossing to the receiver's and the
    quiet slew (s), the late changes of delay and slew (s, with every "against" neighbour placed for
    the latest last crossing), the early changes (with every "with" neighbour placed for the earliest
    first crossing), the placements reaching them (neighbour -> offset, s), and slow_sources, the
    nets and edges whose driver is slower than the timer's slew even behind a step. A change is
    infinite where the neighbours can hold the receiver across the threshold at every moment. The
    grid step (s) is chosen for each job from its fastest edge unless one is given."""
    return run_jobs(nets, victims, jobs, step, job_group)


def run_jobs(nets, victims, jobs, step, group):
    if jobs < 1:
        raise SimulationError(f"{jobs} jobs")
    if step is not None and not step > 0:
        raise SimulationError(f"grid step of {step} s")

    # Networks and own edges, once per net. A net whose spec is the same as in an earlier call
    # keeps the edges fitted then.
    wanted = wanted_edges(victims)
    parsed = {}
    fitted = {}
    todo = []
    for name in sorted(name for name in wanted if name in nets):
        mark = repr(sorted(nets[name].items()))
        known = FITTED.get(name)
        if known is not None and known[0] == mark and all((name, edge) in known[2] for edge in wanted[name]):
            parsed[name] = known[1]
            fitted.update({(name, edge): known[2][(name, edge)] for edge in wanted[name]})
        else:
            todo.append((name, mark))
    FORKED.update(specs=nets)
    groups = shares([spec_size(nets[name], "resistors") ** 2 + 20 for name, mark in todo], jobs)
    marks = dict(todo)
    for found in in_workers(fit_nets, [[(todo[index][0], sorted(wanted[todo[index][0]])) for index in group]
                                       for group in groups], jobs):
        for net, edges in found:
            parsed[net.name] = net
            mine = {(net.name, edge): fit for edge, fit in edges.items()}
            fitted.update(mine)
            FITTED[net.name] = (marks[net.name], net, mine)
    if len(FITTED) > FITTED_NETS:
        FITTED.clear()

    prepared = []
    keys = set()
    for spec in victims:
        job = Job(spec, parsed)
        if job.key in keys:
            raise SimulationError(f"job {job.key} is given twice")
        keys.add(job.key)
        prepared.append(job)

    FORKED.update(specs=None, nets=parsed, edges=fitted, jobs=prepared, step=step, cache={}, cached=0)
    weights = [sum(len(members) for members in job.sides.values()) * len(job.receivers) + 10 for job in prepared]
    result = {}
    for found in in_workers(group, shares(weights, jobs), jobs):
        result.update(found)
    FORKED.update(nets=None, edges=None, jobs=None, cache={}, cached=0)
    return {job.key: result[job.key] for job in prepared}
