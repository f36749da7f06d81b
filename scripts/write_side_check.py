#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_4"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

# The kit's cells are declared by their pins alone, so the kit itself is never read.
BLACKBOXES = f"""(* blackbox *)
module {CLOCK_GATE} (input CLK, input GATE, input SCE, output GCLK);
endmodule

(* blackbox *)
module {SRAM} (input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0,
    input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [8:0] addr1, output [31:0] dout1);
endmodule
"""

# The frontend builds no logic from concurrent assertions, so they are left out. Each register's
# own wire is marked before its aliases are merged, so that the report names the register and
# not a port it feeds.
ELABORATION = """read_verilog -lib {cells}
read_slang --top {top} --ignore-assertions --threads {threads} {sources}
hierarchy -top {top}
proc
setattr -set register_output 1 t:$*dff* %co1:+[Q] w:* %i
flatten
memory
opt_expr
opt_clean
techmap
opt_expr
opt_clean
write_json {json}
"""

COMBINATIONAL = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_",
                 "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_MUX4_",
                 "$_MUX8_", "$_MUX16_"}

# Family and number of polarity letters: asynchronous control, pins that decide the next state
FLOPS = {
    ("DFF", 1): (False, ["D"]),
    ("DFF", 3): (True, []),
    ("DFFE", 2): (False, ["D", "E"]),
    ("DFFE", 4): (True, []),
    ("SDFF", 3): (False, ["D", "R"]),
    ("SDFFE", 4): (False, ["D", "R", "E"]),
    ("SDFFCE", 4): (False, ["D", "R", "E"]),
    ("DFFSR", 3): (True, []),
    ("DFFSRE", 4): (True, []),
    ("ALDFF", 2): (True, []),
    ("ALDFFE", 3): (True, []),
}
FLOP = re.compile(r"\$_([A-Z]+)_([NP01]+)_")

# SRAM ports by clock pin
SRAM_PORTS = {"clk0": ["csb0", "web0", "wmask0", "addr0", "din0"], "clk1": ["csb1", "addr1"]}
SRAM_OUTPUTS = ["dout0", "dout1"]


class Broken(Exception):
    pass


def elaborate(args, build):
    if not args.sources:
        raise Broken("no RTL file is given")
    for source in args.sources:
        if not Path(source).is_file():
            raise Broken(f"{source} is missing")
    build.mkdir(parents=True, exist_ok=True)
    cells = build / "cells.v"
    cells.write_text(BLACKBOXES)
    netlist = build / "design.json"
    netlist.unlink(missing_ok=True)
    script = build / "elaborate.ys"
    script.write_text(ELABORATION.format(cells=cells, top=args.top, threads=args.threads,
                                         sources=" ".join(args.sources), json=netlist))
    log = build / "elaborate.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        raise Broken("yosys is not on the path")
    text = log.read_text(errors="replace") if log.exists() else result.stdout + result.stderr
    for line in text.splitlines():
        if re.search(r"\bwarning:", line):
            print(f"elaboration {line.strip()}")
    if result.returncode != 0 or not netlist.exists():
        errors = [line.strip() for line in text.splitlines() if re.search(r"error", line, re.I)]
        reason = errors[0] if errors else f"exit {result.returncode}"
        raise Broken(f"the elaboration failed ({reason}), see {log}")
    return json.loads(netlist.read_text())


def depth(name):
    return re.sub(r"\[[^]]*\]", "", name).count(".")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


