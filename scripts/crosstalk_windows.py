import csv
import math
import re
from collections import defaultdict

import numpy

EDGES = ("rise", "fall")
OPPOSITE = {"rise": "fall", "fall": "rise"}
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?df\w*|edf\w*|sedf\w*|s?dlclkp\w*|dl[xr]\w*)_\d+$")
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
SUPPLIES = {"VDD", "VSS"}


class WindowError(Exception):
    pass


# TABLE
def read_windows(path):
    """The timer's table of one mode and corner: each net's driver, loads, clocks, switching times
    and edges, and the clocks' periods (ns)."""
    with open(path) as text:
        first = text.readline().split()
        if first[:2] != ["#", "periods"]:
            raise WindowError(f"{path}: no periods line")
        periods = {}
        for item in first[2:]:
            name, value = item.split("=")
            periods[name] = float(value)
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows:
        raise WindowError(f"{path} is empty")
    return periods, rows


def number(text):
    return None if text in ("-", "") else float(text)


def widened(rows, earlier):
    """A round's table with each window and edge no narrower than the round's before."""
    merged = []
    for row in rows:
        known = earlier.get(row["net"])
        row = dict(row)
        if known is not None:
            for key, pick in (("early_rise", min), ("early_fall", min), ("late_rise", max), ("late_fall", max),
                              ("slowest_ns", max), ("fast_rise_ns", min), ("fast_fall_ns", min),
                              ("slow_rise_ns", max), ("slow_fall_ns", max)):
                values = [number(value) for value in (row.get(key, "-"), known.get(key, "-"))]
                if None in values:
                    row[key] = "-" if key.startswith(("early", "late")) else row[key] if values[0] is not None else known.get(key, "-")
                else:
                    row[key] = f"{pick(values):.5f}"
        merged.append(row)
    return merged


# DOMAINS
def foreign_nets(rows, reference, ports):
    """Nets that switch on a clock other than the reference, or follow one: the other clocks' own
    nets, everything that their registers and the given ports reach through logic, up to the next
    register. They get no window against the reference clock's nets."""
    by_net = {row["net"]: row for row in rows}
    outputs = defaultdict(list)
    for row in rows:
        if row["driver"] not in ("-", "port"):
            outputs[row["driver"].rsplit("/", 1)[0]].append(row["net"])
    pattern = re.compile("|".join(fnmatch_pattern(port) for port in ports)) if ports else None
    start = set()
    for row in rows:
        clocks = set(row["clocks"].split(",")) - {"-"}
        if clocks - {reference}:
            start.add(row["net"])
            for load in row["loads"].split(","):
                if load and not load.startswith("port:"):
                    instance = load.rsplit(":", 1)[0].rsplit("/", 1)[0]
                    start.update(outputs[instance])
        if pattern and row["driver"] == "port" and pattern.fullmatch(row["net"]):
            start.add(row["net"])
    reached = set(start)
    queue = list(start)
    while queue:
        net = queue.pop()
        for load in by_net[net]["loads"].split(","):
            if not load or load.startswith("port:"):
                continue
            pin, cell = load.rsplit(":", 1)
            if not cell.startswith("sky130_fd_sc_hd__") or SEQUENTIAL.match(cell):
                continue
            for other in outputs[pin.rsplit("/", 1)[0]]:
                if other not in reached:
                    reached.add(other)
                    queue.append(other)
    return reached


def fnmatch_pattern(glob):
    return re.escape(glob).replace(r"\*", ".*").replace(r"\?", ".")


