#!/usr/bin/env python3
import argparse
import csv
import heapq
import math
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from current_density import read_technology  # noqa: E402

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
               "node_ground": defaultdict(float), "node_coupling": []}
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
            elif part == "*RES":
                net["resistance"] += float(words[3])
                net["resistors"].append((words[1], words[2], float(words[3])))
        nets[name] = net
    return header, sections, nets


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


def write_spef(path, header, sections, nets, factor, plain=frozenset()):
    """The parasitics with every coupling capacitance grounded at factor times its value, or at its
    value on the plain nets."""
    with open(path, "w") as spef:
        spef.writelines(header)
        for key, name, body in sections:
            net = nets[name]
            net_factor = 1.0 if name in plain else factor
            total = net["ground"] + net_factor * sum(net["coupling"].values())
            spef.write(f"*D_NET {key} {total:.6g}\n")
            count = 0
            for part, words, line in body:
                if part == "*CAP" and words and words[0].isdigit():
                    count = max(count, int(words[0]))
                if part == "*RES" and words == ["*RES"] and net.get("added") and net_factor:
                    spef.write(f"{count + 1} {anchor(body)} {net_factor * net['added']:.6g}\n")
                if part == "*CAP" and len(words) == 4 and words[0].isdigit():
                    if net_factor:
                        spef.write(f"{words[0]} {words[1]} {net_factor * float(words[3]):.6g}\n")
                else:
                    spef.write(line)
            spef.write("*END\n\n")


# SESSIONS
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
        if row["clock"] == "1":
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
    """Bound on the peak of a quiet net's glitch while every switching neighbour ramps at once, each
    over its own edge. Two bounds hold on the net's RC network, and the smaller is taken.

    Charge: node n gains charge at the rate sum(Cc V / t) over its switching couplings while their
    ramps last, and a node voltage that rises everywhere at the largest such rate over capacitance
    stays above every node's, since the wires and the driver only take charge away. Integrated over
    the ramps, that rise is the bound; with equal edges it is V times the largest share of a node's
    capacitance that switches.

    Current: the current that each coupling injects, at most Cc V / t, reaches the rail through at
    most the holding resistance and the wire from the driver to its node (Devgan's bound)."""
    node_total = defaultdict(float)
    for node, capacitance in net["node_ground"].items():
        node_total[node] += capacitance
    for node, other, capacitance in net["node_coupling"]:
        node_total[node] += capacitance
    injected = defaultdict(list)
    devgan = 0.0
    for node, other, capacitance in net["node_coupling"]:
        if other not in aggressors:
            continue
        ramp = max(aggressors[other], 1e-6)
        injected[node].append((ramp, capacitance / node_total[node] / ramp))
        wire = reach.get(node, net["resistance"]) / 1000.0
        devgan += volts * (hold_kohm + wire) * capacitance / ramp
    rise = 0.0
    start = 0.0
    for end in sorted({ramp for items in injected.values() for ramp, rate in items}):
        rate = max(sum(rate for ramp, rate in items if ramp >= end) for items in injected.values())
        rise += (end - start) * rate
        start = end
    return min(volts * rise, devgan, volts)


