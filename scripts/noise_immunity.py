#!/usr/bin/env python3

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import noise_margin as margin  # noqa: E402
from noise_margin import RAILS, Failure  # noqa: E402

WIDTHS = (0.01, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0, 2.0, 5.0)  # ns, between the 50% points
EDGE = 0.005  # ns
RESOLUTION = 0.005  # V
MONOTONE_SLACK = 0.005  # V
START = 0.1  # ns
RECOVERY = 1.5  # ns after the pulse, for a latch to settle
TIME_STEP = 0.01  # ns
# Steps of up to 50 ps where nothing moves cost three times fewer points than
# the default of one step, and moved no height by more than one bisection step.
LONGEST_STEP = 0.05  # ns
DECK_LOAD = 300  # transistor instances per deck, loads included
DECK_TIMEOUT = 1800  # s
LOAD_CELL = "sky130_fd_sc_hd__inv_1"


# MARGIN TABLE
def read_margins(path, corners):
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    wanted = {"cell", "pin", "corner", "vdd", "nml_v", "nmh_v", "inputs_low", "inputs_high"}
    if not rows or not wanted <= set(rows[0]):
        raise Failure(f"{path}: expected the columns {', '.join(sorted(wanted))}")
    table = {}
    weakest = {}
    for row in rows:
        key = (row["cell"], row["pin"], row["corner"])
        try:
            low = None if row["nml_v"] == "none" else float(row["nml_v"])
            high = None if row["nmh_v"] == "none" else float(row["nmh_v"])
        except ValueError:
            raise Failure(f"{path}: unparsed row {row}")
        table[key] = {"low": (low, row["inputs_low"]), "high": (high, row["inputs_high"])}
        least = weakest.setdefault(row["corner"], {"low": math.inf, "high": math.inf})
        for side, value in (("low", low), ("high", high)):
            if value is not None:
                least[side] = min(least[side], value)
    for corner in corners:
        if corner.name not in weakest or math.inf in weakest[corner.name].values():
            raise Failure(f"{path}: no finite margin on both sides at {corner.name}")
    return table, weakest


def parse_inputs(text, cell, where):
    side = {}
    state = {}
    if text == "-":
        return side, state
    for item in text.split():
        net, equals, value = item.partition("=")
        if not equals or value not in ("0", "1"):
            raise Failure(f"{where}: unparsed sensitizing state {item!r}")
        if net in cell.inputs:
            side[net] = int(value)
        elif net in cell.internal:
            state[net] = int(value)
        else:
            raise Failure(f"{where}: the sensitizing state names {net}, which the cell lacks")
    return side, state


# CASES
# One case is one pin held at one level at one corner, with the side inputs
# and stored state that set its DC margin. Its first-stage nets settle where
# switch-level evaluation puts them; a net that sits high is judged against
# the weakest high margin, one that sits low against the weakest low margin.
class Case:
    def __init__(self, cell, pin, corner, held, side, state, stage, levels, limits):
        self.cell = cell
        self.pin = pin
        self.corner = corner
        self.held = held
        self.side = side
        self.state = state
        self.stage = stage
        self.levels = levels
        self.limits = limits
        self.label = (cell.name, pin)
        self.load = len(cell.devices) + 2 * len(self.outputs())

    def outputs(self):
        return [port for port in self.cell.ports if port not in RAILS and port not in self.cell.inputs]

    def where(self):
        return f"{self.cell.name} pin {self.pin} at {self.corner.name}, held {self.held}"


