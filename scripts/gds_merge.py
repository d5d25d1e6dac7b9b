#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells."""

import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS with the layouts of the cells")
    parser.add_argument("--out", required=True, help="merged GDS")
    return parser.parse_args()


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    args = parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_merge: no single top cell in {args.def_file}")

    # cell layouts, by name
    sources = {}
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, cell)

    # LEF macros that the design places; the vias that the DEF reader made stay as they are
    macros = lef_macros(args.lef)
    missing = []
    replaced = 0
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name not in macros:
            continue
        if cell.name not in sources:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(sources[cell.name])
        replaced += 1
    if missing:
        sys.exit("gds_merge: no layout for " + ", ".join(sorted(missing)))

    # The top cell's pins are copied from the pin datatype to drawing metal, or the wires of the
    # level above can stop short of them.
    copied = 0
    for layer_index in list(layout.layer_indexes()):
        info = layout.get_info(layer_index)
        if info.datatype != PIN_DATATYPE:
            continue
        shapes = top.shapes(layer_index)
        if shapes.is_empty():
            continue
        drawing = layout.layer(info.layer, DRAWING_DATATYPE)
        top.shapes(drawing).insert(shapes)
        copied += shapes.size()

    layout.write(args.out)
    print(f"gds_merge: {replaced} cell layouts, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}, wrote {args.out}")


if __name__ == "__main__":
    main()