def judge_glitch(corner, volts, rows, nets, margins, holding, assumed, ramp_factor, macro_scale):
    process = section(corner)
    driven = {row["net"]: row for row in rows}
    kind = classify(rows)
    results = []
    unjudged = 0
    for row in rows:
        name = row["net"]
        if name in SUPPLIES:
            continue
        # Antenna diodes receive nothing; their capacitance is in the ground term.
        loads = [load for load in row["loads"].split(",") if load and not DIODE.search(load)]
        if not loads:
            unjudged += 1
            continue
        if row["driver"] == "-":
            raise Unreadable(f"net {name} at {corner} has loads but not one driver")

        # The kit's cells, and the driving cell of an input port, hold by the resistance that
        # the device models give; an SRAM's outputs by its view's drive resistance, scaled as
        # its delays are away from the typical corner.
        cell, pin = (assumed["port_driver"] if row["cell"] == "port"
                     else (row["cell"], row["driver"].rsplit("/", 1)[-1]))
        if cell.startswith("sky130_fd_sc_hd__"):
            found = holding.get((cell, pin, process))
            if found is None:
                raise Unreadable(f"no holding resistance for {cell}/{pin} at {corner}")
            low, high, offset = found
        else:
            try:
                low, high = (float(row["r_fall_kohm"]) * macro_scale, float(row["r_rise_kohm"]) * macro_scale)
            except ValueError:
                raise Unreadable(f"net {name} at {corner}: no holding resistance for {row['cell']}")
            offset = volts
        if name not in nets:
            raise Unreadable(f"net {name} has no parasitics")
        net = nets[name]

        aggressors = {}
        for other in net["coupling"]:
            source = driven.get(other)
            if source is None:
                raise Unreadable(f"net {other}, coupled to {name}, is not in the timer's nets")
            if source["driver"] == "-" or TIE.match(source["cell"]) or other in SUPPLIES:
                continue
            if source["slew_ns"] in ("-", ""):
                raise Unreadable(f"net {other}, coupled to {name}, has no edge at {corner}")
            aggressors[other] = float(source["slew_ns"]) / ramp_factor
        if not aggressors:
            continue

        low_margin = high_margin = math.inf
        for load in loads:
            if load.startswith("port:"):
                pair = (assumed["margin_low"], assumed["margin_high"])
            else:
                load_pin, load_cell = load.rsplit(":", 1)
                pair = margins.get((load_cell, load_pin.rsplit("/", 1)[-1], process))
                if pair is None:
                    if load_cell.startswith("sky130_fd_sc_hd__") and not assumed["weakest"].search(load_cell):
                        raise Unreadable(f"no noise margin for {load_cell}/{load_pin.rsplit('/', 1)[-1]} at {corner}")
                    pair = (assumed["margin_low"], assumed["margin_high"])
            low_margin = min(low_margin, pair[0])
            high_margin = min(high_margin, pair[1])
        # The holding resistance bounds a glitch up to its offset from the rail only.
        low_margin, high_margin = (value if math.isinf(value) else min(value, offset) for value in (low_margin, high_margin))

        reach = distances(net)
        coupling = sum(net["coupling"][other] for other in aggressors)
        strongest = sorted(((net["coupling"][other], other) for other in aggressors), reverse=True)[:3]
        for level, resistance, margin in (("low", low, low_margin), ("high", high, high_margin)):
            if resistance is None or not math.isfinite(margin):
                continue
            value = bound(volts, net, aggressors, resistance, reach)
            results.append({
                "net": name, "class": kind.get(name, "data"), "corner": corner, "held": level, "peak_v": value,
                "margin_v": margin, "ratio": value / margin, "driver": row["cell"], "hold_kohm": resistance,
                "coupling_ff": coupling * 1e3, "total_ff": (net["ground"] + sum(net["coupling"].values())) * 1e3,
                "ramp_ns": min(aggressors.values()), "aggressors": strongest,
            })
    return results, unjudged, kind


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
    return (f"{item['ratio'] * 100:6.1f}%  {item['peak_v']:.3f} V against {item['margin_v']:.3f} V held {item['held']} "
            f"at {item['corner']}  net {item['net']} ({item['class']}, {item['driver']} {item['hold_kohm']:.2f} kohm, "
            f"{item['coupling_ff']:.1f} fF switching of {item['total_ff']:.1f} fF, fastest edge "
            f"{item['ramp_ns']:.3f} ns)  aggressors {aggressors}")


def worst_by_net(items):
    """Each net once, at its worst corner and level, worst first."""
    worst = {}
    for item in items:
        if item["net"] not in worst or item["ratio"] > worst[item["net"]]["ratio"]:
            worst[item["net"]] = item
    return sorted(worst.values(), key=lambda item: -item["ratio"])