def make_case(row, corner, held, text, weakest):
    cell, pin = row.cell, row.cell_pin
    where = f"{row.name} pin {row.pin} at {corner.name}, held {held}"
    side, state = parse_inputs(text, cell, where)
    missing = [net for net in cell.inputs if net != pin and net not in side]
    if missing:
        raise Failure(f"{where}: the sensitizing state leaves {', '.join(missing)} open")
    level = 0 if held == "low" else 1
    fixed = dict(side, **{pin: level})
    forced = cell.settle(dict(fixed, **state), {})
    start = cell.settle(fixed, forced)
    stage = cell.first_stage(pin)
    levels = {}
    for net in stage:
        if start.get(net) is None:
            raise Failure(f"{where}: the first-stage net {net} has no settled level")
        levels[net] = start[net]
    limits = {net: weakest["high"] if value else weakest["low"] for net, value in levels.items()}
    for net, value in state.items():
        limits.setdefault(net, weakest["high"] if value else weakest["low"])
    return Case(cell, pin, corner, held, side, state, stage, levels, limits)


# DECKS
class Deck:
    def __init__(self, folder, corner, models, cases):
        self.folder = folder
        self.corner = corner
        self.models = models
        self.cases = cases


# The probe copy of a cell brings its first-stage and state nets out as
# ports, so that the control script can name them plainly.
def probe_nets(cell, cases):
    nets = set()
    for case in cases:
        nets |= set(case.stage) | set(case.state)
    return [net for net in sorted(nets) if net not in cell.ports]


def probe_text(cell, nets):
    body = cell.text.splitlines()[1:]
    return "\n".join([f".subckt {cell.name}__probe {' '.join(cell.ports + nets)}"] + body)


def shape(width):
    begin = START - EDGE / 2
    end = begin + width
    points = [0, 0, begin, 0, begin + EDGE, 1, end, 1, end + EDGE, 0]
    return " ".join(f"{value * 1e-9:.6g}" if position % 2 == 0 else f"{value:g}"
                    for position, value in enumerate(points))


def node(number, net, case, probes):
    if net in case.cell.ports:
        return f"c{number}_{net}".lower()
    return f"c{number}_p{probes.index(net)}"


