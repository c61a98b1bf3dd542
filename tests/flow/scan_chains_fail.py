#!/usr/bin/env python3
# Scan chain trace with an ECO table, on broken copies of the table

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

TRACE = Path(__file__).resolve().parents[2] / "scripts" / "scan_chains.py"
sys.path.insert(0, str(TRACE.parent))
from check_floorplan import ECO_TABLE_HEADER, CheckError, read_eco_table  # noqa: E402

FAULT = re.compile(r"^scan chains: FAULT (.*)$", re.M)


def say(message):
    print(f"scan_chains_fail: {message}", flush=True)


def stop(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def table_rows(path):
    rows = []
    for line in open(path).read().split("\n"):
        if line.strip() and not line.lstrip().startswith("#"):
            rows.append(next(csv.reader([line])))
    return rows[1:]


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        handle.write("# trial table of scan_chains_fail.py\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(ECO_TABLE_HEADER)
        writer.writerows(rows)


def run_trace(netlist, table, work):
    command = [sys.executable, str(TRACE), str(netlist), "--output", str(Path(work) / "chains.txt"), "--eco-table", str(table)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, FAULT.findall(result.stdout)


def main():
    parser = argparse.ArgumentParser(description="Run the scan chain trace with broken copies of an ECO table.")
    parser.add_argument("--netlist", required=True, help="netlist of the layout that the table describes")
    parser.add_argument("--eco-table", required=True, help="table of the spare cells that the layout's ECO uses")
    parser.add_argument("--work", required=True, help="folder for the trial tables")
    parser.add_argument("--keep", action="store_true", help="keep the trial tables")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        eco = read_eco_table(args.eco_table)
    except CheckError as error:
        stop(str(error))
    rows = table_rows(args.eco_table)
    flops = [row for row in rows if row[0] in eco and eco[row[0]]["chain"] is not None]
    if not flops:
        stop(f"{args.eco_table} lists no flop")
    say(f"reading {args.netlist}, ECO table {args.eco_table} with {len(eco)} cells, {len(flops)} of them flops")
    text = open(args.netlist).read()
    spares = sorted(set(re.findall(r"^\s*(SDF\w+)\s+\\?(spare_c\d+_flop_\d+)\s*\(", text, re.M)), key=lambda item: item[1])
    unlisted = [(master, name) for master, name in spares if name not in eco]
    if not unlisted:
        stop("the netlist has no unlisted spare flop")
    errors = 0

    # trace the good netlist with its table
    result, faults = run_trace(args.netlist, args.eco_table, args.work)
    if result.returncode != 0 or faults:
        say(f"FAIL: the good netlist does not pass (exit {result.returncode}, faults {'; '.join(faults) or 'none'})")
        print(result.stdout + result.stderr)
        errors += 1
    else:
        say("the good netlist passes with its table")

    # break the table one way at a time
    first = flops[0]
    chain = int(first[6])
    master, spare = unlisted[0]
    trials = [
        ("flop_off_chain", f"{spare} listed as a flop of chain 0 while it waits on its tie",
         rows + [[spare, master, "trial: listed but on no chain", "", "", f"spare_{spare.split('_')[1]}_low", "0", "1"]],
         rf"^1 scan flops are on no chain, such as {re.escape(spare)}$"),
        ("row_dropped", f"{first[0]} dropped from the table while it is on chain {chain}",
         [row for row in rows if row is not first],
         rf"^1 spare flops are on a chain, such as {re.escape(first[0])}$"),
        ("wrong_chain", f"{first[0]} listed on chain {(chain + 1) % 12}",
         [row if row is not first else row[:6] + [str((chain + 1) % 12)] + row[7:] for row in rows],
         rf"^{re.escape(first[0])} is on chain {chain}, listed on chain {(chain + 1) % 12}$"),
        ("absent", "spare_c99_flop_0 listed, which the netlist lacks",
         rows + [["spare_c99_flop_0", first[1], "trial: no such cell", "", "", first[5], first[6], first[7]]],
         r"^spare_c99_flop_0, listed in the ECO table, is not in the netlist$"),
    ]
    for label, what, trial_rows, wanted in trials:
        path = Path(args.work) / f"{label}.csv"
        write_table(path, trial_rows)
        result, faults = run_trace(args.netlist, path, args.work)
        if result.returncode != 1 or len(faults) != 1 or not re.match(wanted, faults[0]):
            say(f"FAIL: {label} ({what}): exit {result.returncode}, faults {'; '.join(faults) or 'none'}, expected one like {wanted}")
            print(result.stdout + result.stderr)
            errors += 1
        else:
            say(f"{label} ({what}) fails as it must: {faults[0]}")
        if not args.keep:
            path.unlink()

    if errors:
        say(f"FAIL: {errors} of {len(trials) + 1} runs did not end as expected")
        return 1
    say("every broken table failed the trace and the good one passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
