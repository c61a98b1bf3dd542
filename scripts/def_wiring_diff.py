# DEF wiring comparison by net and layer

import argparse
import re
import sys
from collections import Counter, defaultdict

from eco_splice import DefError, read_lines, read_listed, read_section, plain

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PATH_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_tech(paths):
    """Layer order and types, and the layers of every via, from LEF files."""
    order = []
    types = {}
    vias = {}
    for path in paths:
        block = None
        via = None
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and block is None and len(words) == 2:
                block = words[1]
                if block not in types:
                    order.append(block)
                    types[block] = None
            elif block is not None and words[0] == "TYPE":
                types[block] = words[1]
            elif block is not None and words[0] == "END" and words[1:2] == [block]:
                block = None
            elif words[0] == "VIA" and len(words) >= 2 and block is None:
                via = words[1]
                vias[via] = []
            elif via is not None and words[0] == "LAYER":
                vias[via].append(words[1])
            elif via is not None and words[0] == "END" and words[1:2] == [via]:
                via = None
    if not order:
        raise DefError("the LEF files define no layers")
    return order, types, vias


def read_def_vias(lines, path):
    vias = {}
    start = next((number for number, line in enumerate(lines) if re.match(r"^VIAS \d+ ;", line)), None)
    if start is None:
        return vias
    number = start + 1
    text = []
    while not lines[number].startswith("END VIAS"):
        text.append(lines[number])
        number += 1
    for entry in " ".join(text).split(";"):
        tokens = entry.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise DefError(f"{path}: cannot read the via entry {entry.strip()[:60]}")
        layers = []
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers.extend(tokens[index + 1:index + 4])
            elif token == "RECT" and tokens[index + 1] not in layers:
                layers.append(tokens[index + 1])
        vias[tokens[1]] = layers
    return vias


class Wiring:
    """Shapes of one net entry, counted on each layer they draw."""

    def __init__(self, tech, vias, where):
        self.order, self.types, _ = tech
        self.vias = vias
        self.where = where
        self.layers = defaultdict(Counter)

    def fail(self, message):
        raise DefError(f"{self.where}: {message}")

    def via_layers(self, name):
        if name not in self.vias:
            self.fail(f"unknown via {name}")
        return self.vias[name]

    def add(self, layers, element):
        for layer in layers:
            self.layers[layer][element] += 1

    def numbers(self, tokens, position, count):
        if position + count >= len(tokens) or tokens[position - 1] != "(" or tokens[position + count] != ")":
            self.fail(f"expected {count} numbers in parentheses near {' '.join(tokens[position - 1:position + count + 1])}")
        try:
            return tuple(int(tokens[position + index]) for index in range(count))
        except ValueError:
            self.fail(f"expected {count} numbers near {' '.join(tokens[position:position + count])}")

    def read(self, tokens):
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            position = tokens.index(")", position) + 1
        while position < len(tokens):
            token = tokens[position]
            if token == ";":
                return self
            if token != "+" or position + 1 >= len(tokens):
                self.fail(f"unexpected {token}")
            keyword = tokens[position + 1]
            if keyword in PATH_KEYWORDS:
                position = self.read_paths(tokens, position + 2, "")
            elif keyword == "SHIELD":
                position = self.read_paths(tokens, position + 3, f"shield={tokens[position + 2]}")
            elif keyword == "RECT":
                layer = tokens[position + 2]
                box = self.numbers(tokens, position + 4, 2) + self.numbers(tokens, position + 8, 2)
                self.add([layer], f"rect {layer} {box}")
                position += 11
            elif keyword == "POLYGON":
                layer = tokens[position + 2]
                position += 3
                points = []
                while position < len(tokens) and tokens[position] == "(":
                    close = tokens.index(")", position)
                    points.append(" ".join(tokens[position + 1:close]))
                    position = close + 1
                self.add([layer], f"polygon {layer} {points}")
            elif keyword == "VIA":
                name = tokens[position + 2]
                position += 3
                orient = "N"
                if tokens[position] in ORIENTATIONS:
                    orient = tokens[position]
                    position += 1
                while position < len(tokens) and tokens[position] == "(":
                    x, y = self.numbers(tokens, position + 1, 2)
                    self.add(self.via_layers(name), f"via {name} {orient} {x} {y}")
                    position += 4
            else:
                position += 2
                while position < len(tokens) and tokens[position] not in ("+", ";"):
                    position += 1
        self.fail("entry without its closing semicolon")

    def read_paths(self, tokens, position, owner):
        while True:
            position = self.read_path(tokens, position, owner)
            if tokens[position] != "NEW":
                return position
            position += 1

    def read_path(self, tokens, position, owner):
        layer = tokens[position]
        if layer not in self.types:
            self.fail(f"unknown layer {layer}")
        position += 1
        width = "-"
        if re.fullmatch(r"\d+", tokens[position]):
            width = tokens[position]
            position += 1
        attributes = [owner] if owner else []
        point = None
        while position < len(tokens):
            token = tokens[position]
            if token == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                attributes.append(f"{tokens[position + 1]}={tokens[position + 2]}")
                position += 3
            elif token == "TAPER":
                attributes.append(token)
                position += 1
            elif token in ("TAPERRULE", "MASK"):
                attributes.append(f"{token}={tokens[position + 1]}")
                position += 2
            elif token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                readable = all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2])
                if len(values) not in (2, 3) or not readable or (point is None and "*" in values[:2]):
                    self.fail(f"cannot read the point ( {' '.join(values)} )")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                new_point = (x, y, values[2] if len(values) == 3 else "")
                if point is not None:
                    ends = sorted([point, new_point])
                    self.add([layer], f"wire {layer} {width} {' '.join(attributes)} {ends}")
                point = new_point
                position = close + 1
            elif token == "RECT":
                if point is None:
                    self.fail("RECT without a point")
                offsets = self.numbers(tokens, position + 2, 4)
                box = (point[0] + offsets[0], point[1] + offsets[1], point[0] + offsets[2], point[1] + offsets[3])
                self.add([layer], f"rect {layer} {box} {' '.join(attributes)}")
                position += 7
            elif token == "VIRTUAL":
                x, y = self.numbers(tokens, position + 2, 2)
                self.add([layer], f"virtual {layer} {x} {y}")
                point = (x, y, "")
                position += 5
            elif token in ("NEW", ";", "+"):
                return position
            else:
                if point is None:
                    self.fail(f"via {token} without a point")
                position += 1
                orient = "N"
                if tokens[position] in ORIENTATIONS:
                    orient = tokens[position]
                    position += 1
                array = ""
                if tokens[position] == "DO":
                    array = " ".join(tokens[position:position + 7])
                    position += 7
                layers = self.via_layers(token)
                self.add(layers, f"via {token} {orient} {point[0]} {point[1]} {array} {' '.join(attributes)}")
                metals = [name for name in layers if self.types.get(name) == "ROUTING"]
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if metals[0] == layer else metals[0]
        self.fail("path runs past the end of its entry")