def reaches_macro_clock(rows, macro_clock_pins):
    """Clock nets with a macro clock pin at or below them: the macro launches on the falling edge
    too, so both edges of such a net matter."""
    by_pin = {}
    for row in rows:
        for load in row["loads"].split(","):
            if load:
                by_pin[load.rsplit(":", 1)[0]] = row["net"]
    driven = {row["net"]: row for row in rows}
    marked = set()
    queue = [row["net"] for row in rows
             if any(load and load.rsplit(":", 1)[0].rsplit("/", 1)[-1] in macro_clock_pins
                    for load in row["loads"].split(","))]
    while queue:
        net = queue.pop()
        if net in marked:
            continue
        marked.add(net)
        row = driven.get(net)
        if row is None or row["driver"] in ("-", "port"):
            continue
        instance = row["driver"].rsplit("/", 1)[0]
        for pin in ("A", "CLK"):
            source = by_pin.get(f"{instance}/{pin}")
            if source and driven[source]["clocks"] != "-":
                queue.append(source)
    return marked


# WINDOWS
class Windows:
    """Switching windows on the reference clock's cycle, one per net and edge, each an interval
    (start, end) in ns or None where the net may switch at any moment."""

    def __init__(self, rows, periods, reference, margin, ramp_factor, foreign, macro_clocked, victim_factor=0.6,
                 port_spread=None):
        if reference not in periods:
            raise WindowError(f"no clock {reference} in the timer's table")
        self.period = periods[reference]
        self.rows = {row["net"]: row for row in rows}
        self.own = {}
        self.aggressor = {}
        self.victim = {}
        self.edge = {}
        self.fastest = {}
        for row in rows:
            name = row["net"]
            # A victim's edge is taken at its longest (the cells' slews span 20% to 80%) and a
            # neighbour's at its shortest (the SRAM's span 10% to 90%).
            slowest = number(row["slowest_ns"])
            self.edge[name] = (slowest or 0.0) / victim_factor
            fast = [value for value in (number(row["fast_rise_ns"]), number(row["fast_fall_ns"])) if value is not None]
            self.fastest[name] = min(fast) / ramp_factor if fast else None
            # An arrival is the edge's midpoint. A neighbour's window also takes the clock's
            # uncertainty, as the edge that launched it may come early or late against the victim's.
            windows = {}
            own = {}
            for edge in EDGES:
                early, late = number(row[f"early_{edge}"]), number(row[f"late_{edge}"])
                if name in foreign or early is None or late is None or late < early:
                    windows[edge] = own[edge] = None
                    continue
                # A port's own arrival is not in the table, only its pins', so the net's wire delay
                # is added on both sides.
                half = self.edge[name] / 2 + (port_spread or {}).get(name, 0.0)
                start, end = early - margin - half, late + margin + half
                windows[edge] = None if end - start >= self.period else (start, end)
                own[edge] = None if late - early + 2 * half >= self.period else (early - half, late + half)
            self.aggressor[name] = windows
            self.own[name] = own
            # A register's clock net matters at the edges that the rising source edge makes; a
            # macro's at both, since it launches its read data on the falling one.
            clocks = set(row["clocks"].split(",")) - {"-"}
            if clocks == {reference} and name not in macro_clocked:
                self.victim[name] = {edge: window for edge, window in own.items()
                                     if window is None or float(row[f"early_{edge}"]) % self.period < self.period / 2}
                if not self.victim[name]:
                    raise WindowError(f"clock net {name} has no edge that its rising source edge makes within half "
                                      "a cycle")
            else:
                self.victim[name] = own

    def overlap(self, first, second):
        if first is None or second is None:
            return True
        period = self.period
        start = first[0] % period
        shift = start - first[0]
        other = (second[0] + shift) % period
        length_first, length_second = first[1] - first[0], second[1] - second[0]
        for offset in (-period, 0.0, period):
            begin = other + offset
            if begin <= start + length_first and start <= begin + length_second:
                return True
        return False

    def switching(self, name):
        row = self.rows.get(name)
        return (row is not None and name not in SUPPLIES and row["driver"] != "-" and not TIE.match(row["cell"])
                and self.fastest.get(name) is not None)

    def factors(self, victim, aggressor, ceiling=3.0, floor=-1.0):
        """Late and early switch factor of a coupling seen from the victim: 1 + tv/ta for a
        neighbour switching the other way within the victim's edge, 1 - tv/ta the same way, within
        [floor, ceiling], and 1 where no window overlaps."""
        if not self.switching(aggressor):
            return 1.0, 1.0
        ratio = self.edge[victim] / self.fastest[aggressor] if self.fastest[aggressor] > 0 else math.inf
        victim_windows = self.victim[victim]
        aggressor_windows = self.aggressor[aggressor]
        opposite = any(self.overlap(window, aggressor_windows[OPPOSITE[edge]]) for edge, window in victim_windows.items())
        same = any(self.overlap(window, aggressor_windows[edge]) for edge, window in victim_windows.items())
        late = min(ceiling, 1.0 + ratio) if opposite else 1.0
        early = max(floor, 1.0 - ratio) if same else 1.0
        return late, early


