#!/usr/bin/env python3
"""Floorplan, pin, spare cell and scan check of a Pisces-RSB layout."""

import argparse
import collections
import csv
import math
import os
import re
import sys

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
FLOP_MASTER = re.compile(r"^(DFF|DFH|SDF|ASYNC_DFF)")
LATCH_MASTER = re.compile(r"^(DLL|DHL)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
SPARE_NAME = re.compile(r"spare_(c\d+)_(\w+)")
PIN_TABLE_HEADER = ["pin", "layer", "x0", "y0", "x1", "y1"]
ECO_TABLE_HEADER = ["instance", "master", "function", "inputs", "output", "clock_leaf", "chain", "position"]

# DEF orientation as the matrix (a, b, c, d) taking (x, y) to (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FE": (0, -1, -1, 0),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
}
PASS_MASTERS = re.compile(r"^(BUF|INV|HB|CKINV)")
SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP)")
PIN_SIDES = [
    ("ing_*", "north"),
    ("fft_*", "south"),
    ("apb_*", "west"),
    ("scan_*", "west"),
    ("clk", "west"),
    ("rst_n", "west"),
    ("pclk", "west"),
    ("presetn", "west"),
]


class CheckError(Exception):
    """An input that cannot be read or a design that misses a target."""


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    """Top-level 'set name value' lines of the flow settings, with $names substituted."""
    values = {}
    depth = 0
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read the settings {path}: {error}")
    for line in lines:
        stripped = line.strip()
        if depth == 0:
            match = re.match(r"set (\w+) (.+)$", stripped)
            if match:
                name, value = match.groups()
                value = substitute(value, values)
                if value is not None:
                    values[name] = value
        depth += line.count("{") - line.count("}")
    return values


def substitute(text, values):
    """The value of a simple Tcl word or list, or None for anything else."""
    def variable(match):
        name = match.group(1) or match.group(2)
        if name.startswith("::env("):
            key = name[len("::env("):-1]
            if key not in os.environ:
                raise CheckError(f"the settings need the environment variable {key}")
            return os.environ[key]
        if name not in values:
            raise KeyError(name)
        return " ".join(values[name]) if isinstance(values[name], list) else values[name]

    text = text.strip()
    if text.startswith("[list ") and text.endswith("]"):
        words = text[len("[list "):-1].split()
    elif text.startswith("{") and text.endswith("}"):
        words = text[1:-1].split()
    elif text.startswith("[") or text.startswith('"'):
        return None
    else:
        words = [text]
    try:
        words = [re.sub(r"\$(?:\{(\w+)\}|(::env\(\w+\)|\w+))", variable, word) for word in words]
    except KeyError:
        return None
    return words if len(words) > 1 or text.startswith(("{", "[list")) else words[0]


def number(settings, name):
    if name not in settings:
        raise CheckError(f"the settings lack {name}")
    try:
        return float(settings[name])
    except (TypeError, ValueError):
        raise CheckError(f"the setting {name} is not a number: {settings[name]}")


def read_lefs(paths):
    """Size and pin directions of each macro in the LEF files."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read the LEF {path}: {error}")
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = block.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            pins = {pin: direction for pin, direction in re.findall(r"PIN (\S+).*?DIRECTION (\w+)", body, re.S)}
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return masters


def sections(text, path):
    """The DEF's sections by keyword, each as the list of its statements."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS) (\d+) ;(.*?)^END \1", text, re.M | re.S):
        keyword, count, body = match.groups()
        statements = [part.strip() for part in re.split(r";\s*\n", body) if part.strip()]
        if len(statements) != int(count):
            raise CheckError(f"{path}: {keyword} declares {count} statements but {len(statements)} were read")
        found[keyword] = statements
    return found


