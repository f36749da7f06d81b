#!/usr/bin/env python3

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

CELL_LIBS = Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
CORNERS = {
    "slow": "sky130_fd_sc_hd__ss_100C_1v60.lib",
    "typical": "sky130_fd_sc_hd__tt_025C_1v80.lib",
    "fast": "sky130_fd_sc_hd__ff_n40C_1v95.lib",
}
MODES = {
    "func": ["constraints/func.sdc"],
    "shift": ["constraints/shift.sdc"],
}
COLUMNS = ["mode", "corner", "parasitics", "clock", "registers", "macro_pins", "latency_min_ns", "latency_mean_ns",
           "latency_max_ns", "skew_ns", "register_skew_ns", "macro_latency_min_ns", "macro_latency_max_ns",
           "clock_pin_slew_ns", "clock_pin_slew_pin", "macro_clock_slew_ns"]


class Unreadable(Exception):
    pass


def run_session(args, mode, corner, spef, build):
    out = build / f"{mode}_{corner}.txt"
    out.unlink(missing_ok=True)
    # The SDCs read the same variables as in sign-off, which leaves the SRAM's derate off at the
    # typical corner only.
    env = dict(os.environ,
               CLOCK_LEFS=" ".join(args.lef), CLOCK_DEF=args.def_path, CLOCK_SPEF=spef, CLOCK_RC=args.rc,
               CLOCK_LIBS=" ".join([str(CELL_LIBS / CORNERS[corner])] + args.macro_lib),
               CLOCK_SDC=" ".join(MODES[mode]), CLOCK_OUT=str(out),
               SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, SIGNOFF_ROLE=corner)
    log = build / f"{mode}_{corner}.log"
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(Path(__file__).with_suffix(".tcl"))],
                                env=env, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the {mode} {corner} session took over 15 minutes")
    log.write_text(result.stdout + result.stderr)
    # A SPEF that names what the DEF lacks belongs to another layout.
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.match(r"\[ERROR|Error|clock report:|\[WARNING STA-\d+\] \S+\.spef line", line)]
    if result.returncode != 0 or errors or not out.exists():
        raise Unreadable(f"the {mode} {corner} session failed, see {log}: {errors[0] if errors else 'no report'}")
    return out.read_text().splitlines()


def pair(words):
    return (None, None) if words == ["-", "-"] else (float(words[0]), float(words[1]))


def parse(lines, mode, corner, parasitics):
    area = None
    rows = []
    slews = {}
    macro_input = None
    for line in lines:
        words = line.split()
        if words[:1] == ["clock_slew"] and len(words) == 6:
            slews[words[1]] = (float(words[2]), words[3], float(words[4]) if words[5] != "-" else None)
        elif words[:1] == ["macro_input"] and len(words) == 4:
            macro_input = {"mode": mode, "corner": corner, "pins": int(words[1]), "slew_ns": float(words[2]),
                           "pin": words[3]}
        elif words[:1] == ["area"] and len(words) == 4:
            area = tuple(float(word) for word in words[1:])
        elif words[:1] == ["clock"] and len(words) == 11:
            low, high = pair(words[5:7])
            register_low, register_high = pair(words[7:9])
            macro_low, macro_high = pair(words[9:11])
            rows.append({
                "mode": mode, "corner": corner, "parasitics": parasitics, "clock": words[1],
                "registers": int(words[2]), "macro_pins": int(words[3]),
                "latency_min_ns": low, "latency_mean_ns": float(words[4]), "latency_max_ns": high,
                "skew_ns": high - low, "register_skew_ns": register_high - register_low,
                "macro_latency_min_ns": macro_low, "macro_latency_max_ns": macro_high,
            })
        else:
            raise Unreadable(f"line not understood in the {mode} {corner} report: {line}")
    if area is None:
        raise Unreadable(f"the {mode} {corner} report has no area line")
    if macro_input is None:
        raise Unreadable(f"the {mode} {corner} report has no SRAM input line")
    for row in rows:
        if row["clock"] not in slews:
            raise Unreadable(f"the {mode} {corner} report has no clock pin slew of {row['clock']}")
        row["clock_pin_slew_ns"], row["clock_pin_slew_pin"], row["macro_clock_slew_ns"] = slews[row["clock"]]
    return area, rows, macro_input


