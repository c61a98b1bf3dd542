#!/usr/bin/env python3
# Pisces-RSB hand-off manifest

import argparse
import hashlib
import os
import sys

KINDS = {
    ".gds": "layout with the kit's cell layouts merged in",
    "_pg.v": "netlist with supply pins, for the chip's LVS",
    ".v": "final netlist, for simulation and equivalence",
    ".spef": "parasitics",
}


def fail(message):
    print(f"manifest: error: {message}")
    sys.exit(1)


def describe(path):
    for ending, kind in KINDS.items():
        if path.endswith(ending):
            corner = os.path.basename(path)[:-len(ending)].rsplit("_", 1)[-1].upper() if ending == ".spef" else ""
            return f"{kind} at {corner}" if corner else kind
    return "hand-off file"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the hand-off files that are not committed.")
    parser.add_argument("--output", required=True, help="manifest to write")
    parser.add_argument("files", nargs="+", help="files to list")
    args = parser.parse_args()

    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        fail("missing " + " ".join(missing))
    names = [os.path.basename(path) for path in args.files]
    if len(set(names)) != len(names):
        fail("two files share a name")

    # size and checksum of each file
    rows = []
    for path in args.files:
        print(f"manifest: {path}", flush=True)
        rows.append((path, describe(path), os.path.getsize(path), sha256(path)))

    lines = [
        "Pisces-RSB hand-off files",
        "=========================",
        "",
        "These files are handed off beside the views in this folder but are not kept in",
        "the repository. ``make manifest`` writes this list from the files as built. The",
        "GDS lies in the build folder and the others in its ``views`` folder. You can",
        "compare a received file with its size and SHA-256 checksum.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Contents",
        "     - Bytes",
        "     - SHA-256",
    ]
    for path, kind, size, digest in rows:
        lines += [f"   * - ``{os.path.basename(path)}``", f"     - {kind}", f"     - {size:,}", f"     - ``{digest}``"]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: wrote {args.output} with {len(rows)} files")


if __name__ == "__main__":
    main()
