#!/usr/bin/env python3
# Pisces-RSB utilization report

import argparse
import re
import sys


def fail(message):
    print(f"report_utilization: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z_]+))?\s*;", body, re.M)
            if not size or not kind:
                fail(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "class": kind.group(1),
                "subclass": kind.group(2) or "",
            }
    return masters


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = float(units.group(1))

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        fail(f"{path}: no rows")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if match:
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)", match.group(3)) is not None
            components.append((match.group(1), match.group(2), placed))
    if len(components) != int(section.group(1)):
        fail(f"{path}: COMPONENTS says {section.group(1)} but {len(components)} were read")
    return dbu, rows, components


def main():
    parser = argparse.ArgumentParser(description="Report cell, tap and macro utilization of the core from a DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes; repeat for each")
    parser.add_argument("--site-height", type=float, default=0.27, help="row height in um")
    parser.add_argument("--max-pct", type=float, default=75.0, help="highest utilization that passes, in percent")
    args = parser.parse_args()

    print(f"report_utilization: reading {args.def_file} and {len(args.lef)} LEF files")
    masters = read_lef_masters(args.lef)
    dbu, rows, components = read_def(args.def_file)

    # the core is the box around all rows
    x0 = min(int(row[1]) for row in rows) / dbu
    y0 = min(int(row[2]) for row in rows) / dbu
    x1 = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows) / dbu
    y1 = max(int(row[2]) for row in rows) / dbu + args.site_height
    core_area = (x1 - x0) * (y1 - y0)

    # sum the areas by kind
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {kind: 0 for kind in areas}
    spare_area, spare_count = 0.0, 0
    unknown = set()
    unplaced = []
    for name, master, placed in components:
        if master not in masters:
            unknown.add(master)
            continue
        if not placed:
            unplaced.append(name)
        info = masters[master]
        if info["class"] == "BLOCK":
            kind = "macros"
        elif info["subclass"] == "WELLTAP":
            kind = "taps"
        elif info["subclass"] == "SPACER":
            kind = "fill"
        else:
            kind = "cells"
        areas[kind] += info["area"]
        counts[kind] += 1
        if kind == "cells" and name.replace("\\", "").startswith("spare_"):
            spare_area += info["area"]
            spare_count += 1
    if unknown:
        fail(f"{len(unknown)} masters not in the LEFs: {' '.join(sorted(unknown)[:10])}")

    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core_area
    print(f"report_utilization: core {x1 - x0:.3f} x {y1 - y0:.3f} um, {core_area:.1f} um2")
    for kind in ("cells", "taps", "macros", "fill"):
        print(f"report_utilization: {kind:7s} {counts[kind]:7d} instances, {areas[kind]:10.1f} um2, "
              f"{100.0 * areas[kind] / core_area:5.1f} % of the core")
    print(f"report_utilization: spares  {spare_count:7d} instances, {spare_area:10.1f} um2, "
          f"{100.0 * spare_area / core_area:5.1f} % of the core, counted among the cells")
    print(f"report_utilization: utilization (cells, taps and macros over the core) {utilization:.1f} %")
    print(f"report_utilization: utilization without the spare cells {100.0 * (used - spare_area) / core_area:.1f} %")

    failures = []
    if unplaced:
        failures.append(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    if counts["cells"] == 0 or counts["macros"] == 0:
        failures.append("no standard cells or no macros found")
    if utilization > args.max_pct:
        failures.append(f"utilization {utilization:.1f} % is over {args.max_pct:.1f} %")
    for failure in failures:
        print(f"report_utilization: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"report_utilization: PASS: every instance placed, utilization at most {args.max_pct:.1f} %")


if __name__ == "__main__":
    main()
