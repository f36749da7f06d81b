#!/usr/bin/env python3
import argparse
import csv
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from crosstalk import read_spef  # noqa: E402
from crosstalk_windows import OPPOSITE, Windows, foreign_nets, reaches_macro_clock, read_windows  # noqa: E402

CORNER = "ss_100C_1v60"
MODE = "func"
SEED = 1729
STATE = ("clock", "clock gate enable", "reset", "scan enable", "SRAM clock", "SRAM select", "SRAM write")


class Failure(Exception):
    pass


def table(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    with open(path) as text:
        return list(csv.DictReader(text, delimiter="\t"))


# WINDOWS
def windows_of(check, corner, mode, args, nets):
    """The check's windows at a corner in a mode, from its last round's table."""
    periods, rows = read_windows(Path(check) / corner / mode / "windows_next.tsv")
    ports = {row["net"] for row in rows if row["driver"] == "port" or "port:" in row["loads"]}
    spread = {name: net["resistance"] * (net["ground"] + sum(net["coupling"].values())) * 1e-3
              for name, net in nets.items() if name in ports}
    foreign = foreign_nets(rows, args.clock, args.foreign_port)
    return Windows(rows, periods, args.clock, args.window_margin, args.ramp_factor, foreign,
                   reaches_macro_clock(rows, set(args.macro_clock_pin)), args.victim_ramp_factor, spread), foreign


def neighbour_windows(windows, foreign, victim, edge, nets):
    """Every neighbour that can switch, with its window for the edge, or any moment."""
    items = []
    for other in sorted(nets[victim]["coupling"], key=lambda name: -nets[victim]["coupling"][name]):
        if nets[victim]["coupling"][other] <= 0 or not windows.switching(other):
            continue
        window = None if victim in foreign else windows.aggressor[other][edge]
        items.append(f"{other}@any" if window is None else f"{other}@{window[0]:.4f}:{window[1]:.4f}")
    return ",".join(items)


# GLITCHES
def glitch_rows(args, nets):
    """The worst simulated glitch of the state-changing nets and of the data nets, and a number of
    each drawn at random, each at the corner, mode and level of its worst ratio."""
    rows = [row for row in table(Path(args.check) / "glitches.tsv") if row["method"] == "simulated"]
    if not rows:
        raise Failure(f"{args.check}/glitches.tsv holds no simulated glitch")
    worst = {}
    for row in rows:
        if row["net"] not in worst or float(row["ratio"]) > float(worst[row["net"]]["ratio"]):
            worst[row["net"]] = row
    picked = []
    draw = random.Random(SEED)
    for group in ("state-changing", "data"):
        members = sorted((row for row in worst.values() if (row["class"] in STATE) == (group == "state-changing")),
                         key=lambda row: (-float(row["ratio"]), row["net"]))
        if not members:
            continue
        rest = members[1:]
        picked += [(group, "worst", members[0])]
        picked += [(group, "drawn", row) for row in draw.sample(rest, min(args.drawn, len(rest)))]
    out = []
    cache = {}
    for group, reason, row in picked:
        key = (row["corner"], row["mode"])
        if key not in cache:
            cache[key] = windows_of(args.check, row["corner"], row["mode"], args, nets)
        windows, foreign = cache[key]
        figures = {}
        for other in rows:
            if (other["net"], other["corner"], other["mode"], other["held"]) == (row["net"], row["corner"], row["mode"],
                                                                               row["held"]):
                known = figures.get(other["receiver"])
                if known is None or float(other["peak_v"]) > known[0]:
                    figures[other["receiver"]] = (float(other["peak_v"]), float(other["width_ns"]))
        edge = "rise" if row["held"] == "low" else "fall"
        out.append({"net": row["net"], "class": f"{row['class']} ({reason})", "corner": row["corner"],
                    "mode": row["mode"], "held": row["held"], "period": f"{windows.period:g}",
                    "windows": neighbour_windows(windows, foreign, row["net"], edge, nets),
                    "check": ",".join(f"{pin}={peak:.4f}:{width:.4f}" for pin, (peak, width) in sorted(figures.items()))})
    return out


# PATHS
POINT = re.compile(r"^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
NET = re.compile(r"^\s+(\S+)\s+\(net\)\s*$")


def report_paths(path):
    """Each path of a full report with clocks expanded: its slack and the pins of its launch side
    (clock, then data) and its capture clock, each with edge, time (ns) and slew (ns)."""
    paths = []
    for block in re.split(r"^Startpoint: ", Path(path).read_text(), flags=re.M)[1:]:
        head, _, rest = block.partition("data arrival time")
        capture, _, tail = rest.partition("data required time")
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", tail, re.M)
        kind = "setup" if re.search(r"^Path Type: max", block, re.M) else "hold"
        launch = points(head)
        if launch:
            paths.append({"startpoint": block.split()[0], "endpoint": launch[-1]["pin"], "kind": kind,
                          "slack": float(slack.group(1)) if slack else None, "launch": launch,
                          "capture": points(capture)})
    return paths


def points(text):
    found = []
    for line in text.splitlines():
        match = POINT.match(line)
        if match:
            cap, slew, delay, moment, edge, pin, cell = match.groups()
            found.append({"pin": pin, "cell": cell, "edge": "rise" if edge == "^" else "fall", "time": float(moment),
                          "slew": float(slew), "output": cap is not None, "net": None})
            continue
        match = NET.match(line)
        if match and found:
            found[-1]["net"] = match.group(1)
    return found


def stages_of(points_list, startpoint):
    """Driver to receiver pairs along a side of a path: a port or output pin, the next pin on its
    net, and the driver's input pin before it."""
    stages = []
    net = None
    for index, point in enumerate(points_list):
        if point["net"] is not None:
            net = point["net"]
            if index + 1 >= len(points_list):
                break
            receiver = points_list[index + 1]
            before = points_list[index - 1] if index > 0 else None
            instance = point["pin"].rsplit("/", 1)[0] if "/" in point["pin"] else None
            entry = before if (before and instance and before["pin"].rsplit("/", 1)[0] == instance
                               and point["cell"].startswith("sky130_fd_sc_hd__")) else None
            stages.append({"net": net, "driver": point["pin"] if point["cell"] != "in" else "port",
                           "cell": point["cell"], "input": entry["pin"].rsplit("/", 1)[1] if entry else "-",
                           "input_edge": entry["edge"] if entry else "-", "edge": point["edge"],
                           "arrival_in": entry["time"] if entry else point["time"],
                           "slew_in": entry["slew"] if entry else point["slew"], "receiver": receiver["pin"],
                           "arrival_out": receiver["time"], "slew_out": receiver["slew"],
                           "launch": instance is not None and startpoint.startswith(instance)})
    return stages


def path_stages(args, nets):
    windows, foreign = windows_of(args.check, CORNER, MODE, args, nets)
    checks = read_delays(args.delays) if args.delays else {}
    rows = []
    number = 0
    for kind in ("setup", "hold"):
        found = [path for path in report_paths(Path(args.paths) / f"{kind}.rpt") if path["slack"] is not None]
        chosen, seen = [], set()
        for path in sorted(found, key=lambda path: path["slack"]):
            if path["endpoint"] not in seen:
                seen.add(path["endpoint"])
                chosen.append(path)
        for path in chosen[:args.count]:
            number += 1
            name = f"{kind}{number if kind == 'setup' else number - args.count}"
            launch_side, capture_side = ("late", "early") if kind == "setup" else ("early", "late")
            for chain, side, items in (("launch", launch_side, path["launch"]), ("capture", capture_side, path["capture"])):
                branch = "launch" if chain == "launch" else "capture"
                for index, stage in enumerate(stages_of(items, path["startpoint"]), 1):
                    if chain == "launch" and stage["launch"]:
                        branch = "data"
                    if stage["net"] not in nets:
                        raise Failure(f"net {stage['net']} of path {name} has no parasitics")
                    edge = stage["edge"] if side == "early" else OPPOSITE[stage["edge"]]
                    figure = checks.get((stage["net"], stage["edge"], side, stage["receiver"]), ("-", "-"))
                    rows.append({"path": name, "check": kind, "slack_ns": f"{path['slack']:.4f}", "chain": chain,
                                 "branch": branch, "index": str(index), "corner": CORNER, "period": f"{windows.period:g}",
                                 "net": stage["net"], "driver": stage["driver"], "input": stage["input"],
                                 "input_edge": stage["input_edge"], "edge": stage["edge"], "side": side,
                                 "receiver": stage["receiver"], "arrival_in": f"{stage['arrival_in']:.5f}",
                                 "slew_in": f"{stage['slew_in']:.5f}", "arrival_out": f"{stage['arrival_out']:.5f}",
                                 "slew_out": f"{stage['slew_out']:.5f}",
                                 "windows": neighbour_windows(windows, foreign, stage["net"], edge, nets),
                                 "check_change_ns": figure[0], "check_slew_change_ns": figure[1]})
    return rows


def read_delays(path):
    """The check's change of delay and slew at each receiver, by net, edge, side and receiver."""
    return {(row["net"], row["edge"], row["side"], row["receiver"]): (row["change_ns"], row["slew_change_ns"])
            for row in table(path)}


def write(path, rows):
    columns = list(rows[0])
    with open(path, "w") as text:
        text.write("\t".join(columns) + "\n")
        for row in rows:
            text.write("\t".join(str(row[column]) for column in columns) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Nets and path stages of a crosstalk run for the comparison with a "
                                     "full simulation")
    parser.add_argument("step", choices=("glitches", "paths"))
    parser.add_argument("--check", required=True, help="the crosstalk check's output folder")
    parser.add_argument("--spef", required=True, help="the check's max-rule extraction")
    parser.add_argument("--out", required=True, help="the table written")
    parser.add_argument("--paths", help="folder of the timer's setup.rpt and hold.rpt")
    parser.add_argument("--delays", help="the check's delays.tsv at ss_100C_1v60")
    parser.add_argument("--drawn", type=int, default=20, help="nets drawn at random from each class")
    parser.add_argument("--count", type=int, default=3, help="setup and hold paths")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--foreign-port", action="append", default=[])
    parser.add_argument("--macro-clock-pin", action="append", default=[])
    parser.add_argument("--window-margin", type=float, default=0.36)
    parser.add_argument("--ramp-factor", type=float, default=0.8)
    parser.add_argument("--victim-ramp-factor", type=float, default=0.6)
    args = parser.parse_args()
    try:
        header, sections, nets = read_spef(args.spef)
        if args.step == "glitches":
            rows = glitch_rows(args, nets)
            for row in rows:
                print(f"glitch {row['net']} ({row['class']}, {row['corner']}, {row['mode']}, held {row['held']}): "
                      f"{len(row['windows'].split(','))} neighbours switching, check {row['check'][:80]}")
        else:
            if not args.paths:
                raise Failure("the paths step needs --paths")
            rows = path_stages(args, nets)
            counts = defaultdict(int)
            for row in rows:
                counts[(row["path"], row["chain"])] += 1
            for (path, chain), count in sorted(counts.items()):
                print(f"path {path} {chain}: {count} stages")
        if not rows:
            raise Failure("nothing picked")
        write(args.out, rows)
        return 0
    except Failure as error:
        print(f"crosstalk compare: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
