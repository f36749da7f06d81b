#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 0.015          # placed utilization may lie this far from the target
LENGTH_TOLERANCE = 1.0                 # um, for channels, gaps and flush edges
CLOCK_PORTS = {"core_clk", "parser_clk"}
PENDING_PREFIX = "check_floorplan."
BUFFERS = r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$"
INVERTERS = r"sky130_fd_sc_hd__(clk)?(buf)?inv(lp)?_\d+$"
SPARES = r"spare_"                      # spare cells, which serve metal-only changes alone


class Unreadable(Exception):
    pass


# SETTINGS
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match[1]] = match[2].strip("{}")
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise Unreadable(f"setting {name} is missing or not a number")


# LEF
def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            if size:
                sites[match[1]] = float(size[2])
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match[2]
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {match[1]} has no SIZE or CLASS")
            pins = {pin: direction for pin, direction in re.findall(r"PIN (\S+).*?DIRECTION (\w+)", body, re.S)}
            masters[match[1]] = {
                "width": float(size[1]), "height": float(size[2]),
                "class": " ".join(part for part in kind.groups() if part), "pins": pins,
            }
    return masters, sites


# DEF
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {name} section")
    return [entry.strip() for entry in match[1].split(";") if entry.strip().startswith("-")]


def plain(name):
    return name.replace("\\", "")


