#!/usr/bin/env python3
"""Patched sources of a functional ECO"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"eco_sources: {message}", file=sys.stderr)
    sys.exit(1)


def apply_patch(src, patch):
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(src),
                             "-i", str(patch.resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--eco", required=True, help="the ECO's folder, with its patches")
    parser.add_argument("--out", required=True, help="the build folder of the patched sources")
    parser.add_argument("--fault", help="plant this fault patch in the patched copy and stop")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    src = out / "src"

    # plant a fault in the copy
    # The patch names the sources as the repository does, so it is applied
    # from inside the copy. A path through the build folder's link would be
    # refused by patch.
    if args.fault:
        apply_patch(src, Path(args.fault))
        print(f"eco_sources: planted {args.fault} in {src}")
        return

    if src.exists():
        shutil.rmtree(src)
    # copy the sources
    sources = list(design["files"]) + list(design["bench"]["files"])
    for name in sources:
        target = src / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)

    # apply the ECO's patches
    patches = sorted(Path(args.eco).glob("*.patch"))
    if not patches:
        fail(f"no patches in {args.eco}")
    for patch in patches:
        apply_patch(src, patch)
        print(f"eco_sources: applied {patch}")

    # name the copies in a design description of their own
    patched = dict(design)
    patched["files"] = [str(src / name) for name in design["files"]]
    bench = dict(design["bench"])
    bench["files"] = [str(src / name) for name in design["bench"]["files"]]
    patched["bench"] = bench
    patched["model"] = str(src / design["model"])
    (out / "design.json").write_text(json.dumps(patched, indent=2) + "\n")

    print(f"eco_sources: {len(sources)} sources in {src}, {len(bench['plusargs'])} testbench runs")

if __name__ == "__main__":
    main()
