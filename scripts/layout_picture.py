#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

BACKGROUND = (16, 16, 24)
CORE = (40, 40, 52)
MACRO = (96, 112, 160)
MACRO_EDGE = (200, 210, 240)
KEEP_OUT = (70, 50, 50)
CELLS_LOW = numpy.array((40, 90, 60))
CELLS_HIGH = numpy.array((150, 230, 120))
PIN = (255, 200, 60)
WIRE_COLOURS = {"met1": (70, 110, 220), "met2": (220, 70, 70), "met3": (60, 190, 90), "met4": (230, 200, 60)}
STRAP = (120, 120, 140)
SPARE = (240, 80, 220)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            kind = re.search(r"CLASS\s+(\w+)", match[2])
            sizes[match[1]] = (float(size[1]), float(size[2]), kind[1])
    return sizes


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    die = [int(value) / scale for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    components = [(master, int(x) / scale, int(y) / scale, orient) for master, x, y, orient in
                  re.findall(r"^\s+- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)]
    pins = [(int(x) / scale, int(y) / scale) for x, y in
            re.findall(r"^\s+- \S+ \+ NET \S+ \+ DIRECTION.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M | re.S)]
    blockages = [[int(value) / scale for value in match] for match in
                 re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)
    core = [min(int(x) for x, _ in rows) / scale, min(int(y) for _, y in rows) / scale]
    return die, core, components, pins, blockages


def read_wires(path):
    """Signal wire segments by layer, in um, from the NETS section of a routed DEF, and the supply
    straps from SPECIALNETS."""
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    segments = {layer: [] for layer in WIRE_COLOURS}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for layer, points in re.findall(r"(?:ROUTED|NEW) (met[1-4]) ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", nets[1]):
        previous = None
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            x = previous[0] if x == "*" else int(x) / scale
            y = previous[1] if y == "*" else int(y) / scale
            if previous is not None:
                segments[layer].append((previous[0], previous[1], x, y))
            previous = (x, y)
    straps = []
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW) met[45] \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special[1]):
        x1, y1 = int(x1) / scale, int(y1) / scale
        straps.append((x1, y1, x1 if x2 == "*" else int(x2) / scale, y1 if y2 == "*" else int(y2) / scale))
    return segments, straps


def read_congestion(path):
    usage = {}
    with open(path) as lines:
        next(lines)
        for line in lines:
            layer, x1, y1, x2, y2, capacity, used = line.strip().split(",")
            key = (float(x1), float(y1), float(x2), float(y2))
            capacity, used = float(capacity), float(used)
            if capacity > 0:
                usage[key] = max(usage.get(key, 0.0), used / capacity)
            elif used > 0:
                usage[key] = max(usage.get(key, 0.0), 2.0)
    return usage


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def heat(value):
    """Green below 70% of capacity, through yellow to red at and over 100%."""
    stops = [(0.0, (30, 60, 40)), (0.7, (60, 160, 60)), (0.9, (230, 220, 60)), (1.0, (240, 120, 40)), (1.2, (255, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF, its routing congestion or its wires, as a small PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", help="capacity and use of each routing cell, as the global route stages write them")
    parser.add_argument("--wires", action="store_true", help="draw the signal wires of a routed DEF by layer")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--spares", action="store_true", help="mark the spare cells")
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    die, core, components, pins, blockages = read_def(options.def_file)
    scale = (options.width - 1) / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = numpy.zeros((height, options.width, 3))
    image[:, :] = BACKGROUND

    def fill(box, colour):
        x1, x2 = int((box[0] - die[0]) * scale), int((box[2] - die[0]) * scale)
        y1, y2 = int((die[3] - box[3]) * scale), int((die[3] - box[1]) * scale)
        image[max(y1, 0):max(y2, y1 + 1), max(x1, 0):max(x2, x1 + 1)] = colour

    def outline(box, colour):
        x1, x2 = int((box[0] - die[0]) * scale), int((box[2] - die[0]) * scale)
        y1, y2 = int((die[3] - box[3]) * scale), int((die[3] - box[1]) * scale)
        image[y1:y2 + 1, x1] = image[y1:y2 + 1, min(x2, options.width - 1)] = colour
        image[y1, x1:x2 + 1] = image[min(y2, height - 1), x1:x2 + 1] = colour

    fill([core[0], core[1], die[2] - (core[0] - die[0]), die[3] - (core[1] - die[1])], CORE)
    for box in blockages:
        fill(box, KEEP_OUT)

    macros = []
    for master, x, y, orient in components:
        width, tall, kind = sizes[master]
        if kind == "BLOCK":
            if orient in ("W", "E", "FW", "FE"):
                width, tall = tall, width
            macros.append([x, y, x + width, y + tall])

    if options.congestion:
        for box, value in read_congestion(options.congestion).items():
            fill(box, heat(value))
    elif options.wires:
        for box in macros:
            fill(box, MACRO)
        segments, straps = read_wires(options.def_file)
        for x1, y1, x2, y2 in straps:
            fill([min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)], STRAP)
        for layer, colour in WIRE_COLOURS.items():
            for x1, y1, x2, y2 in segments[layer]:
                fill([min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)], colour)
    else:
        density = numpy.zeros((height, options.width))
        for master, x, y, orient in components:
            width, tall, kind = sizes[master]
            if kind == "BLOCK" or re.search(r"(fill|decap|tapvpwrvgnd)", master):
                continue
            column = min(int((x + width / 2 - die[0]) * scale), options.width - 1)
            row = min(int((die[3] - y - tall / 2) * scale), height - 1)
            density[row, column] += width * tall
        share = numpy.clip(density / (1.0 / scale) ** 2, 0.0, 1.0)
        occupied = share > 0
        image[occupied] = CELLS_LOW + share[occupied, None] * (CELLS_HIGH - CELLS_LOW)

    # Macros lie under the wires that reach their pins, and over the cell density.
    for box in macros:
        if not options.wires:
            fill(box, MACRO)
        outline(box, MACRO_EDGE)

    if options.spares:
        text = Path(options.def_file).read_text()
        scale_def = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
        for x, y in re.findall(r"^\s+- spare_\S+ \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
            column = min(max(int((int(x) / scale_def - die[0]) * scale), 0), options.width - 1)
            row = min(max(int((die[3] - int(y) / scale_def) * scale), 0), height - 1)
            image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = SPARE

    for x, y in pins:
        column = min(max(int((x - die[0]) * scale), 0), options.width - 1)
        row = min(max(int((die[3] - y) * scale), 0), height - 1)
        image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = PIN

    write_png(options.png, image)
    return 0


if __name__ == "__main__":
    sys.exit(main())
