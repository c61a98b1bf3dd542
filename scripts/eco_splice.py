# ECO net splice

import argparse
import re
import sys

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, "rb") as handle:
            return handle.read().decode("latin-1").splitlines(keepends=True)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")


def read_section(lines, keyword, path):
    """Return the header and END line numbers of a DEF section and its entries in order."""
    header = None
    for number, line in enumerate(lines):
        match = re.match(rf"^{keyword} (\d+) ;\s*$", line)
        if match:
            header = number
            declared = int(match.group(1))
            break
    if header is None:
        raise DefError(f"{path}: no {keyword} section")
    entries = []
    number = header + 1
    while number < len(lines) and not lines[number].startswith(f"END {keyword}"):
        text = lines[number].strip()
        if not text:
            number += 1
            continue
        if not text.startswith("- "):
            raise DefError(f"{path}:{number + 1}: line outside any {keyword} entry")
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
            if number >= len(lines) or lines[number].startswith(f"END {keyword}"):
                raise DefError(f"{path}:{first + 1}: {keyword} entry without its closing semicolon")
        entries.append((text.split()[1], first, number + 1))
        number += 1
    if number >= len(lines):
        raise DefError(f"{path}: {keyword} section has no END")
    if len(entries) != declared:
        raise DefError(f"{path}: {keyword} declares {declared} entries and holds {len(entries)}")
    return header, number, entries


def connections(text):
    tokens = text.split()
    found = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        found.append(" ".join(tokens[position + 1:close]))
        position = close + 1
    return sorted(found)


def has_wiring(text):
    tokens = text.split()
    return any(tokens[index] == "+" and tokens[index + 1] in ROUTING_KEYWORDS for index in range(len(tokens) - 1))


def plain(name):
    return name.replace("\\", "")


def read_listed(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    if not names:
        raise DefError(f"{path} lists no nets")
    return list(dict.fromkeys(names))


def index_by_plain_name(entries, path):
    index = {}
    for position, entry in enumerate(entries):
        key = plain(entry[0])
        if key in index:
            raise DefError(f"{path}: net {entry[0]} appears twice")
        index[key] = position
    return index


def report(faults):
    for fault in faults[:40]:
        print(f"eco splice: FAIL: {fault}")
    if len(faults) > 40:
        print(f"eco splice: FAIL: {len(faults) - 40} more")
    raise DefError(f"{len(faults)} faults")


def routed_entries_of_listed(eco_path, routed_path, nets_path):
    """Read both DEFs and return the ECO DEF's lines, its NETS section and the routed text of each listed net."""
    listed = read_listed(nets_path)
    print(f"eco splice: {len(listed)} listed nets in {nets_path}")
    eco_lines = read_lines(eco_path)
    routed_lines = read_lines(routed_path)
    eco_section = read_section(eco_lines, "NETS", eco_path)
    _, _, routed_entries = read_section(routed_lines, "NETS", routed_path)
    eco_entries = eco_section[2]
    print(f"eco splice: {len(eco_entries)} nets in {eco_path}, {len(routed_entries)} in {routed_path}")
    eco_index = index_by_plain_name(eco_entries, eco_path)
    routed_index = index_by_plain_name(routed_entries, routed_path)

    # check the listed nets in both files
    faults = []
    replacement = {}
    for name in listed:
        key = plain(name)
        if key not in eco_index:
            faults.append(f"listed net {name} is missing from {eco_path}")
            continue
        if key not in routed_index:
            faults.append(f"listed net {name} is missing from {routed_path}")
            continue
        _, first, last = eco_entries[eco_index[key]]
        eco_text = "".join(eco_lines[first:last])
        _, first, last = routed_entries[routed_index[key]]
        routed_text = "".join(routed_lines[first:last])
        if connections(eco_text) != connections(routed_text):
            faults.append(f"listed net {name} has other pins in {routed_path} than in {eco_path}")
        if len(connections(routed_text)) > 1 and not has_wiring(routed_text):
            faults.append(f"listed net {name} has no wiring in {routed_path}")
        replacement[eco_index[key]] = routed_text

    # Held nets are special in the scratch route, so none may come back with
    # wiring of its own in the routed DEF's NETS section.
    listed_keys = {plain(name) for name in listed}
    for name, first, last in routed_entries:
        if plain(name) not in listed_keys and has_wiring("".join(routed_lines[first:last])):
            faults.append(f"net {name} is not listed but has regular wiring in {routed_path}")
    if faults:
        report(faults)
    return eco_lines, eco_section, replacement


def spliced_text(eco_lines, eco_section, replacement):
    header, _, entries = eco_section
    output = eco_lines[:header + 1]
    cursor = header + 1
    for position, (_, first, last) in enumerate(entries):
        output.extend(eco_lines[cursor:first])
        if position in replacement:
            output.append(replacement[position])
        else:
            output.extend(eco_lines[first:last])
        cursor = last
    output.extend(eco_lines[cursor:])
    return "".join(output)


def check_spliced(eco_lines, eco_section, replacement, out_lines, out_path):
    eco_header, eco_end, eco_entries = eco_section
    out_header, out_end, out_entries = read_section(out_lines, "NETS", out_path)
    faults = []
    if out_lines[:out_header + 1] != eco_lines[:eco_header + 1] or out_lines[out_end:] != eco_lines[eco_end:]:
        faults.append("text outside the NETS section differs from the ECO DEF")
    if [entry[0] for entry in out_entries] != [entry[0] for entry in eco_entries]:
        faults.append("the order or names of the nets differ from the ECO DEF")
    else:
        for position, (name, first, last) in enumerate(out_entries):
            out_text = "".join(out_lines[first:last])
            if position in replacement:
                expected = replacement[position]
            else:
                expected = "".join(eco_lines[eco_entries[position][1]:eco_entries[position][2]])
            if out_text != expected:
                state = "listed" if position in replacement else "unlisted"
                faults.append(f"{state} net {name} differs from its source entry")
    if faults:
        report(faults)
    print(f"eco splice: {out_path} holds the {len(replacement)} routed nets and "
          f"{len(eco_entries) - len(replacement)} others exactly as in the ECO DEF")


def main():
    parser = argparse.ArgumentParser(description="Splice the routed ECO nets into the ECO DEF.")
    parser.add_argument("--eco-def", required=True, help="DEF of the changed layout, its changed nets unwired")
    parser.add_argument("--routed-def", required=True, help="DEF written by the scratch route")
    parser.add_argument("--nets", required=True, help="changed nets, one name a line")
    parser.add_argument("--output", required=True, help="spliced DEF")
    parser.add_argument("--verify", action="store_true", help="check an existing spliced DEF and write nothing")
    args = parser.parse_args()
    try:
        eco_lines, eco_section, replacement = routed_entries_of_listed(args.eco_def, args.routed_def, args.nets)
        if args.verify:
            check_spliced(eco_lines, eco_section, replacement, read_lines(args.output), args.output)
        else:
            text = spliced_text(eco_lines, eco_section, replacement)
            check_spliced(eco_lines, eco_section, replacement, text.splitlines(keepends=True), args.output)
            with open(args.output, "wb") as handle:
                handle.write(text.encode("latin-1"))
            print(f"eco splice: replaced {len(replacement)} nets, wrote {args.output}")
    except DefError as error:
        print(f"eco splice: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
