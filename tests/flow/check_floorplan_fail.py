#!/usr/bin/env python3
# Floorplan check on broken layouts

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "check_floorplan.py"
sys.path.insert(0, str(CHECK.parent))
from check_floorplan import ECO_TABLE_HEADER, CheckError, read_eco_table  # noqa: E402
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


def remove_cluster(layout, listed=()):
    """Drop the last spare cluster's cells and its tie net, of the clusters with no cell the ECO table lists."""
    used = {name.split("_")[1] for name in listed if name.startswith("spare_c")}
    ties = sorted(plain(name_of(entry)) for entry in layout.statements["COMPONENTS"]
                  if re.fullmatch(r"spare_c\d+_tie", plain(name_of(entry))) and plain(name_of(entry)).split("_")[1] not in used)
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


# trials of the ECO table
# With --eco-table the good layout is one whose spares the table lists, and
# these trials break the layout or the table. Each returns the changed
# sections, what it did and the table to check with.
def tie_nets(layout):
    """The tie net of each spare cluster, by cluster name."""
    ties = {}
    for entry in layout.statements["NETS"]:
        for inst, pin in ends_of(entry):
            match = re.fullmatch(r"spare_(c\d+)_tie", plain(inst))
            if match:
                ties[match.group(1)] = entry
    return ties