def main():
    if sys.argv[1:2] == ["--largest-margins"]:
        try:
            print(largest_margins(sys.argv[2]))
        except (Unreadable, IndexError) as error:
            print(f"crosstalk: {error}", file=sys.stderr)
            return 1
        return 0
    parser = argparse.ArgumentParser(description="Delay and glitch bounds from coupling on a routed layout")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--kit-lef", required=True, help="the kit's technology LEF, for cut resistances")
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME:ROLE:LIBERTY:VOLTS, a sign-off corner with its cell library and supply")
    parser.add_argument("--rules-max", required=True, help="extraction rules of the largest coupling, for the late bound")
    parser.add_argument("--rules-min", required=True, help="extraction rules of the least, for the early bound")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--macro-scale", action="append", default=[],
                        help="CORNER=FACTOR on a macro's drive resistance away from its typical view")
    parser.add_argument("--mode", action="append", required=True, help="NAME:SDC")
    parser.add_argument("--var", action="append", default=[], help="NAME=VALUE for the SDC")
    parser.add_argument("--glitch-corner", action="append", required=True, help="corner names judged for glitches")
    parser.add_argument("--margins", required=True, help="noise margins of the cells' input pins")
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
    parser.add_argument("--plain-nets", help="nets whose coupling is grounded at its value, to find a cause; never "
                        "for a verdict")
    parser.add_argument("--pending", help="the pending list, whose rows under --key are open items")
    parser.add_argument("--key", default="crosstalk", help="the key of this check at this level in the pending list")
    parser.add_argument("--stale", action="store_true", help="a pending row whose item passes is a miss")
    parser.add_argument("--prune", action="store_true", help="keeps no parasitics once judged")
    parser.add_argument("--reuse", action="store_true", help="judge the sessions' tables of an earlier run again")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").unlink(missing_ok=True)
    started = time.time()

    def cannot(error):
        print(f"crosstalk: {error}")
        print("CROSSTALK FAIL: the check could not run")
        return 1

    try:
        for path in [args.layout, args.margins, args.holding, *args.lef, args.kit_lef, *args.macro_lib,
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
        for name in args.glitch_corner:
            if name not in corners:
                raise Unreadable(f"glitch corner {name} is not a corner")
        technology, _ = read_technology(args.kit_lef)
        resistances = " ".join(f"{name} {data['resistance']}" for name, data in technology.items()
                               if "resistance" in data and data.get("type") == "CUT")
        base = dict(os.environ, CROSSTALK_LEFS=" ".join(args.lef), CROSSTALK_DEF=args.layout,
                    CROSSTALK_THREADS=str(args.threads), CROSSTALK_PORT_DRIVER=args.port_driver)
        base.update(dict(text.split("=", 1) for text in args.var))

        # Extraction with the rules of the most and the least coupling, or the parasitics given
        rules = {"max": args.rules_max, "min": args.rules_min}

        def extract(bound_name):
            folder = out / bound_name
            folder.mkdir(exist_ok=True)
            if bound_name in given:
                if not Path(given[bound_name]).is_file():
                    raise Unreadable(f"{given[bound_name]} is missing")
                return given[bound_name]
            if args.reuse:
                return str(folder / "extracted.spef")
            env = dict(base, CROSSTALK_STEP="extract", CROSSTALK_OUT=str(folder), CROSSTALK_RULES=rules[bound_name],
                       CROSSTALK_THRESHOLD=str(args.threshold), CROSSTALK_RESISTANCES=resistances)
            run_session(env, folder / "extract.log")
            return str(folder / "extracted.spef")

        with ThreadPoolExecutor(2) as pool:
            extracted = dict(zip(rules, pool.map(extract, rules)))

        # The late bound carries each coupling at twice its value, the early bound none.
        plain = frozenset(Path(args.plain_nets).read_text().split()) if args.plain_nets else frozenset()
        parasitics = {}
        for bound_name, factor in (("max", 2.0), ("min", 0.0)):
            header, sections, nets = read_spef(extracted[bound_name])
            couplings = sum(len(net["coupling"]) for net in nets.values()) // 2
            if couplings == 0:
                raise Unreadable(f"{extracted[bound_name]} holds no coupling capacitance")
            named = pin_nets(args.layout, [net for first, second, femto in args.add_coupling
                                           for net in (first, second) if "/" in net]) if args.add_coupling else {}
            for first, second, femto in args.add_coupling:
                first, second = named.get(first, first), named.get(second, second)
                print(f"crosstalk: {bound_name} gets {femto} fF between {first} and {second}", flush=True)
                for one, other in ((first, second), (second, first)):
                    if one not in nets:
                        raise Unreadable(f"no net {one} to couple")
                    nets[one]["coupling"][other] += float(femto) * 1e-3
                    nets[one]["added"] = nets[one].get("added", 0.0) + float(femto) * 1e-3
                    node = anchor([item for key, name, body in sections if name == one for item in body])
                    nets[one]["node_coupling"].append((node, other, float(femto) * 1e-3))
            if not args.reuse:
                write_spef(out / bound_name / f"{bound_name}.spef", header, sections, nets, factor, plain)
            parasitics[bound_name] = nets
            print(f"crosstalk: {bound_name} parasitics of {len(nets)} nets, {couplings} couplings at or above "
                  f"{args.threshold} fF", flush=True)

        # Timing of each mode at each corner
        def timing(job):
            mode, corner = job
            folder = out / corner / mode
            folder.mkdir(parents=True, exist_ok=True)
            if args.reuse:
                return job
            nets_table = str(folder / "nets.tsv") if corner in args.glitch_corner else ""
            env = dict(base, CROSSTALK_STEP="time", CROSSTALK_OUT=str(folder), CROSSTALK_SDC=modes[mode],
                       CROSSTALK_LIBS=" ".join([corners[corner]["library"], *args.macro_lib]),
                       CROSSTALK_MIN_SPEF=str(out / "min" / "min.spef"), CROSSTALK_MAX_SPEF=str(out / "max" / "max.spef"),
                       CROSSTALK_NETS=nets_table, SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner,
                       SIGNOFF_ROLE=corners[corner]["role"])
            run_session(env, folder / "time.log")
            return job

        jobs = [(mode, corner) for corner in corners for mode in modes]
        with ThreadPoolExecutor(args.jobs) as pool:
            list(pool.map(timing, jobs))

        # The bounds' parasitics are made again from the extraction when needed.
        for bound_name in rules:
            (out / bound_name / f"{bound_name}.spef").unlink(missing_ok=True)
            if args.prune and bound_name not in given:
                (out / bound_name / "extracted.spef").unlink(missing_ok=True)
    except Unreadable as error:
        return cannot(error)

    lines = [f"Coupling kept at or above {args.threshold} fF; late bound at twice each coupling ({args.rules_max}), "
             f"early bound without it ({args.rules_min}).", ""]

    # Timing with the delay bound
    lines.append("TIMING WITH COUPLING AT TWICE ITS VALUE (LATE) AND NONE (EARLY)")
    late = parasitics["max"]
    summaries = []
    try:
        for mode, corner in jobs:
            folder = out / corner / mode
            parsed = {}
            for text in (folder / "timing.txt").read_text().splitlines():
                match = re.match(r"^(setup|hold) worst (-?[0-9.]+) ns, (\d+) endpoints below zero$", text)
                credit = re.match(r"^setup with shared-clock credit (-?[0-9.]+) ns$", text)
                if credit:
                    parsed["credit"] = float(credit[1])
                elif match:
                    parsed[match[1]] = (float(match[2]), int(match[3]))
                else:
                    raise Unreadable(f"{folder / 'timing.txt'}: unparsed line {text!r}")
            if set(parsed) != {"setup", "hold", "credit"}:
                raise Unreadable(f"{folder / 'timing.txt'} lacks setup, hold or the credited setup")
            for check in ("setup", "hold"):
                worst, below = parsed[check]
                summaries.append((check, worst, below))
                lines.append(f"{check:5s} {mode:5s} {corner:13s} worst {worst:+.3f} ns, {below} endpoints below zero"
                             + (f" ({parsed['credit']:+.3f} ns with the shared-clock credit)" if check == "setup" else ""))
            for row in read_table(folder / "paths.tsv"):
                weights = []
                for column in ("data_nets", "capture_nets"):
                    for net in row[column].split(","):
                        if net and net not in late:
                            raise Unreadable(f"net {net} of a {row['check']} path has no parasitics")
                        if net:
                            weights.append((sum(late[net]["coupling"].values()), net))
                top = ", ".join(f"{net} {coupling * 1e3:.1f} fF" for coupling, net in sorted(set(weights), reverse=True)[:3])
                lines.append(f"    {row['check']} {row['rank']:>2s} {float(row['slack_ns']):+.3f} ns  "
                             f"{row['startpoint']} -> {row['endpoint']}  most coupled: {top}")
    except Unreadable as error:
        return cannot(error)

    # Glitches, with the coupling of the late bound's extraction at every glitch corner
    try:
        margins = read_margins(args.margins)
        holding = read_holding(args.holding)
        results = []
        unjudged = {}
        kinds = {}
        for corner in args.glitch_corner:
            merged = {}
            for mode in modes:
                for row in read_table(out / corner / mode / "nets.tsv"):
                    known = merged.get(row["net"])
                    if known is None:
                        merged[row["net"]] = dict(row)
                        continue
                    if row["clock"] == "1":
                        known["clock"] = "1"
                    if row["slew_ns"] not in ("-", "") and (known["slew_ns"] in ("-", "")
                                                              or float(row["slew_ns"]) < float(known["slew_ns"])):
                        known["slew_ns"] = row["slew_ns"]
            rows = list(merged.values())
            volts = corners[corner]["volts"]
            # Ports and SRAM pins take the weakest margin of the kit's cells at the corner.
            known = [pair for key, pair in margins.items() if key[2] == section(corner)]
            if not known:
                raise Unreadable(f"no noise margins at {corner}")
            assumed = {"margin_low": min(pair[0] for pair in known), "margin_high": min(pair[1] for pair in known),
                       "port_driver": tuple(args.port_driver.split("/")), "weakest": re.compile(args.assume_weakest)}
            found, unjudged[corner], kinds[corner] = judge_glitch(
                corner, volts, rows, late, margins, holding, assumed, args.ramp_factor, scales.get(corner, 1.0))
            if not found:
                raise Unreadable(f"no net judged for glitches at {corner}")
            if not any(kind != "data" for kind in kinds[corner].values()):
                raise Unreadable(f"no state-changing net found at {corner}")
            results.extend(found)
    except (Unreadable, ValueError) as error:
        return cannot(error)

    lines.append("")
    lines.append("GLITCHES, EVERY COUPLED NET SWITCHING AT ONCE, NO TIMING WINDOWS")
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

    # Every net over its margin is in glitches.tsv, the worst twenty of each kind here.
    over_state = [item for item in state if item["ratio"] > 1.0]
    over_data = [item for item in data if item["ratio"] > 1.0]
    for label, items in (("state-changing", over_state), ("data", over_data)):
        if items:
            lines.append(f"{len(items)} {label} nets over their margin, the worst:")
            lines.extend(f"OVER {describe(item)}" for item in items[:20])

    with open(out / "glitches.tsv", "w") as table:
        table.write("net\tclass\tcorner\theld\tpeak_v\tmargin_v\tratio\tdriver\thold_kohm\tcoupling_ff\ttotal_ff\tramp_ns\n")
        for item in sorted(results, key=lambda item: -item["ratio"]):
            table.write("\t".join(str(item[key]) if not isinstance(item[key], float) else f"{item[key]:.5g}"
                                  for key in ("net", "class", "corner", "held", "peak_v", "margin_v", "ratio", "driver",
                                              "hold_kohm", "coupling_ff", "total_ff", "ramp_ns")) + "\n")

    # Items and the pending list
    worst_setup = min(worst for check, worst, below in summaries if check == "setup")
    worst_hold = min(worst for check, worst, below in summaries if check == "hold")
    below_setup = any(below for check, worst, below in summaries if check == "setup")
    below_hold = any(below for check, worst, below in summaries if check == "hold")
    worst_state = state[0]["ratio"] if state else 0.0
    worst_data = data[0]["ratio"] if data else 0.0
    items = {
        "setup": (worst_setup >= 0 and not below_setup, f"setup with the delay bound, worst {worst_setup:+.3f} ns"),
        "hold": (worst_hold >= 0 and not below_hold, f"hold with the delay bound, worst {worst_hold:+.3f} ns"),
        "glitch_state": (not over_state, f"glitches on state-changing nets, worst {worst_state * 100:.1f}% of margin, "
                         f"{len(over_state)} nets over"),
        "glitch_data": (not over_data, f"glitches on data nets, worst {worst_data * 100:.1f}% of margin, "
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
    lines.append(f"CROSSTALK {verdict}: setup {worst_setup:+.3f} ns, hold {worst_hold:+.3f} ns with the delay bound; "
                 f"worst glitch {worst_state * 100:.1f}% of margin on a state-changing net, {worst_data * 100:.1f}% on data "
                 f"({time.time() - started:.0f} s)")
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