def read_def(path, sites):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("no UNITS or DIEAREA")
    scale = float(units[1])
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if not rows:
        raise Unreadable("no ROW statements")
    if any(site not in sites for site, *_ in rows):
        raise Unreadable("a row's site is missing from the LEF")
    design["core"] = [
        min(int(x) for _, x, _, _, _ in rows) / scale, min(int(y) for _, _, y, _, _ in rows) / scale,
        max(int(x) + int(count) * int(step) for _, x, _, count, step in rows) / scale,
        max(int(y) / scale + sites[site] for site, _, y, _, _ in rows)]

    design["components"] = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        design["components"][words[1]] = {
            "master": words[2], "placed": bool(place),
            "x": int(place[2]) / scale if place else None, "y": int(place[3]) / scale if place else None,
            "orient": place[4] if place else None}

    design["pins"] = {}
    for entry in section(text, "PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry
        design["pins"][name] = {
            "layer": layer[1] if layer else None, "special": special,
            "direction": direction[1] if direction else None,
            "x": int(place[1]) / scale if place else None, "y": int(place[2]) / scale if place else None}

    design["blockages"] = []
    for entry in section(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if "PLACEMENT" in entry and rect:
            design["blockages"].append({"soft": "+ SOFT" in entry, "box": [int(v) / scale for v in rect.groups()]})

    design["special_layers"] = set()
    for entry in section(text, "SPECIALNETS"):
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (\w+) [1-9]\d* \+ SHAPE (?:STRIPE|RING|FOLLOWPIN)", entry))

    design["nets"] = {}
    for entry in section(text, "NETS"):
        name = entry.split()[1]
        if name in ("VDD", "VSS"):
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        routed = set(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
        design["nets"][name] = {"pins": connections, "layers": routed}
    return design, text


# PENDING ROWS
def read_pending(path):
    """The rows of the pending list that belong to this script: key to reason."""
    rows = {}
    if not Path(path).exists():
        return rows
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith(PENDING_PREFIX) and ":" not in words[0]:
            rows[words[0][len(PENDING_PREFIX):]] = words[1].strip() if len(words) > 1 else ""
    return rows


# CHECKS
class Report:
    def __init__(self, pending):
        self.pending = pending
        self.misses = []
        self.open = []
        self.checked = set()

    def check(self, key, ok, what):
        self.checked.add(key)
        if ok:
            print("PASS " + what)
        elif key in self.pending:
            print(f"OPEN {what} ({PENDING_PREFIX}{key}: {self.pending[key]})")
            self.open.append(key)
        else:
            print("MISS " + what)
            self.misses.append(what)

    def stale_rows(self):
        """A pending row must name a check of this script that misses."""
        for key in sorted(self.pending):
            if key not in self.checked:
                self.misses.append(f"{PENDING_PREFIX}{key} is pending but names no check")
            elif key not in self.open:
                self.misses.append(f"{PENDING_PREFIX}{key} is pending but passes")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, masters):
    master = masters[component["master"]]
    turned = component["orient"] in ("W", "E", "FW", "FE")
    width, height = (master["height"], master["width"]) if turned else (master["width"], master["height"])
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def check_utilization(design, masters, settings, report):
    core = design["core"]
    macro_area = cell_area = spare_area = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif re.match(SPARES, plain(name)):
            spare_area += area
        elif not re.search(r"(fill|decap)", component["master"]):
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / (core_area - macro_area)
    with_spares = (cell_area + spare_area) / (core_area - macro_area)
    target = number(settings, "utilization")
    print(f"     core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, utilization {100 * utilization:.1f}% without spares")
    print(f"     spares {spare_area:.0f} um2, utilization {100 * with_spares:.1f}% with them")
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}% without spares within {100 * UTILIZATION_TOLERANCE:.1f} points of {100 * target:.1f}%")
    die = design["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.check("aspect_ratio", abs(ratio - number(settings, "aspect_ratio")) < 0.01, f"die aspect ratio {ratio:.3f}")


def find_macros(design, masters, settings):
    macros = {}
    for name, component in design["components"].items():
        if component["master"] != settings.get("sram_master"):
            continue
        match = re.fullmatch(r"g_lane\[(\d+)\]\.u_lane\.u_(slot|frequency)_bank\.u_macro", plain(name))
        if not match:
            raise Unreadable(f"SRAM instance {plain(name)} has no lane and bank in its name")
        if not component["placed"]:
            raise Unreadable(f"SRAM instance {plain(name)} is not placed")
        macros[int(match[1]), match[2]] = dict(component, name=plain(name), box=box_of(component, masters))
    return macros


def check_macros(design, masters, settings, report, macros):
    core = design["core"]
    report.check("macro_count", sorted(macros) == sorted((lane, bank) for lane in range(4) for bank in ("slot", "frequency")),
                 "eight SRAMs, a slot and a frequency bank in each of lanes 0 to 3")
    for (lane, bank), macro in sorted(macros.items()):
        wanted = "W" if bank == "slot" else "FW"
        report.check("macro_orientation", macro["orient"] == wanted, f"lane {lane} {bank} bank turned {macro['orient']} (R90 is W, MXR90 is FW), wanted {wanted}")
    bottoms = {round(macro["box"][1], 3) for macro in macros.values()}
    report.check("macro_row", len(bottoms) == 1, "macros stand in one row")
    top = max(macro["box"][3] for macro in macros.values())
    gap = core[3] - top
    report.check("north_gap", abs(gap - number(settings, "north_gap")) <= 2.72, f"macro row {gap:.2f} um from the north core edge")
    west = min(macro["box"][0] for macro in macros.values())
    east = max(macro["box"][2] for macro in macros.values())
    report.check("macro_row_flush", abs(west - core[0]) <= LENGTH_TOLERANCE and abs(core[2] - east) <= LENGTH_TOLERANCE,
                 "macro row flush with the west and east core edges")
    for lane in range(4):
        channel = macros[lane, "frequency"]["box"][0] - macros[lane, "slot"]["box"][2]
        report.check("channel_width", abs(channel - number(settings, "channel_width")) <= LENGTH_TOLERANCE,
                     f"lane {lane} channel {channel:.2f} um, banks facing each other")
    for lane in (0, 2):
        gap = macros[lane + 1, "slot"]["box"][0] - macros[lane, "frequency"]["box"][2]
        report.check("back_gap", abs(gap - number(settings, "back_gap")) <= LENGTH_TOLERANCE,
                     f"lanes {lane} and {lane + 1} back to back, {gap:.2f} um apart")
    centre = macros[2, "slot"]["box"][0] - macros[1, "frequency"]["box"][2]
    report.check("centre_column", centre >= number(settings, "centre_min"), f"centre column {centre:.2f} um wide")


def check_keepouts(design, masters, settings, report, macros):
    hard = [blockage["box"] for blockage in design["blockages"] if not blockage["soft"]]
    halo = number(settings, "macro_halo")
    core = design["core"]
    for (lane, bank), macro in sorted(macros.items()):
        box = macro["box"]
        wanted = [max(core[0], box[0] - halo), box[1] - halo, min(core[2], box[2] + halo), box[3] + halo]
        covered = any(all(abs(a - b) <= 0.01 for a, b in zip(block, wanted)) for block in hard)
        report.check("macro_keepout", covered, f"lane {lane} {bank} bank has a {halo} um placement keep-out")
    for lane in (0, 2):
        gap = [macros[lane, "frequency"]["box"][2], macros[lane, "frequency"]["box"][1],
               macros[lane + 1, "slot"]["box"][0], macros[lane, "frequency"]["box"][3]]
        covered = any(block[0] <= gap[0] + 0.01 and block[2] >= gap[2] - 0.01 and block[1] <= gap[1] + 0.01
                      and block[3] >= gap[3] - 0.01 for block in hard)
        report.check("back_gap_blocked", covered, f"gap between lanes {lane} and {lane + 1} is blocked for placement")
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or not component["placed"]:
            continue
        box = box_of(component, masters)
        if any(overlaps(box, block) for block in hard):
            intruders.append(plain(name))
    report.check("keepout_intruders", not intruders, f"no cell in a hard keep-out{': ' + ', '.join(intruders[:5]) if intruders else ''}")
    unplaced = [plain(name) for name, component in design["components"].items() if not component["placed"]]
    report.check("placed", not unplaced, f"every instance placed{': ' + ', '.join(unplaced[:5]) if unplaced else ''}")


def edge_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(design, settings, report, macros):
    die = design["die"]
    wanted = {}
    for name in design["pins"]:
        if design["pins"][name]["special"]:
            continue
        base = name.split("[")[0]
        if base.startswith("s_axis_") or base in ("parser_clk", "parser_rst_n", "core_clk", "core_rst_n"):
            wanted[name] = "north"
        elif base.startswith("m_axis_"):
            wanted[name] = "south"
        elif base.startswith("scan_") or base == "test_mode":
            wanted[name] = "west"
        else:
            wanted[name] = None
    wrong = []
    for name, edge in sorted(wanted.items()):
        pin = design["pins"][name]
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
        elif edge_of(pin, die) != edge:
            wrong.append(f"{name} on the {edge_of(pin, die)} edge")
    report.check("pin_count", len(wanted) == 100, f"{len(wanted)} signal pins, 100 expected")
    report.check("pin_edges", not wrong, f"pins on their edges{': ' + ', '.join(wrong[:6]) if wrong else ''}")
    west = macros[1, "frequency"]["box"][2]
    east = macros[2, "slot"]["box"][0]
    outside = [name for name in ("core_clk", "core_rst_n") if name in design["pins"]
               and not west <= design["pins"][name]["x"] <= east]
    report.check("clock_pins", not outside, "core_clk and core_rst_n in the middle of the north edge, over the centre column")
    layers = {pin["layer"] for pin in design["pins"].values() if not pin["special"]}
    allowed = {settings.get("pin_layer_horizontal"), settings.get("pin_layer_vertical")}
    report.check("pin_layers", layers <= allowed, f"signal pins on {', '.join(sorted(layers))}")


def check_layers(design, settings, report):
    low, high = settings.get("signal_layers", "").split("-")
    report.check("signal_layers", high == "met4", f"signals routed on {low} to {high}")
    order = ["li1", "met1", "met2", "met3", "met4", "met5"]
    above = sorted({name for name, net in design["nets"].items() if any(order.index(layer) > order.index(high)
                                                                        for layer in net["layers"] if layer in order)})
    report.check("wires_above", not above, f"no signal wire above {high}{': ' + ', '.join(above[:5]) if above else ''}")
    report.check("supply_layers", design["special_layers"] <= {"met1", "met4", "met5"},
                 f"supply rails and straps on {', '.join(sorted(design['special_layers']))}")


# SCAN
def scan_chains(design, masters, settings, report):
    components = design["components"]
    by_net_pin = collections.defaultdict(list)
    driver = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                by_net_pin[net_name].append(("PIN", pin))
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net_name] = ("PIN", pin)
                continue
            if instance not in components:
                raise Unreadable(f"net {plain(net_name)} names unknown instance {plain(instance)}")
            by_net_pin[net_name].append((instance, pin))
            direction = masters[components[instance]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                driver[net_name] = (instance, pin)
    pin_net = {(instance, pin): net_name for net_name, net in design["nets"].items() for instance, pin in net["pins"]}

    def is_scan_flop(instance):
        return re.match(r"sky130_fd_sc_hd__se?df", components[instance]["master"]) is not None

    def clock_of(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin if pin in CLOCK_PORTS else None
            inputs = masters[components[source]["master"]]["pins"]
            upstream = "CLK" if "CLK" in inputs else "A"
            net = pin_net.get((source, upstream))
        return None

    def next_links(net_name):
        """Scan inputs and scan outputs reached from a net through buffers and inverter pairs. One
        reached through an odd number of inverters comes back as INVERTED, which ends the chain."""
        found, seen, queue = [], set(), [(net_name, False)]
        while queue:
            net, inverted = queue.pop()
            if net is None or (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for instance, pin in by_net_pin.get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("INVERTED", pin) if inverted else ("PIN", pin))
                    continue
                master = components[instance]["master"]
                if pin == "SCD" and is_scan_flop(instance):
                    found.append(("INVERTED", pin) if inverted else (instance, pin))
                elif pin == "A" and re.match(BUFFERS, master):
                    queue.append((pin_net.get((instance, "X")), inverted))
                elif pin == "A" and re.match(INVERTERS, master):
                    queue.append((pin_net.get((instance, "Y")), not inverted))
        return found

    # Spare flops stay off the chains until a change uses one.
    spare_flops = [name for name in components if is_scan_flop(name) and re.match(SPARES, plain(name))]
    flops = [name for name in components if is_scan_flop(name) and name not in spare_flops]
    chains = {}
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in[")):
        index = int(re.search(r"\[(\d+)\]", port)[1])
        chain, net = [], next((name for name, net in design["nets"].items() if ("PIN", port) in net["pins"]), None)
        end = None
        while net is not None and len(chain) <= len(flops):
            links = next_links(net)
            if len(links) != 1:
                break
            instance, pin = links[0]
            if instance == "INVERTED":
                break
            if instance == "PIN":
                end = pin
                break
            chain.append(instance)
            net = pin_net.get((instance, "Q"))
        chains[index] = (chain, end)
    chain_count = number(settings, "scan_chains")
    report.check("scan_chains", len(chains) == chain_count and all(end == f"scan_out[{index}]" for index, (_, end) in chains.items()),
                 f"{len(chains)} chains, each from scan_in[N] to scan_out[N]")
    domains = {index: {clock_of(flop) for flop in chain} for index, (chain, _) in chains.items()}
    lengths = {index: len(chain) for index, (chain, _) in chains.items()}
    print("     chains: " + ", ".join(f"{index}: {lengths[index]} on {'/'.join(sorted(map(str, domains[index])))}"
                                       for index in sorted(chains)))
    report.check("scan_chain_parser", domains.get(0) == {"parser_clk"}, "chain 0 holds parser_clk flops only")
    report.check("scan_chain_core", all(domains.get(index) == {"core_clk"} for index in range(1, int(chain_count))),
                 "chains 1 to 7 hold core_clk flops only")
    core_lengths = [lengths[index] for index in range(1, int(chain_count)) if index in lengths]
    report.check("scan_balance", bool(core_lengths) and max(core_lengths) - min(core_lengths) <= 2, "core_clk chains balanced within two flops")
    stitched = collections.Counter(flop for chain, _ in chains.values() for flop in chain)
    report.check("scan_stitched", set(stitched) == set(flops) and max(stitched.values(), default=1) == 1,
                 f"each of {len(flops)} scan flops on exactly one chain, {len(spare_flops)} spare flops on none")
    ends = [plain(chain[-1]) for chain, _ in chains.values() if chain and "stage1" in plain(chain[-1])]
    report.check("scan_chain_ends", not ends, f"no chain ends on a synchronizer's first stage{': ' + ', '.join(ends) if ends else ''}")
    split = []
    for chain, _ in chains.values():
        for first, second in zip(chain, chain[1:] + [None]):
            register = plain(first).split("$")[0]
            if "stage1" in register and (second is None or plain(second).split("$")[0] != register.replace("stage1", "stage2")):
                split.append(register)
    report.check("scan_synchronizers", not split, f"each synchronizer's second stage follows its first{': ' + ', '.join(split[:4]) if split else ''}")
    plain_flops = [plain(name) for name, component in components.items()
                   if re.match(r"sky130_fd_sc_hd__e?df", component["master"])]
    report.check("scan_plain_flops", not plain_flops, f"no flop without scan{': ' + ', '.join(plain_flops[:5]) if plain_flops else ''}")


def main(argv):
    global PENDING_PREFIX
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan's settings "
                                     "(exit 1 on a miss, 2 on what cannot be read).")
    parser.add_argument("settings")
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+", help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--pending", default="signoff/pending",
                        help=f"list of open items; rows keyed {PENDING_PREFIX}CHECK are reported as open")
    parser.add_argument("--level", help="a sign-off level other than the base, whose pending rows are keyed "
                        "check_floorplan_LEVEL.CHECK")
    parser.add_argument("--utilization", type=float, help="the level's utilization target, in place of the settings'")
    options = parser.parse_args(argv[1:])
    if options.level:
        PENDING_PREFIX = f"check_floorplan_{options.level}."
    report = Report(read_pending(options.pending))
    try:
        settings = read_settings(options.settings)
        if options.utilization is not None:
            settings["utilization"] = str(options.utilization)
        masters, sites = read_lef(options.lef)
        design, _ = read_def(options.def_file, sites)
        unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if unknown:
            raise Unreadable(f"masters missing from the LEF: {', '.join(unknown[:5])}")
        macros = find_macros(design, masters, settings)
        check_utilization(design, masters, settings, report)
        check_macros(design, masters, settings, report, macros)
        check_keepouts(design, masters, settings, report, macros)
        check_pins(design, settings, report, macros)
        check_layers(design, settings, report)
        scan_chains(design, masters, settings, report)
        report.stale_rows()
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        print(f"CANNOT READ {error}")
        return 2
    if report.misses:
        for miss in report.misses:
            print(f"     miss: {miss}")
        print(f"FLOORPLAN CHECK FAIL: {len(report.misses)} misses, {len(report.open)} open")
        return 1
    if report.open:
        print(f"FLOORPLAN CHECK OPEN: {', '.join(sorted({PENDING_PREFIX + key for key in report.open}))}")
        return 0
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
