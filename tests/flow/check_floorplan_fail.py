#!/usr/bin/env python3
# Floorplan check on broken layouts

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "check_floorplan.py"
RESULT = re.compile(r"^check_floorplan: (.+?): (pass|FAIL): (.*)$", re.M)

# DEF orientation as the matrix (a, b, c, d) taking (x, y) to (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FE": (0, -1, -1, 0),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
}


def say(message):
    print(f"check_floorplan_fail: {message}", flush=True)


def stop(message):
    say(f"FAIL: {message}")
    sys.exit(1)


class Layout:
    """The text of a DEF with its COMPONENTS, PINS and NETS statements apart."""

    def __init__(self, path):
        try:
            self.text = open(path).read()
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        self.bounds, self.statements = {}, {}
        for keyword in ("COMPONENTS", "PINS", "NETS"):
            head = re.search(rf"^{keyword} (\d+) ;\n", self.text, re.M)
            if not head:
                stop(f"{path} has no {keyword} section")
            end = self.text.find(f"\nEND {keyword}\n", head.end())
            if end < 0:
                stop(f"{path} has no END {keyword}")
            body = self.text[head.end():end + 1]
            statements = [part.strip() for part in re.split(r";\s*\n", body) if part.strip()]
            if len(statements) != int(head.group(1)):
                stop(f"{path}: {keyword} declares {head.group(1)} statements, {len(statements)} found")
            self.bounds[keyword] = (head.start(), end + 1)
            self.statements[keyword] = statements

    def write(self, path, changed):
        """Write a copy with some sections replaced by new lists of statements."""
        pieces, at = [], 0
        for keyword, (start, end) in sorted(self.bounds.items(), key=lambda item: item[1][0]):
            statements = changed.get(keyword, self.statements[keyword])
            pieces.append(self.text[at:start])
            pieces.append(f"{keyword} {len(statements)} ;\n")
            pieces.append("".join(f"    {statement} ;\n" for statement in statements))
            at = end
        pieces.append(self.text[at:])
        with open(path, "w") as handle:
            handle.write("".join(pieces))


def name_of(statement):
    return statement.split(None, 2)[1]


def plain(name):
    return name.replace("\\", "")


def ends_of(statement):
    return re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])


def edit_ends(statement, remove=(), add=()):
    head, plus, rest = statement.partition("+")
    for inst, pin in remove:
        head, count = re.subn(rf"\s\( {re.escape(inst)} {re.escape(pin)} \)", "", head, count=1)
        if not count:
            stop(f"cannot remove ( {inst} {pin} ) from the net {name_of(statement)}")
    for inst, pin in add:
        head = head.rstrip() + f" ( {inst} {pin} ) "
    return head + plus + rest


def remove_cluster(layout):
    """Drop the last spare cluster's cells and its tie net."""
    ties = sorted(plain(name_of(entry)) for entry in layout.statements["COMPONENTS"]
                  if re.fullmatch(r"spare_c\d+_tie", plain(name_of(entry))))
    if not ties:
        stop("the good layout has no spare tie cell, so no cluster can be removed")
    cluster = ties[-1][:-len("tie")]
    components = [entry for entry in layout.statements["COMPONENTS"] if not plain(name_of(entry)).startswith(cluster)]
    nets, ties_removed = [], 0
    for entry in layout.statements["NETS"]:
        if any(plain(inst) == f"{cluster}tie" for inst, _ in ends_of(entry)):
            ties_removed += 1
            continue
        removed = [(inst, pin) for inst, pin in ends_of(entry) if plain(inst).startswith(cluster)]
        nets.append(edit_ends(entry, remove=removed) if removed else entry)
    dropped = len(layout.statements["COMPONENTS"]) - len(components)
    return {"COMPONENTS": components, "NETS": nets}, f"cluster {cluster[len('spare_'):-1]} removed ({dropped} cells, {ties_removed} tie nets)"


def bypass_flop(layout):
    """Take a functional scan flop off its chain by joining its neighbours."""
    flops = {name_of(entry) for entry in layout.statements["COMPONENTS"]
             if entry.split()[2].startswith("SDF") and not plain(name_of(entry)).startswith("spare_")}
    nets = layout.statements["NETS"]
    net_of = {}
    for index, entry in enumerate(nets):
        for inst, pin in ends_of(entry):
            if inst in flops and pin in ("SI", "QN"):
                net_of[(inst, pin)] = index
    for flop in sorted(flops):
        if (flop, "SI") not in net_of or (flop, "QN") not in net_of:
            continue
        into, out = net_of[(flop, "SI")], net_of[(flop, "QN")]
        following = [inst for inst, pin in ends_of(nets[out]) if pin == "SI" and inst in flops and inst != flop]
        if into == out or not following:
            continue
        changed = list(nets)
        changed[into] = edit_ends(nets[into], remove=[(flop, "SI")], add=[(following[0], "SI")])
        changed[out] = edit_ends(nets[out], remove=[(following[0], "SI")])
        return {"NETS": changed}, f"{plain(flop)} bypassed, {plain(following[0])} SI moved onto its scan input net"
    stop("no scan flop drives the next one's scan input directly")


