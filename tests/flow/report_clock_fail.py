#!/usr/bin/env python3
# Clock report with a broken ECO table

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
REPORT = ROOT / "scripts" / "report_clock.tcl"
sys.path.insert(0, str(ROOT / "scripts"))
from check_floorplan import ECO_TABLE_HEADER, CheckError, read_eco_table  # noqa: E402


def say(message):
    print(f"report_clock_fail: {message}", flush=True)


def stop(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run the clock report on a good layout with a broken copy of its ECO table.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose spares the table lists")
    parser.add_argument("--eco-table", required=True, help="table of the spare cells that the layout's ECO uses")
    parser.add_argument("--work", required=True, help="folder for the broken table, the report and its parasitics")
    parser.add_argument("--corner", default="tt", choices=["ss", "tt", "ff"])
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    work = Path(os.path.abspath(args.work))
    try:
        eco = read_eco_table(args.eco_table)
    except CheckError as error:
        stop(str(error))
    lines = [line for line in open(args.eco_table).read().split("\n") if line.strip() and not line.lstrip().startswith("#")]
    rows = [next(csv.reader([line])) for line in lines[1:]]
    flops = [row for row in rows if row[0] in eco and eco[row[0]]["chain"] is not None]
    if not flops:
        stop(f"{args.eco_table} lists no flop")
    text = open(args.def_file).read()
    spares = sorted(set(re.findall(r"^\s*- (spare_c\d+_flop_\d+) (SDF\S+)", text, re.M)))
    unlisted = [(name, master) for name, master in spares if name not in eco]
    if not unlisted:
        stop(f"{args.def_file} has no unlisted spare flop")

    # break the table two ways at once
    # The first listed flop is dropped, so that a clk sink is an unlisted
    # spare, and an unlisted spare flop still on its tie is added as a flop.
    dropped = flops[0][0]
    added, master = unlisted[0]
    low = f"spare_{added.split('_')[1]}_low"
    broken = [row for row in rows if row[0] != dropped]
    broken.append([added, master, "trial: listed but on its tie", "", "", low, "0", "1"])
    table = work / "broken.csv"
    with open(table, "w", newline="") as handle:
        handle.write("# trial table of report_clock_fail.py\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(ECO_TABLE_HEADER)
        writer.writerows(broken)
    say(f"{dropped} dropped from {args.eco_table} and {added} added, in {table}")

    # report the clock on a link to the layout
    # The report writes its parasitics beside the DEF it reads, so it reads a
    # link in the work folder.
    layout = work / "layout.def"
    if layout.is_symlink() or layout.exists():
        layout.unlink()
    layout.symlink_to(Path(args.def_file).resolve())
    environment = dict(os.environ, CLOCK_CORNER=args.corner, CLOCK_DEF=str(layout), ECO_TABLE=str(table))
    command = [os.environ.get("OPENROAD", "openroad"), "-exit", str(REPORT)]
    say(f"running the {args.corner} report, log in {work / 'report.log'}")
    with open(work / "report.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT)
    report = [line for line in open(work / "report.log").read().split("\n") if line.startswith("report_clock:")]
    prefix = f"report_clock: {args.corner}: "
    wanted = {
        "the listed spare flop on its tie": f"{prefix}FAIL: 1 listed spare flops are no clk sinks, for example {added}/CLK",
        "the unlisted spare flop on a clk leaf": f"{prefix}FAIL: 1 unlisted spare flops are clk sinks, for example {dropped}/CLK",
    }
    count = next((line for line in report if "spare flops listed in" in line), None)
    errors = 0
    if result.returncode != 1:
        say(f"FAIL: the report ended with exit {result.returncode}, not 1")
        errors += 1
    if count:
        say(count)
    else:
        say("FAIL: the report does not count the listed spare flops among the clk sinks")
        errors += 1
    for trial, line in wanted.items():
        if line in report:
            say(f"{trial} fails as it must: {line[len(prefix):]}")
        else:
            say(f"FAIL: the report does not say: {line}")
            errors += 1
    others = [line for line in report if "FAIL" in line and line not in wanted.values()]
    if others:
        say(f"FAIL: the report fails for other reasons too: {'; '.join(others)}")
        errors += 1
    if errors:
        print("\n".join(report))
        return 1
    say("the clock report fails on the broken table as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