def unlisted_off_tie(layout, eco, work):
    """Move one input of the first unlisted spare NAND2 from its tie onto a functional net."""
    ties = tie_nets(layout)
    functional = next((index for index, entry in enumerate(layout.statements["NETS"])
                       if re.fullmatch(r"_\d+_", plain(name_of(entry))) and len(ends_of(entry)) > 1), None)
    if functional is None:
        stop("the good layout has no functional net named _N_ with two ends")
    for cluster in sorted(ties):
        spare = f"spare_{cluster}_nand2_1"
        if spare in eco or (spare, "A") not in {(plain(inst), pin) for inst, pin in ends_of(ties[cluster])}:
            continue
        nets = list(layout.statements["NETS"])
        tie = nets.index(ties[cluster])
        nets[tie] = edit_ends(nets[tie], remove=[(spare, "A")])
        nets[functional] = edit_ends(nets[functional], add=[(spare, "A")])
        return {"NETS": nets}, f"unlisted {spare} A moved from its tie onto {plain(name_of(nets[functional]))}", None
    stop("no unlisted spare NAND2 has its A on its tie")


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        handle.write("# trial table of check_floorplan_fail.py\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(ECO_TABLE_HEADER)
        writer.writerows(rows)


def table_rows(path):
    rows = []
    for line in open(path).read().split("\n"):
        if line.strip() and not line.lstrip().startswith("#"):
            rows.append(next(csv.reader([line])))
    return rows[1:]


def flop_off_chain(layout, eco, work, table):
    """List an unlisted spare flop, still on its tie, as a flop on chain 0."""
    ties = tie_nets(layout)
    masters = {plain(name_of(entry)): entry.split()[2] for entry in layout.statements["COMPONENTS"]}
    for cluster in sorted(ties):
        spare = f"spare_{cluster}_flop_0"
        if spare in eco or spare not in masters:
            continue
        low = plain(name_of(ties[cluster]))
        rows = table_rows(table) + [[spare, masters[spare], "trial: listed but on no chain",
                                     f"D={low} SE={low} SI={low}", "", low, "0", "1"]]
        path = Path(work) / "eco_flop_off_chain.csv"
        write_table(path, rows)
        return {}, f"{spare} listed as a flop of chain 0 with its pins on its tie", path
    stop("no unlisted spare flop_0")


def row_dropped(layout, eco, work, table):
    """Drop the first listed flop from the table, so that a used spare is unlisted."""
    rows = table_rows(table)
    for index, row in enumerate(rows):
        if row[0] in eco and eco[row[0]]["chain"] is not None:
            path = Path(work) / "eco_row_dropped.csv"
            write_table(path, rows[:index] + rows[index + 1:])
            return {}, f"{row[0]} dropped from the table", path
    stop("the ECO table lists no flop")


def not_spare(layout, eco, work, table):
    """List a functional NAND2 that is no spare."""
    for entry in layout.statements["COMPONENTS"]:
        name, master = plain(name_of(entry)), entry.split()[2]
        if master.startswith("NAND2") and not name.startswith("spare_"):
            path = Path(work) / "eco_not_spare.csv"
            write_table(path, table_rows(table) + [[name, master, "trial: no spare", "", "", "", "", ""]])
            return {}, f"{name} listed", path
    stop("the good layout has no functional NAND2")


def absent(layout, eco, work, table):
    """List a spare that the layout does not hold."""
    path = Path(work) / "eco_absent.csv"
    write_table(path, table_rows(table) + [["spare_c99_inv_0", "INVx1_ASAP7_75t_R", "trial: no such cell", "", "", "", "", ""]])
    return {}, "spare_c99_inv_0 listed", path


def wrong_master(layout, eco, work, table):
    """Give the first listed cell another master in the table."""
    rows = table_rows(table)
    if not rows:
        stop("the ECO table lists no cell")
    old = rows[0][1]
    rows[0][1] = old.replace("x1_", "x2_") if "x1_" in old else old.replace("_ASAP7", "x9_ASAP7")
    path = Path(work) / "eco_wrong_master.csv"
    write_table(path, rows)
    return {}, f"{rows[0][0]} listed as {rows[0][1]}, not {old}", path


def wrong_position(layout, eco, work, table):
    """Move the first listed flop one place along its chain in the table."""
    rows = table_rows(table)
    flops = [row for row in rows if row[7]]
    if not flops:
        stop("the ECO table lists no flop")
    flops[0][7] = str(int(flops[0][7]) + 1)
    path = Path(work) / "eco_wrong_position.csv"
    write_table(path, rows)
    return {}, f"{flops[0][0]} listed at position {flops[0][7]}", path


def run_check(path, args, table=None):
    command = [sys.executable, str(CHECK), "--def", str(path), "--settings", args.settings]
    command += [flag for flag, wanted in (("--routed", args.routed), ("--frozen", args.frozen)) if wanted]
    for lef in args.lef:
        command += ["--lef", lef]
    if table or args.eco_table:
        command += ["--eco-table", str(table or args.eco_table)]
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
    parser.add_argument("--eco-table", help="table of the spares that the good layout's metal-only ECO uses; "
                        "adds the trials of the table")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    say(f"reading {args.def_file}")
    layout = Layout(args.def_file)
    errors = 0
    eco = {}
    if args.eco_table:
        try:
            eco = read_eco_table(args.eco_table)
        except CheckError as error:
            stop(str(error))
        say(f"ECO table {args.eco_table}: {len(eco)} cells")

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
        ("no_cluster", lambda layout: remove_cluster(layout, eco), "spare cells"),
        ("off_chain", bypass_flop, "scan chains"),
        ("moved_pin", move_pin, "pin table"),
        ("turned_pins", turn_pins, None),
    ]
    # An ECO table's trials: an unlisted spare that leaves its tie, a listed
    # flop on no chain, a used spare left out of the table, and listed cells
    # that are no spare, absent or of another master.
    if args.eco_table:
        table = args.eco_table
        trials += [
            ("eco_unlisted_off_tie", lambda layout: unlisted_off_tie(layout, eco, args.work), "spare cells"),
            ("eco_flop_off_chain", lambda layout: flop_off_chain(layout, eco, args.work, table), "scan chains"),
            ("eco_row_dropped", lambda layout: row_dropped(layout, eco, args.work, table), ("spare cells", "scan chains")),
            ("eco_not_spare", lambda layout: not_spare(layout, eco, args.work, table), "eco cells"),
            ("eco_absent", lambda layout: absent(layout, eco, args.work, table), "eco cells"),
            ("eco_wrong_master", lambda layout: wrong_master(layout, eco, args.work, table), "eco cells"),
            ("eco_wrong_position", lambda layout: wrong_position(layout, eco, args.work, table), "scan chains"),
        ]
    for label, make, target in trials:
        changed, what, *trial_table = make(layout)
        trial_table = trial_table[0] if trial_table else None
        path = Path(args.work) / f"{label}.def"
        if changed:
            layout.write(path, changed)
        result, failed = run_check(path if changed else args.def_file, args, trial_table)
        targets = target if isinstance(target, tuple) else (target,) if target else ()
        expected = set(targets)
        if result.returncode != (1 if target else 0) or set(failed) != expected:
            say(f"FAIL: {label} ({what}): exit {result.returncode}, failing {', '.join(failed) or 'none'}, "
                f"expected {', '.join(targets) or 'none'}")
            print(result.stdout + result.stderr)
            errors += 1
        elif target:
            say(f"{label} ({what}) fails as it must: " + "; ".join(f"{name}: {failed[name]}" for name in targets))
        else:
            say(f"{label} ({what}) passes as it must")
        if not args.keep:
            if changed:
                path.unlink()
            if trial_table:
                Path(trial_table).unlink()

    if errors:
        say(f"FAIL: {errors} of {len(trials) + 1} runs did not end as expected")
        return 1
    say("every broken copy failed its own check and the good layout passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
