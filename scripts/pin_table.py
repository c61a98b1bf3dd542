#!/usr/bin/env python3
# Pisces-RSB pin table

import argparse
import re
import subprocess
import sys

HEADER = ["pin", "layer", "x0", "y0", "x1", "y1"]
NUMBER = re.compile(r"-?\d+(\.\d+)?$")


def fail(message):
    print(f"pin_table: FAIL: {message}")
    sys.exit(1)


def read_source(args):
    if args.lef:
        try:
            with open(args.lef) as handle:
                return handle.read(), args.lef
        except OSError as error:
            fail(f"cannot read {args.lef}: {error}")
    path = f"{args.revision}:views/pisces_rsb.lef"
    result = subprocess.run(["git", "show", path], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git show {path} failed: {result.stderr.strip()}")
    return result.stdout, f"views/pisces_rsb.lef at {args.revision}"


def statement(tokens, index):
    """The words of the statement at index up to its semicolon, and the index after it."""
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        fail(f"statement '{' '.join(tokens[index:index + 6])}' has no closing semicolon")
    return tokens[index:end], end + 1


def read_port(tokens, index, pin):
    shapes, layer = [], None
    while index < len(tokens) and tokens[index] != "END":
        keyword = tokens[index]
        words, index = statement(tokens, index)
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if layer is None:
                fail(f"pin {pin}: a rectangle before any LAYER")
            corners = words[1:]
            if len(corners) != 4 or not all(NUMBER.match(word) for word in corners):
                fail(f"pin {pin}: cannot read 'RECT {' '.join(corners)}' as four numbers")
            shapes.append(("RECT", layer, corners))
        elif keyword in ("POLYGON", "VIA"):
            shapes.append((keyword, layer, words[1:]))
        elif keyword != "CLASS":
            fail(f"pin {pin}: unexpected '{' '.join(words)}' in a PORT")
    if index == len(tokens):
        fail(f"pin {pin}: PORT without END")
    return shapes, index + 1


def read_pin(tokens, index, pin):
    use, shapes = "SIGNAL", []
    while index < len(tokens):
        if tokens[index] == "END":
            if index + 1 < len(tokens) and tokens[index + 1] == pin:
                return {"name": pin, "use": use, "shapes": shapes}, index + 2
            fail(f"pin {pin}: stray END {tokens[index + 1] if index + 1 < len(tokens) else ''}")
        if tokens[index] == "PORT":
            port, index = read_port(tokens, index + 1, pin)
            shapes += port
            continue
        words, index = statement(tokens, index)
        if words[0] == "USE":
            use = words[1]
    fail(f"pin {pin} has no END {pin}")


def read_pins(text):
    text = re.sub(r"#[^\n]*", "", text)
    tokens = re.findall(r"[^\s;]+|;", text)
    macros = [index for index, token in enumerate(tokens) if token == "MACRO"]
    if len(macros) != 1:
        fail(f"expected one MACRO in the abstract, found {len(macros)}")
    macro = tokens[macros[0] + 1]
    index = macros[0] + 2
    pins, closed = [], False
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == macro:
            closed = True
            break
        if token == "PIN":
            pin, index = read_pin(tokens, index + 2, tokens[index + 1])
            pins.append(pin)
        elif token == "OBS":
            while index < len(tokens) and tokens[index] != "END":
                index += 1
            index += 1
        else:
            _, index = statement(tokens, index)
    if not closed:
        fail(f"macro {macro} has no END {macro}")

    # count the pin headers apart from the parse
    body = text.split(f"MACRO {macro}", 1)[1]
    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", body, re.M))
    if declared != len(pins):
        fail(f"the abstract declares {declared} pins but {len(pins)} were read")
    return macro, pins


def main():
    parser = argparse.ArgumentParser(description="Write the table of the block's signal pins from its abstract.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef", help="abstract of the block")
    source.add_argument("--revision", help="git revision whose views/pisces_rsb.lef is read")
    parser.add_argument("--release", required=True, help="release that the abstract belongs to, for the table's heading")
    parser.add_argument("--output", required=True, help="pin table to write (flow/pins.csv)")
    args = parser.parse_args()

    text, origin = read_source(args)
    print(f"pin_table: reading {origin}")
    macro, pins = read_pins(text)

    # keep one rectangle a signal pin
    rows, faults, supplies = [], [], 0
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies += 1
            continue
        kinds = [shape[0] for shape in pin["shapes"]]
        if kinds != ["RECT"]:
            faults.append(f"{pin['name']} ({', '.join(kinds) or 'no shape'})")
            continue
        _, layer, corners = pin["shapes"][0]
        rows.append([pin["name"], layer] + corners)
    if faults:
        fail(f"{len(faults)} signal pins are not a single rectangle: {'; '.join(faults[:5])}")
    if len(rows) + supplies != len(pins):
        fail(f"{len(rows)} signal and {supplies} supply pins written of {len(pins)} read")

    # write the table
    lines = [
        f"# Pin table of {macro}, generated by scripts/pin_table.py from {origin},",
        f"# the abstract of release {args.release}. Do not edit it by hand, run the script again.",
        "# Coordinates are in um, as in the abstract.",
        ",".join(HEADER),
    ]
    lines += [",".join(row) for row in rows]
    try:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {args.output}: {error}")
    layers = sorted({row[1] for row in rows})
    counts = ", ".join(f"{sum(row[1] == layer for row in rows)} on {layer}" for layer in layers)
    print(f"pin_table: {len(rows)} signal pins ({counts}) and {supplies} supply pins left out, written to {args.output}")


if __name__ == "__main__":
    main()
