#!/usr/bin/env python3
# Power by part

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

MEMORY_PARTS = {
    "fakeram_256x128": "sample banks",
    "fakeregfile_64x64": "prefix staging memories",
    "fakeregfile_128x64": "coefficient memory",
}
PART_ORDER = list(MEMORY_PARTS.values()) + ["clock tree buffers", "clock gates", "registers and latches", "other logic",
                                            "spare cells"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")
FILL = re.compile(r"^(FILLER|FILLERxp|TAPCELL|DECAP)")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"power_by_part: FAIL: {message}")
    sys.exit(1)


def read_clock_list(path):
    # read the instance names of the clock report's power listing
    names = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or line.startswith("-") or words[0] in ("Internal", "Power"):
            continue
        if len(words) != 5:
            fail(f"{path}:{number}: cannot read the line '{line.strip()}'")
        try:
            [float(word) for word in words[:4]]
        except ValueError:
            fail(f"{path}:{number}: cannot read the line '{line.strip()}'")
        names.append(words[4].replace("\\", ""))
    if not names:
        fail(f"{path} lists no clock network cells")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description="Sum the power check's per-instance power into the parts of the block.")
    parser.add_argument("--run", required=True, type=Path, help="folder of a sign-off run with the power check")
    parser.add_argument("--clock-list", required=True, type=Path, help="the clock report's power listing at TT")
    parser.add_argument("--limits", default=Path("signoff/pisces_rsb.limits.toml"), type=Path)
    args = parser.parse_args()

    # read the run
    instances_file = args.run / "power" / "instances.tsv"
    report_file = args.run / "report.json"
    for path in (instances_file, report_file, args.clock_list, args.limits):
        if not path.is_file():
            fail(f"missing {path}")
    print(f"power_by_part: reading {instances_file}")
    report = json.loads(report_file.read_text())
    power_mw = report.get("figures", {}).get("power_mw")
    if power_mw is None:
        fail(f"{report_file} has no power_mw figure")
    macro_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
    clock_names = read_clock_list(args.clock_list)

    # sum each part
    parts = {part: {"cells": 0, "dynamic": 0.0, "leakage": 0.0} for part in PART_ORDER}
    seen = set()
    full_load = 0.0
    lines = instances_file.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{instances_file} does not start with the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{instances_file}:{number}: {len(fields)} fields, expected {len(HEADER)}")
        name, cell = fields[0].replace("\\", ""), fields[1]
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{instances_file}:{number}: cannot read the figures of {name}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{instances_file}:{number}: the figures of {name} do not add up to its total")
        if name in seen:
            fail(f"{instances_file}:{number}: {name} is listed twice")
        seen.add(name)
        if cell in MEMORY_PARTS:
            part = MEMORY_PARTS[cell]
            if cell not in macro_mw:
                fail(f"no full-load figure for {cell} in {args.limits}")
            full_load += macro_mw[cell]
        elif name.startswith("spare_"):
            if name in clock_names:
                fail(f"{instances_file}:{number}: spare cell {name} is in the clock network")
            part = "spare cells"
        elif name in clock_names:
            part = "clock gates" if cell.startswith("ICG") else "clock tree buffers"
        elif FILL.match(cell):
            if total != 0.0:
                fail(f"{instances_file}:{number}: fill or tap cell {name} draws power")
            continue
        elif SEQUENTIAL.match(cell):
            part = "registers and latches"
        else:
            part = "other logic"
        parts[part]["cells"] += 1
        parts[part]["dynamic"] += (internal + switching) * 1e3
        parts[part]["leakage"] += leakage * 1e6
    missing = sorted(clock_names - seen)
    if missing:
        fail(f"{len(missing)} clock network cells of the clock report are not in the run, for example {missing[0]}")

    # check the sum against the run's figure
    # The power check adds each memory's configured full-load figure to what
    # its view gives, so the instances sum to power_mw less those figures.
    summed = sum(part["dynamic"] + part["leakage"] * 1e-3 for part in parts.values())
    if abs(summed + full_load - power_mw) > 0.001 * power_mw:
        fail(f"the instances sum to {summed:.2f} mW, which with {full_load:.1f} mW of full-load memory figures "
             f"is not the run's power_mw of {power_mw:.2f}")

    # print the table
    print(f"power_by_part: run {args.run}, clock network from {args.clock_list} ({len(clock_names)} cells)")
    print(f"{'Part':<26}{'Cells':>8}{'Power (mW)':>12}{'Dynamic (mW)':>14}{'Leakage (uW)':>14}")
    for name in PART_ORDER:
        part = parts[name]
        power = part["dynamic"] + part["leakage"] * 1e-3
        print(f"{name:<26}{part['cells']:>8}{power:>12.1f}{part['dynamic']:>14.1f}{part['leakage']:>14.1f}")
    memories = sum(parts[name]["dynamic"] + parts[name]["leakage"] * 1e-3 for name in MEMORY_PARTS.values())
    clock = sum(parts[name]["dynamic"] + parts[name]["leakage"] * 1e-3 for name in ("clock tree buffers", "clock gates"))
    clock_leakage = parts["clock tree buffers"]["leakage"] + parts["clock gates"]["leakage"]
    logic_leakage = sum(parts[name]["leakage"] for name in PART_ORDER if name not in MEMORY_PARTS.values())
    print(f"power_by_part: memories {memories:.1f} mW from their views (estimate), clock network {clock:.1f} mW")
    print(f"power_by_part: leakage of the logic cells {logic_leakage:.1f} uW, of the clock network {clock_leakage:.1f} uW, "
          f"of the spare cells {parts['spare cells']['leakage']:.1f} uW")
    print(f"power_by_part: instances {summed:.1f} mW, with {full_load:.1f} mW of full-load memory figures "
          f"{summed + full_load:.1f} mW, the run's power_mw {power_mw:.1f}")


if __name__ == "__main__":
    main()
