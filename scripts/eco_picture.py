#!/usr/bin/env python3
"""Picture of the drain interrupt ECO: the changed nets' wiring over the spares.

Draws the part of the die that holds spare clusters c47 to c57 and the
configuration unit: every used spare cell in red, every unused spare cell in
green, the other cells as grey dots, and the wiring of the nets that the ECO
routed again, coloured by layer (M1 to M3 blue, M4 and M5 orange, M6 and M7
magenta). Reads the ECO's final DEF, its table of used spares and its list of
changed nets. Writes a PNG with the writer of scripts/floorplan_picture.py.
"""
import argparse
import csv
import re
import sys

import numpy

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from floorplan_picture import write_png  # noqa: E402

LAYER_COLOURS = {"M1": (40, 90, 220), "M2": (40, 90, 220), "M3": (40, 90, 220),
                 "M4": (235, 140, 20), "M5": (235, 140, 20), "M6": (200, 40, 200), "M7": (200, 40, 200)}


def fail(message):
    sys.exit(f"eco_picture: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--area", nargs=4, type=float, default=[0.0, 60.0, 230.0, 123.12], metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(text.split("UNITS DISTANCE MICRONS", 1)[1].split(";", 1)[0])
    used = set(row["instance"] for row in csv.DictReader(line for line in open(args.table) if not line.startswith("#")))
    names = set(line.strip() for line in open(args.nets) if line.strip())
    x0, y0, x1, y1 = args.area
    width, height = int((x1 - x0) * args.scale), int((y1 - y0) * args.scale)
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def spot(x, y, colour, size):
        column, row = int((x - x0) * args.scale), int((y1 - y) * args.scale)
        pixels[max(row - size, 0):max(min(row + size + 1, height), 0), max(column - size, 0):max(min(column + size + 1, width), 0)] = colour

    # cells: other cells first, then unused and used spares on top
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spares = []
    found_used = set()
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if not (x0 <= x <= x1 and y0 <= y <= y1) or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if name.startswith("spare_"):
            spares.append((name, x, y))
        else:
            spot(x, y, (205, 205, 205), 0)
    for name, x, y in spares:
        if name in used:
            found_used.add(name)
    if found_used != used:
        fail(f"{len(used - found_used)} used spares not in the area, such as {sorted(used - found_used)[0]}")

    # changed nets' wiring
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    drawn = set()
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in names:
            continue
        drawn.add(words[1])
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens or tokens[0] not in LAYER_COLOURS:
                continue
            colour = LAYER_COLOURS[tokens[0]]
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "RECT":
                    index = tokens.index(")", index) + 1
                elif tokens[index] == "(":
                    last = points[-1] if points else (0.0, 0.0)
                    a, b = tokens[index + 1], tokens[index + 2]
                    points.append((last[0] if a == "*" else float(a) / units, last[1] if b == "*" else float(b) / units))
                    index += 3
                else:
                    index += 1
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                steps = max(1, int(max(abs(bx - ax), abs(by - ay)) * args.scale))
                for step in range(steps + 1):
                    spot(ax + (bx - ax) * step / steps, ay + (by - ay) * step / steps, colour, 0)
    if drawn != names:
        fail(f"{len(names - drawn)} changed nets without wiring in the DEF, such as {sorted(names - drawn)[0]}")
    for name, x, y in spares:
        spot(x, y, (220, 30, 30) if name in used else (30, 160, 60), 2 if name in used else 1)
    write_png(args.output, pixels)
    print(f"eco_picture: {len(used)} used and {len(spares) - len(used)} unused spares, {len(drawn)} changed nets, "
          f"{width} x {height} pixels, written to {args.output}")


if __name__ == "__main__":
    main()
