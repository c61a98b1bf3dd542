#!/usr/bin/env python3
# Pisces-RSB: an input's hold constraint in the Liberty model against the timer
#
# The timer times the routed netlist with the parasitics of one corner and the
# constraints from which the model was written, with the clock port and the
# input driven ideally (no slew) and the input delay at zero. The worst hold
# constraint of a rising and of a falling input is then the clock arrival at
# the capture pin plus its hold time less the data arrival, the clock
# uncertainty taken off, which is the slack's negative less the uncertainty
# at a zero input delay. The model's first table entry holds the same figure
# at zero slew on both pins. The script prints both and their difference; it
# judges nothing, and stops with an error where a figure is missing.

import argparse
import os
import re
import subprocess
import sys

TOP = "pisces_rsb"


def fail(message):
    print(f"model_hold_probe: FAIL: {message}")
    sys.exit(1)


def model_hold(lib_path, port):
    # the first entry of the port's hold_rising tables
    with open(lib_path, encoding="utf-8") as handle:
        text = handle.read()
    start = text.find(f'pin("{port}")')
    if start < 0:
        fail(f"{port} is not a pin of {lib_path}")
    end = text.find("pin(", start + 5)
    block = text[start:end if end > 0 else len(text)]
    hold = re.search(r"timing_type : hold_rising;(.*?)\n      \}", block, re.S)
    if not hold:
        fail(f"{port} has no hold_rising arc in {lib_path}")
    figures = {}
    for edge in ("rise", "fall"):
        table = re.search(rf"{edge}_constraint\(\w+\) \{{\s*values\(\"([-\d.]+)", hold.group(1))
        if not table:
            fail(f"{port} has no {edge} hold table in {lib_path}")
        figures[edge] = float(table.group(1))
    return figures


def timer_script(args):
    stem = args.corner.lower()
    return f"""\
source flow/settings.tcl
source flow/corners.tcl
foreach lib [concat [corner_libs {args.corner}] [slvt_clock_libs {args.corner}]] {{
    read_liberty $lib
}}
read_verilog {args.views}/{TOP}.v
link_design {TOP}
read_spef {args.views}/{TOP}_{stem}.spef
set ::clock_tree_built 1
read_sdc {args.views}/raw/model.sdc
set_input_transition 0 [get_ports {{clk {args.port}}}]
set_input_delay 0 -clock clk [get_ports {args.port}]
foreach edge {{rise fall}} {{
    set paths [find_timing_paths -${{edge}}_from [get_ports {args.port}] -path_delay min -group_path_count 1]
    if {{![llength $paths]}} {{
        puts "PROBE $edge none"
        continue
    }}
    set path [lindex $paths 0]
    puts "PROBE $edge [get_property $path slack] [get_full_name [get_property $path endpoint]]"
}}
"""


def main():
    parser = argparse.ArgumentParser(description="Compare an input's hold constraint in the model with the timer's.")
    parser.add_argument("--views", required=True, help="views folder of the build, with raw/model.sdc")
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--port", required=True, help="input port related to clk")
    parser.add_argument("--uncertainty", type=float, required=True,
                        help="hold uncertainty of clk in the constraints, in ps, taken off the timer's figure")
    parser.add_argument("--work", required=True, help="folder for the timer's script and log")
    args = parser.parse_args()

    lib_path = os.path.join(args.views, f"{TOP}_{args.corner.lower()}.lib")
    model = model_hold(lib_path, args.port)
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(args.work, f"probe_{args.corner.lower()}.tcl")
    log_path = os.path.join(args.work, f"probe_{args.corner.lower()}.log")
    with open(script, "w", encoding="utf-8") as handle:
        handle.write(timer_script(args))
    with open(log_path, "w", encoding="utf-8") as log:
        result = subprocess.run(["sta", "-no_init", "-exit", script], stdout=log, stderr=subprocess.STDOUT, check=False)
    with open(log_path, encoding="utf-8") as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        fail(f"the timer stopped (exit {result.returncode}), see {log_path}")
    for edge in ("rise", "fall"):
        match = re.search(rf"^PROBE {edge} (\S+) (\S+)$", text, re.M)
        if not match:
            fail(f"no {edge} path from {args.port} in {log_path}")
        # the slack is the required time less the arrival
        slack, endpoint = float(match.group(1)), match.group(2)
        timer = -slack - args.uncertainty
        print(f"model_hold_probe: {args.corner} {args.port} {edge}: model {model[edge]:.2f} ps, "
              f"timer {timer:.2f} ps (at {endpoint}), model minus timer {model[edge] - timer:+.2f} ps")


if __name__ == "__main__":
    main()
