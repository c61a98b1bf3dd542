#!/usr/bin/env python3
"""Register slack on the clock leaves that the ECO touched, before and after.

Reads two tables of scripts/leaf_slack.tcl (release 1.2 and the ECO, one
corner) and prints each register's setup and hold slack at D and QN in both,
with the change. Registers only in the ECO's table are the new flops, reported
apart. Fails if a table is empty or a register of release 1.2 is missing in
the ECO's table. It judges no slack: the figures go to the run record.
"""
import argparse
import csv
import sys

FIELDS = ["setup_d_ps", "setup_q_ps", "hold_d_ps", "hold_q_ps"]


def read(path):
    rows = {row["register"]: row for row in csv.DictReader(open(path))}
    if not rows:
        sys.exit(f"leaf_compare: no registers in {path}")
    return rows


def value(text):
    return float(text) if text else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    missing = sorted(set(before) - set(after))
    if missing:
        sys.exit(f"leaf_compare: {len(missing)} registers of release 1.2 missing after the ECO, such as {missing[0]}")
    worst = {field: (0.0, "") for field in FIELDS}
    print(f"leaf_compare: {args.corner}: {len(before)} registers on the touched leaves in release 1.2, "
          f"{len(after) - len(before)} new")
    for name in sorted(before):
        for field in FIELDS:
            a, b = value(before[name][field]), value(after[name][field])
            if a is None or b is None:
                continue
            change = b - a
            if abs(change) > abs(worst[field][0]):
                worst[field] = (change, name)
    for field in FIELDS:
        change, name = worst[field]
        print(f"leaf_compare: {args.corner}: {field}: largest change {change:+.1f} ps ({name or 'none'})")
    lows = {field: min((value(row[field]), name) for name, row in after.items() if name not in before and row[field])
            for field in FIELDS if any(row[field] for name, row in after.items() if name not in before)}
    for field, (slack, name) in sorted(lows.items()):
        print(f"leaf_compare: {args.corner}: new flops: worst {field} {slack:.1f} ps ({name})")
    overall = {field: min(value(row[field]) for row in after.values() if row[field]) for field in FIELDS}
    print(f"leaf_compare: {args.corner}: worst after the ECO on these leaves: "
          + ", ".join(f"{field} {overall[field]:.1f} ps" for field in FIELDS))


if __name__ == "__main__":
    main()
