#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

HEADER = ['*SPEF "ieee 1481-1999"', '*DESIGN "coupled"', '*DATE "none"', '*VENDOR "none"', '*PROGRAM "crosstalk_cases.py"',
          '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', '*DIVIDER /', '*DELIMITER :',
          '*BUS_DELIMITER []', '*T_UNIT 1 NS', '*C_UNIT 1 PF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '']


def write_spef(description, path):
    """The parasitics of a small hand-written layout, from its description."""
    data = tomllib.loads(Path(description).read_text())
    lines = list(HEADER)
    for name, net in data["net"].items():
        pins = [pin.split() for pin in net["pins"]]
        couplings = [(pair["nets"][1] if pair["nets"][0] == name else pair["nets"][0], pair["pf"])
                     for pair in data.get("coupling", []) if name in pair["nets"]]
        total = net["ground"] + sum(pf for other, pf in couplings)
        lines += [f"*D_NET {name} {total:.6g}", "*CONN", *(f"*{kind} {node} {way}" for kind, node, way in pins), "*CAP",
                  f"1 {name}:1 {net['ground'] / 2:.6g}", f"2 {name}:2 {net['ground'] / 2:.6g}"]
        lines += [f"{index} {name}:2 {other}:2 {pf:.6g}" for index, (other, pf) in enumerate(couplings, 3)]
        lines += ["*RES", f"1 {pins[0][1]} {name}:1 {net['ohms'] / 2:.6g}", f"2 {name}:1 {name}:2 {net['ohms'] / 2:.6g}"]
        lines += [f"{index} {name}:2 {node} 1" for index, (kind, node, way) in enumerate(pins[1:], 3)]
        lines += ["*END", ""]
    Path(path).write_text("\n".join(lines))


def judge_coupled(plain, coupled):
    """The coupled case's report must name the first added coupling's victim among the most coupled
    nets of a setup path below the plain worst, and put the second's victim over its margin."""
    plain_text = Path(plain).read_text()
    text = Path(coupled).read_text()
    victims = re.findall(r"^crosstalk: \S+ gets \S+ fF between (\S+) and \S+$", text, re.M)
    plain_worst = re.search(r"^CROSSTALK \w+: setup (\S+) ns", plain_text, re.M)
    worst = re.search(r"^CROSSTALK \w+: setup (\S+) ns", text, re.M)
    if len(set(victims)) != 2 or not plain_worst or not worst:
        print("crosstalk case: the reports lack the added couplings or a verdict")
        return 1
    path_victim, state_victim = list(dict.fromkeys(victims))
    led = re.search(rf"^    setup\s+\d+ (\S+) ns .* most coupled: (\S+ \S+ fF, )*{re.escape(path_victim)} ", text, re.M)
    over = re.search(rf"^OVER .* net {re.escape(state_victim)} \(", text, re.M)
    print(f"crosstalk case: setup {plain_worst[1]} ns plain, {worst[1]} ns coupled; "
          f"{path_victim} is among the most coupled on a path at {led[1] if led else 'none'} ns; {state_victim} "
          f"{'is' if over else 'is not'} over its margin")
    if not (led and float(led[1]) < float(plain_worst[1]) and float(worst[1]) < float(plain_worst[1]) and over):
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Inputs and judgements of the crosstalk check's own cases")
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef", help="parasitics of a hand-written layout from its description")
    spef.add_argument("description")
    spef.add_argument("spef")
    coupled = commands.add_parser("coupled", help="judges the report of a layout with added couplings")
    coupled.add_argument("plain")
    coupled.add_argument("coupled")
    args = parser.parse_args()
    if args.command == "spef":
        write_spef(args.description, args.spef)
        return 0
    return judge_coupled(args.plain, args.coupled)


if __name__ == "__main__":
    sys.exit(main())
