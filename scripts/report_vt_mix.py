#!/usr/bin/env python3
# Pisces-RSB threshold voltage mix

import argparse
import re
import sys

VT_SUFFIXES = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


def fail(message):
    print(f"report_vt_mix: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail("the DEF has no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_from_verilog(text):
    text = re.sub(r"//.*", "", text)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(", text, re.M)


def vt_of(master):
    for suffix, vt in VT_SUFFIXES.items():
        if master.endswith(suffix):
            return vt
    return None


def main():
    parser = argparse.ArgumentParser(description="Report the share of SLVT, RVT and LVT cells.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="final DEF")
    source.add_argument("--netlist", help="final Verilog netlist")
    parser.add_argument("--check", action="store_true", help="fail unless RVT is at least 30 %% and SLVT at most 35 %%")
    args = parser.parse_args()

    path = args.def_file or args.netlist
    print(f"report_vt_mix: reading {path}")
    text = read_text(path)
    masters = masters_from_def(text) if args.def_file else masters_from_verilog(text)

    # count logic cells by class, leaving out fill, decap, taps and macros
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    skipped = 0
    for master in masters:
        if PHYSICAL.match(master):
            skipped += 1
            continue
        vt = vt_of(master)
        if vt is None:
            skipped += 1
            continue
        counts[vt] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells found in {path}")

    print(f"report_vt_mix: {total} logic cells, {skipped} fill, tap and macro instances left out")
    for vt in ("SLVT", "LVT", "RVT"):
        print(f"report_vt_mix: {vt:4s} {counts[vt]:7d} cells {100.0 * counts[vt] / total:5.1f} %")

    if not args.check:
        return
    rvt = 100.0 * counts["RVT"] / total
    slvt = 100.0 * counts["SLVT"] / total
    failures = []
    if rvt < 30.0:
        failures.append(f"RVT is {rvt:.1f} %, under 30 %")
    if slvt > 35.0:
        failures.append(f"SLVT is {slvt:.1f} %, over 35 %")
    for failure in failures:
        print(f"report_vt_mix: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("report_vt_mix: PASS: RVT at least 30 % and SLVT at most 35 %")


if __name__ == "__main__":
    main()
