#!/usr/bin/env python3

import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

TOP = "mianus_rans"
CHAINS = 8
PERIOD_NS = 40.0                          # shift mode, both clocks
PARSER_OFFSET_NS = 10.0                   # parser_clk edges trail core_clk's
MARKER = [1, 1, 1, 0]                     # a run of three ones, which 0011 never holds
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CELLS = "sky130_fd_sc_hd__"

BUFFER = re.compile(CELLS + r"(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(CELLS + r"(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(CELLS + r"s?dlclkp_\d+$")
SCAN_FLOP = re.compile(CELLS + r"se?df\w+_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


class Unreadable(Exception):
    pass


class Broken(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.))", re.S)


def tokens(text):
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"netlist text not understood at offset {position}")
        position = match.end()
        comment, escaped, word, number, other = match.groups()
        if comment:
            continue
        if escaped:
            yield ("name", escaped[1:])
        elif word:
            yield ("name", word)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", other)


class Netlist:
    def __init__(self):
        self.ports = {}                                  # bit name to direction
        self.cells = {}                                  # instance to cell
        self.pins = collections.defaultdict(dict)        # instance to pin to nets
        self.loads = collections.defaultdict(list)       # net to (instance, pin), "PORT" for ports
        self.driver = {}                                 # net to (instance, pin)
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


class Reader:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.stream[self.at] if self.at < len(self.stream) else ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            raise Unreadable(f"expected {value or kind}, found {token[1] or 'the end'!r} near token {self.at}")
        self.at += 1
        return token[1]

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        if self.peek() != ("symbol", "["):
            return None
        self.take()
        high = int(self.take("number"))
        self.take("symbol", ":")
        low = int(self.take("number"))
        self.take("symbol", "]")
        return high, low

    def bits(self):
        """One connection as a list of bit names, most significant first."""
        if self.peek() == ("symbol", "{"):
            self.take()
            found = self.bits()
            while self.peek() == ("symbol", ","):
                self.take()
                found += self.bits()
            self.take("symbol", "}")
            return found
        kind, value = self.peek()
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d+)'[bB]([01_]+)", value)
            if not match:
                raise Unreadable(f"constant {value} is not a binary constant")
            return [f"1'b{bit}" for bit in match[2].replace("_", "")]
        name = self.take("name")
        if self.peek() == ("symbol", "["):
            self.take()
            high = int(self.take("number"))
            if self.peek() == ("symbol", ":"):
                self.take()
                low = int(self.take("number"))
                self.take("symbol", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("symbol", "]")
            return [f"{name}[{high}]"]
        return [name]


def read_netlist(path):
    netlist = Netlist()
    buses = {}
    reader = Reader(Path(path).read_text())
    modules = 0
    while reader.peek()[0] != "end":
        reader.take("name", "module")
        name = reader.take("name")
        modules += 1
        if name != TOP or modules > 1:
            raise Unreadable(f"module {name}: only a flat netlist of {TOP} is read")
        reader.skip_to(";")
        while True:
            word = reader.take("name")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = reader.range()
                names = [reader.take("name")]
                while reader.peek() == ("symbol", ","):
                    reader.take()
                    names.append(reader.take("name"))
                reader.take("symbol", ";")
                for base in names:
                    if width:
                        buses[base] = width
                    if word == "wire":
                        continue
                    bits = [f"{base}[{bit}]" for bit in range(min(width), max(width) + 1)] if width else [base]
                    for bit in bits:
                        netlist.ports[bit] = word
            elif word == "assign":
                left = reader.bits()
                reader.take("symbol", "=")
                right = reader.bits()
                reader.take("symbol", ";")
                if len(left) != len(right):
                    raise Unreadable(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    netlist.alias[target] = source
            else:
                cell, instance = word, reader.take("name")
                reader.take("symbol", "(")
                while reader.peek() != ("symbol", ")"):
                    reader.take("symbol", ".")
                    pin = reader.take("name")
                    reader.take("symbol", "(")
                    nets = reader.bits() if reader.peek() != ("symbol", ")") else []
                    reader.take("symbol", ")")
                    netlist.pins[instance][pin] = nets
                    if reader.peek() == ("symbol", ","):
                        reader.take()
                reader.take("symbol", ")")
                reader.take("symbol", ";")
                netlist.cells[instance] = cell
    if not modules:
        raise Unreadable(f"{path} holds no module")

    # A bus named without an index means all of its bits.
    for instance, pins in netlist.pins.items():
        for pin, nets in pins.items():
            expanded = []
            for net in nets:
                if net in buses:
                    high, low = buses[net]
                    step = -1 if high >= low else 1
                    expanded += [f"{net}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    expanded.append(net)
            pins[pin] = [netlist.net(net) for net in expanded]

    for port, direction in netlist.ports.items():
        net = netlist.net(port)
        if direction == "input":
            netlist.driver[net] = ("PORT", port)
        else:
            netlist.loads[net].append(("PORT", port))
    for instance, pins in netlist.pins.items():
        cell = netlist.cells[instance]
        for pin, nets in pins.items():
            for net in nets:
                if cell.startswith(CELLS) and pin in OUTPUT_PINS:
                    netlist.driver[net] = (instance, pin)
                elif cell.startswith(CELLS):
                    netlist.loads[net].append((instance, pin))
    return netlist


def write_netlist_from_def(def_path, lefs, out):
    script = out.with_suffix(".tcl")
    lines = [f"read_lef {{{lef}}}" for lef in lefs]
    lines += [f"read_def {{{def_path}}}", f"write_verilog {{{out}}}"]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True)
    out.with_suffix(".log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not out.exists() or "[ERROR" in result.stdout + result.stderr:
        raise Unreadable(f"no netlist from {def_path}, see {out.with_suffix('.log')}")


# TRACING
def single(netlist, instance, pin):
    nets = netlist.pins[instance].get(pin, [])
    return nets[0] if len(nets) == 1 else None


def reached(netlist, start):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    found = []
    seen = set()
    queue = [(start, 0)]
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "PORT":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                continue
            cell = netlist.cells[instance]
            if pin == "SCD" and SCAN_FLOP.match(cell):
                found.append(("flop", instance, inverted))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = single(netlist, instance, "X") or single(netlist, instance, "Y")
                if output:
                    queue.append((output, inverted ^ bool(INVERTER.match(cell))))
    return found


def source_of(netlist, net, through_gates):
    """The port behind a net, through buffers, inverters and optionally clock gates."""
    inverted = 0
    for _ in range(256):
        if net not in netlist.driver:
            return None, inverted, f"net {net} has no driver"
        instance, pin = netlist.driver[net]
        if instance == "PORT":
            return pin, inverted, ""
        cell = netlist.cells[instance]
        if BUFFER.match(cell) or INVERTER.match(cell):
            inverted ^= bool(INVERTER.match(cell))
            net = single(netlist, instance, "A")
        elif through_gates and CLOCK_GATE.match(cell):
            net = single(netlist, instance, "CLK")
        else:
            return None, inverted, f"net {net} is driven by {instance} ({cell})"
        if net is None:
            return None, inverted, f"{instance} has no input net"
    return None, inverted, "a loop of buffers"


def trace_chain(netlist, index):
    port = f"scan_in[{index}]"
    if port not in netlist.ports:
        raise Unreadable(f"the netlist has no port {port}")
    net = netlist.net(port)
    flops = []
    inversion = 0
    on_chain = set()
    while True:
        found = reached(netlist, net)
        flops_found = [item for item in found if item[0] == "flop"]
        ends = [item for item in found if item[0] == "port"]
        where = f"after {flops[-1]}" if flops else f"at {port}"
        if len(flops_found) + len(ends) > 1:
            names = ", ".join(item[1] for item in flops_found + ends)
            raise Broken(f"chain {index} forks {where} into {names}")
        if ends:
            _, end, inverted = ends[0]
            if end != f"scan_out[{index}]":
                raise Broken(f"chain {index} ends at {end}")
            return flops, inversion ^ inverted
        if not flops_found:
            raise Broken(f"chain {index} breaks {where}: net {net} reaches no scan input and no scan output")
        _, flop, inverted = flops_found[0]
        if flop in on_chain:
            raise Broken(f"chain {index} loops back to {flop}")
        on_chain.add(flop)
        flops.append(flop)
        inversion ^= inverted
        net = single(netlist, flop, "Q")
        if net is None:
            net = single(netlist, flop, "Q_N")
            inversion ^= 1
        if net is None:
            raise Broken(f"chain {index} breaks at {flop}, whose output is open")


def clock_of(netlist, flop):
    pin = "CLK_N" if "CLK_N" in netlist.pins[flop] else "CLK"
    net = single(netlist, flop, pin)
    if net is None:
        raise Broken(f"{flop} has no clock")
    port, inverted, why = source_of(netlist, net, through_gates=True)
    if port is None:
        raise Broken(f"clock of {flop} not traced to a port: {why}")
    falling = inverted ^ (pin == "CLK_N")
    return port + (" falling" if falling else "")


def check_enable(netlist, flop):
    net = single(netlist, flop, "SCE")
    port, inverted, why = source_of(netlist, net, through_gates=False) if net else (None, 0, "SCE is open")
    if port != "scan_en" or inverted:
        raise Broken(f"scan enable of {flop} is not scan_en: {why or ('inverted' if inverted else port)}")


# BENCH
def stream_for(length):
    return MARKER + [0, 0, 1, 1] * ((length + 3) // 4)


def write_bench(path, chains):
    tied = {"scan_en": "1'b1", "test_mode": "1'b1", "core_rst_n": "1'b1", "parser_rst_n": "1'b1",
            "s_axis_tdata": "32'd0", "s_axis_tvalid": "1'b0", "s_axis_tlast": "1'b0", "m_axis_tready": "1'b0"}
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg core_clk = 1'b0;",
        "  reg parser_clk = 1'b0;",
        "  reg [7:0] scan_in = 8'd0;",
        "  wire [7:0] scan_out;",
        "  wire [31:0] m_axis_tdata;",
        "  wire [3:0] m_axis_tkeep;",
        "  wire [1:0] m_axis_tid;",
        "  wire [1:0] m_axis_tuser;",
        "  wire m_axis_tlast, m_axis_tvalid, s_axis_tready;",
        "  integer finished = 0;",
        "",
        f"  {TOP} dut (",
        "    .core_clk(core_clk), .parser_clk(parser_clk), .scan_in(scan_in), .scan_out(scan_out),",
        "    .m_axis_tdata(m_axis_tdata), .m_axis_tkeep(m_axis_tkeep), .m_axis_tid(m_axis_tid),",
        "    .m_axis_tuser(m_axis_tuser), .m_axis_tlast(m_axis_tlast), .m_axis_tvalid(m_axis_tvalid),",
        "    .s_axis_tready(s_axis_tready),",
        "    " + ", ".join(f".{port}({value})" for port, value in tied.items()),
        "  );",
        "",
        "  // CLOCKS",
        f"  initial begin #({PERIOD_NS / 2}); forever #({PERIOD_NS / 2}) core_clk = ~core_clk; end",
        f"  initial begin #({PERIOD_NS / 2 + PARSER_OFFSET_NS}); forever #({PERIOD_NS / 2}) parser_clk = ~parser_clk; end",
        "",
    ]
    # Each chain shifts on its own clock. The stream goes in ahead of each rising edge, and the
    # output is read at the falling edge that follows, so read number n holds what n + 1 edges left.
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        stream = stream_for(length)
        expected = [bit ^ chain["inversion"] for bit in stream]
        clock = chain["clock"].split()[0]
        total = length - 1 + len(stream)
        lines += [
            f"  // CHAIN {index}",
            f"  reg [0:{len(stream) - 1}] stream_{index} = {len(stream)}'b{''.join(map(str, stream))};",
            f"  reg [0:{len(stream) - 1}] expected_{index} = {len(stream)}'b{''.join(map(str, expected))};",
            "  initial begin : " + f"chain_{index}",
            "    integer edge_count, first_known, misses;",
            "    first_known = -1;",
            "    misses = 0;",
            f"    for (edge_count = 0; edge_count < {total}; edge_count = edge_count + 1) begin",
            f"      scan_in[{index}] = edge_count < {len(stream)} ? stream_{index}[edge_count] : 1'b0;",
            f"      @(posedge {clock});",
            f"      @(negedge {clock});",
            f"      if (first_known < 0 && scan_out[{index}] !== 1'bx) first_known = edge_count;",
            f"      if (edge_count < {length - 1}) begin",
            f"        if (scan_out[{index}] !== 1'bx) misses = misses + 1;",
            f"      end else if (scan_out[{index}] !== expected_{index}[edge_count - {length - 1}]) begin",
            "        misses = misses + 1;",
            "        if (misses <= 3)",
            f"          $display(\"MISS chain {index} edge %0d: read %b, expected %b\", edge_count + 1,",
            f"                   scan_out[{index}], expected_{index}[edge_count - {length - 1}]);",
            "      end",
            "    end",
            f"    $display(\"CHAIN {index} edges {total} first_known %0d misses %0d\", first_known + 1, misses);",
            "    finished = finished + 1;",
            "  end",
            "",
        ]
    lines += [
        "  initial begin",
        f"    wait (finished == {len(chains)});",
        "    $display(\"SCAN SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def simulate(build, netlist_path, chains, simulator):
    kit = Path(os.environ.get("PDK_ROOT", "")) / "sky130A" / "libs.ref"
    cells = kit / "sky130_fd_sc_hd" / "verilog"
    sram = kit / "sky130_sram_macros" / "verilog" / f"{SRAM}.v"
    for needed in (cells / "primitives.v", cells / "sky130_fd_sc_hd.v", sram):
        if not needed.is_file():
            raise Unreadable(f"cell model {needed} is missing (is PDK_ROOT set?)")

    # The macro model prints every access unless VERBOSE is 0.
    sram_copy = build / f"{SRAM}.v"
    sram_copy.write_text(re.sub(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", sram.read_text()))

    bench = build / "scan_shift_tb.sv"
    write_bench(bench, chains)
    files = build / "files.f"
    files.write_text("\n".join([
        "+define+FUNCTIONAL",
        "+define+UNIT_DELAY=",
        f"-v {cells / 'primitives.v'}",
        f"-v {cells / 'sky130_fd_sc_hd.v'}",
        str(sram_copy),
        str(netlist_path),
        str(bench),
    ]) + "\n")

    log = build / "sim.log"
    try:
        result = subprocess.run(simulator + [str(files), "scan_shift_tb"], capture_output=True, text=True,
                                timeout=1200)
    except subprocess.TimeoutExpired:
        raise Unreadable("the simulation took over 20 minutes")
    except OSError as error:
        raise Unreadable(f"simulator {simulator[0]} did not start: {error}")
    log.write_text(result.stdout + result.stderr)

    reads = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"CHAIN (\d+) edges (\d+) first_known (-?\d+) misses (\d+)", line.strip())
        if match:
            reads[int(match[1])] = {"first_known": int(match[3]), "misses": int(match[4])}
    if result.returncode != 0 or "SCAN SHIFT DONE" not in result.stdout or len(reads) != len(chains):
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-5:])
        raise Unreadable(f"the simulation ended with exit {result.returncode} and {len(reads)} of {len(chains)} "
                         f"chain reports, see {log}\n{tail}")
    return reads, [line for line in result.stdout.splitlines() if line.startswith("MISS")]


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a netlist in shift mode.")
    parser.add_argument("design", help="the netlist (.v), or a layout (.def) with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF, technology first")
    parser.add_argument("--build", default="build/scan")
    parser.add_argument("--simulator", default="tools/gate_sim.sh",
                        help="command that takes a file list and a top module")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    design = Path(args.design)
    try:
        if not design.is_file():
            raise Unreadable(f"{design} does not exist")
        if design.suffix == ".def":
            if not args.lef:
                raise Unreadable("a DEF needs --lef")
            netlist_path = build / "netlist.v"
            write_netlist_from_def(design, args.lef, netlist_path)
        else:
            netlist_path = design
        netlist = read_netlist(netlist_path)

        chains = []
        for index in range(CHAINS):
            flops, inversion = trace_chain(netlist, index)
            clocks = collections.Counter(clock_of(netlist, flop) for flop in flops)
            if len(clocks) != 1:
                raise Broken(f"chain {index} mixes clocks: {dict(clocks)}")
            for flop in flops:
                check_enable(netlist, flop)
            chains.append({"flops": flops, "inversion": inversion, "clock": next(iter(clocks))})

        # Spare flops stay off the chains until a change uses one.
        scan_flops = {name for name, cell in netlist.cells.items()
                      if SCAN_FLOP.match(cell) and not name.lstrip("\\").startswith("spare_")}
        chained = {flop for chain in chains for flop in chain["flops"]}
        if scan_flops - chained:
            left = sorted(scan_flops - chained)
            raise Broken(f"{len(left)} scan flops are on no chain, such as {left[0]}")

        (build / "chains.txt").write_text("".join(
            f"{index} {flop}\n" for index, chain in enumerate(chains) for flop in chain["flops"]))
        reads, misses = simulate(build, netlist_path.resolve(), chains, args.simulator.split())
    except Broken as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"CANNOT READ {error}")
        return 2

    # REPORT
    failed = 0
    print(f"{'chain':>5}  {'clock':<12} {'flops':>6} {'shifted':>8}  result")
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        read = reads[index]
        good = read["misses"] == 0 and read["first_known"] == length
        failed += not good
        result = "pass" if good else f"FAIL, {read['misses']} misses"
        if read["first_known"] != length:
            result += f", first bit out after {read['first_known']} edges"
        print(f"{index:>5}  {chain['clock']:<12} {length:>6} {length - 1 + len(stream_for(length)):>8}  {result}")
    for line in misses:
        print(line)
    total = sum(len(chain["flops"]) for chain in chains)
    if failed:
        print(f"SCAN SHIFT FAIL: {failed} of {len(chains)} chains")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {total} flops, every pattern out after exactly its chain's length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
