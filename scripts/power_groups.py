#!/usr/bin/env python3
"""Power of a sign-off run by group, from its power/instances.tsv and report.json."""
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"__(s?df|sdlclkp|dlclkp|dlx|edf|sedf)")
CLOCK_BUFFER = re.compile(r"__clk(buf|inv)")


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith("g_lane["):
        return "lanes"
    first = name.split(".")[0]
    return first if first.startswith("u_") and "." in name else None


def group_of(name, cell):
    if cell.startswith("sky130_sram"):
        return "SRAM macros (view's own)"
    if name.startswith("sram_clock_"):
        return "SRAM clock buffers and repeaters"
    if re.search(r"__s?dlclkp", cell):
        if ".u_slot_bank." in name or ".u_frequency_bank." in name:
            return "SRAM clock gates"
        return "register clock gates"
    if CLOCK_BUFFER.search(cell):
        return "clock tree buffers"
    if name.startswith("sram_input"):
        return "SRAM input buffers"
    if re.search(r"__(fill|decap|tapvpwrvgnd|diode|conb)", cell):
        return "taps, fill, diodes, ties"
    unit = unit_of(name)
    if SEQUENTIAL.search(cell):
        return f"registers: {unit or 'other'}"
    if unit:
        return f"logic: {unit}"
    return "logic and repair buffers, unnamed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="a sign-off run's folder")
    arguments = parser.parse_args()

    report = json.loads((arguments.run / "report.json").read_text())
    figures = report["figures"]
    table = arguments.run / "power" / "instances.tsv"
    if "power_mw" not in figures or not table.exists():
        sys.exit(f"{arguments.run}: no power figures or no power/instances.tsv")

    totals = defaultdict(float)
    counts = defaultdict(int)
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            group = group_of(row["instance"], row["cell"])
            totals[group] += float(row["total_w"]) * 1e3
            counts[group] += 1

    macros = counts["SRAM macros (view's own)"]
    budget = figures["macro_power_mw"] - totals["SRAM macros (view's own)"]
    print(f"{'group':44s} {'cells':>7s} {'mW':>8s}")
    for group in sorted(totals, key=totals.get, reverse=True):
        print(f"{group:44s} {counts[group]:7d} {totals[group]:8.3f}")
    print(f"{'SRAM full-load budget (added by sign-off)':44s} {macros:7d} {budget:8.3f}")
    print(f"{'sum':44s} {'':7s} {sum(totals.values()) + budget:8.3f}")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        print(f"{key:44s} {'':7s} {figures[key]:8.3f}")


if __name__ == "__main__":
    main()
