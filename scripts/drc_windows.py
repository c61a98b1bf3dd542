#!/usr/bin/env python3
# DRC window coverage over sign-off draws

import argparse
import collections
import glob
import json
import math
import os
import sys

import klayout.db as db

CELL_LAYERS = {(1, 0), (2, 0), (100, 0)}


def fail(message):
    print(f"drc_windows: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs that ran drc")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--nets-def", help="a DEF whose wiring of the nets in --nets is read")
    parser.add_argument("--nets", help="file with one net name a line, such as an ECO's changed nets")
    parser.add_argument("--map", action="store_true",
                        help="print the die's windows, north row first: the number of draws that held each (9 for nine or more), '.' for none")
    args = parser.parse_args()

    # The die is cut into windows of at most the window size, evenly.
    columns = math.ceil(args.die[0] / args.window)
    rows = math.ceil(args.die[1] / args.window)
    pitch_x = args.die[0] / columns
    pitch_y = args.die[1] / rows
    union = set()
    draws = collections.Counter()
    judged_total = 0
    stock = collections.Counter()
    for run in args.runs:
        report_path = os.path.join(run, "report.json")
        if not os.path.exists(report_path):
            fail(f"no report in {run}")
        with open(report_path) as handle:
            report = json.load(handle)
        drc = report["checks"].get("drc")
        if drc is None:
            fail(f"{run} did not run drc")
        judged = drc["figures"]["drc_violations"]["value"]
        judged_total += judged

        # place each window by the middle of its cut
        # A cut holds every shape that touches its window, so wires that run
        # through stretch some layers far beyond it, and a cut over a memory
        # holds little but the edge of a row band. The window is the median
        # middle of the layers whose extent is about one window in both
        # directions, and otherwise the extent of the cells' layers or the
        # median extent of the busy layers.
        windows = set()
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            fail(f"no window cuts in {run}")
        for path in files:
            layout = db.Layout()
            layout.read(path)
            top = layout.top_cell()
            extents = []
            for layer in layout.layer_indexes():
                extent = top.dbbox_per_layer(layer)
                if not extent.empty() and 0.7 * pitch_x <= extent.width() <= 1.6 * pitch_x \
                        and 0.7 * pitch_y <= extent.height() <= 1.6 * pitch_y:
                    extents.append((extent.left, extent.bottom, extent.right, extent.top))
            if not extents:
                for layer in layout.layer_indexes():
                    info = layout.get_info(layer)
                    if (info.layer, info.datatype) in CELL_LAYERS and top.shapes(layer).size():
                        extent = top.dbbox_per_layer(layer)
                        if extent.width() > 0.5 * pitch_x and extent.height() > 0.5 * pitch_y:
                            extents.append((extent.left, extent.bottom, extent.right, extent.top))
            if not extents:
                for layer in layout.layer_indexes():
                    if top.shapes(layer).size() >= 50:
                        extent = top.dbbox_per_layer(layer)
                        extents.append((extent.left, extent.bottom, extent.right, extent.top))
            if not extents:
                fail(f"no layer with shapes in window cut {path}")
            left, bottom, right, top_edge = (sorted(values)[len(values) // 2] for values in zip(*extents))
            middle_x = (left + right) / 2
            middle_y = (bottom + top_edge) / 2
            windows.add((int(middle_x // pitch_x), int(middle_y // pitch_y)))
        if len(windows) != len(files):
            fail(f"{run}: {len(files)} cuts fall in {len(windows)} windows")
        new = windows - union
        union |= windows
        draws.update(windows)

        violations = os.path.join(run, "drc", "violations.txt")
        with open(violations) as handle:
            for line in handle:
                words = line.split()
                if words:
                    stock[words[0]] += 1
        print(f"drc_windows: {run}: {drc['status']}, {judged} judged markers, {len(windows)} windows, "
              f"{len(new)} new, {len(union)} of {columns * rows} in all ({100.0 * len(union) / (columns * rows):.1f}%)")

    print(f"drc_windows: {len(union)} of {columns * rows} windows checked in {len(args.runs)} draws, "
          f"{judged_total} judged markers")
    print("drc_windows: markers in rules that stock blocks break too: "
          + ", ".join(f"{rule} {count}" for rule, count in stock.most_common()))
    if args.nets_def or args.nets:
        if not (args.nets_def and args.nets):
            fail("--nets-def and --nets go together")
        crossed = net_windows(args.nets_def, args.nets, pitch_x, pitch_y, columns, rows)
        drawn = crossed & union
        print(f"drc_windows: {len(crossed)} windows crossed by the wiring of the nets in {args.nets}, "
              f"{len(drawn)} of them drawn ({100.0 * len(drawn) / len(crossed):.1f}%)")
        print("drc_windows: drawn windows crossed by the nets (column, row from the south-west): "
              + " ".join(f"{column},{row}" for column, row in sorted(drawn)))
    unchecked = sorted(set((column, row) for column in range(columns) for row in range(rows)) - union)
    print(f"drc_windows: {len(unchecked)} windows not checked")
    if args.map:
        for row in reversed(range(rows)):
            cells = "".join(str(min(draws[(column, row)], 9)) if draws[(column, row)] else "."
                            for column in range(columns))
            print(f"drc_windows: map row {row:2d} {cells}")
    return 1 if judged_total else 0


def net_windows(def_path, nets_path, pitch_x, pitch_y, columns, rows):
    """Windows that the routed segments of the listed nets pass through."""
    names = set(line.strip() for line in open(nets_path) if line.strip())
    if not names:
        fail(f"no nets in {nets_path}")
    text = open(def_path).read()
    units = float(text.split("UNITS DISTANCE MICRONS", 1)[1].split(";", 1)[0])
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    windows = set()
    found = set()
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in names:
            continue
        found.add(words[1])
        # each ROUTED or NEW statement is a path of points; a '*' repeats the coordinate before
        for statement in entry.replace("+ ROUTED", " NEW ").split(" NEW ")[1:]:
            points = []
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            while index < len(tokens):
                if tokens[index] == "RECT":
                    # a patch given relative to the point before: it stays in that point's window
                    index = tokens.index(")", index) + 1
                elif tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    point = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                    points.append(point)
                    index += 3
                else:
                    index += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / (min(pitch_x, pitch_y) / 4)))
                for step in range(steps + 1):
                    x = x0 + (x1 - x0) * step / steps
                    y = y0 + (y1 - y0) * step / steps
                    windows.add((min(int(x // pitch_x), columns - 1), min(int(y // pitch_y), rows - 1)))
    missing = names - found
    if missing:
        fail(f"{len(missing)} listed nets not in {def_path}, such as {sorted(missing)[0]}")
    if not windows:
        fail(f"no wiring of the listed nets in {def_path}")
    return windows


if __name__ == "__main__":
    sys.exit(main())