def deck_text(deck, cells):
    corner = deck.corner
    supply = corner.supply
    lines = [f"* noise immunity at {corner.name}, {len(deck.cases)} cases", f'.lib "{deck.models}" {corner.section}']

    # Cells
    probes = {}
    for cell in sorted({case.cell for case in deck.cases}, key=lambda cell: cell.name):
        probes[cell.name] = probe_nets(cell, [case for case in deck.cases if case.cell is cell])
        lines.append(probe_text(cell, probes[cell.name]))
    lines.append(cells[LOAD_CELL].text)
    lines += [
        f".temp {corner.temperature:g}",
        f"Vsupply vdd 0 {supply:g}",
        f"Vshape shape 0 PWL({shape(WIDTHS[0])})",
    ]

    # Cases, each with its own height
    for number, case in enumerate(deck.cases):
        names = probes[case.cell.name]
        nodes = []
        for port in case.cell.ports:
            if port in RAILS:
                nodes.append("vdd" if RAILS[port] else "0")
            elif port == case.pin:
                nodes.append(f"c{number}_pin")
            elif port in case.side:
                nodes.append("vdd" if case.side[port] else "0")
            else:
                nodes.append(node(number, port, case, names))
        nodes += [f"c{number}_p{position}" for position in range(len(names))]
        pulse = f"V(c{number}_height)*V(shape)"
        lines.append(f"Vheight{number} c{number}_height 0 0")
        if case.held == "low":
            lines.append(f"Bpin{number} c{number}_pin 0 V={pulse}")
        else:
            lines.append(f"Bpin{number} c{number}_pin 0 V={supply:g}-{pulse}")
        lines.append(f"X{number} {' '.join(nodes)} {case.cell.name}__probe")
        for position, port in enumerate(case.outputs()):
            lines.append(f"Xload{number}_{position} {node(number, port, case, names)} 0 0 vdd vdd "
                         f"c{number}_load{position} {LOAD_CELL}")
        for net, value in case.state.items():
            lines.append(f".ic v({node(number, net, case, names)})={value * supply:g}")
    saved = [node(number, net, case, probes[case.cell.name]) for number, case in enumerate(deck.cases)
             for net in sorted(case.limits)]
    for start in range(0, len(saved), 8):
        lines.append(".save " + " ".join(f"v({name})" for name in saved[start:start + 8]))

    # Bisection of every case at once, width by width. The first run of a
    # width takes the full supply; a case that passes it has no failing
    # height. A case fails on a first-stage net that moves toward the other
    # rail by more than its limit, or on a stored net that ends the run
    # further than its limit from where it started.
    steps = math.ceil(math.log2(supply / RESOLUTION))
    lines.append(".control")
    for index, width in enumerate(WIDTHS):
        stop = START + width + RECOVERY
        lines.append(f"alter @vshape[pwl] = [ {shape(width)} ]")
        for number in range(len(deck.cases)):
            lines += [f"let lo{number} = 0", f"let hi{number} = {supply:g}", f"let top{number} = 0",
                      f"let why{number} = 0", f"let try{number} = {supply:g}"]
        lines += ["let round = 0", f"while round < {steps + 1}"]
        for number in range(len(deck.cases)):
            lines.append(f"  alter vheight{number} dc = $&try{number}")
        lines.append(f"  tran {TIME_STEP:g}n {stop:.6g}n 0 {LONGEST_STEP:g}n")
        for number, case in enumerate(deck.cases):
            names = probes[case.cell.name]
            moves = []
            for net in case.stage:
                vector = f"v({node(number, net, case, names)})"
                if case.levels[net]:
                    moves.append(f"(({vector}[0] - vecmin({vector})) gt {case.limits[net]:.4f})")
                else:
                    moves.append(f"((vecmax({vector}) - {vector}[0]) gt {case.limits[net]:.4f})")
            flips = []
            for net in case.state:
                vector = f"v({node(number, net, case, names)})"
                flips.append(f"(abs({vector}[length({vector}) - 1] - {vector}[0]) gt {case.limits[net]:.4f})")
            lines.append(f"  let stage{number} = {' + '.join(moves)}")
            lines.append(f"  let flip{number} = {' + '.join(flips) if flips else '0'}")
            if index == 0:
                lines.append("  if round = 0")
                for position, net in enumerate(case.stage):
                    lines.append(f"    let level{number}_{position} = v({node(number, net, case, names)})[0]")
                levels = " ".join(f"$&level{number}_{position}" for position in range(len(case.stage)))
                lines.append(f'    echo "SETTLED {number} {levels}"')
                lines.append("  end")
            lines += [
                f"  if stage{number} + flip{number} > 0",
                f"    let hi{number} = try{number}",
                f"    let why{number} = 1 + (stage{number} eq 0)",
                "    if round = 0",
                f"      let top{number} = 1",
                "    end",
                "  else",
                "    if round > 0",
                f"      let lo{number} = try{number}",
                "    end",
                "  end",
                "  if round = 0",
                f"    let hi{number} = {supply:g}",
                "  end",
                f"  let try{number} = (lo{number} + hi{number}) / 2",
            ]
        lines += ["  destroy all", "  let round = round + 1", "end"]
        for number in range(len(deck.cases)):
            lines.append(f'echo "HEIGHT {number} {index} $&top{number} $&lo{number} $&hi{number} $&why{number}"')
    lines += [".endc", ".end"]
    return "\n".join(lines) + "\n"


