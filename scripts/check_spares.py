#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import numpy

from check_floorplan import Unreadable, plain, read_def, read_lef, read_settings, number

REGIONS = ["lane0", "lane1", "lane2", "lane3", "channel0", "channel1", "channel2", "channel3",
           "centre", "refill", "rebuild", "packer"]
SPARE = re.compile(r"^spare_([a-z]+\d?)_((?:tap)?\d+)_([a-z_0-9]+)_(\d+)$")
# Clock cells are not logic either: the tree step places the SRAMs' clock gates at the macro pins
# after the spares, and a change to a gate's enable is made at the enable's driver.
NOT_LOGIC = r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|conb|diode|clkbuf|clkinv|s?dlclkp)"
OUTPUTS = {"Y", "X", "Q"}
# Repeaters that the layout's repairs add, named by the flow rather than by synthesis, are not
# logic: a change taps the net that they drive anywhere along its route.
REPEATERS = r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|inv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$"


def is_logic(name, master):
    if re.match(NOT_LOGIC, master):
        return False
    return not (re.match(REPEATERS, master) and not plain(name).startswith("_"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("settings")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--map", help="spare map written by the flow, compared with the layout")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    reaches = {"cluster": number(settings, "spare_reach"), "tap": number(settings, "tap_reach")}
    mixes = {}
    for kind, setting in (("cluster", "spare_mix"), ("tap", "tap_mix")):
        mix_text = re.search(r"^set " + setting + r" \{(.*?)\}", open(args.settings).read(), re.S | re.M)
        if not mix_text:
            raise Unreadable(f"setting {setting} is missing")
        words = mix_text[1].split()
        mixes[kind] = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    masters, sites = read_lef(args.lefs)
    design, _ = read_def(args.def_file, sites)
    components = design["components"]
    pin_net = {(instance, pin): name for name, net in design["nets"].items() for instance, pin in net["pins"]}
    net_size = {name: len(net["pins"]) for name, net in design["nets"].items()}

    def centre(name):
        component = components[name]
        master = masters[component["master"]]
        return component["x"] + master["width"] / 2, component["y"] + master["height"] / 2

    misses = []

    def check(ok, what):
        print(("PASS " if ok else "MISS ") + what)
        if not ok:
            misses.append(what)

    # COUNT BY FUNCTION AND REGION
    spares = {}
    clusters = collections.defaultdict(collections.Counter)
    for name, component in components.items():
        match = SPARE.match(plain(name))
        if match:
            region, cluster, function, _ = match.groups()
            kind = "tap" if cluster.startswith("tap") else "cluster"
            spares[name] = (region, function, kind)
            clusters[(region, cluster)][function] += 1
            if function != "tie" and component["master"] != mixes[kind].get(function, ("",))[0]:
                misses.append(f"{plain(name)} is a {component['master']}")
    for kind in mixes:
        table = collections.defaultdict(collections.Counter)
        for (region, cluster), counts in clusters.items():
            if cluster.startswith("tap") == (kind == "tap"):
                table[region].update(counts)
                table[region]["groups"] += 1
        functions = list(mixes[kind]) + ["tie"]
        print(f"     {kind} groups")
        print("     " + f"{'region':10s}" + "".join(f"{column[:8]:>9s}" for column in ["groups"] + functions))
        for region in REGIONS + sorted(set(table) - set(REGIONS)):
            print("     " + f"{region:10s}" + "".join(f"{table[region][column]:9d}" for column in ["groups"] + functions))
        full = {function: count for function, (_, count) in mixes[kind].items()} | {"tie": 1}
        members = [counts for (region, cluster), counts in clusters.items() if cluster.startswith("tap") == (kind == "tap")]
        check(bool(members) and all(dict(counts) == full for counts in members),
              f"each of {len(members)} {kind} groups holds " + ", ".join(f"{count} {function}" for function, count in full.items()))
        if kind == "cluster":
            check(all(table[region]["groups"] for region in REGIONS), "every region holds a cluster: " + ", ".join(REGIONS))
    check(not [m for m in misses if " is a " in m], "each spare is its function's cell")
    for kind in mixes:
        names = [name for name, spare in spares.items() if spare[2] == kind]
        area = sum(masters[components[name]["master"]]["width"] * masters[components[name]["master"]]["height"] for name in names)
        print(f"     {len(names)} spare cells in {kind} groups, {area:.0f} um2")

    # PLACEMENT AND TIES
    check(all(components[name]["placed"] for name in spares), "every spare placed")
    loose = []
    for name, (region, function, _) in spares.items():
        cluster = re.match(r"^(spare_[a-z]+\d?_(?:tap)?\d+)_", plain(name))[1]
        master = masters[components[name]["master"]]
        for pin, direction in master["pins"].items():
            if direction != "INPUT" or pin in ("VPWR", "VGND", "VPB", "VNB"):
                continue
            net = plain(pin_net.get((name, pin), ""))
            if function in ("flop", "set_flop") and pin == "CLK":
                continue
            if not net.startswith(cluster + "_"):
                loose.append(f"{plain(name)}/{pin}")
    print(f"     {len(loose)} spare inputs off their tie nets (used spares): {' '.join(loose[:8])}")

    # REACH
    def free(name, function):
        if function == "diode":
            net = plain(pin_net.get((name, "DIODE"), ""))
            return net == "" or net.endswith("_low")
        output = next((pin for pin in OUTPUTS if (name, pin) in pin_net), None)
        return output is None or net_size[pin_net[(name, output)]] <= 1

    logic = numpy.array([centre(name) for name, component in components.items()
                         if name not in spares and component["placed"]
                         and not masters[component["master"]]["class"].startswith("BLOCK")
                         and is_logic(name, component["master"])])
    if not len(logic):
        raise Unreadable("no logic cells in the layout")
    for kind, mix in mixes.items():
        worst = {}
        for function in mix:
            places = numpy.array([centre(name) for name, (_, spare_function, spare_kind) in spares.items()
                                  if spare_kind == kind and spare_function == function and free(name, function)])
            if not len(places):
                worst[function] = float("inf")
                continue
            distance = numpy.full(len(logic), numpy.inf)
            for start in range(0, len(places), 64):
                block = places[start:start + 64]
                distance = numpy.minimum(distance, numpy.abs(logic[:, None, :] - block[None, :, :]).sum(axis=2).min(axis=1))
            worst[function] = float(distance.max())
        print(f"     farthest free spare of the {kind} groups from a logic cell, um: "
              + ", ".join(f"{f} {d:.0f}" for f, d in worst.items()))
        check(max(worst.values()) <= reaches[kind],
              f"every one of {len(logic)} logic cells within {reaches[kind]:.0f} um of a free {kind} spare of each function")

    # SPARE MAP
    if args.map:
        rows = [line.split("\t") for line in open(args.map).read().splitlines()[1:]]
        listed = {row[0]: row for row in rows}
        check(set(listed) == {plain(name) for name in spares}
              and all(listed[plain(name)][2:4] == [function, region] and listed[plain(name)][6] == kind
                      for name, (region, function, kind) in spares.items()),
              f"spare map lists the {len(spares)} spares with function, region and group")

    print("spare check: " + ("PASS" if not misses else f"{len(misses)} MISS"))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        print(f"spare check: cannot run: {error}")
        sys.exit(2)
