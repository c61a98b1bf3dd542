#!/usr/bin/env python3
# Scan chain trace

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_eco_table  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[RLS]L?$")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_[RLS]L?$")
SPARE = "spare_"
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_[RLS]L?$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_[RLS]L?$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_[RLS]L?$")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_connection(items, start):
    """Return the net of one pin, or None for an open pin, and the next index."""
    depth = 0
    words = []
    index = start
    while True:
        token = items[index]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
            if depth == 0:
                return ("".join(words) or None), index + 1
        elif depth > 0:
            words.append(net_name(token) if token.startswith("\\") else token)
        index += 1


def read_netlist(path):
    """Read the instances and buffer assigns of a flat gate netlist."""
    with open(path) as handle:
        items = tokens(handle.read())
    instances = {}
    assigns = []
    outputs = {}
    index = 0
    count = len(items)
    while index < count:
        word = items[index]
        if word in ("module", "input", "output", "wire", "inout"):
            direction = word
            index += 1
            width = None
            if items[index] == "[":
                msb = int(items[index + 1])
                lsb = int(items[index + 3])
                width = (min(msb, lsb), max(msb, lsb))
                index += 5
            names = []
            while items[index] != ";":
                if items[index] not in (",", "(", ")"):
                    names.append(net_name(items[index]))
                index += 1
            if direction == "output":
                for name in names:
                    outputs[name] = width
            index += 1
        elif word == "assign":
            semicolon = items.index(";", index)
            left, right = "".join(items[index + 1:semicolon]).split("=")
            assigns.append((net_name(left), net_name(right)))
            index = semicolon + 1
        elif word == "endmodule":
            index += 1
        elif index + 2 < count and items[index + 2] == "(":
            master = word
            name = net_name(items[index + 1])
            index += 3
            pins = {}
            while items[index] != ")":
                if items[index] == ".":
                    pin = items[index + 1]
                    net, index = read_connection(items, index + 2)
                    pins[pin] = net
                else:
                    index += 1
            instances[name] = (master, pins)
            index += 2
        else:
            index += 1
    return instances, assigns, outputs