ERROR_LINE = re.compile(r"^\s*error|simulation\(s\) aborted|iteration limit|singular matrix|no convergence"
                        r"|timestep too small|fatal|ambiguous", re.I)
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def run_deck(job):
    deck, cells = job
    deck.folder.mkdir(parents=True, exist_ok=True)
    (deck.folder / ".spiceinit").write_text("set ng_nomodcheck\nset num_threads=1\n")
    (deck.folder / "deck.sp").write_text(deck_text(deck, cells))
    names = ", ".join(sorted({f"{case.cell.name} pin {case.pin}" for case in deck.cases}))
    where = f"{names} at {deck.corner.name} ({deck.folder})"
    log = deck.folder / "ngspice.log"
    try:
        with log.open("w") as handle:
            run = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=deck.folder, stdout=handle, stderr=subprocess.STDOUT,
                                 env=dict(os.environ, OMP_NUM_THREADS="1"), timeout=DECK_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{where}: ngspice took longer than {DECK_TIMEOUT} s")
    text = log.read_text()
    errors = [line for line in text.splitlines() if ERROR_LINE.search(line)]
    if run.returncode != 0 or errors:
        detail = errors[0].strip() if errors else f"exit status {run.returncode}"
        raise Failure(f"{where}: ngspice failed: {detail}")

    # Settled levels, then the heights
    results = {}
    settled = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["SETTLED"]:
            settled[int(words[1])] = [float(word) for word in words[2:]]
        elif words[:1] == ["HEIGHT"]:
            if len(words) != 7 or not all(re.fullmatch(NUMBER, word) for word in words[1:]):
                raise Failure(f"{where}: unparsed line {line!r}")
            number, index = int(words[1]), int(words[2])
            results[(number, index)] = (float(words[3]) > 0.5, float(words[4]), float(words[5]), int(float(words[6])))
    for number, case in enumerate(deck.cases):
        levels = settled.get(number)
        if levels is None or len(levels) != len(case.stage):
            raise Failure(f"{case.where()}: no settled levels in {log}")
        for net, value in zip(case.stage, levels):
            expected = case.levels[net] * deck.corner.supply
            if abs(value - expected) > 0.1 * deck.corner.supply:
                raise Failure(f"{case.where()}: the first-stage net {net} settles at {value:.3f} V, "
                              f"not at {expected:.2f} V as switch-level evaluation has it")
        for index in range(len(WIDTHS)):
            if (number, index) not in results:
                raise Failure(f"{case.where()}: no height for {WIDTHS[index]} ns in {log}")
    return [[results[(number, index)] for index in range(len(WIDTHS))] for number in range(len(deck.cases))]


def pack(cases, corner, build, models):
    decks = []
    current = []
    load = 0
    for case in cases:
        if current and load + case.load > DECK_LOAD:
            decks.append(Deck(build / corner.name / f"deck_{len(decks):03d}", corner, models, current))
            current, load = [], 0
        current.append(case)
        load += case.load
    if current:
        decks.append(Deck(build / corner.name / f"deck_{len(decks):03d}", corner, models, current))
    return decks


# REPORT
CRITERIA = {1: "first_stage", 2: "state"}


def height_text(result):
    failed, low, _, reason = result
    if not failed:
        return "none", "-"
    return f"{math.floor(low * 1000) / 1000:.3f}", CRITERIA[reason]


def volts(text):
    return text if text == "none" else f"{text} V"


def monotone_misses(table):
    misses = []
    for key, heights in sorted(table.items()):
        values = [math.inf if value == "none" else float(value) for value, _ in heights]
        for index in range(1, len(values)):
            if values[index] > values[index - 1] + MONOTONE_SLACK:
                cell, pin, corner, held = key
                misses.append(f"{cell} pin {pin} at {corner}, held {held}: {volts(heights[index][0])} at "
                              f"{WIDTHS[index]:g} ns against {volts(heights[index - 1][0])} at {WIDTHS[index - 1]:g} ns")
    return misses


