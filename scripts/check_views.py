#!/usr/bin/env python3
# Pisces-RSB hand-off view check

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

# The worst port slack of the model may differ from the flat timing by this
# much. The model's tables are interpolated, and its clock pin is a lumped
# load where the flat timing sees the clock port's wire.
TOLERANCE_PS = 5.0

INTERFACES = {
    "ingress": [("from", "ing_valid* ing_sync* ing_data*")],
    "emission": [("to", "fft_valid fft_data* fft_stream* fft_symbol* fft_first fft_last")],
    "fft_ready": [("from", "fft_ready")],
    "APB": [("from", "apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*"),
            ("to", "apb_prdata* apb_pready apb_pslverr apb_irq")],
}

# Edges from the specification's floorplan. It gives no pin layers, so these
# are the flow's: M4 on the west edge and M5 on the north and south edges.
PIN_EDGES = [
    (re.compile(r"^ing_"), "north", "M5"),
    (re.compile(r"^fft_"), "south", "M5"),
    (re.compile(r"^(apb_|scan_|clk$|pclk$|rst_n$|presetn$)"), "west", "M4"),
]
SUPPLY_PINS = {"VDD": ("POWER", "M9"), "VSS": ("GROUND", "M9")}
METALS = [f"M{index}" for index in range(1, 10)]
TOP = "pisces_rsb"


