#!/usr/bin/env python3
"""Copy of the ECO's netlist with its new flops under the RTL's register names.

The drain interrupt ECO keeps the names of the spare flops it uses, while the
synthesized patched RTL names the same registers after the RTL
(u_config.drain_status[1]$_SDFF_PP0_ and so on). The own equivalence run pairs
registers by name, so it reads a copy in which each flop listed in the ECO's
table carries the name of the register that its row names in brackets, with
the suffix that synthesis gave it. Nothing else changes. The script fails if a
flop row names no register, if synthesis has no register of that name or has
several, or if the netlist lacks the flop.
"""
import argparse
import csv
import re
import sys


def fail(message):
    sys.exit(f"eco_register_names: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the ECO's final netlist")
    parser.add_argument("--synth", required=True, help="the synthesized patched RTL")
    parser.add_argument("--table", required=True, help="the ECO's cells.csv")
    parser.add_argument("--scope", default="u_config", help="the module instance that holds the new registers")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = [row for row in csv.DictReader(line for line in open(args.table) if not line.startswith("#"))]
    flops = [row for row in rows if row["master"].startswith("SDFH")]
    if not flops:
        fail(f"{args.table} lists no flop")
    synth = open(args.synth).read()
    netlist = open(args.netlist).read()
    for row in flops:
        found = re.search(r"\(([a-z_]+\[\d+\])\)", row["function"])
        if not found:
            fail(f"{row['instance']}: its function names no register in brackets")
        register = f"{args.scope}.{found.group(1)}"
        names = set(re.findall(r"\\(" + re.escape(register) + r"\$\S+) ", synth))
        if len(names) != 1:
            fail(f"{row['instance']}: {len(names)} registers named {register} in {args.synth}")
        pattern = re.compile(r"(\n\s*SDFH\w+ )" + re.escape(row["instance"]) + r" \(")
        netlist, count = pattern.subn(lambda m: m.group(1) + "\\" + names.pop() + " (", netlist)
        if count != 1:
            fail(f"{row['instance']}: {count} instances in {args.netlist}")
    with open(args.output, "w") as out:
        out.write(netlist)
    print(f"eco_register_names: {len(flops)} flops under their RTL names in {args.output}")


if __name__ == "__main__":
    main()
