#!/usr/bin/env python3
# Pisces-RSB GDS merge

import argparse
import os
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"merge_gds: error: {message}")
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the kit's cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--output", required=True, help="GDS to write")
    parser.add_argument("--top", default="pisces_rsb", help="name of the top cell")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="ASAP7 platform folder")
    parser.add_argument("--lef", action="append", default=[],
                        help="abstract read in place of the kit's file of the same name; repeat for each")
    parser.add_argument("--allow-empty", default=r"^fake(ram|regfile)_",
                        help="regular expression of cells that may have no layout")
    return parser.parse_args()


def main():
    args = parse_args()
    platform = args.platform
    lef_dir = os.path.join(platform, "lef")
    gds_dir = os.path.join(platform, "gds")
    tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
    lefs = [os.path.join(lef_dir, name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeregfile_64x64.lef",
        "fakeregfile_128x64.lef",
    )]
    replacements = {os.path.basename(path): os.path.abspath(path) for path in args.lef}
    unknown = set(replacements) - {os.path.basename(path) for path in lefs}
    if unknown:
        fail("no kit abstract to replace by " + ", ".join(sorted(unknown)))
    lefs = [replacements.get(os.path.basename(path), path) for path in lefs]
    cell_gds = [os.path.join(gds_dir, name) for name in (
        "asap7sc7p5t_28_R_220121a.gds",
        "asap7sc7p5t_28_L_220121a.gds",
        "asap7sc7p5t_28_SL_220121a.gds",
    )]

    # check the inputs
    missing = [path for path in [args.def_file, tech_file] + lefs + cell_gds if not os.path.isfile(path)]
    if missing:
        fail("missing input " + ", ".join(missing))
    print(f"merge_gds: DEF {args.def_file}")
    print(f"merge_gds: technology {tech_file}")
    for path in args.lef:
        print(f"merge_gds: abstract {path} in place of the kit's")

    # read the DEF with the kit's layer map
    # The LEF paths are given whole, since the technology file counts its own
    # from the DEF's folder and would lose the vias elsewhere.
    technology = kdb.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.macro_resolution_mode = 2
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the DEF gave {len(tops)} top cells")
    top = tops[0]
    top.name = args.top
    print(f"merge_gds: read {args.def_file}: top {top.name}, {layout.cells()} cells, dbu {layout.dbu}")

    # read the cell layouts
    for path in cell_gds:
        layout.read(path)
        print(f"merge_gds: read {path}")

    # check that every placed cell has a layout
    allowed = re.compile(args.allow_empty)
    used = set()
    for index in top.each_child_cell():
        used.add(index)
    empty = []
    allowed_empty = []
    for index in sorted(used):
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if allowed.search(cell.name):
                allowed_empty.append(cell.name)
            else:
                empty.append(cell.name)
    for name in allowed_empty:
        print(f"merge_gds: {name} has no layout and stays an empty cell")
    if empty:
        fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    # draw the pin shapes on the metal layers
    # The DEF reader puts top-level pins on datatype 251 only. Each is copied
    # to the drawing datatype, so the pin metal is there for DRC and LVS.
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        pin_layer = layout.layer(info)
        drawn_layer = layout.layer(kdb.LayerInfo(info.layer, 0))
        shapes = top.shapes(pin_layer)
        for shape in shapes.each():
            top.shapes(drawn_layer).insert(shape)
            copied += 1
    print(f"merge_gds: {copied} pin shapes copied to their metal layers")

    # drop the cells that nothing places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()

    # The library and cell dates are left out of the stream, so the same
    # layout always gives the same file and the same checksum.
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"merge_gds: wrote {args.output}, {len(used)} cell masters under {top.name}")


if __name__ == "__main__":
    main()