def read_pin(entry, path):
    """Net, shapes and placement of a signal pin's statement, in database units."""
    match = re.match(r"- (\S+) \+ NET (\S+)", entry)
    if not match:
        raise CheckError(f"{path}: cannot read the pin '{entry[:80]}'")
    shapes = [
        (layer, tuple(int(value) for value in corners))
        for layer, *corners in re.findall(
            r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    ]
    if len(shapes) != entry.count("+ LAYER "):
        raise CheckError(f"{path}: cannot read the shapes of the pin '{entry[:80]}'")
    places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if len(places) != len(re.findall(r"\+ (?:PLACED|FIXED|COVER) ", entry)):
        raise CheckError(f"{path}: cannot read the placement of the pin '{entry[:80]}'")
    return {
        "net": unescape(match.group(2)),
        "layers": [layer for layer, _ in shapes],
        "shapes": shapes,
        "other_shapes": entry.count("+ POLYGON ") + entry.count("+ VIA "),
        "origins": [(int(x), int(y), orient) for x, y, orient in places],
    }


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the DEF {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA: not a DEF of a placed design")
    scale = int(units.group(1))
    found = sections(text, path)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in found:
            raise CheckError(f"{path} has no {needed} section")
    layout = {"scale": scale, "die": [int(value) / scale for value in die.groups()], "cells": {}, "pins": {}, "nets": {}, "blockages": []}

    # read the components
    for entry in found["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+)(?:.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+))?", entry, re.S)
        if not match:
            raise CheckError(f"{path}: cannot read the component '{entry[:80]}'")
        name, master, x, y, orient = match.groups()
        if x is None and re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER)\b", entry):
            raise CheckError(f"{path}: cannot read the placement of the component '{entry[:80]}'")
        place = None if x is None else (int(x) / scale, int(y) / scale, orient)
        layout["cells"][unescape(name)] = {"master": master, "place": place}

    # read the signal pins
    for entry in found["PINS"]:
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        pin = read_pin(entry, path)
        origins = pin["origins"]
        pin["place"] = (origins[0][0] / scale, origins[0][1] / scale) if origins else None
        layout["pins"][unescape(entry.split()[1])] = pin

    # read the nets and whether they carry wires
    for entry in found["NETS"]:
        match = re.match(r"- (\S+)", entry)
        if not match:
            raise CheckError(f"{path}: cannot read the net '{entry[:80]}'")
        head = entry.split("+", 1)[0]
        ends = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", entry) is not None
        layout["nets"][unescape(match.group(1))] = {"ends": ends, "layers": layers, "routed": routed}
        unknown = [inst for inst, _ in ends if inst != "PIN" and inst not in layout["cells"]]
        if unknown:
            raise CheckError(f"{path}: the net {match.group(1)} reaches {unknown[0]}, which is no component")

    # read the placement blockages
    for entry in found.get("BLOCKAGES", []):
        if not entry.startswith("- PLACEMENT"):
            continue
        match = re.match(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if not match:
            raise CheckError(f"{path}: cannot read the blockage '{entry[:80]}'")
        layout["blockages"].append([int(value) / scale for value in match.groups()])
    return layout


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail):
        print(f"check_floorplan: {name}: {'pass' if passed else 'FAIL'}: {detail}")
        if not passed:
            self.failures.append(name)

    def note(self, name, detail):
        print(f"check_floorplan: {name}: report only: {detail}")


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def check_utilization(report, layout, masters, core, target, frozen):
    area = spare_area = 0.0
    for name, cell in layout["cells"].items():
        if SKIPPED_MASTERS.match(cell["master"]):
            continue
        if cell["master"] not in masters:
            raise CheckError(f"no LEF gives the size of {cell['master']} ({name})")
        size = masters[cell["master"]]
        area += size["width"] * size["height"]
        if name.startswith("spare_"):
            spare_area += size["width"] * size["height"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    detail = (f"{utilization:.1%} of {core_area:.0f} um2 ({area:.0f} um2 of cells and memories, "
              f"{spare_area:.0f} um2 of them spares), target {target:.0%} +- 1 point")
    if frozen:
        report.check("utilization", abs(utilization - target) <= 0.01, detail)
    else:
        report.note("utilization", detail)


def check_macros(report, layout, masters, core, memory_names):
    memories = {name: cell for name, cell in layout["cells"].items() if cell["master"] in memory_names}
    report.check("memory count", len(memories) == 19, f"{len(memories)} memories, 19 expected")
    outside, turned, unplaced = [], [], []
    boxes = {}
    for name, cell in sorted(memories.items()):
        if cell["place"] is None:
            unplaced.append(name)
            continue
        x, y, orient = cell["place"]
        size = masters[cell["master"]]
        box = (x, y, x + size["width"], y + size["height"])
        boxes[name] = box
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            outside.append(name)
        if orient not in ("N", "FN"):
            turned.append(f"{name} {orient}")
    report.check("memories placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    report.check("memories inside the core", not outside, f"{len(outside)} outside {outside[:3]}")
    report.check("memory orientation", not turned, f"R0 or MY only; others: {turned[:3]}")
    return boxes


def check_channels(report, layout, boxes):
    banks = {}
    for name, box in boxes.items():
        match = re.search(r"u_bank_(\d+)\b", name)
        if match:
            banks[int(match.group(1))] = (name, box)
    report.check("bank count", sorted(banks) == list(range(16)), f"banks {sorted(banks)}")
    faults = []
    for pair in range(8):
        if 2 * pair not in banks or 2 * pair + 1 not in banks:
            continue
        west_name, west = banks[2 * pair]
        east_name, east = banks[2 * pair + 1]
        west_orient = layout["cells"][west_name]["place"][2]
        east_orient = layout["cells"][east_name]["place"][2]
        if west_orient != "FN" or east_orient != "N" or west[2] > east[0]:
            faults.append(f"pair {pair} does not face its channel ({west_orient} {east_orient})")
            continue
        channel = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
        covered = 0.0
        for blockage in layout["blockages"]:
            width = min(channel[2], blockage[2]) - max(channel[0], blockage[0])
            height = min(channel[3], blockage[3]) - max(channel[1], blockage[1])
            if width > 0 and height > 0:
                covered += width * height
        channel_area = (channel[2] - channel[0]) * (channel[3] - channel[1])
        if channel_area <= 0 or covered < 0.99 * channel_area:
            faults.append(f"pair {pair} channel {channel[2] - channel[0]:.2f} um wide is {covered / max(channel_area, 1e-9):.0%} blocked")
    report.check("bank channels", not faults, "every pair faces a blocked channel" if not faults else "; ".join(faults))


def check_pins(report, layout):
    x0, y0, x1, y1 = layout["die"]
    wrong, unplaced, unmatched = [], [], []
    for name, pin in layout["pins"].items():
        side = next((side for pattern, side in PIN_SIDES if matches(name, pattern)), None)
        if side is None:
            unmatched.append(name)
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        x, y = pin["place"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        if min(distances, key=distances.get) != side:
            wrong.append(f"{name} not {side}")
    report.check("pin sides", not wrong and not unplaced, f"{len(layout['pins'])} pins; {len(wrong)} on a wrong side {wrong[:3]}, {len(unplaced)} unplaced")
    report.check("pin names", not unmatched, f"pins without a planned side: {unmatched[:5]}")


def read_pin_table(path, scale):
    """Layer and rectangle of each pin in the table, in database units."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read the pin table {path}: {error}")
    table, header = {}, None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in next(csv.reader([line]))]
        if header is None:
            if fields != PIN_TABLE_HEADER:
                raise CheckError(f"{path}:{number}: expected the header {','.join(PIN_TABLE_HEADER)}")
            header = fields
            continue
        if len(fields) != len(PIN_TABLE_HEADER):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, expected {len(PIN_TABLE_HEADER)}")
        name, layer, *corners = fields
        try:
            values = [float(corner) * scale for corner in corners]
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read the rectangle of {name}")
        if any(abs(value - round(value)) > 1e-6 for value in values):
            raise CheckError(f"{path}:{number}: the rectangle of {name} is off the database grid")
        box = tuple(round(value) for value in values)
        if box[0] >= box[2] or box[1] >= box[3]:
            raise CheckError(f"{path}:{number}: the rectangle of {name} is empty")
        if name in table:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        table[name] = (layer, box)
    if not table:
        raise CheckError(f"{path} lists no pins")
    return table


def read_eco_table(path):
    """The cells of a metal-only ECO by instance: master, listed nets by pin, and a flop's leaf, chain and position.

    The table has the header instance,master,function,inputs,output,clock_leaf,
    chain,position; lines starting with # are comments. Inputs and output are
    space-separated PIN=NET items, and clock_leaf, chain and position are
    filled for flops only.
    """
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read the ECO table {path}: {error}")
    table, header = {}, None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in next(csv.reader([line]))]
        if header is None:
            if fields != ECO_TABLE_HEADER:
                raise CheckError(f"{path}:{number}: expected the header {','.join(ECO_TABLE_HEADER)}")
            header = fields
            continue
        if len(fields) != len(ECO_TABLE_HEADER):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, expected {len(ECO_TABLE_HEADER)}")
        row = dict(zip(ECO_TABLE_HEADER, fields))
        name = unescape(row["instance"])
        if not name or not row["master"]:
            raise CheckError(f"{path}:{number}: no instance or no master")
        if name in table:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        pins = {}
        for column in ("inputs", "output"):
            for item in row[column].split():
                pin, equals, net = item.partition("=")
                if not equals or not pin or not net:
                    raise CheckError(f"{path}:{number}: cannot read '{item}' in the {column} of {name}, expected PIN=NET")
                if pin in pins:
                    raise CheckError(f"{path}:{number}: {name} lists the pin {pin} twice")
                pins[pin] = (column, unescape(net))
        flop_fields = [row["clock_leaf"], row["chain"], row["position"]]
        chain = position = None
        if any(flop_fields) and not all(flop_fields):
            raise CheckError(f"{path}:{number}: {name} fills only some of clock_leaf, chain and position")
        if all(flop_fields):
            if not row["chain"].isdigit() or not row["position"].isdigit():
                raise CheckError(f"{path}:{number}: the chain and position of {name} are not whole numbers")
            chain, position = int(row["chain"]), int(row["position"])
        table[name] = {"line": number, "master": row["master"], "pins": pins,
                       "clock_leaf": unescape(row["clock_leaf"]) or None, "chain": chain, "position": position}
    if header is None:
        raise CheckError(f"{path} has no header line")
    return table


def pin_shape(name, pin):
    """The pin's one rectangle on the die, or None and what it has instead."""
    if pin["other_shapes"] or len(pin["shapes"]) != 1 or len(pin["origins"]) != 1:
        return None, f"{len(pin['shapes'])} rectangles, {pin['other_shapes']} other shapes, {len(pin['origins'])} placements"
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    x, y, orient = pin["origins"][0]
    if orient not in ORIENTATIONS:
        raise CheckError(f"pin {name} has the orientation {orient}, which the check does not know")
    a, b, c, d = ORIENTATIONS[orient]
    xs = [x + a * px + b * py for px, py in ((x0, y0), (x1, y1))]
    ys = [y + c * px + d * py for px, py in ((x0, y0), (x1, y1))]
    return (layer, (min(xs), min(ys), max(xs), max(ys))), None


def check_pin_table(report, layout, table, path):
    scale = layout["scale"]
    missing = sorted(set(table) - set(layout["pins"]))
    extra = sorted(set(layout["pins"]) - set(table))
    differing, largest, largest_pin = [], 0, None
    for name in sorted(set(table) & set(layout["pins"])):
        shape, reason = pin_shape(name, layout["pins"][name])
        layer, box = table[name]
        if shape is None:
            differing.append(f"{name} has {reason}")
        elif shape[0] != layer:
            differing.append(f"{name} on {shape[0]}, not {layer}")
        elif shape[1] != box:
            difference = max(abs(ours - theirs) for ours, theirs in zip(shape[1], box))
            differing.append(f"{name} off by {difference / scale:.3f} um")
            if difference > largest:
                largest, largest_pin = difference, name
    detail = f"{len(layout['pins'])} pins against {len(table)} in {path}, {len(differing)} differ"
    if largest_pin:
        detail += f", largest difference {largest / scale:.3f} um ({largest_pin})"
    if differing:
        detail += f"; {'; '.join(differing[:4])}"
    if missing:
        detail += f"; missing {', '.join(missing[:4])}"
    if extra:
        detail += f"; not in the table {', '.join(extra[:4])}"
    report.check("pin table", not differing and not missing and not extra, detail)


def spare_plan(settings):
    """Master of each cell of a spare cluster, by its name in the cluster."""
    cells, tie, vt = settings.get("spare_cells"), settings.get("spare_tie"), settings.get("spare_vt")
    if not isinstance(cells, list) or len(cells) % 2 or not isinstance(tie, str) or not isinstance(vt, str):
        raise CheckError("the settings lack spare_cells as pairs of name and master, spare_tie or spare_vt")
    plan = {name: f"{stem}_ASAP7_75t_{vt}" for name, stem in zip(cells[0::2], cells[1::2])}
    if len(plan) != len(cells) // 2 or "tie" in plan:
        raise CheckError("spare_cells repeats a name or uses the name tie")
    plan["tie"] = f"{tie}_ASAP7_75t_{vt}"
    return plan


def spare_clusters(layout, plan):
    """Spare instances by cluster and cell name, and the spare_* names that fit no cluster."""
    clusters, foreign = collections.defaultdict(dict), []
    for name in layout["cells"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if match and match.group(2) in plan:
            clusters[match.group(1)][match.group(2)] = name
        else:
            foreign.append(name)
    return dict(clusters), sorted(foreign)


def cell_centre(cell, masters):
    x, y, orient = cell["place"]
    width, height = masters[cell["master"]]["width"], masters[cell["master"]]["height"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x + width / 2, y + height / 2


def cluster_centre(members, layout, masters):
    centres = [cell_centre(layout["cells"][name], masters) for name in members.values() if layout["cells"][name]["place"]]
    if not centres:
        return None, 0.0
    centre = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
    return centre, max(math.dist(point, centre) for point in centres)


def check_spares(report, layout, masters, pins_of, settings, eco=None):
    """Cluster count, kinds and span, and every spare held on its tie, except those the ECO table lists."""
    plan = spare_plan(settings)
    expected = int(number(settings, "spare_cluster_count"))
    pitch = number(settings, "spare_pitch")
    for master in plan.values():
        if master not in masters:
            raise CheckError(f"no LEF gives the spare master {master}")
    tie_outputs = [pin for pin, direction in masters[plan["tie"]]["pins"].items() if direction == "OUTPUT"]
    if len(tie_outputs) != 1:
        raise CheckError(f"the tie master {plan['tie']} has {len(tie_outputs)} outputs")
    clusters, foreign = spare_clusters(layout, plan)

    # count the clusters and their cells
    faults = []
    if not clusters and expected:
        faults.append("the layout holds no spare cell")
    elif len(clusters) != expected:
        faults.append(f"{len(clusters)} clusters, {expected} expected")
    if foreign:
        faults.append(f"{len(foreign)} spare_* cells outside the plan ({', '.join(foreign[:3])})")
    kinds = collections.Counter()
    for cluster, members in sorted(clusters.items()):
        absent = [cell for cell in plan if cell not in members]
        if absent:
            faults.append(f"{cluster} lacks {', '.join(absent[:4])}")
        for cell, name in sorted(members.items()):
            master = layout["cells"][name]["master"]
            kinds[master.split("_ASAP7")[0]] += 1
            if master != plan[cell]:
                faults.append(f"{name} is {master}, not {plan[cell]}")
            if layout["cells"][name]["place"] is None:
                faults.append(f"{name} is not placed")

    # hold every input on the cluster's own tie and leave the outputs open
    tie_pin = tie_outputs[0]
    for cluster, members in sorted(clusters.items()):
        tie = members.get("tie")
        if tie is None:
            continue
        low = pins_of[tie].get(tie_pin)
        if low is None:
            faults.append(f"{tie} {tie_pin} is open")
        held = {(tie, tie_pin)}
        for cell, name in sorted(members.items()):
            master = layout["cells"][name]["master"]
            if master not in masters:
                raise CheckError(f"no LEF gives the size of {master} ({name})")
            for pin, direction in sorted(masters[master]["pins"].items()):
                net = pins_of[name].get(pin)
                if eco is not None and name in eco:
                    # A listed spare is a functional cell: its inputs may
                    # leave the tie and its outputs may drive. Inputs it keeps
                    # on the tie are held.
                    if direction == "INPUT" and low is not None and net == low:
                        held.add((name, pin))
                    continue
                if direction == "INPUT" and (low is None or net != low):
                    faults.append(f"{name} {pin} on {net or 'no net'}, not the tie")
                elif direction == "INPUT":
                    held.add((name, pin))
                elif direction == "OUTPUT" and net is not None and cell != "tie":
                    faults.append(f"{name} {pin} drives {net}")
        if low is not None:
            others = [f"{inst} {pin}" for inst, pin in layout["nets"][low]["ends"] if (inst, pin) not in held]
            if others:
                faults.append(f"tie net {low} also reaches {', '.join(others[:2])}")

    # measure the cluster span
    # A cluster wider than half the lattice pitch has been pulled apart by
    # the placer or a repair step and no longer serves its own area.
    span, widest = 0.0, None
    for cluster, members in clusters.items():
        _, local = cluster_centre(members, layout, masters)
        if local > span:
            span, widest = local, cluster
    if span > pitch / 2:
        faults.append(f"{widest} spreads {span:.1f} um from its centre, over half the {pitch:g} um pitch")

    cells = sum(len(members) for members in clusters.values())
    detail = (f"{len(clusters)} clusters of {len(plan) - 1} cells and a tie ({cells} cells), {expected} expected, "
              f"span at most {span:.2f} um" + (f" ({widest})" if widest else ""))
    if eco is not None:
        listed = sum(1 for members in clusters.values() for name in members.values() if name in eco)
        detail += f", {listed} of them listed in the ECO table and not held"
    if faults:
        detail += f"; {len(faults)} faults: {'; '.join(faults[:4])}"
    report.check("spare cells", not faults, detail)
    if kinds:
        report.note("spare masters", ", ".join(f"{stem} {count}" for stem, count in sorted(kinds.items())))


def check_eco_cells(report, layout, masters, pins_of, settings, eco, path):
    """Every listed cell is a spare of the plan with the listed master, and its pins are on the listed nets.

    A pin that the table does not list stays as a spare's: an input on the
    cluster's tie and an output open. A flop's clock pin is on its listed
    clock leaf, and only flops fill clock_leaf, chain and position.
    """
    plan = spare_plan(settings)
    tie_outputs = [pin for pin, direction in masters[plan["tie"]]["pins"].items() if direction == "OUTPUT"]
    clusters, _ = spare_clusters(layout, plan)
    faults, flops = [], 0
    for name, row in sorted(eco.items(), key=lambda item: item[1]["line"]):
        cell = layout["cells"].get(name)
        if cell is None:
            faults.append(f"{name} is no component of the layout")
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match or clusters.get(match.group(1), {}).get(match.group(2)) != name:
            faults.append(f"{name} is no spare cell")
            continue
        if match.group(2) == "tie":
            faults.append(f"{name} is its cluster's tie cell")
            continue
        master = cell["master"]
        if master != row["master"]:
            faults.append(f"{name} is {master}, not {row['master']} as listed")
            continue
        pins = masters[master]["pins"]
        listed = {pin: net for pin, (_, net) in row["pins"].items()}
        for pin, (column, _) in sorted(row["pins"].items()):
            wanted = "OUTPUT" if column == "output" else "INPUT"
            if pins.get(pin) != wanted:
                faults.append(f"{name} has no {wanted.lower()} {pin}, listed in its {column}")
        if flop_kind(master, masters):
            flops += 1
            if row["chain"] is None:
                faults.append(f"{name} is a flop without clock leaf, chain and position")
            elif listed.setdefault("CLK", row["clock_leaf"]) != row["clock_leaf"]:
                faults.append(f"{name} lists CLK={listed['CLK']} and the clock leaf {row['clock_leaf']}")
        elif row["chain"] is not None:
            faults.append(f"{name} is no flop but has a clock leaf, chain and position")
        tie = clusters[match.group(1)].get("tie")
        low = pins_of[tie].get(tie_outputs[0]) if tie and len(tie_outputs) == 1 else None
        for pin, direction in sorted(pins.items()):
            net = pins_of[name].get(pin)
            if pin in listed:
                if net != listed[pin]:
                    faults.append(f"{name} {pin} on {net or 'no net'}, listed on {listed[pin]}")
            elif direction == "INPUT" and (low is None or net != low):
                faults.append(f"{name} {pin} on {net or 'no net'}, neither listed nor on the tie")
            elif direction == "OUTPUT" and net is not None:
                faults.append(f"{name} {pin} drives {net}, which the table does not list")
    detail = f"{len(eco)} cells listed in {path}, {flops} of them flops"
    if faults:
        detail += f"; {len(faults)} faults: {'; '.join(faults[:4])}"
    report.check("eco cells", not faults, detail)


def check_routing(report, layout):
    bare = sorted(name for name, net in layout["nets"].items() if len(net["ends"]) > 1 and not net["routed"])
    report.check("routing", not bare, f"{len(layout['nets'])} nets, {len(bare)} of two or more ends without wires {bare[:3]}")


def check_layers(report, layout, settings):
    faults = []
    for key in ("signal_layers", "clock_layers"):
        if key not in settings or not re.fullmatch(r"M\d-M\d", str(settings[key])):
            raise CheckError(f"the settings lack {key} as a range such as M2-M7")
        low, high = settings[key].split("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            faults.append(f"{key} {settings[key]}")
    for key in ("pin_layer_horizontal", "pin_layer_vertical"):
        if settings.get(key) not in SIGNAL_LAYERS:
            faults.append(f"{key} {settings.get(key)}")
    for name, pin in layout["pins"].items():
        faults += [f"pin {name} on {layer}" for layer in pin["layers"] if layer not in SIGNAL_LAYERS]
    for name, net in layout["nets"].items():
        faults += [f"net {name} on {layer}" for layer in net["layers"] if layer not in SIGNAL_LAYERS]
    report.check("signal layers", not faults, "signals within M1-M7" if not faults else f"{len(faults)} faults {faults[:3]}")


def flop_kind(master, masters):
    """'scan' or 'plain' for a flip-flop master, None for any other cell."""
    pins = masters.get(master, {}).get("pins", {})
    if "CLK" not in pins or LATCH_MASTER.match(master) or CLOCK_GATE_MASTER.match(master):
        return None
    if not FLOP_MASTER.match(master):
        raise CheckError(f"{master} has a CLK pin but is no known flop, latch or clock gate")
    return "scan" if "SI" in pins else "plain"


def check_chains(report, layout, masters, pins_of, chain_count, eco=None):
    cells, nets = layout["cells"], layout["nets"]
    listed = eco if eco is not None else {}
    kinds = {master: flop_kind(master, masters) for master in {cell["master"] for cell in cells.values()}}

    def direction(inst, pin):
        return masters.get(cells[inst]["master"], {}).get("pins", {}).get(pin)

    def clock_of(inst):
        """The port that clocks a cell, through buffers, inverters and clock gates."""
        net_name = pins_of[inst].get("CLK")
        for _ in range(64):
            if net_name is None:
                return None
            ends = nets[net_name]["ends"]
            ports = [pin for where, pin in ends if where == "PIN"]
            if ports:
                return ports[0]
            drivers = [where for where, pin in ends if where != "PIN" and direction(where, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            net_name = pins_of[drivers[0]].get("CLK") or pins_of[drivers[0]].get("A")
        return None

    def next_links(net_name):
        """Scan inputs, lockup latches and scan outputs behind a net, through buffers."""
        found, queue, seen = [], [net_name], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets[current]["ends"]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("out", pin))
                    continue
                master = cells[inst]["master"]
                if kinds[master] == "scan" and pin == "SI":
                    found.append(("flop", inst))
                elif LATCH_MASTER.match(master) and pin == "D":
                    found.append(("latch", inst))
                elif PASS_MASTERS.match(master) and pin == "A" and pins_of[inst].get("Y"):
                    queue.append(pins_of[inst]["Y"])
        return found

    lengths, faults = [], []
    flops_of = {"scan": set(), "plain": set()}
    for name, cell in cells.items():
        if kinds[cell["master"]] and (not name.startswith("spare_") or name in listed):
            flops_of[kinds[cell["master"]]].add(name)
    visited = set()
    places = {}
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        if port not in layout["pins"]:
            faults.append(f"no port {port}")
            continue
        links = next_links(layout["pins"][port]["net"])
        flops, clock, end, last_flop, lockup = 0, None, None, None, None
        while True:
            if len(links) != 1:
                faults.append(f"chain {chain} branches or breaks after {flops} flops ({len(links)} next links)")
                break
            kind, target = links[0]
            if kind == "out":
                end = target
                break
            if kind == "latch":
                if clock_of(target) != clock:
                    faults.append(f"chain {chain}: lockup {target} is not clocked by its launching flop's clock {clock}")
                lockup = target
                links = next_links(pins_of[target]["Q"]) if pins_of[target].get("Q") else []
                continue
            if target in visited:
                faults.append(f"chain {chain} loops at {target}")
                break
            target_clock = clock_of(target)
            if clock is not None and target_clock != clock and lockup is None:
                faults.append(f"chain {chain}: {last_flop} ({clock}) to {target} ({target_clock}) without a lockup latch")
            if clock is not None and target_clock == clock and lockup is not None:
                faults.append(f"chain {chain}: lockup {lockup} inside the {clock} domain")
            clock, lockup, last_flop = target_clock, None, target
            flops += 1
            visited.add(target)
            places[target] = (chain, flops)
            links = next_links(pins_of[target]["QN"]) if pins_of[target].get("QN") else []
        if end is not None and end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends on {end}")
        if last_flop is not None and "sync_stage1" in last_flop:
            faults.append(f"chain {chain} ends on a synchronizer's first stage {last_flop}")
        lengths.append(flops)

    # hold every flop outside the spares on a chain and keep the spares off
    missing = sorted((flops_of["scan"] | flops_of["plain"]) - visited)
    plain = sorted(flops_of["plain"])
    spares = sorted(name for name in visited if name.startswith("spare_") and name not in listed)
    if missing:
        faults.append(f"off every chain: {', '.join(missing[:3])}")
    listed_flops = sorted((name for name in listed if name in cells and kinds[cells[name]["master"]]),
                          key=lambda name: listed[name]["line"])
    wrong_chain = [f"{name} on chain {places[name][0]}, listed on chain {listed[name]['chain']}"
                   for name in listed_flops if name in places and places[name][0] != listed[name]["chain"]]
    faults += wrong_chain
    if plain:
        faults.append(f"plain flops: {', '.join(plain[:3])}")
    if spares:
        faults.append(f"spares on a chain: {', '.join(spares[:3])}")
    if lengths:
        detail = f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops"
    else:
        detail = "no chain found"
    detail += f", {len(missing)} flops on no chain, {len(plain)} plain flops, {len(spares)} spare flops on a chain"
    if eco is not None:
        detail += (f", {sum(1 for name in listed_flops if name in places)} of {len(listed_flops)} listed spare flops "
                   f"on a chain, {len(wrong_chain)} on another chain than listed")
    # hold each listed flop to its place
    # A table position counts the flops ahead of it on its chain, so the
    # first flop after scan_in has position 0.
    if eco is not None:
        misplaced = [name for name in listed_flops
                     if name in places and places[name][1] - 1 != listed[name]["position"]]
        if misplaced:
            faults.append(f"listed flops at another position: {', '.join(misplaced[:3])}")
        detail += f", {len(misplaced)} at another position than listed"
    balanced = len(lengths) == chain_count and lengths and max(lengths) - min(lengths) <= 1
    report.check("scan chains", bool(balanced) and not faults, detail + ("" if not faults else "; " + "; ".join(faults[:4])))
    if eco is not None and listed_flops:
        report.note("eco flop places", "; ".join(
            f"{name} chain {places[name][0]} flop {places[name][1]} from scan_in (listed chain {listed[name]['chain']} "
            f"position {listed[name]['position']})" if name in places else f"{name} on no chain"
            for name in listed_flops))


def read_masters(settings, extra_lefs):
    """Masters of the technology, cell and memory LEFs of the settings and of any extra LEF."""
    lef_files = [settings.get("tech_lef")] if settings.get("tech_lef") else []
    cell_lefs = settings.get("cell_lefs")
    memory_lefs = settings.get("memory_lefs")
    if not isinstance(cell_lefs, list) or not isinstance(memory_lefs, list):
        raise CheckError("the settings lack cell_lefs or memory_lefs")
    return read_lefs(lef_files + cell_lefs + memory_lefs + extra_lefs)


def connections(layout):
    """The net on each pin of each instance."""
    pins_of = collections.defaultdict(dict)
    for net_name, net in layout["nets"].items():
        for inst, pin in net["ends"]:
            pins_of[inst][pin] = net_name
    return pins_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, or the routed one with --routed")
    parser.add_argument("--settings", required=True, help="flow settings (flow/settings.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond those of the settings; repeat for each")
    parser.add_argument("--eco-table", help="table of the spare cells a metal-only ECO uses (eco/<name>/cells.csv); "
                        "without it every spare is held as a spare")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--frozen", action="store_true", help="hold utilization to its target, once the outline is frozen")
    mode.add_argument("--routed", action="store_true", help="the DEF is routed: report utilization only and check the wires")
    args = parser.parse_args()

    report = Report()
    try:
        print(f"check_floorplan: reading {args.settings} and {args.def_file}")
        settings = read_settings(args.settings)
        margin = number(settings, "core_margin")
        core = (margin, margin, margin + number(settings, "core_width"), margin + number(settings, "core_height"))
        memory_names = settings.get("memory_masters")
        pin_table = settings.get("pin_table")
        if not isinstance(memory_names, list) or not isinstance(pin_table, str):
            raise CheckError("the settings lack memory_masters or pin_table")
        masters = read_masters(settings, args.lef)
        layout = read_def(args.def_file)
        table = read_pin_table(pin_table, layout["scale"])
        pins_of = connections(layout)
        print(f"check_floorplan: {len(layout['cells'])} components, {len(layout['nets'])} nets, {len(layout['pins'])} signal pins")
        eco = None
        if args.eco_table is not None:
            eco = read_eco_table(args.eco_table)
            listed_flops = sum(1 for row in eco.values() if row["chain"] is not None)
            print(f"check_floorplan: ECO table {args.eco_table}: {len(eco)} cells, {listed_flops} of them with a chain")

        # The utilization target holds the placed layout. The routed one
        # adds clock and repair buffers, so its figure is reported only.
        check_utilization(report, layout, masters, core, number(settings, "utilization_target"), args.frozen)
        boxes = check_macros(report, layout, masters, core, set(memory_names))
        check_channels(report, layout, boxes)
        check_pins(report, layout)
        check_pin_table(report, layout, table, pin_table)
        check_layers(report, layout, settings)
        if args.routed:
            check_routing(report, layout)
        check_spares(report, layout, masters, pins_of, settings, eco)
        if eco is not None:
            check_eco_cells(report, layout, masters, pins_of, settings, eco, args.eco_table)
        check_chains(report, layout, masters, pins_of, int(number(settings, "scan_chain_count")), eco)
    except CheckError as error:
        print(f"check_floorplan: ERROR: {error}", file=sys.stderr)
        return 2
    if report.failures:
        print(f"check_floorplan: FAILED: {', '.join(report.failures)}")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
