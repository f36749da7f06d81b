#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


# DEF
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {name} section")
    return [entry.strip() for entry in match[1].split(";") if entry.strip().startswith("-")]


def floorplan(path):
    """What the revision must keep, in database units: die, core, pins, macros, keep-outs."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    plan = {"units": int(units[1]), "die": tuple(int(value) for value in die.groups())}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if not rows:
        raise Unreadable(f"{path}: no ROW statements")
    plan["core"] = (min(int(x) for x, _, _, _ in rows), min(int(y) for _, y, _, _ in rows),
                    max(int(x) + int(count) * int(step) for x, _, count, step in rows),
                    max(int(y) for _, y, _, _ in rows))

    plan["pins"] = {}
    for entry in section(text, "PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\w+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not layer or not place:
            raise Unreadable(f"{path}: pin {name} has no layer or placement")
        x, y = int(place[2]), int(place[3])
        plan["pins"][name] = {"layer": layer[1], "shape": tuple(int(v) for v in layer.groups()[1:]),
                              "x": x, "y": y, "orient": place[4], "edge": edge(x, y, plan["die"])}

    plan["macros"] = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        if words[2].startswith("sky130_fd_sc_hd__"):
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise Unreadable(f"{path}: macro {words[1]} is not placed")
        plan["macros"][words[1]] = {"master": words[2], "x": int(place[2]), "y": int(place[3]), "orient": place[4]}
    if not plan["macros"]:
        raise Unreadable(f"{path}: no macro")

    plan["keepouts"] = sorted(
        tuple(int(v) for v in rect.groups())
        for entry in section(text, "BLOCKAGES") if "PLACEMENT" in entry
        for rect in [re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)] if rect)
    return plan


def edge(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# COMPARISON
def compare(base, revision):
    differences = []
    for key in ("units", "die", "core"):
        if base[key] != revision[key]:
            differences.append(f"{key}: {base[key]} against {revision[key]}")

    for name in sorted(set(base["pins"]) | set(revision["pins"])):
        if name not in revision["pins"]:
            differences.append(f"pin {name}: missing from the revision")
        elif name not in base["pins"]:
            differences.append(f"pin {name}: not in the base")
        else:
            for field in ("layer", "edge", "x", "y", "shape", "orient"):
                if base["pins"][name][field] != revision["pins"][name][field]:
                    differences.append(f"pin {name} {field}: {base['pins'][name][field]} against "
                                       f"{revision['pins'][name][field]}")

    for name in sorted(set(base["macros"]) | set(revision["macros"])):
        if name not in revision["macros"]:
            differences.append(f"macro {name}: missing from the revision")
        elif name not in base["macros"]:
            differences.append(f"macro {name}: not in the base")
        else:
            for field in ("master", "x", "y", "orient"):
                if base["macros"][name][field] != revision["macros"][name][field]:
                    differences.append(f"macro {name} {field}: {base['macros'][name][field]} against "
                                       f"{revision['macros'][name][field]}")

    if base["keepouts"] != revision["keepouts"]:
        differences.append(f"keep-outs: {len(base['keepouts'])} in the base and {len(revision['keepouts'])} "
                           f"in the revision, not the same boxes")
    return differences


def main(argv):
    parser = argparse.ArgumentParser(description="Compare the floorplans of two DEF files: die, core, every pin's "
                                     "layer, edge and position, every macro's place and orientation, and the "
                                     "keep-outs (exit 1 on a difference, 2 on what cannot be read).")
    parser.add_argument("base")
    parser.add_argument("revision")
    options = parser.parse_args(argv[1:])
    try:
        base = floorplan(options.base)
        revision = floorplan(options.revision)
    except (Unreadable, OSError, ValueError) as error:
        print(f"CANNOT READ {error}")
        return 2
    differences = compare(base, revision)
    print(f"     die {base['die']}, core {base['core']}, {len(base['pins'])} pins, {len(base['macros'])} macros, "
          f"{len(base['keepouts'])} keep-outs in the base")
    for difference in differences:
        print(f"     difference: {difference}")
    if differences:
        print(f"FLOORPLAN COMPARISON FAIL: {len(differences)} differences")
        return 1
    print("FLOORPLAN COMPARISON PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
