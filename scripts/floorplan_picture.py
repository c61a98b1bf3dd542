#!/usr/bin/env python3
# Pisces-RSB floorplan picture

import argparse
import re
import struct
import sys
import zlib

import numpy

TREE_COLOURS = {
    "top": (220, 30, 30),
    "sector": (250, 140, 0),
    "branch": (240, 220, 40),
}


def fail(message):
    print(f"floorplan_picture: FAIL: {message}")
    sys.exit(1)


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    nets = {}
    section = None
    net = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    if match:
                        components.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
                    statement = ""
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1] if words[1].startswith(("clock_trunk", "clock_root", "clock_h", "clock_sector")) else None
                    if net:
                        nets[net] = []
                if net:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        nets[net].append((instance, pin))
                    if ";" in line:
                        net = None
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    return units, die, components, nets


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()

    # read the layout
    print(f"floorplan_picture: reading {args.def_file}")
    sizes = read_macro_sizes(args.lef)
    units, die, components, nets = read_def(args.def_file)
    if not components:
        fail("no placed components")
    width = int((die[2] - die[0]) / units * args.scale) + 1
    height = int((die[3] - die[1]) / units * args.scale) + 1
    locations = {name: (x / units, y / units) for name, master, x, y in components}

    def pixel(x, y):
        return int((x - die[0] / units) * args.scale), height - 1 - int((y - die[1] / units) * args.scale)

    # shade the standard cells by density
    density = numpy.zeros((height, width))
    macros = []
    for name, master, x, y in components:
        if master.startswith(("fakeram", "fakeregfile")):
            macros.append((name, master, x / units, y / units))
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            column, row = pixel(x / units, y / units)
            if 0 <= column < width and 0 <= row < height:
                density[row, column] += 1
    pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    pixels[:, :] = (255, 255, 255)
    shade = numpy.clip(density / max(1.0, numpy.percentile(density[density > 0], 95)), 0, 1)
    for channel in range(3):
        pixels[:, :, channel] = (255 - shade * 150).astype(numpy.uint8)

    # draw the memories
    for name, master, x, y in macros:
        if master not in sizes:
            fail(f"no size for {master}")
        size_x, size_y = sizes[master]
        left, top = pixel(x, y + size_y)
        right, bottom = pixel(x + size_x, y)
        pixels[max(top, 0):bottom, max(left, 0):right] = (140, 180, 230)
        pixels[max(top, 0):bottom, [max(left, 0), right - 1]] = (40, 80, 160)
        pixels[[max(top, 0), bottom - 1], max(left, 0):right] = (40, 80, 160)

    # draw the top of the clock tree
    # Each net of the trunk, root, top tree and sectors is drawn as lines from
    # its driver to its loads, and its buffers as squares.
    def line(start, end, colour):
        (x0, y0), (x1, y1) = pixel(*start), pixel(*end)
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            column = x0 + (x1 - x0) * step // steps
            row = y0 + (y1 - y0) * step // steps
            if 0 <= column < width and 0 <= row < height:
                pixels[row, column] = colour

    drawn = 0
    for net, pins in nets.items():
        driver = [instance for instance, pin in pins if pin == "Y"]
        if len(driver) != 1 or driver[0] not in locations:
            continue
        kind = "sector" if net.startswith("clock_sector") else "top"
        for instance, pin in pins:
            if instance in locations and instance != driver[0]:
                line(locations[driver[0]], locations[instance], TREE_COLOURS["branch" if kind == "sector" else "sector" if instance.startswith("clock_sector") else "top"])
                drawn += 1
    for name, master, x, y in components:
        if re.match(r"clock_(trunk|root|h\d)", name):
            colour, radius = TREE_COLOURS["top"], 3
        elif name.startswith("clock_sector"):
            colour, radius = TREE_COLOURS["sector"], 2
        else:
            continue
        column, row = pixel(x / units, y / units)
        pixels[max(row - radius, 0):row + radius + 1, max(column - radius, 0):column + radius + 1] = colour
    if not drawn:
        fail("no clock tree nets drawn")

    # mark the spare cells
    spares = 0
    for name, master, x, y in components:
        if name.startswith("spare_"):
            column, row = pixel(x / units, y / units)
            pixels[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = (20, 150, 60)
            spares += 1

    write_png(args.output, pixels)
    print(f"floorplan_picture: {len(components)} components, {len(macros)} memories, {drawn} clock tree connections, {spares} spare cells, {width} x {height} pixels in {args.output}")


if __name__ == "__main__":
    main()