def tracks(layout):
    steps = {}
    for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", layout.text, re.M):
        steps.setdefault((axis, layer), int(step))
    return steps


def move_pin(layout):
    """Move the first signal pin along its edge by one track of its layer."""
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout.text)
    if not die:
        stop("the good layout has no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    steps = tracks(layout)
    pins = list(layout.statements["PINS"])
    for index, entry in enumerate(pins):
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            continue
        x, y = int(place.group(2)), int(place.group(3))
        axis = "Y" if min(x - x0, x1 - x) < min(y - y0, y1 - y) else "X"
        step = steps.get((axis, layer.group(1)))
        if step is None:
            stop(f"no {axis} tracks on {layer.group(1)} for the pin {name_of(entry)}")
        if axis == "Y":
            y += step if y + step < y1 else -step
        else:
            x += step if x + step < x1 else -step
        pins[index] = entry[:place.start()] + f"+ {place.group(1)} ( {x} {y} )" + entry[place.end():]
        return {"PINS": pins}, f"{plain(name_of(entry))} on {layer.group(1)} moved {step} database units along {axis}"
    stop("the good layout has no placed signal pin")


def turn_pins(layout):
    """Write every signal pin in another orientation with the same rectangle on the die."""
    pins, turned = list(layout.statements["PINS"]), 0
    order = list(ORIENTATIONS)
    for index, entry in enumerate(pins):
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        shapes = re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \)) N\b", entry)
        if len(shapes) != 1 or not place:
            continue
        orient = order[turned % len(order)]
        a, b, c, d = ORIENTATIONS[orient]
        px0, py0, px1, py1 = (int(value) for value in shapes[0])
        corners = [(a * px + c * py, b * px + d * py) for px, py in ((px0, py0), (px1, py1))]
        xs, ys = sorted(x for x, _ in corners), sorted(y for _, y in corners)
        entry = re.sub(r"(\+ LAYER \S+) \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)",
                       lambda match: f"{match.group(1)} ( {xs[0]} {ys[0]} ) ( {xs[1]} {ys[1]} )", entry)
        pins[index] = entry[:place.start()] + f"{place.group(1)} {orient}" + entry[place.end():]
        turned += 1
    if not turned:
        stop("the good layout has no signal pin placed in orientation N")
    return {"PINS": pins}, f"{turned} pins written in the orientations {' '.join(order)} in turn"


def run_check(path, args):
    command = [sys.executable, str(CHECK), "--def", str(path), "--settings", args.settings]
    command += [flag for flag, wanted in (("--routed", args.routed), ("--frozen", args.frozen)) if wanted]
    for lef in args.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    failed = {name: detail for name, state, detail in RESULT.findall(result.stdout) if state == "FAIL"}
    return result, failed


def main():
    parser = argparse.ArgumentParser(description="Run the floorplan check on broken copies of a good layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="good layout with spare cells")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--work", required=True, help="folder for the broken copies")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond those of the settings")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--routed", action="store_true", help="the layout is routed")
    mode.add_argument("--frozen", action="store_true", help="hold utilization to its target")
    parser.add_argument("--keep", action="store_true", help="keep the broken copies")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    say(f"reading {args.def_file}")
    layout = Layout(args.def_file)
    errors = 0

    # check the good layout
    result, failed = run_check(args.def_file, args)
    if result.returncode != 0 or failed:
        say(f"FAIL: the good layout does not pass (exit {result.returncode}, failing {', '.join(failed) or 'none'})")
        print(result.stdout + result.stderr)
        errors += 1
    else:
        say("the good layout passes every check")

    # break one thing at a time
    trials = [
        ("no_cluster", remove_cluster, "spare cells"),
        ("off_chain", bypass_flop, "scan chains"),
        ("moved_pin", move_pin, "pin table"),
        ("turned_pins", turn_pins, None),
    ]
    for label, make, target in trials:
        changed, what = make(layout)
        path = Path(args.work) / f"{label}.def"
        layout.write(path, changed)
        result, failed = run_check(path, args)
        expected = {target} if target else set()
        if result.returncode != (1 if target else 0) or set(failed) != expected:
            say(f"FAIL: {label} ({what}): exit {result.returncode}, failing {', '.join(failed) or 'none'}, "
                f"expected {target or 'none'}")
            print(result.stdout + result.stderr)
            errors += 1
        elif target:
            say(f"{label} ({what}) fails as it must: {target}: {failed[target]}")
        else:
            say(f"{label} ({what}) passes as it must")
        if not args.keep:
            path.unlink()

    if errors:
        say(f"FAIL: {errors} of {len(trials) + 1} runs did not end as expected")
        return 1
    say("every broken copy failed its own check and the good layout passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
