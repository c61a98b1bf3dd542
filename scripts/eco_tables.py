#!/usr/bin/env python3
"""ECO tables of spare cells and moved pins"""

import argparse
import csv
import io
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import read_netlist  # noqa: E402

HEADER = ["instance", "master", "function", "inputs", "output", "clock_leaf", "chain", "position"]
PASS_THROUGH = ("BUF", "INV", "HB")


def fail(message):
    print(f"eco_tables: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    return list(csv.reader(lines))


def trace_chains(instances):
    """Flops of each chain from scan_in, following buffers and lockup latches."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None:
                loads.setdefault(net, []).append((name, master, pin))

    def next_flop(net):
        for name, master, pin in loads.get(net, []):
            if pin == "SI":
                return name
            if master.startswith(PASS_THROUGH) and pin == "A":
                found = next_flop(instances[name][1]["Y"])
                if found:
                    return found
            if master.startswith("DLL") and pin == "D":
                found = next_flop(instances[name][1]["Q"])
                if found:
                    return found
        return None

    chains = {}
    chain = 0
    while f"scan_in[{chain}]" in loads:
        flops = []
        net = f"scan_in[{chain}]"
        while True:
            flop = next_flop(net)
            if flop is None:
                break
            flops.append(flop)
            net = instances[flop][1]["QN"]
        chains[chain] = flops
        chain += 1
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the layout the ECO starts from")
    parser.add_argument("--mapping", required=True, help="spare cells and their connections, written by hand")
    parser.add_argument("--pins", required=True, help="pins of existing cells that move, written by hand")
    parser.add_argument("--scan", required=True, help="splice points and moves of the scan chains, written by hand")
    parser.add_argument("--cells-out", required=True)
    parser.add_argument("--rewire-out", required=True)
    args = parser.parse_args()

    # trace the chains of the starting layout
    instances, _, _ = read_netlist(args.netlist)
    chains = trace_chains(instances)
    print(f"eco_tables: {len(chains)} chains of {min(map(len, chains.values()))} to "
          f"{max(map(len, chains.values()))} flops in {args.netlist}")
    final = {chain: list(flops) for chain, flops in chains.items()}

    def flop_at(chain, index):
        if chain not in chains or not 0 <= index < len(chains[chain]):
            fail(f"chain {chain} has no flop {index}")
        return chains[chain][index]

    # read the mapping and the scan plan
    mapping = read_rows(args.mapping)
    if mapping[0] != HEADER:
        fail(f"{args.mapping} lacks the header {','.join(HEADER)}")
    rows = [dict(zip(HEADER, row)) for row in mapping[1:]]
    outputs = {row["instance"]: row["output"].split("=")[1] for row in rows}
    splices = {}
    moves = []
    for row in read_rows(args.scan):
        if row[0] == "splice":
            splices[row[1]] = (int(row[2]), int(row[3]))
        elif row[0] == "move":
            moves.append(tuple(int(value) for value in row[1:]))
        else:
            fail(f"{args.scan}: unknown line {','.join(row)}")

    # splice each new flop ahead of its listed flop
    # The new flop takes the net into that flop's scan input, and the flop
    # takes the new flop's output.
    rewires = []
    scan_in = {}
    scan_enable = {}
    taken = {}
    for flop, (chain, index) in splices.items():
        if flop not in outputs:
            fail(f"{flop} is spliced but not mapped")
        after = flop_at(chain, index)
        scan_in[flop] = instances[after][1]["SI"]
        scan_enable[flop] = instances[after][1]["SE"]
        taken[after] = outputs[flop]
        rewires.append([after, "SI", scan_in[flop], outputs[flop], f"scan: {flop} joins chain {chain} ahead of this flop"])
        final[chain].insert(final[chain].index(after), flop)

    def scan_net(flop):
        return taken.get(flop, instances[flop][1]["SI"])

    # move runs of flops across slab boundaries
    # The run leaves its chain, whose flop after the run takes the net that
    # fed the run, and joins the other chain between two of its flops.
    for boundary, source, first, last, target, after_index in moves:
        run = [flop_at(source, index) for index in range(first, last + 1)]
        closing = flop_at(source, last + 1)
        before_join = flop_at(target, after_index)
        after_join = flop_at(target, after_index + 1)
        into_run = scan_net(run[0])
        out_of_run = scan_net(closing)
        into_join = scan_net(after_join)
        size = len(run)
        rewires.append([closing, "SI", out_of_run, into_run,
                        f"scan: boundary {boundary} where chain {source} closes over the {size} flops that move to chain {target}"])
        rewires.append([run[0], "SI", into_run, into_join,
                        f"scan: boundary {boundary} where the first of {size} flops moved from chain {source} into chain {target}"])
        rewires.append([after_join, "SI", into_join, out_of_run,
                        f"scan: boundary {boundary} where chain {target} continues after the moved flops"])
        start = final[source].index(run[0])
        del final[source][start:start + size]
        join = final[target].index(before_join) + 1
        final[target][join:join] = run

    # fill the flops' scan columns
    cells = io.StringIO()
    writer = csv.writer(cells, lineterminator="\n")
    cells.write(f"# generated by scripts/eco_tables.py from {args.mapping} and {args.scan}\n")
    writer.writerow(HEADER)
    for row in rows:
        if row["clock_leaf"]:
            flop = row["instance"]
            if flop not in splices:
                fail(f"{flop} has a clock leaf but no splice point")
            chain = next(number for number, flops in final.items() if flop in flops)
            row["inputs"] = f"{row['inputs']} SE={scan_enable[flop]} SI={scan_in[flop]}"
            row["chain"] = str(chain)
            row["position"] = str(final[chain].index(flop))
        writer.writerow([row[key] for key in HEADER])
    Path(args.cells_out).write_text(cells.getvalue())

    # write the moved pins, logic first
    rewire = io.StringIO()
    writer = csv.writer(rewire, lineterminator="\n")
    rewire.write(f"# generated by scripts/eco_tables.py from {args.pins} and {args.scan}\n")
    pins = read_rows(args.pins)
    writer.writerow(pins[0])
    for row in pins[1:] + rewires:
        if any("," in field for field in row):
            fail(f"a field holds a comma: {row}")
        writer.writerow(row)
    Path(args.rewire_out).write_text(rewire.getvalue())

    lengths = sorted(len(flops) for flops in final.values())
    print(f"eco_tables: {len(rows)} spare cells, {len(pins) - 1 + len(rewires)} moved pins, "
          f"chains of {lengths[0]} to {lengths[-1]} flops after the ECO")


if __name__ == "__main__":
    main()