def summary(rows, corners, table):
    lines = []
    for corner in corners:
        lines.append(f"{corner.name}: the lowest failing heights")
        for name in ("all",) + margin.CLASSES:
            chosen = [row for row in rows if name == "all" or row.kind == name]
            if not chosen:
                continue
            text = f"  {name + ' (' + str(len(chosen)) + ')':<30}"
            for held in ("low", "high"):
                for index in (0, WIDTHS.index(0.1), len(WIDTHS) - 1):
                    found = [(float(table[(row.name, row.pin, corner.name, held)][index][0]), row.name, row.pin)
                             for row in chosen if table[(row.name, row.pin, corner.name, held)][index][0] != "none"]
                    if found:
                        value, cell, pin = min(found)
                        text += f"\n      held {held} {WIDTHS[index]:g} ns: {value:.3f} V {cell}:{pin}"
            lines.append(text)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Noise immunity of input pins against rectangular pulses")
    parser.add_argument("--margins", type=Path, required=True, help="table of noise_margin.py")
    parser.add_argument("--macro", action="append", default=[], type=Path, help="SPICE netlist of a macro")
    parser.add_argument("--pair", action="append", default=[], help="CELL:PIN, instead of every pin of the table")
    parser.add_argument("--corner", action="append", default=[], help="SECTION:TEMPERATURE:SUPPLY, e.g. ss:100:1.60")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--build", type=Path, default=Path("build/noise_immunity"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    began = time.monotonic()
    try:
        corners = margin.parse_corners(arguments.corner, arguments.jobs)
        where = ", ".join(corner.name for corner in corners)
        models, cells = margin.kit(arguments.macro)
        macros = margin.read_macros(arguments.macro)
        margins, weakest = read_margins(arguments.margins, corners)

        # Pins of the table, or those named
        named = margin.named_pairs(arguments.pair)
        pairs = named or {(cell, pin) for cell, pin, _ in margins}
        rows, _ = margin.rows_for(pairs, cells, macros, named, where)
        for row in rows:
            for corner in corners:
                if (row.name, row.pin, corner.name) not in margins:
                    raise Failure(f"cell {row.name} pin {row.pin} at {corner.name}: not in {arguments.margins}")

        # Cases, one per distinct stage and state
        cases = {}
        owners = {}
        for row in rows:
            for corner in corners:
                for held in ("low", "high"):
                    value, text = margins[(row.name, row.pin, corner.name)][held]
                    if value is None:
                        continue
                    key = (row.key, corner.name, held, text)
                    if key not in cases:
                        cases[key] = make_case(row, corner, held, text, weakest[corner.name])
                    owners[(row.name, row.pin, corner.name, held)] = key

        # Simulation
        jobs = []
        for corner in corners:
            chosen = sorted((case for case in cases.values() if case.corner is corner),
                            key=lambda case: (case.cell.name, case.pin, case.held))
            jobs += pack(chosen, corner, arguments.build, models)
        outcome = {}
        with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
            for deck, heights in zip(jobs, pool.map(run_deck, [(deck, cells) for deck in jobs])):
                for case, result in zip(deck.cases, heights):
                    outcome[id(case)] = result

        # Table
        table = {}
        for row in rows:
            for corner in corners:
                for held in ("low", "high"):
                    key = owners.get((row.name, row.pin, corner.name, held))
                    if key is None:
                        table[(row.name, row.pin, corner.name, held)] = [("none", "-")] * len(WIDTHS)
                    else:
                        table[(row.name, row.pin, corner.name, held)] = [
                            height_text(result) for result in outcome[id(cases[key])]]
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        with arguments.out.open("w") as handle:
            handle.write("cell\tpin\tcorner\tvdd\theld\twidth_ns\theight_v\tcriterion\n")
            for corner in corners:
                for row in rows:
                    for held in ("low", "high"):
                        for width, (height, criterion) in zip(WIDTHS, table[(row.name, row.pin, corner.name, held)]):
                            handle.write(f"{row.name}\t{row.pin}\t{corner.name}\t{corner.supply:.2f}\t{held}\t"
                                         f"{width:g}\t{height}\t{criterion}\n")
        misses = monotone_misses(table)
        if misses:
            raise Failure(f"the height rises with width by more than {MONOTONE_SLACK * 1000:.0f} mV in "
                          f"{len(misses)} places, first {misses[0]}" + "".join(f"\n  {miss}" for miss in misses[1:20]))
    except Failure as problem:
        sys.exit(f"noise_immunity: {problem}")

    print(summary(rows, corners, table))
    for corner in corners:
        print(f"{corner.name}: first-stage limits {weakest[corner.name]['low']:.4f} V low, "
              f"{weakest[corner.name]['high']:.4f} V high")
    print(f"{len(cases)} cases in {len(jobs)} decks, {time.monotonic() - began:.0f} s")


if __name__ == "__main__":
    main()