def read_nets(path, lines):
    entries = {}
    for keyword in ("SPECIALNETS", "NETS"):
        try:
            _, _, section = read_section(lines, keyword, path)
        except DefError:
            if keyword == "SPECIALNETS":
                continue
            raise
        for name, first, last in section:
            entries[(keyword, plain(name))] = (first, last)
    return entries


def outside_sections(lines, path):
    kept = []
    skip = None
    for line in lines:
        if skip is None:
            match = re.match(r"^(NETS|SPECIALNETS) \d+ ;", line)
            if match:
                skip = match.group(1)
                continue
            kept.append(line)
        elif line.startswith(f"END {skip}"):
            skip = None
    if skip is not None:
        raise DefError(f"{path}: {skip} section has no END")
    return kept


def named_blocks(lines):
    blocks = defaultdict(list)
    current = "HEADER"
    for line in lines:
        match = re.match(r"^([A-Z]+) \d+ ;", line)
        if match and current == "HEADER":
            current = match.group(1)
            blocks[current].append(line)
            continue
        blocks[current].append(line)
        if current != "HEADER" and line.startswith(f"END {current}"):
            current = "HEADER"
    return blocks


def component_names(block):
    names = {}
    for line in block:
        words = line.split()
        if len(words) > 1 and words[0] == "-":
            names[words[1]] = line
    return names


def layer_list(layers, order):
    return " ".join(layer for layer in order if layer in layers) or "none"