class Netlist:
    def __init__(self, design, top):
        if top not in design["modules"]:
            raise Broken(f"the netlist holds no module {top}")
        left = [name for name, module in design["modules"].items()
                if name != top and "blackbox" not in module.get("attributes", {})]
        if left:
            raise Broken(f"modules left after flattening: {', '.join(sorted(left))}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.wires = module["netnames"]

        # NAMES
        self.names = collections.defaultdict(list)
        for name, wire in self.wires.items():
            if wire.get("hide_name"):
                continue
            bits = wire["bits"]
            register = "register_output" in wire.get("attributes", {})
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if len(bits) == 1:
                    label = name
                else:
                    index = len(bits) - 1 - position if wire.get("upto") else position
                    label = f"{name}[{wire.get('offset', 0) + index}]"
                self.names[bit].append((label, register))

        # DRIVERS
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if not isinstance(bit, str):
                        self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            for pin in self.outputs(name, cell):
                for bit in cell["connections"].get(pin, []):
                    if not isinstance(bit, str):
                        self.driver[bit] = ("cell", name, pin)

    def outputs(self, name, cell):
        kind = cell["type"]
        if kind in COMBINATIONAL:
            return ["Y"]
        if kind == CLOCK_GATE:
            return ["GCLK"]
        if kind == SRAM:
            return SRAM_OUTPUTS
        if FLOP.fullmatch(kind):
            return ["Q"]
        raise Broken(f"unknown cell type {kind} ({name})")

    def flop(self, name):
        kind = self.cells[name]["type"]
        match = FLOP.fullmatch(kind)
        if not match or (match[1], len(match[2])) not in FLOPS:
            raise Broken(f"the register type {kind} is not classified ({name})")
        return FLOPS[(match[1], len(match[2]))]

    def name(self, bit, register=False):
        choices = self.names.get(bit)
        if not choices:
            return f"net {bit}"
        if register:
            return min(choices, key=lambda c: (not c[1], -depth(c[0]), len(c[0]), c[0]))[0]
        return min(choices, key=lambda c: (depth(c[0]), len(c[0]), c[0]))[0]

    def port_bit(self, port):
        if port not in self.ports or len(self.ports[port]["bits"]) != 1:
            raise Broken(f"the design has no one-bit port {port}")
        return self.ports[port]["bits"][0]


def clock_roots(netlist, bit, cache):
    # Input ports and other roots behind a clock pin, through logic and clock gates
    if bit in cache:
        return cache[bit]
    roots, seen, stack = set(), set(), [bit]
    while stack:
        net = stack.pop()
        if isinstance(net, str) or net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            roots.add("an undriven net")
        elif driver[0] == "port":
            roots.add(driver[1])
        else:
            cell = netlist.cells[driver[1]]
            if cell["type"] in COMBINATIONAL:
                stack.extend(b for pin, bits in cell["connections"].items() if pin != "Y" for b in bits)
            elif cell["type"] == CLOCK_GATE:
                stack.extend(cell["connections"]["CLK"])
            else:
                roots.add(f"the output of {driver[1]}")
    cache[bit] = roots
    return roots


def trace(netlist, start, sources):
    # Breadth first, so the path kept to each source is a shortest one
    parent = {start: None}
    queue = collections.deque([start])
    reached = []
    while queue:
        net = queue.popleft()
        if net in sources:
            reached.append(net)
            continue
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        cell = netlist.cells[driver[1]]
        if cell["type"] not in COMBINATIONAL:
            continue
        for pin, bits in cell["connections"].items():
            if pin == "Y":
                continue
            for bit in bits:
                if not isinstance(bit, str) and bit not in parent:
                    parent[bit] = net
                    queue.append(bit)
    return reached, parent


def through(netlist, source, parent):
    net = parent[source]
    if net is None:
        return "directly"
    while net is not None:
        if netlist.names.get(net):
            return "through " + netlist.name(net)
        net = parent[net]
    return "through unnamed logic"


def check(args, netlist):
    clock_bit = netlist.port_bit(args.clock)
    reset_bits = {netlist.port_bit(port): port for port in args.reset}
    errors = []

    # REGISTERS AND CLOCK GATES
    roots_cache = {}
    flops, gates, macros = [], [], []
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in COMBINATIONAL:
            continue
        if kind == CLOCK_GATE:
            gates.append(name)
        elif kind == SRAM:
            macros.append(name)
        else:
            netlist.flop(name)
            flops.append(name)

    def clocked_by_write_clock(name, pin):
        bits = netlist.cells[name]["connections"][pin]
        roots = clock_roots(netlist, bits[0], roots_cache)
        if not roots:
            return None
        unknown = sorted(root for root in roots if root not in netlist.ports)
        if unknown:
            raise Broken(f"the clock of {name} comes from {unknown[0]}")
        return args.clock in roots

    sources = dict(reset_bits)
    write_flops, write_gates = [], []
    for name in flops:
        asynchronous, _ = netlist.flop(name)
        q = netlist.cells[name]["connections"]["Q"][0]
        if asynchronous:
            sources[q] = netlist.name(q, register=True)
        clocked = clocked_by_write_clock(name, "C")
        if clocked is None:
            raise Broken(f"the clock of {name} is a constant")
        if clocked:
            write_flops.append(name)
    for name in gates:
        if clocked_by_write_clock(name, "CLK"):
            write_gates.append(name)
    if not write_flops:
        raise Broken(f"no register is clocked by {args.clock}")

    # SAMPLERS
    sampled = set()
    for sampler in args.sampler:
        wire = netlist.wires.get(sampler)
        if wire is None:
            errors.append(f"the sampler {sampler} does not exist in the design")
            continue
        if len(wire["bits"]) != 1:
            errors.append(f"the sampler {sampler} is {len(wire['bits'])} bits wide")
            continue
        driver = netlist.driver.get(wire["bits"][0])
        if not driver or driver[0] != "cell" or netlist.cells[driver[1]]["type"] in COMBINATIONAL | {CLOCK_GATE, SRAM}:
            errors.append(f"the sampler {sampler} is not the output of a flip-flop")
            continue
        flop = driver[1]
        if netlist.flop(flop)[0]:
            errors.append(f"the sampler {sampler} has an asynchronous reset or set")
            continue
        clock = netlist.cells[flop]["connections"]["C"][0]
        while netlist.driver.get(clock, ("",))[0] == "cell" and netlist.cells[netlist.driver[clock][1]]["type"] == "$_BUF_":
            clock = netlist.cells[netlist.driver[clock][1]]["connections"]["A"][0]
        if clock != clock_bit:
            errors.append(f"the sampler {sampler} is not clocked straight by {args.clock}")
            continue
        sampled.add(flop)

    # ENDPOINTS
    endpoints = []
    for name in write_flops:
        asynchronous, pins = netlist.flop(name)
        if asynchronous or name in sampled:
            continue
        label = netlist.name(netlist.cells[name]["connections"]["Q"][0], register=True)
        for pin in pins:
            endpoints.append(("register", label, pin, netlist.cells[name]["connections"][pin][0]))
    for name in write_gates:
        endpoints.append(("gate", name, "GATE", netlist.cells[name]["connections"]["GATE"][0]))
    for name in macros:
        for clock_pin, pins in SRAM_PORTS.items():
            if clocked_by_write_clock(name, clock_pin):
                for pin in pins:
                    for index, bit in enumerate(netlist.cells[name]["connections"][pin]):
                        endpoints.append(("macro", name, f"{pin}[{index}]", bit))

    print(f"write side of {args.clock}: {len(write_flops)} register bits "
          f"({sum(1 for name in write_flops if not netlist.flop(name)[0])} without asynchronous reset or set), "
          f"{len(write_gates)} clock gates, {len(sampled)} samplers")
    print(f"asynchronous sources: {len(reset_bits)} reset ports, "
          f"{len(sources) - len(reset_bits)} register bits with asynchronous reset or set")

    failing = []
    for kind, label, pin, bit in endpoints:
        if isinstance(bit, str):
            continue
        reached, parent = trace(netlist, bit, sources)
        if reached:
            paths = sorted(f"{sources[source]} ({through(netlist, source, parent)})" for source in reached)
            failing.append((natural(label), pin, f"FAIL {kind} {label} {pin} reaches {', '.join(paths)}"))
    for _, _, line in sorted(failing):
        print(line)
    for error in errors:
        print(f"ERROR {error}")
    return len(failing), len(endpoints), len(sampled), errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", nargs="*")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, help="the write side's clock port")
    parser.add_argument("--reset", action="append", required=True, help="a reset input port")
    parser.add_argument("--sampler", action="append", default=[], help="hierarchical name of a sampling register")
    parser.add_argument("--build", default="build/write_side")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.threads = max(1, min(args.threads, 4))

    try:
        netlist = Netlist(elaborate(args, Path(args.build)), args.top)
        failing, endpoints, samplers, errors = check(args, netlist)
    except Broken as error:
        print(f"WRITE SIDE FAIL: {error}")
        return 1
    except Exception as error:
        traceback.print_exc()
        print(f"WRITE SIDE FAIL: the check stopped ({type(error).__name__}: {error})")
        return 1

    verdict = "FAIL" if failing or errors else "PASS"
    print(f"WRITE SIDE {verdict}: {failing} of {endpoints} endpoints reach an asynchronous source, "
          f"{samplers} samplers, {len(errors)} errors")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