class Chains:
    def __init__(self, instances, assigns, outputs):
        self.instances = instances
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads[net].append((name, pin))
        for left, right in assigns:
            self.loads[right].append(("assign", left))
        self.drivers = {}
        for name, (master, pins) in instances.items():
            for pin in ("Y", "GCLK", "QN", "Q"):
                if pins.get(pin):
                    self.drivers[pins[pin]] = name
        for left, right in assigns:
            self.drivers[left] = ("assign", right)
        self.roots = {}
        self.scan_outputs = set()
        width = outputs.get("scan_out")
        if width:
            for bit in range(width[0], width[1] + 1):
                self.scan_outputs.add(f"scan_out[{bit}]")

    def endpoints(self, net):
        """Follow buffers and inverters from a net to the scan points it feeds."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.scan_outputs:
                found.append(("port", current, inversions))
            for name, pin in self.loads.get(current, []):
                if name == "assign":
                    pending.append((pin, inversions))
                    continue
                master, pins = self.instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", name, inversions))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((pins.get("Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((pins.get("Y"), inversions + 1))
        return found

    def clock_root(self, net):
        """Follow a clock net back through buffers, inverters and clock gates to its port."""
        path = []
        while net not in self.roots:
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                break
            if isinstance(driver, tuple):
                net = driver[1]
                continue
            master, pins = self.instances[driver]
            if "CLK" in pins and not SCAN_FLOP.match(master) and not LATCH.match(master):
                net = pins["CLK"]
            elif "A" in pins and (BUFFER.match(master) or INVERTER.match(master)):
                net = pins["A"]
            else:
                break
        root = self.roots.get(net, net)
        for step in path:
            self.roots[step] = root
        return root

    def trace(self, chain):
        """Walk one chain from its scan input to the port where it ends."""
        net = f"scan_in[{chain}]"
        flops = []
        visited = set()
        latches = 0
        inversions = 0
        self.crossings = []
        latch_since_flop = False
        while True:
            found = self.endpoints(net)
            if not found:
                return flops, latches, inversions, None, f"net {net} reaches no scan point"
            if len(found) > 1:
                names = ", ".join(entry[1] for entry in found[:4])
                return flops, latches, inversions, None, f"net {net} reaches {len(found)} scan points ({names})"
            kind, name, steps = found[0]
            inversions += steps
            if kind == "port":
                return flops, latches, inversions, name, None
            master, pins = self.instances[name]
            if kind == "flop":
                if name in visited:
                    return flops, latches, inversions, None, f"chain loops at {name}"
                if flops:
                    launch = self.clock_root(self.instances[flops[-1]][1].get("CLK"))
                    capture = self.clock_root(pins.get("CLK"))
                    if launch != capture and not latch_since_flop:
                        self.crossings.append(f"{flops[-1]} ({launch}) to {name} ({capture})")
                latch_since_flop = False
                flops.append(name)
                visited.add(name)
                inversions += 1
                net = pins.get("QN")
            else:
                latches += 1
                latch_since_flop = True
                net = pins.get("Q")
            if net is None:
                return flops, latches, inversions, None, f"{name} has no output net"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--output", required=True, help="chain table for the testbench")
    parser.add_argument("--eco-table", help="table of the spare cells a metal-only ECO uses (eco/<name>/cells.csv); "
                        "its spare flops are scan flops like any other")
    args = parser.parse_args()
    eco = None
    if args.eco_table is not None:
        try:
            eco = read_eco_table(args.eco_table)
        except CheckError as error:
            print(f"scan chains: ERROR: {error}", flush=True)
            return 2

    # read the netlist
    print(f"scan chains: reading {args.netlist}", flush=True)
    instances, assigns, outputs = read_netlist(args.netlist)
    # Spare flops wait for a metal change and join no chain. Every other
    # flop must be a scan flop on exactly one chain.
    flops = {name: master for name, (master, _) in instances.items() if FLOP.match(master)}
    spare_flops = {name for name in flops if name.lstrip("\\").startswith(SPARE)}
    # The spare flops that a metal-only ECO's table lists are registers now,
    # and the unlisted ones still wait.
    eco_faults = []
    listed_flops = []
    if eco is not None:
        for name, row in sorted(eco.items(), key=lambda item: item[1]["line"]):
            if name not in instances:
                eco_faults.append(f"{name}, listed in the ECO table, is not in the netlist")
            elif instances[name][0] != row["master"]:
                eco_faults.append(f"{name} is {instances[name][0]}, not {row['master']} as listed")
            elif name in flops:
                listed_flops.append(name)
                if row["chain"] is None:
                    eco_faults.append(f"{name} is a flop listed without a chain")
        spare_flops -= set(listed_flops)
    scan_flops = {name for name, master in flops.items() if SCAN_FLOP.match(master) and name not in spare_flops}
    plain_flops = sorted(name for name, master in flops.items() if not SCAN_FLOP.match(master) and name not in spare_flops)
    print(f"scan chains: {len(instances)} instances, {len(scan_flops)} scan flops, {len(spare_flops)} spare flops", flush=True)
    if eco is not None:
        print(f"scan chains: ECO table {args.eco_table}: {len(eco)} cells, {len(listed_flops)} spare flops among them "
              f"counted as scan flops, {len(spare_flops)} unlisted spare flops held off the chains", flush=True)
    chains = Chains(instances, assigns, outputs)

    # trace every chain
    faults = []
    rows = []
    stitched = defaultdict(int)
    places = {}
    for chain in range(args.chains):
        flops, latches, inversions, end, fault = chains.trace(chain)
        for position, name in enumerate(flops, 1):
            stitched[name] += 1
            places.setdefault(name, (chain, position))
        if fault:
            faults.append(f"chain {chain}: {fault} after {len(flops)} flops")
            print(f"scan chains: chain {chain} broken after {len(flops)} flops: {fault}", flush=True)
            continue
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: ends at {end}")
        for crossing in chains.crossings:
            faults.append(f"chain {chain}: no lockup latch from {crossing}")

        # A chain that ends on a synchronizer's first stage would carry a
        # metastable value to the port.
        if "sync_stage1" in flops[-1]:
            faults.append(f"chain {chain}: ends on the synchronizer stage {flops[-1]}")
        print(f"scan chains: chain {chain}, {len(flops)} flops, {latches} lockup latches, "
              f"{inversions} inversions, ends at {end}", flush=True)
        rows.append((chain, len(flops), inversions % 2, latches))

    # check coverage and balance
    missing = scan_flops - set(stitched)
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    on_chain = sorted(spare_flops & set(stitched))
    if on_chain:
        faults.append(f"{len(on_chain)} spare flops are on a chain, such as {on_chain[0]}")
    repeated = [name for name, count in stitched.items() if count > 1]
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if repeated:
        faults.append(f"{len(repeated)} scan flops are on more than one chain, such as {repeated[0]}")
    lengths = [row[1] for row in rows]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains differ by {max(lengths) - min(lengths)} flops")

    # place the listed spare flops
    # The table's positions are printed beside the traced ones and not judged,
    # since the table does not fix where it counts from.
    if eco is not None:
        for name in listed_flops:
            row = eco[name]
            if name not in places:
                print(f"scan chains: ECO flop {name} on no chain (listed chain {row['chain']} position {row['position']})", flush=True)
                continue
            chain, position = places[name]
            print(f"scan chains: ECO flop {name} on chain {chain}, flop {position} from scan_in "
                  f"(listed chain {row['chain']} position {row['position']})", flush=True)
            if row["chain"] is not None and chain != row["chain"]:
                eco_faults.append(f"{name} is on chain {chain}, listed on chain {row['chain']}")
        faults += eco_faults

    # write the table for the testbench
    with open(args.output, "w") as handle:
        for chain, length, invert, latches in rows:
            handle.write(f"{chain} {length} {invert}\n")
    print(f"scan chains: {len(rows)} chains written to {args.output}", flush=True)

    for fault in faults:
        print(f"scan chains: FAULT {fault}", flush=True)
    faulty = {fault.split(":")[0] for fault in faults if fault.startswith("chain ")}
    print(f"scan chains: {len(rows) - len(faulty)} chains traced clean, {len(faults)} faults", flush=True)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