def number(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and utilization of a layout.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--macro-lib", action="append", default=[], help="macro Liberty, used at every corner")
    parser.add_argument("--spef", action="append", default=[],
                        help="SPEF for every corner, or CORNER=FILE; without it parasitics are estimated")
    parser.add_argument("--rc", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/sky130hd/setRC.tcl"),
                        help="layer RC for the estimate")
    parser.add_argument("--build", default="build/clock")
    parser.add_argument("--clocks", default="core_clk,parser_clk", help="clocks that must be found")
    parser.add_argument("--macro-input-limit", type=float, default=0.5,
                        help="slowest edge in ns allowed at an SRAM input at every corner and mode")
    args = parser.parse_args()

    spef = {}
    for item in args.spef:
        corner, _, path = item.rpartition("=")
        spef[corner or "all"] = path
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    try:
        needed = [args.def_path, *args.lef, *args.macro_lib, *spef.values(), *[CELL_LIBS / lib for lib in CORNERS.values()],
                  *[sdc for files in MODES.values() for sdc in files]]
        if "all" not in spef and set(CORNERS) - set(spef):
            needed.append(args.rc)
        missing = [str(path) for path in needed if not Path(path).is_file()]
        if missing:
            raise Unreadable(f"missing: {', '.join(missing)}")
        if set(spef) - {"all", *CORNERS}:
            raise Unreadable(f"unknown corner in --spef: {', '.join(sorted(set(spef) - {'all', *CORNERS}))}")

        areas = set()
        rows = []
        macro_inputs = []
        for mode in MODES:
            for corner in CORNERS:
                spef_file = spef.get(corner, spef.get("all", ""))
                lines = run_session(args, mode, corner, spef_file, build)
                area, found, macro_input = parse(lines, mode, corner, "spef" if spef_file else "estimate")
                macro_inputs.append(macro_input)
                clocks = sorted(row["clock"] for row in found)
                if clocks != sorted(args.clocks.split(",")):
                    raise Unreadable(f"the {mode} {corner} session found clocks {clocks}")
                areas.add(area)
                rows += found
        if len(areas) != 1:
            raise Unreadable("the sessions disagree on the areas")
    except (Unreadable, OSError, ValueError) as error:
        print(f"CANNOT READ {error}")
        return 2

    # REPORT
    with open(build / "clocks.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: number(value) if isinstance(value, float) or value is None else value
                             for key, value in row.items()})
    print("insertion delay in ns at register and macro clock pins, skew over all of them and over registers alone, "
          "slowest edge at a register and at a macro clock pin")
    print(f"{'mode':<6} {'corner':<8} {'RC':<8} {'clock':<11} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} "
          f"{'skew':>7} {'reg skew':>8} {'macros':>13} {'reg slew':>8} {'mac slew':>8}")
    for row in rows:
        sinks = f"{row['registers']}+{row['macro_pins']}" if row["macro_pins"] else str(row["registers"])
        macros = f"{number(row['macro_latency_min_ns'])}-{number(row['macro_latency_max_ns'])}" \
            if row["macro_pins"] else "-"
        print(f"{row['mode']:<6} {row['corner']:<8} {row['parasitics']:<8} {row['clock']:<11} {sinks:>6} "
              f"{number(row['latency_min_ns']):>7} {number(row['latency_mean_ns']):>7} "
              f"{number(row['latency_max_ns']):>7} {number(row['skew_ns']):>7} {number(row['register_skew_ns']):>8} "
              f"{macros:>13} {number(row['clock_pin_slew_ns']):>8} {number(row['macro_clock_slew_ns']):>8}")

    # SRAM INPUTS
    print(f"slowest edge in ns at the SRAMs' port-0 inputs, tied pins aside, against {args.macro_input_limit:.2f}")
    over = []
    with open(build / "macro_inputs.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["mode", "corner", "pins", "slew_ns", "pin"])
        writer.writeheader()
        for row in macro_inputs:
            writer.writerow(dict(row, slew_ns=f"{row['slew_ns']:.3f}"))
            print(f"{row['mode']:<6} {row['corner']:<8} {row['pins']:>4} pins {row['slew_ns']:7.3f}  {row['pin']}")
            if row["slew_ns"] > args.macro_input_limit:
                over.append(f"{row['mode']} {row['corner']} {row['slew_ns']:.3f} ns at {row['pin']}")

    cell_area, core_area, macro_area = areas.pop()
    utilization = cell_area / (core_area - macro_area)
    with open(build / "utilization.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell_area_um2", "core_area_um2", "macro_area_um2", "utilization"])
        writer.writerow([f"{cell_area:.1f}", f"{core_area:.1f}", f"{macro_area:.1f}", f"{utilization:.4f}"])
    print(f"utilization {100 * utilization:.1f}%: standard cells {cell_area:.0f} um2 over core {core_area:.0f} um2 "
          f"less macros {macro_area:.0f} um2")
    print(f"tables in {build}/clocks.csv, {build}/macro_inputs.csv and {build}/utilization.csv")
    if over:
        print(f"FAIL SRAM input slew over {args.macro_input_limit:.2f} ns: {'; '.join(over)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
