#!/usr/bin/env python3
"""Floorplan and scan check of a placed Pisces-RSB layout."""

import argparse
import collections
import os
import re
import sys

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
FLOP_MASTER = re.compile(r"SDFH")
LATCH_MASTER = re.compile(r"DLL")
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


def sections(text):
    """The DEF's sections by keyword, each as the list of its statements."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = [part.strip() for part in re.split(r";\s*\n", match.group(2)) if part.strip()]
    return found


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the DEF {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA: not a DEF of a placed design")
    scale = float(units.group(1))
    found = sections(text)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in found:
            raise CheckError(f"{path} has no {needed} section")
    layout = {"die": [int(value) / scale for value in die.groups()], "cells": {}, "pins": {}, "nets": {}, "blockages": []}
    for entry in found["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+)(?:.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+))?", entry, re.S)
        if not match:
            raise CheckError(f"{path}: cannot read the component '{entry[:80]}'")
        name, master, x, y, orient = match.groups()
        place = None if x is None else (int(x) / scale, int(y) / scale, orient)
        layout["cells"][unescape(name)] = {"master": master, "place": place}
    for entry in found["PINS"]:
        match = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not match or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layers = re.findall(r"\+ LAYER (\w+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layout["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layers": layers,
            "place": None if not placed else (int(placed.group(1)) / scale, int(placed.group(2)) / scale),
        }
    for entry in found["NETS"]:
        match = re.match(r"- (\S+)", entry)
        if not match:
            raise CheckError(f"{path}: cannot read the net '{entry[:80]}'")
        head = entry.split("+", 1)[0]
        ends = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
        layout["nets"][unescape(match.group(1))] = {"ends": ends, "layers": layers}
    for entry in found.get("BLOCKAGES", []):
        match = re.match(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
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
    area = 0.0
    for name, cell in layout["cells"].items():
        if SKIPPED_MASTERS.match(cell["master"]):
            continue
        if cell["master"] not in masters:
            raise CheckError(f"no LEF gives the size of {cell['master']} ({name})")
        size = masters[cell["master"]]
        area += size["width"] * size["height"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    detail = f"{utilization:.1%} of {core_area:.0f} um2 ({area:.0f} um2 of cells and memories), target {target:.0%} +- 1 point"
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


def check_chains(report, layout, masters, chain_count):
    cells, nets = layout["cells"], layout["nets"]
    pins_of = collections.defaultdict(dict)
    for net_name, net in nets.items():
        for inst, pin in net["ends"]:
            pins_of[inst][pin] = net_name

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
                if FLOP_MASTER.match(master) and pin == "SI":
                    found.append(("flop", inst))
                elif LATCH_MASTER.match(master) and pin == "D":
                    found.append(("latch", inst))
                elif PASS_MASTERS.match(master) and pin == "A" and pins_of[inst].get("Y"):
                    queue.append(pins_of[inst]["Y"])
        return found

    lengths, faults = [], []
    scan_flops = {name for name, cell in cells.items() if FLOP_MASTER.match(cell["master"])}
    visited = set()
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
            links = next_links(pins_of[target]["QN"]) if pins_of[target].get("QN") else []
        if end is not None and end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends on {end}")
        if last_flop is not None and "sync_stage1" in last_flop:
            faults.append(f"chain {chain} ends on a synchronizer's first stage {last_flop}")
        lengths.append(flops)
    missing = len(scan_flops - visited)
    if lengths:
        detail = f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {missing} scan flops on no chain"
    else:
        detail = "no chain found"
    balanced = len(lengths) == chain_count and lengths and max(lengths) - min(lengths) <= 1 and missing == 0
    report.check("scan chains", bool(balanced) and not faults, detail + ("" if not faults else "; " + "; ".join(faults[:4])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings (flow/settings.tcl)")
    parser.add_argument("--frozen", action="store_true", help="hold utilization to its target, once the outline is frozen")
    args = parser.parse_args()

    report = Report()
    try:
        print(f"check_floorplan: reading {args.settings} and {args.def_file}")
        settings = read_settings(args.settings)
        margin = number(settings, "core_margin")
        core = (margin, margin, margin + number(settings, "core_width"), margin + number(settings, "core_height"))
        lef_files = [settings.get("tech_lef")] if settings.get("tech_lef") else []
        cell_lefs = settings.get("cell_lefs")
        memory_names = settings.get("memory_masters")
        memory_lefs = settings.get("memory_lefs")
        if not isinstance(cell_lefs, list) or not isinstance(memory_names, list) or not isinstance(memory_lefs, list):
            raise CheckError("the settings lack cell_lefs, memory_masters or memory_lefs")
        lef_files += cell_lefs + memory_lefs
        masters = read_lefs(lef_files)
        layout = read_def(args.def_file)
        print(f"check_floorplan: {len(layout['cells'])} components, {len(layout['nets'])} nets, {len(layout['pins'])} signal pins")

        check_utilization(report, layout, masters, core, number(settings, "utilization_target"), args.frozen)
        boxes = check_macros(report, layout, masters, core, set(memory_names))
        check_channels(report, layout, boxes)
        check_pins(report, layout)
        check_layers(report, layout, settings)
        check_chains(report, layout, masters, int(number(settings, "scan_chain_count")))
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
