#!/usr/bin/env python3
# Pisces-RSB timing model fields

import argparse
import json
import re
import sys

POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12}


def fail(message):
    print(f"lib_fields: error: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def die_area(lef_text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_text, re.M)
    if not size:
        fail("the abstract has no SIZE")
    return float(size.group(1)) * float(size.group(2))


def leakage_watts(power_text, path):
    try:
        report = json.loads(power_text)
        return float(report["Total"]["leakage"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"no total leakage in {path}: {error}")


def global_derates(sdc_text):
    # the design-wide derates, as {(side, kind): factor}
    derates = {}
    for line in sdc_text.splitlines():
        fields = line.split()
        if not fields or fields[0] != "set_timing_derate":
            continue
        values = [field for field in fields[1:] if not field.startswith("-")]
        if len(values) != 1 or not re.match(r"^[0-9.]+$", values[0]):
            continue
        sides = [side for side in ("early", "late") if f"-{side}" in fields]
        kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in fields] or ["cell_delay", "net_delay"]
        for side in sides:
            for kind in kinds:
                derates[(side, kind)] = float(values[0])
    return derates


def scale_numbers(text, factor):
    def scaled(match):
        value = f"{float(match.group()) * factor:.2f}".rstrip("0").rstrip(".")
        return value if value != "-0" else "0"
    return re.sub(r"-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?", scaled, text)


def derate_output_arcs(lines, early, late):
    # Scale the delay tables of every clock-to-output arc. Groups with an
    # sdf_cond hold the early times.
    result = []
    direction = ""
    group = None
    depth = 0
    counts = {"early": 0, "late": 0}
    for line in lines:
        stripped = line.strip()
        if group is None:
            if re.match(r'^pin\("[^"]*"\)\s*\{', stripped):
                direction = ""
            match = re.match(r"^direction\s*:\s*(\w+)\s*;", stripped)
            if match:
                direction = match.group(1)
            if direction == "output" and re.match(r"^timing\s*\(\s*\)\s*\{", stripped):
                group = [line]
                depth = 1
                continue
            result.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue
        text = "\n".join(group)
        if re.search(r"timing_type\s*:\s*(rising_edge|falling_edge)\s*;", text):
            side = "early" if "sdf_cond" in text else "late"
            factor = early if side == "early" else late
            counts[side] += 1
            in_delay = False
            in_values = False
            for index, member in enumerate(group):
                member_stripped = member.strip()
                if re.match(r"^(cell_rise|cell_fall)\s*\(", member_stripped):
                    in_delay = True
                elif member_stripped == "}":
                    in_delay = False
                if in_delay and member_stripped.startswith("values("):
                    head, _, rest = member.partition("values(")
                    group[index] = head + "values(" + scale_numbers(rest, factor)
                    in_values = member_stripped.endswith("\\")
                elif in_values:
                    group[index] = scale_numbers(member, factor)
                    in_values = member_stripped.endswith("\\")
        result.extend(group)
        group = None
    return result, counts


def main():
    parser = argparse.ArgumentParser(description="Add the fields that the timing model writer leaves out.")
    parser.add_argument("--input", required=True, help="timing model as written")
    parser.add_argument("--output", required=True, help="timing model to hand off")
    parser.add_argument("--power", required=True, help="power report of the same corner, as JSON")
    parser.add_argument("--lef", required=True, help="abstract of the block, for the die area")
    parser.add_argument("--corner", required=True, help="corner name for the header")
    parser.add_argument("--sdc", required=True, help="constraints the model was written from, for the derates")
    args = parser.parse_args()

    text = read_text(args.input)
    print(f"lib_fields: reading {args.input}")
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if len(cells) != 1:
        fail(f"expected one cell, found {len(cells)}")
    unit = re.search(r"^\s*leakage_power_unit\s*:\s*\"?1(\w+)\"?\s*;", text, re.M)
    if not unit or unit.group(1) not in POWER_UNITS:
        fail("the model has no leakage power unit that this script knows")

    # name the generator
    lines = text.splitlines()
    if lines and lines[0].startswith("/*") and lines[0].endswith("*/"):
        lines = lines[1:]
    header = [
        f"/* Pisces-RSB timing model at {args.corner}",
        "   Generated by flow/views.tcl from the final routed database with the",
        "   router's timing model writer, then scripts/lib_fields.py, which sets",
        "   the area and leakage and derates the clock-to-output arcs. */",
    ]

    # derate the clock-to-output arcs
    # The writer derates the setup and hold checks of the inputs but leaves
    # the clock-to-output arcs and the insertion at their nominal delay. The
    # arcs take the design-wide derate here, which needs cells and nets to
    # share it. The insertion stays as written.
    derates = global_derates(read_text(args.sdc))
    for side in ("early", "late"):
        if (side, "cell_delay") not in derates or derates[(side, "cell_delay")] != derates.get((side, "net_delay")):
            fail(f"the constraints give no {side} derate common to cells and nets")
    early, late = derates[("early", "cell_delay")], derates[("late", "cell_delay")]
    lines, counts = derate_output_arcs(lines, early, late)
    if not counts["early"] or counts["early"] != counts["late"]:
        fail(f"expected an early and a late group for each clock-to-output arc, found {counts['early']} and {counts['late']}")
    print(f"lib_fields: {counts['late']} clock-to-output arcs derated by {early} early and {late} late")
    text = "\n".join(header + lines) + "\n"

    # set the area to the die outline
    # The writer gives the area of the cells inside, which is not what the
    # block takes up at the chip level.
    area = die_area(read_text(args.lef))
    cell_start = re.search(r"^\s*cell\s*\(", text, re.M).end()
    cell_area = re.compile(r"^([ \t]*)area\s*:\s*(\S+)\s*;", re.M).search(text, cell_start)
    if not cell_area:
        fail("the cell has no area line to replace")
    indent = cell_area.group(1)
    print(f"lib_fields: area {area:.3f} um2 from the abstract, in place of the writer's {cell_area.group(2)}")

    # add the leakage of the whole block at this corner
    if re.search(r"cell_leakage_power", text):
        fail("the model already has a leakage, so the writer has changed")
    watts = leakage_watts(read_text(args.power), args.power)
    leakage = watts / POWER_UNITS[unit.group(1)]
    fields = f"{indent}area : {area:.3f};\n{indent}cell_leakage_power : {leakage:.1f};"
    text = text[:cell_area.start()] + fields + text[cell_area.end():]
    print(f"lib_fields: leakage {watts * 1e6:.1f} uW from {args.power}")

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"lib_fields: wrote {args.output}")


if __name__ == "__main__":
    main()