class Report:
    def __init__(self):
        self.items = []

    def add(self, item, passed, detail):
        self.items.append((item, passed))
        print(f"check_views: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
        return passed


def progress(message):
    print(f"check_views: {message}", flush=True)


def read_text(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def run_tool(command, log_path):
    # run a timer or layout session and keep its log
    with open(log_path, "w", encoding="utf-8") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
        except OSError as error:
            log.write(f"Error: cannot run {command[0]}: {error}\n")
            return 127, f"Error: cannot run {command[0]}: {error}"
    return result.returncode, read_text(log_path)


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


# abstract

LEF_DUMP = """\
read_lef {tech}
read_lef {cells}
read_lef {view}
set master [[ord::get_db] findMaster {top}]
if {{$master eq "NULL"}} {{
    puts "NO_MACRO"
    exit 1
}}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set site [$master getSite]
puts "MACRO [$master getName] [expr {{double([$master getWidth]) / $dbu}}] [expr {{double([$master getHeight]) / $dbu}}] [expr {{$site eq "NULL" ? "none" : [$site getName]}}]"
foreach term [$master getMTerms] {{
    puts "PIN [$term getName] [$term getIoType] [$term getSigType]"
    foreach pin [$term getMPins] {{
        foreach box [$pin getGeometry] {{
            puts "SHAPE [$term getName] [[$box getTechLayer] getName] [expr {{double([$box xMin]) / $dbu}}] [expr {{double([$box yMin]) / $dbu}}] [expr {{double([$box xMax]) / $dbu}}] [expr {{double([$box yMax]) / $dbu}}]"
        }}
    }}
}}
foreach box [$master getObstructions] {{
    puts "OBS [[$box getTechLayer] getName] [expr {{double([$box xMin]) / $dbu}}] [expr {{double([$box yMin]) / $dbu}}] [expr {{double([$box xMax]) / $dbu}}] [expr {{double([$box yMax]) / $dbu}}]"
}}
"""


def read_abstract(args, report):
    progress(f"reading {args.lef} with the kit's technology LEF")
    script = os.path.join(args.work, "lef_dump.tcl")
    with open(script, "w", encoding="utf-8") as handle:
        handle.write(LEF_DUMP.format(tech=args.tech_lef, cells=args.cell_lef, view=args.lef, top=TOP))
    code, text = run_tool(["openroad", "-no_init", "-exit", script], os.path.join(args.work, "lef_dump.log"))
    errors = [line for line in text.splitlines() if "[ERROR" in line or "[WARNING" in line]
    macro = re.search(r"^MACRO (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if code != 0 or errors or not macro:
        report.add("lef read", False, f"exit {code}; " + "; ".join(errors[:5] or ["no macro read"]))
        return None
    abstract = {"name": macro.group(1), "width": float(macro.group(2)), "height": float(macro.group(3)),
                "site": macro.group(4), "pins": {}, "obs": {}}
    for name, io_type, sig_type in re.findall(r"^PIN (\S+) (\S+) (\S+)$", text, re.M):
        abstract["pins"][name] = {"io": io_type, "use": sig_type, "shapes": []}
    for name, layer, *box in re.findall(r"^SHAPE (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        abstract["pins"][name]["shapes"].append((layer, *map(float, box)))
    for layer, *box in re.findall(r"^OBS (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        abstract["obs"].setdefault(layer, []).append(tuple(map(float, box)))
    report.add("lef read", True, f"{abstract['name']} {abstract['width']:.3f} x {abstract['height']:.3f} um, "
               f"site {abstract['site']}, {len(abstract['pins'])} pins")
    return abstract


def check_pins(abstract, site, report):
    width, height = abstract["width"], abstract["height"]
    misplaced = []
    counts = {}
    for name, pin in sorted(abstract["pins"].items()):
        if name in SUPPLY_PINS:
            use, layer = SUPPLY_PINS[name]
            if pin["use"] != use or not pin["shapes"] or any(shape[0] != layer for shape in pin["shapes"]):
                misplaced.append(f"{name} not a {use.lower()} pin on {layer}")
            continue
        rule = next((entry for entry in PIN_EDGES if entry[0].search(name)), None)
        if rule is None:
            misplaced.append(f"{name} belongs to no edge")
            continue
        edge, layer = rule[1], rule[2]
        counts[edge] = counts.get(edge, 0) + 1
        if pin["use"] != "SIGNAL" or not pin["shapes"]:
            misplaced.append(f"{name} is no signal pin with shapes")
            continue
        for shape_layer, x0, y0, x1, y1 in pin["shapes"]:
            on_edge = {"north": abs(y1 - height) < 1e-3, "south": abs(y0) < 1e-3, "west": abs(x0) < 1e-3}[edge]
            if shape_layer != layer or not on_edge:
                misplaced.append(f"{name} on {shape_layer} at ({x0:.3f}, {y0:.3f}), not on the {edge} edge on {layer}")
    missing = [name for name in SUPPLY_PINS if name not in abstract["pins"]]
    misplaced += [f"{name} missing" for name in missing]
    detail = ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in ("north", "south", "west")) + ", VDD and VSS on M9"
    report.add("lef pins", not misplaced, "; ".join(misplaced[:8]) if misplaced else detail)
    report.add("lef site", abstract["site"] == site, f"site {abstract['site']}, expected {site}")
    blocked = [layer for layer in METALS if layer in abstract["obs"]]
    report.add("lef obstructions", blocked == METALS,
               f"blocked {' '.join(blocked) or 'nothing'}" + ("" if blocked == METALS else f", expected {' '.join(METALS)}"))


# layout

def layer_map(lyt_path):
    text = read_text(lyt_path)
    pairs = re.findall(r"'(\S+) : (\d+)/(\d+)'", text)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


def check_gds(args, abstract, report):
    import klayout.db as kdb

    progress(f"reading {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    if not report.add("gds top cell", names == [abstract["name"]], f"{' '.join(names)}, the abstract's {abstract['name']}"):
        return
    top = tops[0]
    box = top.dbbox()
    size_ok = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.right - abstract["width"]) < 1e-3 \
        and abs(box.top - abstract["height"]) < 1e-3
    report.add("gds size", size_ok, f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}, "
               f"the abstract's 0 0 {abstract['width']:.3f} {abstract['height']:.3f}")

    # compare the labels with the abstract's pins
    layers = layer_map(args.lyt)
    label_layers = {value: name[:-len(".LABEL")] for name, value in layers.items() if name.endswith(".LABEL")}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = label_layers.get((info.layer, info.datatype))
        if metal is None:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            labels.setdefault(shape.text_string, []).append((metal, shape.text_dpos.x, shape.text_dpos.y))
    pins = abstract["pins"]
    faults = [f"no label for {name}" for name in sorted(set(pins) - set(labels))]
    faults += [f"label {name} is no pin of the abstract" for name in sorted(set(labels) - set(pins))]
    for name in sorted(set(pins) & set(labels)):
        for metal, x, y in labels[name]:
            inside = any(layer == metal and x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3
                         for layer, x0, y0, x1, y1 in pins[name]["shapes"])
            if not inside:
                faults.append(f"label {name} on {metal} at ({x:.3f}, {y:.3f}) is off its pin")
    report.add("gds labels", not faults, "; ".join(faults[:8]) if faults else
               f"{len(labels)} labels, each on its pin's layer and shape")

    # every shape on M1 to M9 lies under an obstruction or a pin
    dbu = layout.dbu
    uncovered = []
    for metal in METALS:
        if metal not in layers:
            uncovered.append(f"{metal} has no layer in the kit's map")
            continue
        index = layout.find_layer(*layers[metal])
        if index is None:
            continue
        cover = kdb.Region()
        for x0, y0, x1, y1 in abstract["obs"].get(metal, []):
            cover.insert(kdb.DBox(x0, y0, x1, y1).to_itype(dbu))
        for pin in pins.values():
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                if layer == metal:
                    cover.insert(kdb.DBox(x0, y0, x1, y1).to_itype(dbu))
        shapes = kdb.Region(top.begin_shapes_rec(index))
        outside = shapes - cover
        if not outside.is_empty():
            uncovered.append(f"{metal} {outside.count()} shapes, first at {outside.bbox().to_dtype(dbu)}")
        progress(f"{metal}: {shapes.count()} shapes checked against the obstructions")
    report.add("gds under obstructions", not uncovered, "; ".join(uncovered) if uncovered else
               "every shape on M1 to M9 lies under an obstruction or a pin")


# Liberty

def parse_liberty(text):
    # nested groups as (kind, name, attributes, children)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    token = re.compile(r"[{};]")
    while True:
        match = token.search(text, position)
        if not match:
            break
        chunk = text[position:match.start()].strip()
        position = match.end()
        if match.group() == "{":
            header = re.match(r"(\w+)\s*\((.*)\)$", chunk, re.S)
            if not header:
                raise ValueError(f"unreadable group header '{chunk[:60]}'")
            group = (header.group(1), header.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group() == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
        elif chunk:
            attribute = re.match(r"(\w+)\s*:\s*(.*)$", chunk, re.S)
            if attribute:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip().strip('"')
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def liberty_pins(cell):
    pins = {}
    for child in cell[3]:
        members = [child] if child[0] == "pin" else [grand for grand in child[3] if grand[0] == "pin"] if child[0] == "bus" else []
        for pin in members:
            arcs = [(timing[2].get("related_pin", ""), timing[2].get("timing_type", ""))
                    for timing in pin[3] if timing[0] == "timing"]
            pins[pin[1]] = {"direction": pin[2].get("direction", child[2].get("direction", "")),
                            "capacitance": float(pin[2].get("capacitance", "0") or 0),
                            "clock": pin[2].get("clock", "") == "true", "arcs": arcs}
    return pins


def check_liberty(path, corner, abstract, unread, no_hold, report):
    try:
        library = parse_liberty(read_text(path))
    except (OSError, ValueError) as error:
        report.add(f"liberty {corner} read", False, str(error))
        return
    cells = [group for library_group in library[3] for group in library_group[3] if group[0] == "cell"]
    if len(cells) != 1:
        report.add(f"liberty {corner} read", False, f"{len(cells)} cells")
        return
    cell = cells[0]
    area = float(cell[2].get("area", "0"))
    leakage = float(cell[2].get("cell_leakage_power", "0"))
    die = abstract["width"] * abstract["height"]
    report.add(f"liberty {corner} area and leakage", abs(area - die) < 0.01 and leakage > 0,
               f"area {area:.3f} um2 (die {die:.3f}), leakage {leakage:.4g} in the library's unit")

    pins = liberty_pins(cell)
    signal = {name: pin for name, pin in abstract["pins"].items() if pin["use"] == "SIGNAL"}
    faults = [f"{name} missing" for name in sorted(set(signal) - set(pins))]
    faults += [f"{name} not in the abstract" for name in sorted(set(pins) - set(signal))]
    for name in sorted(set(signal) & set(pins)):
        if pins[name]["direction"].upper() != signal[name]["io"]:
            faults.append(f"{name} is {pins[name]['direction']} against the abstract's {signal[name]['io']}")
        if pins[name]["direction"] == "input" and pins[name]["capacitance"] <= 0:
            faults.append(f"{name} has no capacitance")
    report.add(f"liberty {corner} pins", not faults, "; ".join(faults[:8]) if faults else
               f"{len(pins)} pins with the abstract's directions and input capacitances")

    # arcs against clk or pclk
    faults = []
    counts = {"setup": 0, "hold": 0, "output": 0}
    for name, pin in sorted(pins.items()):
        kinds = {kind for related, kind in pin["arcs"] if related in ("clk", "pclk")}
        if pin["clock"]:
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= {kind for _, kind in pin["arcs"]}:
                faults.append(f"clock {name} has no insertion")
        elif pin["direction"] == "input" and name not in unread:
            if "setup_rising" in kinds:
                counts["setup"] += 1
            else:
                faults.append(f"{name} has no setup arc")
            if "hold_rising" in kinds:
                counts["hold"] += 1
            elif name not in no_hold:
                faults.append(f"{name} has no hold arc")
        elif pin["direction"] == "output":
            if "rising_edge" in kinds:
                counts["output"] += 1
            else:
                faults.append(f"{name} has no clock-to-output arc")
    clocks = sorted(name for name, pin in pins.items() if pin["clock"])
    if clocks != ["clk", "pclk"]:
        faults.append(f"clock pins {' '.join(clocks)}")
    report.add(f"liberty {corner} arcs", not faults, "; ".join(faults[:8]) if faults else
               f"{counts['setup']} setup, {counts['hold']} hold and {counts['output']} clock-to-output arcs, "
               f"insertion on clk and pclk; no arcs on the unread {' '.join(sorted(unread)) or 'none'}, "
               f"no hold on {' '.join(sorted(no_hold)) or 'none'}")


# timing

SLACKS = """\
foreach {{name side direction ports}} {{{entries}}} {{
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $side -group_path_count 1]
    if {{[llength $paths]}} {{
        set path [lindex $paths 0]
        puts "SLACK $name $side [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }} else {{
        puts "SLACK $name $side none"
    }}
}}
"""


def slack_script():
    entries = []
    for name, groups in INTERFACES.items():
        for direction, ports in groups:
            for side in ("max", "min"):
                entries.append(f"{name} {side} {direction} {{{ports}}}")
    return SLACKS.format(entries=" ".join(entries))


def flat_script(args, corner):
    stem = corner.lower()
    return f"""\
source flow/settings.tcl
source flow/corners.tcl
foreach lib [concat [corner_libs {corner}] [slvt_clock_libs {corner}]] {{
    read_liberty $lib
}}
read_verilog {args.views}/{TOP}.v
link_design {TOP}
read_spef {args.views}/{TOP}_{stem}.spef
read_sdc {args.views}/{TOP}_func.sdc
foreach port [get_ports -filter "direction == input"] {{
    set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]
    if {{![llength $loads]}} {{
        puts "UNREAD [get_full_name $port]"
    }}
}}
{slack_script()}"""


def model_top(abstract):
    # one top port for each block pin, under the same name
    buses = {}
    for name, pin in abstract["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"io": pin["io"], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    ports = []
    for base, entry in sorted(buses.items()):
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        ports.append(f"    {entry['io'].lower()} {width}{base}")
    connections = ",\n".join(f"        .{base}({base})" for base in sorted(buses))
    return (f"module {TOP}_top (\n" + ",\n".join(ports) + "\n);\n\n"
            f"    {TOP} u_block (\n{connections}\n    );\n\nendmodule\n")


def model_sdc(sdc_text, arrivals, corner):
    # port budgets of the hand-off constraints, moved from the reference pin
    # to the block's clock pin
    lines = []
    for line in sdc_text.splitlines():
        if re.match(r"^(current_design|create_clock|set_clock_uncertainty|set_propagated_clock|set_load|"
                     r"set_driving_cell|set_case_analysis)\b", line):
            lines.append(line.replace(f"current_design {TOP}", f"current_design {TOP}_top"))
            continue
        delay = re.match(r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\w+)\}\](?: -(min|max))?"
                         r"(.*?)-reference_pin \[get_pins \{([^}]*)\}\] (\[get_ports .*\])$", line)
        if not delay:
            if line.startswith(("set_input_delay", "set_output_delay")):
                raise ValueError(f"unread port delay: {line[:100]}")
            continue
        command, value, clock, side, options, pin, ports = delay.groups()
        if (clock, corner) not in arrivals or arrivals[(clock, corner)][0] != pin:
            raise ValueError(f"{pin} is not the listed reference of {clock} at {corner}")
        early, late = arrivals[(clock, corner)][1:3]
        for each_side in [side] if side else ["max", "min"]:
            arrival = late if each_side == "max" else early
            shifted = float(value) + (arrival if command == "set_input_delay" else -arrival)
            lines.append(f"{command} {shifted:.3f} -clock [get_clocks {{{clock}}}] -{each_side}{options.rstrip()} {ports}")
    return "\n".join(lines) + "\n"


def sdc_arrivals(sdc_text):
    arrivals = {}
    clock = pin = None
    for line in sdc_text.splitlines():
        match = re.match(r"^# (\w+) reference (\S+)$", line)
        if match:
            clock, pin = match.groups()
            continue
        match = re.match(r"^#\s+(\w+) early (\S+) ps, late (\S+) ps", line)
        if match and clock:
            arrivals[(clock, match.group(1))] = (pin, float(match.group(2)), float(match.group(3)))
    return arrivals


def hold_free_ports(sdc_text):
    ports = set()
    joined = sdc_text.replace("\\\n", " ")
    for command in joined.splitlines():
        if command.startswith("set_false_path") and "-hold" in command and "-from" in command and "-to" not in command:
            ports.update(re.findall(r"\[get_ports \{([^}]*)\}\]", command))
    return ports


def model_script(args, corner, top_path, sdc_path):
    stem = corner.lower()
    return f"""\
source flow/settings.tcl
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz
read_liberty {args.views}/{TOP}_{stem}.lib
read_verilog {top_path}
link_design {TOP}_top
read_sdc {sdc_path}
{slack_script()}"""


def parse_slacks(text):
    slacks = {}
    # the worst over the interface's inputs and outputs
    for name, side, value in re.findall(r"^SLACK (\S+) (max|min) (\S+)", text, re.M):
        if value != "none":
            known = slacks.get((name, side))
            slacks[(name, side)] = float(value) if known is None else min(known, float(value))
    return slacks


def time_corner(args, corner, abstract, arrivals, sdc_text):
    stem = corner.lower()
    flat_path = os.path.join(args.work, f"flat_{stem}.tcl")
    with open(flat_path, "w", encoding="utf-8") as handle:
        handle.write(flat_script(args, corner))
    top_path = os.path.join(args.work, f"{TOP}_top.v")
    with open(top_path, "w", encoding="utf-8") as handle:
        handle.write(model_top(abstract))
    sdc_path = os.path.join(args.work, f"model_{stem}.sdc")
    with open(sdc_path, "w", encoding="utf-8") as handle:
        handle.write(model_sdc(sdc_text, arrivals, corner))
    model_path = os.path.join(args.work, f"model_{stem}.tcl")
    with open(model_path, "w", encoding="utf-8") as handle:
        handle.write(model_script(args, corner, top_path, sdc_path))
    model = run_tool(["sta", "-no_init", "-exit", model_path], os.path.join(args.work, f"model_{stem}.log"))
    flat = run_tool(["sta", "-no_init", "-exit", flat_path], os.path.join(args.work, f"flat_{stem}.log"))
    return model, flat


def compare_timing(corner, model, flat, report):
    faults = []
    rows = []
    for (kind, (code, text)) in (("model", model), ("flat", flat)):
        if code != 0 or re.search(r"^Error", text, re.M):
            errors = re.findall(r"^Error.*$", text, re.M)
            faults.append(f"the {kind} timing stopped (exit {code}): {'; '.join(errors[:3])}")
    model_slacks, flat_slacks = parse_slacks(model[1]), parse_slacks(flat[1])
    for name in INTERFACES:
        for side in ("max", "min"):
            model_slack = model_slacks.get((name, side))
            flat_slack = flat_slacks.get((name, side))
            label = "setup" if side == "max" else "hold"
            if model_slack is None or flat_slack is None:
                faults.append(f"{name} {label}: no path (model {model_slack}, flat {flat_slack})")
                continue
            difference = model_slack - flat_slack
            rows.append(f"{name} {label} model {model_slack:.1f} flat {flat_slack:.1f} ps")
            progress(f"{corner} {name:9s} {label:5s} model {model_slack:8.1f} ps  flat {flat_slack:8.1f} ps  "
                     f"difference {difference:+6.1f} ps")
            if abs(difference) > TOLERANCE_PS:
                faults.append(f"{name} {label}: model {model_slack:.1f} ps, flat {flat_slack:.1f} ps")
    report.add(f"timing {corner}", not faults, "; ".join(faults[:6]) if faults else
               f"{len(rows)} worst port slacks of the model within {TOLERANCE_PS:.0f} ps of the flat timing")


# netlists

def check_supply_netlist(path, report):
    progress(f"reading {path}")
    text = read_text(path)
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text[header.end():] if header else "", re.M | re.S)
    bare = [name for master, name, connections in instances if ".VDD(" not in connections or ".VSS(" not in connections]
    ports_ok = bool(header) and all(re.search(rf"\b{net}\b", header.group(1)) for net in ("VDD", "VSS"))
    masters = {master for master, _, _ in instances}
    report.add("supply netlist", ports_ok and instances and not bare,
               f"{len(instances)} instances of {len(masters)} masters, {len(bare)} without VDD and VSS"
               + ("" if ports_ok else ", VDD or VSS missing from the ports"))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other and the layout.")
    parser.add_argument("--views", required=True, help="folder of the built views")
    parser.add_argument("--gds", required=True, help="merged GDS of the block")
    parser.add_argument("--work", required=True, help="folder for the check's scripts and logs")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], help="corners to time")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    args.tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    args.cell_lef = os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")
    args.lyt = os.path.join(platform, "KLayout", "asap7.lyt")
    args.lef = os.path.join(args.views, f"{TOP}.lef")
    os.makedirs(args.work, exist_ok=True)
    report = Report()

    # find every input
    needed = [args.tech_lef, args.cell_lef, args.lyt, args.lef, args.gds, os.path.join(args.views, f"{TOP}.v"),
              os.path.join(args.views, f"{TOP}_pg.v"), os.path.join(args.views, f"{TOP}_func.sdc")]
    for corner in ("SS", "TT", "FF"):
        needed.append(os.path.join(args.views, f"{TOP}_{corner.lower()}.lib"))
    needed += [os.path.join(args.views, f"{TOP}_{corner.lower()}.spef") for corner in args.corners]
    missing = [path for path in needed if not os.path.isfile(path)]
    if not report.add("inputs", not missing, "missing " + " ".join(missing) if missing else f"{len(needed)} files"):
        sys.exit(1)
    site = re.search(r"^set\s+site\s+(\S+)", read_text("flow/settings.tcl"), re.M)

    # time the model and the flat layout beside the other checks
    sdc_text = read_text(os.path.join(args.views, f"{TOP}_func.sdc"))
    arrivals = sdc_arrivals(sdc_text)
    abstract = read_abstract(args, report)
    timing = {}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=len(args.corners))
    if abstract:
        if not all((clock, corner) in arrivals for clock in ("clk", "pclk") for corner in args.corners):
            report.add("sdc arrivals", False, f"the constraints list arrivals for {sorted(arrivals)} only")
        else:
            for corner in args.corners:
                progress(f"timing the model and the flat layout at {corner} in the background")
                timing[corner] = pool.submit(time_corner, args, corner, abstract, arrivals, sdc_text)

    if abstract:
        check_pins(abstract, site.group(1) if site else "", report)
        try:
            check_gds(args, abstract, report)
        except (ImportError, RuntimeError) as error:
            report.add("gds read", False, str(error))
    check_supply_netlist(os.path.join(args.views, f"{TOP}_pg.v"), report)

    unread = set()
    for corner, future in timing.items():
        try:
            model, flat = future.result()
        except (OSError, ValueError) as error:
            report.add(f"timing {corner}", False, str(error))
            continue
        unread |= set(re.findall(r"^UNREAD (\S+)$", flat[1], re.M))
        compare_timing(corner, model, flat, report)
    pool.shutdown()

    if abstract:
        if not timing:
            report.add("liberty", False, "the unread inputs are not known without the flat timing")
        no_hold = hold_free_ports(sdc_text)
        for corner in ("SS", "TT", "FF"):
            check_liberty(os.path.join(args.views, f"{TOP}_{corner.lower()}.lib"), corner, abstract, unread, no_hold, report)

    failed = [item for item, passed in report.items if not passed]
    print(f"check_views: {len(report.items) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
