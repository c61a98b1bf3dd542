#!/usr/bin/env python3
# Pisces-RSB coefficient memory abstract

import argparse
import os
import re
import sys

MACRO = "fakeregfile_128x64"
RECT = re.compile(r"^(\s*RECT\s+)(\S+)(\s+\S+\s+\S+\s+\S+\s*;\s*)$")


def fail(message):
    print(f"regfile_lef: error: {message}")
    sys.exit(1)


def parse_args():
    kit_lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef", f"{MACRO}.lef")
    parser = argparse.ArgumentParser(description=f"Copy the kit's {MACRO} abstract with its M4 supply straps set back from the pin edge.")
    parser.add_argument("--input", default=kit_lef, help="the kit's abstract")
    parser.add_argument("--output", default=os.path.join("build", "kit", f"{MACRO}.lef"), help="the copy to write")
    parser.add_argument("--old-start", default="0.048", help="strap start in the kit's abstract (um)")
    parser.add_argument("--new-start", default="0.096", help="strap start in the copy (um)")
    parser.add_argument("--straps", type=int, default=44, help="M4 straps expected on each of VDD and VSS")
    return parser.parse_args()


def main():
    args = parse_args()
    print(f"regfile_lef: reading {args.input}")
    try:
        with open(args.input) as source:
            lines = source.read().split("\n")
    except OSError as error:
        fail(f"cannot read {args.input}: {error}")
    if not any(line.strip() == f"MACRO {MACRO}" for line in lines):
        fail(f"{args.input} holds no macro {MACRO}")

    # move the M4 rectangles of the supply pins
    # Only RECT lines inside a PORT of PIN VDD or PIN VSS on LAYER M4 count as
    # straps. Each must start at the old x, so a changed kit stops the script.
    pin = None
    layer = None
    straps = {"VDD": 0, "VSS": 0}
    unexpected = []
    changed_lines = set()
    output = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            pin = words[1]
            layer = None
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        match = RECT.match(line)
        if match and pin in straps and layer == "M4":
            head, x0, tail = match.groups()
            if x0 != args.old_start:
                unexpected.append(f"line {number}: {pin} strap starts at {x0}")
            else:
                line = head + args.new_start + tail
                straps[pin] += 1
                changed_lines.add(number)
        output.append(line)

    # check that exactly the straps changed
    if unexpected:
        fail("straps not at the expected start: " + "; ".join(unexpected[:5]))
    if straps["VDD"] != args.straps or straps["VSS"] != args.straps:
        fail(f"found {straps['VDD']} VDD and {straps['VSS']} VSS straps on M4, expected {args.straps} of each")
    differing = [number for number, (old, new) in enumerate(zip(lines, output), 1) if old != new]
    if len(output) != len(lines) or set(differing) != changed_lines:
        fail(f"{len(differing)} lines differ from the kit's abstract, expected {len(changed_lines)}")
    for number in differing:
        if lines[number - 1].replace(args.old_start, args.new_start, 1) != output[number - 1]:
            fail(f"line {number} changed beyond its start coordinate")

    # write the copy
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as target:
        target.write("\n".join(output))
    print(f"regfile_lef: moved {straps['VDD']} VDD and {straps['VSS']} VSS straps on M4 from x = {args.old_start} to {args.new_start} um")
    print(f"regfile_lef: wrote {args.output}, {len(differing)} of {len(lines)} lines changed")


if __name__ == "__main__":
    main()
