import math
import re
from collections import defaultdict

from crosstalk_windows import EDGES, OPPOSITE, SUPPLIES, TIE

DIODE = re.compile(r":sky130_fd_sc_hd__diode_\d+$")
CELL_SPAN = (0.2, 0.8)  # the kit's slew thresholds
MACRO_SPAN = (0.1, 0.9)  # the SRAM view's
REACH = 4.0  # ns on either side of a victim's edge in which a neighbour's placement can move its crossing


class DelayError(Exception):
    pass


# NETWORKS
def load_name(load):
    """A load of the timer's table as the timer names it, and its instance and pin."""
    if load.startswith("port:"):
        return load, None, None
    pin = load.rsplit(":", 1)[0]
    instance, terminal = pin.rsplit("/", 1)
    return pin, instance, terminal


def network(name, net, row, indices, role, scale):
    """One net's network for the engine: wires and pins from the parasitics and the timer's table,
    its driver's resistance and slews. A victim takes its driver's slowest edges (role "late") or
    fastest (role "early") from the row given, behind the library's drive resistance, and keeps a
    step where even that is slower than the timer. A neighbour takes its fastest edge, and where
    even a step behind the library's drive resistance is slower, the engine lowers the resistance
    until the step matches."""
    if len(net["drivers"]) != 1:
        raise DelayError(f"net {name} has {len(net['drivers'])} drivers in the parasitics")
    ground = defaultdict(float)
    for node, picofarads in net["node_ground"].items():
        ground[node] += picofarads * 1e-12
    receivers = {}
    loads = [load for load in row["loads"].split(",") if load]
    caps = [value for value in row.get("load_caps_pf", "").split(",") if value]
    if len(caps) != len(loads):
        raise DelayError(f"net {name}: {len(loads)} loads but {len(caps)} pin capacitances in the timer's table")
    for load, picofarads in zip(loads, caps):
        pin, instance, terminal = load_name(load)
        node = pin[5:] if instance is None else f"{indices.get(instance, instance)}:{terminal}"
        ground[node] += float(picofarads) * 1e-12
        if not DIODE.search(load):
            receivers[pin] = node
    couplings = [(node, other, other_node, picofarads * 1e-12)
                 for node, other, other_node, picofarads in net["coupling_nodes"]]
    macro = not row["cell"].startswith("sky130_fd_sc_hd__") and row["cell"] != "port"
    try:
        resistance = {edge: float(row[f"r_{edge}_kohm"]) * 1e3 * (scale if macro else 1.0) for edge in EDGES}
    except ValueError:
        raise DelayError(f"net {name}: no drive resistance for {row['cell']}")
    keys = ("slow_rise_ns", "slow_fall_ns") if role == "late" else ("fast_rise_ns", "fast_fall_ns")
    slews = {}
    for edge, key in zip(EDGES, keys):
        value = row.get(key, "-")
        if value in ("-", ""):
            raise DelayError(f"net {name}: no {key} in the timer's table")
        slews[edge] = float(value) * 1e-9
    return {"resistors": [(first, second, ohms) for first, second, ohms in net["resistors"]], "ground": dict(ground),
            "couplings": couplings, "driver_node": net["drivers"][0],
            "driver": {"resistance": resistance, "slew": slews, "thresholds": MACRO_SPAN if macro else CELL_SPAN,
                       "fit": "resistance" if role == "aggressor" else "ramp"},
            "receivers": receivers}


# PLACEMENTS
def relative(victim, aggressor, period):
    """The range (s) of a neighbour's driver crossing against the victim's, from their windows (ns)
    on the cycle: the hull of every copy of the range, a cycle apart, cut to the reach on either
    side of the victim's edge, or False where no copy comes within it. A neighbour that switches
    further away can only move the victim's receiver back across its threshold by a glitch of half
    the swing, which the glitch judgement fails on its own."""
    if victim is None or aggressor is None:
        return (-REACH * 1e-9, REACH * 1e-9)
    low = aggressor[0] - victim[1]
    high = aggressor[1] - victim[0]
    if high - low >= period:
        return (-REACH * 1e-9, REACH * 1e-9)
    near = [(max(low + turn * period, -REACH), min(high + turn * period, REACH)) for turn in range(-3, 4)
            if low + turn * period <= REACH and high + turn * period >= -REACH]
    if not near:
        return False
    return (min(first for first, last in near) * 1e-9, max(last for first, last in near) * 1e-9)


