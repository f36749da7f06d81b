#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from crosstalk import read_spef  # noqa: E402
from crosstalk_windows import Windows, foreign_nets, reaches_macro_clock, read_windows  # noqa: E402

CORNER = "ss_100C_1v60"
MODE = "func"
LATE_DERATE = 1.05
CLASSES = ("clock", "clock gate enable", "reset", "scan enable", "SRAM clock", "SRAM select", "SRAM write", "data")


class Failure(Exception):
    pass


def table(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    with open(path) as text:
        return list(csv.DictReader(text, delimiter="\t"))


def timer_rows(check):
    periods, rows = read_windows(Path(check) / CORNER / MODE / "windows_next.tsv")
    return periods, rows, {row["net"]: row for row in rows}


# STAGES
def pick_stages(check, spef, count):
    """The most coupled data net of each of the worst setup paths, with its driver and the
    receiver that the path goes through."""
    periods, rows, by_net = timer_rows(check)
    header, sections, nets = read_spef(spef)
    driven_by = {row["driver"].rsplit("/", 1)[0]: row["net"] for row in rows if row["driver"] not in ("-", "port")}
    paths = sorted(table(Path(check) / CORNER / MODE / "setup_paths.tsv"), key=lambda row: float(row["slack_ns"]))
    stages = []
    seen = set()
    for path in paths:
        if path["endpoint"] in seen:
            continue
        seen.add(path["endpoint"])
        data = [net for net in path["data_nets"].split(",") if net in nets and by_net.get(net, {}).get("clocks") == "-"]
        for net in sorted(data, key=lambda name: -sum(nets[name]["coupling"].values())):
            row = by_net[net]
            if row["driver"] in ("-", "port") or net in {stage[0] for stage in stages}:
                continue
            receivers = [load.rsplit(":", 1)[0] for load in row["loads"].split(",") if load and not load.startswith("port:")
                         and (driven_by.get(load.rsplit(":", 1)[0].rsplit("/", 1)[0]) in data
                              or load.rsplit(":", 1)[0] == path["endpoint"])]
            if receivers:
                stages.append((net, row["driver"], receivers[0]))
                break
        if len(stages) == count:
            break
    if len(stages) < count:
        raise Failure(f"only {len(stages)} stages found on the worst setup paths")
    return stages


def stage_delays(path):
    """Each reported stage's delay: the driver's increment and the receiver's, from a full report."""
    text = Path(path).read_text()
    delays = {}
    for block in re.split(r"^STAGE ", text, flags=re.M)[1:]:
        head, body = block.split("\n", 1)
        driver, receiver = head.split()
        increments = {}
        edges = {}
        for line in body.splitlines():
            found = re.match(r"^\s*(?:\S+\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(", line)
            if found and found.group(4) in (driver, receiver) and found.group(4) not in increments:
                increments[found.group(4)] = float(found.group(1))
                edges[found.group(4)] = "rise" if found.group(3) == "^" else "fall"
            if "data arrival time" in line:
                break
        if set(increments) != {driver, receiver}:
            raise Failure(f"{path}: the report of {driver} to {receiver} lacks one of them")
        delays[(driver, receiver)] = (increments[driver] + increments[receiver], edges[driver])
    return delays


def input_slews(path):
    """The slew at the driver's input on each reported path, read from the line before the driver."""
    text = Path(path).read_text()
    slews = {}
    for block in re.split(r"^STAGE ", text, flags=re.M)[1:]:
        head, body = block.split("\n", 1)
        driver, receiver = head.split()
        instance = driver.rsplit("/", 1)[0]
        for line in body.splitlines():
            found = re.match(r"^\s*(?:\d+\s+)?(?:\d+\.\d+\s+)?(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\(",
                             line)
            if found and found.group(4).rsplit("/", 1)[0] == instance and found.group(4) != driver:
                slews[(driver, receiver)] = (found.group(4).rsplit("/", 1)[1], float(found.group(1)))
                break
    return slews


# ROWS
def independent(victim, aggressors, by_net, nets, count=12):
    """The most coupled aggressors that the full simulation can switch on their own: coupled by more
    than nothing, and each driven by an instance that drives neither the victim nor an aggressor
    before it. The others stay quiet in the simulation, held by their drivers."""
    def instance(net):
        driver = by_net.get(net, {}).get("driver", "-")
        return driver.rsplit("/", 1)[0] if driver not in ("-", "port") else f"port:{net}"
    taken = {instance(victim)}
    kept = []
    for other in sorted(aggressors, key=lambda name: -nets[victim]["coupling"].get(name, 0.0)):
        if len(kept) == count:
            break
        if nets[victim]["coupling"].get(other, 0.0) <= 0.0 or instance(other) in taken:
            continue
        taken.add(instance(other))
        kept.append(other)
    return kept


def glitch_rows(check, count_near, nets, by_net):
    """The worst simulated glitch of each class at any receiver, and some nets near their limit."""
    rows = [row for row in table(Path(check) / "glitches.tsv") if row["method"] == "simulated"]
    if not rows:
        raise Failure(f"{check}/glitches.tsv holds no simulated glitch")
    chosen = []
    for label in CLASSES:
        found = [row for row in rows if row["class"] == label]
        if found:
            chosen.append(max(found, key=lambda row: float(row["ratio"])))
    near = sorted((row for row in rows if 0.8 <= float(row["ratio"]) <= 1.0 and row["net"] not in
                   {item["net"] for item in chosen}), key=lambda row: -float(row["ratio"]))
    picked = {}
    for row in near:
        picked.setdefault(row["net"], row)
        if len(picked) == count_near:
            break
    chosen += list(picked.values())
    out = []
    for row in chosen:
        same = [other for other in rows if other["net"] == row["net"] and other["corner"] == row["corner"]
                and other["held"] == row["held"]]
        figures = defaultdict(float)
        for other in same:
            figures[other["receiver"]] = max(figures[other["receiver"]], float(other["peak_v"]))
        listed = [name.split("@")[0] for name in row["aligned"].split(",") if name != "-"]
        aggressors = ",".join(f"{name}@0:1" for name in independent(row["net"], listed, by_net, nets))
        out.append({"kind": "glitch", "net": row["net"], "corner": row["corner"], "held_or_direction": row["held"],
                    "input_slew_ns": "-", "aggressors": aggressors,
                    "check": ",".join(f"{pin}={value:.4f}" for pin, value in figures.items()),
                    "class": row["class"], "ratio": row["ratio"]})
    return out


def delay_rows(check, stages_file, args, nets):
    periods, rows, by_net = timer_rows(check)
    foreign = foreign_nets(rows, args.clock, args.foreign_port)
    windows = Windows(rows, periods, args.clock, args.window_margin, args.ramp_factor, foreign,
                      reaches_macro_clock(rows, set(args.macro_clock_pin)))
    coupled = stage_delays(Path(check) / "stages" / "coupled" / "stages.txt")
    plain = stage_delays(Path(check) / "stages" / "plain" / "stages.txt")
    slews = input_slews(Path(check) / "stages" / "plain" / "stages.txt")
    out = []
    for line in Path(stages_file).read_text().splitlines():
        net, driver, receiver = line.split()
        key = (driver, receiver)
        if key not in coupled or key not in plain or key not in slews:
            raise Failure(f"no stage delay of {driver} to {receiver}")
        delta = (coupled[key][0] - plain[key][0]) / LATE_DERATE
        raised = independent(net, [other for other in nets[net]["coupling"] if windows.factors(net, other)[0] > 1.0],
                             by_net, nets)
        out.append({"kind": "delay", "net": net, "corner": CORNER, "held_or_direction": coupled[key][1],
                    "input_slew_ns": f"{slews[key][1]:.4f}", "input": slews[key][0],
                    "aggressors": ",".join(f"{other}@-0.5:1.0" for other in raised),
                    "check": f"{receiver}={delta:.4f}", "class": "setup path", "ratio": "-"})
    return out


def main():
    parser = argparse.ArgumentParser(description="Nets of a crosstalk run for the comparison with a full simulation")
    parser.add_argument("step", choices=("stages", "rows"))
    parser.add_argument("--check", required=True, help="the crosstalk check's output folder")
    parser.add_argument("--spef", required=True, help="the check's max-rule extraction")
    parser.add_argument("--stages", required=True, help="the stage list, written or read")
    parser.add_argument("--rows", help="the rows written for the full simulation")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--near", type=int, default=3)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--foreign-port", action="append", default=[])
    parser.add_argument("--macro-clock-pin", action="append", default=[])
    parser.add_argument("--window-margin", type=float, default=0.36)
    parser.add_argument("--ramp-factor", type=float, default=0.8)
    args = parser.parse_args()
    try:
        if args.step == "stages":
            stages = pick_stages(args.check, args.spef, args.paths)
            Path(args.stages).write_text("".join(f"{net} {driver} {receiver}\n" for net, driver, receiver in stages))
            for net, driver, receiver in stages:
                print(f"stage {net}: {driver} -> {receiver}")
            return 0
        if not args.rows:
            raise Failure("the rows step needs --rows")
        header, sections, nets = read_spef(args.spef)
        periods, timer, by_net = timer_rows(args.check)
        rows = glitch_rows(args.check, args.near, nets, by_net) + delay_rows(args.check, args.stages, args, nets)
        columns = ("kind", "net", "corner", "held_or_direction", "input_slew_ns", "input", "aggressors", "check")
        with open(args.rows, "w") as text:
            text.write("\t".join(columns) + "\n")
            for row in rows:
                text.write("\t".join(row.get(column, "") or "" for column in columns) + "\n")
        for row in rows:
            print(f"{row['kind']} {row['net']} ({row['class']}, {row['corner']}, {row['held_or_direction']}): {row['check']}")
        return 0
    except Failure as error:
        print(f"crosstalk compare: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
