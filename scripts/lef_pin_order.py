#!/usr/bin/env python3
"""Put the PIN blocks of a macro abstract into the order of a reference abstract.

The drain interrupt ECO reads its layout back from DEF, which creates the
supply terminals before the signal pins, so the abstract writer lists VDD and
VSS first where release 1.2 lists them last. The content of each block is kept
as written; only the order changes. Every PIN of the input must be in the
reference and the reverse, or the script fails.
"""
import argparse
import re
import sys


def split(text):
    """Header, PIN blocks by name in order, and trailer of one LEF macro."""
    blocks = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M))
    if not blocks:
        sys.exit("lef_pin_order: no PIN blocks")
    first, last = blocks[0].start(), blocks[-1].end()
    between = text[first:last]
    joined = "".join(m.group(0) for m in blocks)
    if between != joined:
        sys.exit("lef_pin_order: text between the PIN blocks, which this script does not keep")
    return text[:first], [(m.group(1), m.group(0)) for m in blocks], text[last:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="abstract as written")
    parser.add_argument("--reference", required=True, help="abstract whose pin order is kept")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    head, pins, tail = split(open(args.input).read())
    _, ref_pins, _ = split(open(args.reference).read())
    by_name = dict(pins)
    ref_names = [name for name, _ in ref_pins]
    if sorted(by_name) != sorted(ref_names) or len(by_name) != len(pins):
        missing = sorted(set(ref_names) ^ set(by_name))
        sys.exit(f"lef_pin_order: the pins differ from the reference: {' '.join(missing[:10]) or 'a repeated name'}")
    with open(args.output, "w") as out:
        out.write(head + "".join(by_name[name] for name in ref_names) + tail)
    moved = sum(1 for a, b in zip([n for n, _ in pins], ref_names) if a != b)
    print(f"lef_pin_order: {len(pins)} pins, {moved} in another place than written, order of {args.reference}")


if __name__ == "__main__":
    main()
