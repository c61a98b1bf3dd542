#!/usr/bin/env python3
# Netlist copy without some ports

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with output ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # take the ports off the module header
    header_end = text.index(";")
    header = text[:header_end]
    for port in args.port:
        header, count = re.subn(rf",\s*{re.escape(port)}\b(?=\s*[,)])|\b{re.escape(port)}\s*,\s*", "", header, count=1)
        if count != 1:
            print(f"drop ports: {port} is not a port of {args.netlist}")
            return 1

    # turn their declarations into wires
    body = text[header_end:]
    for port in args.port:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            print(f"drop ports: no output declaration of {port} in {args.netlist}")
            return 1

    with open(args.output, "w") as handle:
        handle.write(header + body)
    print(f"drop ports: {', '.join(args.port)} taken off {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