def jobs_for(names, windows, plain, side, parasitics, indices, volts, scale, prefix="", neighbour_rows=None,
             neighbour_prefix=None):
    """The engine's networks and jobs for victims names at one corner and mode: both edges of
    each, every switching neighbour against it and with it in its window. Every victim takes the
    prefix, and every neighbour the neighbour prefix, so that several modes and corners go to the
    engine at once and modes can share their neighbours' networks (neighbour_rows, each with its
    fastest edges)."""
    rows = windows.rows
    neighbour_rows = neighbour_rows or rows
    neighbour_prefix = prefix if neighbour_prefix is None else neighbour_prefix
    networks = {}
    victims = []
    for name in names:
        row = plain.get(name)
        if row is None or name not in rows or name not in parasitics:
            raise DelayError(f"net {name} is not in the timer's tables or the parasitics")
        networks[f"{name}@victim"] = network(name, parasitics[name], row, indices, side, scale)
        neighbours = {other for node, other, other_node, farads in parasitics[name]["coupling_nodes"]}
        switching = []
        for other in sorted(neighbours):
            if other in SUPPLIES or other not in rows or not windows.switching(other):
                continue
            if other not in parasitics:
                raise DelayError(f"net {other}, coupled to {name}, has no parasitics")
            if other not in networks:
                networks[other] = network(other, parasitics[other], neighbour_rows[other], indices, "aggressor", scale)
            switching.append(other)
        for edge in EDGES:
            own = windows.own[name].get(edge)
            against = {other: relative(own, windows.aggressor[other][OPPOSITE[edge]], windows.period)
                       for other in switching}
            along = {other: relative(own, windows.aggressor[other][edge], windows.period) for other in switching}
            against = {other: span for other, span in against.items() if span is not False}
            along = {other: span for other, span in along.items() if span is not False}
            victims.append({"key": f"{prefix}{name}|{edge}", "net": f"{prefix}{name}@victim", "edge": edge,
                            "volts": volts, "receivers": networks[f"{name}@victim"]["receivers"],
                            "against": {neighbour_prefix + other: span for other, span in against.items()},
                            "with": {neighbour_prefix + other: span for other, span in along.items()}})
    named = {(prefix if key.endswith("@victim") else neighbour_prefix) + key:
             dict(spec, couplings=[(node, neighbour_prefix + other, other_node, farads)
                                   for node, other, other_node, farads in spec["couplings"]])
             for key, spec in networks.items()}
    return named, victims


def fastest_rows(tables):
    """Each net's row with its fastest edges over several modes' tables."""
    merged = {}
    for rows in tables:
        for name, row in rows.items():
            known = merged.get(name)
            if known is None:
                merged[name] = dict(row)
                continue
            for key in ("fast_rise_ns", "fast_fall_ns"):
                values = [float(value) for value in (known[key], row[key]) if value not in ("-", "")]
                if values:
                    known[key] = f"{min(values):.5f}"
    return merged


def engine_nets(networks):
    """The networks in the engine's form."""
    return {key: {name: value for name, value in spec.items() if name != "receivers"} for key, spec in networks.items()}


# CHANGES
def change_lines(results, rows, side, period, early_derate):
    """The timer's lines for one side: driver, load, edge, max or min, delay and slew change (ns).
    Where the neighbours can hold a receiver across the threshold at every moment, or a change
    comes within a nanosecond of the reach, the change is a whole cycle, so every path through it
    fails. The timer derates an assigned early delay too, so an early change is divided by the
    early derate to keep it whole."""
    lines = []
    for key, by_receiver in sorted(results.items()):
        name, edge = key.split("|")
        row = rows[name]
        driver = f"port:{name}" if row["driver"] == "port" else row["driver"]
        for receiver, figures in sorted(by_receiver.items()):
            delay = figures[f"{side}_delay"] * 1e9
            slew = figures[f"{side}_slew"] * 1e9
            if math.isnan(delay) or math.isnan(slew):
                raise DelayError(f"net {name}: no {side} change at {receiver}")
            if math.isinf(delay) or abs(delay) >= REACH - 1.0:
                delay = math.copysign(period, delay)
            if math.isinf(slew) or abs(slew) >= REACH - 1.0:
                slew = math.copysign(period, slew)
            if side == "early":
                delay /= early_derate
            lines.append(f"{driver} {receiver} {edge} {'max' if side == 'late' else 'min'} {delay:.5f} {slew:.5f}")
    return lines


def path_nets(paths, limit):
    """The nets of the worst paths below zero, worst first: (slack, nets) pairs."""
    chosen = []
    for slack, nets in sorted(paths, key=lambda item: item[0])[:limit]:
        if slack < 0.0:
            chosen.append((slack, [net for net in nets if net and net not in SUPPLIES]))
    return chosen


def quiet_driver(row):
    return row["driver"] == "-" or TIE.match(row["cell"] or "")