# ALIGNMENT
def windowed_sum(period, values, windows):
    """Largest sum of values over the aggressors that can switch at one moment of the cycle.
    values: aggressor -> number; windows: aggressor -> (start, end) or None (any moment)."""
    always = sum(value for other, value in values.items() if windows.get(other) is None)
    timed = [(windows[other], value) for other, value in values.items() if windows.get(other) is not None]
    if not timed:
        return always
    starts = numpy.array([window[0] % period for window, value in timed])
    begins = numpy.array([window[0] % period for window, value in timed])
    lengths = numpy.array([window[1] - window[0] for window, value in timed])
    weights = numpy.array([value for window, value in timed])
    offsets = (starts[:, None] - begins[None, :]) % period
    inside = offsets <= lengths[None, :]
    return always + float((inside * weights[None, :]).sum(axis=1).max())



def sliding_maximum(values, width):
    """Circular maximum of values over the last width + 1 samples."""
    result = values.copy()
    span = 1
    while span * 2 <= width + 1:
        result = numpy.maximum(result, numpy.roll(result, span))
        span *= 2
    rest = width + 1 - span
    if rest > 0:
        result = numpy.maximum(result, numpy.roll(result, rest))
    return result


def pooled(wave, factor):
    """The largest sample of each run of factor samples, so that no peak is lost on a coarser grid."""
    length = -(-len(wave) // factor) * factor
    padded = numpy.zeros(length)
    padded[:len(wave)] = wave
    return padded.reshape(-1, factor).max(axis=1)


def worst_alignment(period, dt, responses, windows, step=10e-12):
    """Highest sum over a cycle of each aggressor's response, each shifted anywhere in its window.
    responses: aggressor -> array on a grid of dt; windows: aggressor -> (start, end) in seconds or
    None. The responses are pooled to the step first, each sample the largest of those it covers.
    Returns the peak, the aggressors that reach it and the moment (s)."""
    factor = max(int(round(step / dt)), 1)
    step = factor * dt
    samples = int(math.ceil(period / step))
    total = numpy.zeros(samples)
    parts = {}
    for aggressor, wave in responses.items():
        wave = pooled(numpy.asarray(wave, dtype=float), factor)
        window = windows.get(aggressor)
        if window is None or len(wave) >= samples:
            parts[aggressor] = numpy.full(samples, float(wave.max()))
        else:
            start = int(math.floor(window[0] / step)) % samples
            width = max(int(math.ceil((window[1] - window[0]) / step)) + 1, 0)
            base = numpy.zeros(samples)
            head = min(len(wave), samples - start)
            base[start:start + head] = wave[:head]
            base[:len(wave) - head] = numpy.maximum(base[:len(wave) - head], wave[head:])
            parts[aggressor] = sliding_maximum(base, width) if width else base
        total += parts[aggressor]
    moment = int(numpy.argmax(total))
    peak = float(total[moment])
    reaching = [aggressor for aggressor, part in parts.items() if part[moment] > 0.0]
    return peak, reaching, moment * step