def compare(args):
    tech = read_tech(args.lef)
    order = tech[0]
    frozen = set(args.frozen)
    upper_layers = set(args.upper_layers)
    unknown = (frozen | upper_layers) - set(order)
    if unknown:
        raise DefError(f"unknown layers {' '.join(sorted(unknown))}")
    listed = {plain(name) for name in read_listed(args.nets)} if args.nets else set()
    upper_nets = {plain(name) for name in read_listed(args.upper_nets)} if args.upper_nets else set()
    if upper_layers and not upper_nets:
        raise DefError("--upper-layers needs --upper-nets")

    before_lines = read_lines(args.before)
    after_lines = read_lines(args.after)
    print(f"def wiring diff: before {args.before}, after {args.after}")
    before = read_nets(args.before, before_lines)
    after = read_nets(args.after, after_lines)
    vias_before = {**tech[2], **read_def_vias(before_lines, args.before)}
    vias_after = {**tech[2], **read_def_vias(after_lines, args.after)}
    print(f"def wiring diff: {len(before)} net entries before, {len(after)} after")

    # compare the wiring of every net entry
    rows = []
    pins_only = 0
    for key in sorted(set(before) | set(after)):
        text_before = "".join(before_lines[slice(*before[key])]) if key in before else None
        text_after = "".join(after_lines[slice(*after[key])]) if key in after else None
        if text_before == text_after:
            continue
        shapes = []
        for text, vias, path in ((text_before, vias_before, args.before), (text_after, vias_after, args.after)):
            if text is None:
                shapes.append({})
                continue
            wiring = Wiring(tech, vias, f"{path}: {key[0]} {key[1]}")
            shapes.append(wiring.read(text.split()).layers)
        changed = {layer for layer in set(shapes[0]) | set(shapes[1]) if shapes[0].get(layer) != shapes[1].get(layer)}
        if not changed:
            pins_only += 1
            continue
        if key[1] in listed:
            status = "listed"
        else:
            status = "NOT LISTED"
        if key not in before:
            status += ", new"
        elif key not in after:
            status += ", removed"
        rows.append((key, status, changed, set(shapes[0]), set(shapes[1])))

    # list the nets with changed wiring
    faults = []
    print(f"def wiring diff: {len(rows)} nets with changed wiring, {pins_only} with changed pins only")
    if rows:
        width = max(len(key[1]) for key, *_ in rows) + 2
        print(f"{'net':<{width}}{'section':<13}{'status':<20}layers changed / before / after")
        for key, status, changed, layers_before, layers_after in rows:
            print(f"{key[1]:<{width}}{key[0]:<13}{status:<20}{layer_list(changed, order)} / "
                  f"{layer_list(layers_before, order)} / {layer_list(layers_after, order)}")
            if key[1] not in listed:
                faults.append(f"net {key[1]} changed but is not listed")
            hit = changed & frozen
            if hit:
                faults.append(f"net {key[1]} changed on frozen layers {layer_list(hit, order)}")
            hit = changed & upper_layers
            if hit and key[1] not in upper_nets:
                faults.append(f"net {key[1]} changed on {layer_list(hit, order)}, where only the upper nets may change")
    for layer in order:
        if layer in upper_layers:
            nets = sum(1 for row in rows if layer in row[2])
            print(f"def wiring diff: {layer} {'unchanged' if nets == 0 else f'changed on upper nets only, nets: {nets}'}")
        if layer in frozen:
            nets = sum(1 for row in rows if layer in row[2])
            print(f"def wiring diff: {layer} {'unchanged' if nets == 0 else f'changed, nets: {nets}'}")

    # compare everything outside the net sections
    blocks_before = named_blocks(outside_sections(before_lines, args.before))
    blocks_after = named_blocks(outside_sections(after_lines, args.after))
    for name in sorted(set(blocks_before) | set(blocks_after)):
        if blocks_before.get(name) == blocks_after.get(name):
            continue
        detail = ""
        if name == "COMPONENTS" and name in blocks_before and name in blocks_after:
            old = component_names(blocks_before[name])
            new = component_names(blocks_after[name])
            differing = sorted(cell for cell in set(old) | set(new) if old.get(cell) != new.get(cell))
            detail = f": {len(differing)} cells differ, such as {' '.join(differing[:10])}"
        faults.append(f"section {name} differs{detail}")
    if not any(fault.startswith("section") for fault in faults):
        print("def wiring diff: cells, pins, vias and all other sections identical")

    for fault in faults:
        print(f"def wiring diff: FAIL: {fault}")
    print(f"def wiring diff: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of two DEFs net by net and layer by layer.")
    parser.add_argument("--before", required=True, help="DEF before the change")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--lef", required=True, action="append", help="LEF with the layers and vias, repeatable")
    parser.add_argument("--nets", help="nets that may change, one name a line")
    parser.add_argument("--frozen", nargs="*", default=[], help="layers on which no net may change")
    parser.add_argument("--upper-layers", nargs="*", default=[], help="layers on which only the upper nets may change")
    parser.add_argument("--upper-nets", help="nets that had wires on the upper layers, one name a line")
    args = parser.parse_args()
    try:
        status = compare(args)
    except DefError as error:
        print(f"def wiring diff: FAIL: {error}")
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
