#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

# metal layer numbers of the kit; datatype 0 is drawn metal, 2 the pin and 25 the pin's name
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, LABEL = 0, 2, 25


def read_routed(def_file, lef_files, gds_files, map_file):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    # the reader resolves relative paths from the DEF's folder, not from the working folder
    lefdef.map_file = os.path.abspath(map_file)
    lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = [os.path.abspath(path) for path in gds_files]
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def port_names(def_file):
    with open(def_file) as text:
        body = text.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", body, re.S | re.M)
    if not section:
        sys.exit(f"merge_gds: {def_file} has no PINS section")
    return set(re.findall(r"^\s*- (\S+) \+ NET", section.group(1), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_routed(args.def_file, args.lef, args.gds, args.map)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    missing = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()})
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # pin shapes
    # every pin shape of the block must also be drawn metal with its name on it, or the top's
    # wires and the layout check find nothing to connect to
    labelled = set()
    for number in METALS.values():
        pins = db.Region(top.shapes(layout.layer(number, PIN)))
        drawn = db.Region(top.shapes(layout.layer(number, DRAWING)))
        added = pins - drawn
        top.shapes(layout.layer(number, DRAWING)).insert(added)
        if not added.is_empty():
            print(f"merge_gds: {added.count()} pin shapes drawn on layer {number}/{DRAWING}")
        for shape in top.shapes(layout.layer(number, LABEL)).each(db.Shapes.STexts):
            labelled.add(shape.text.string)
    unlabelled = sorted(port_names(args.def_file) - labelled)
    if unlabelled:
        sys.exit(f"merge_gds: {len(unlabelled)} ports have no label: {' '.join(unlabelled[:10])}")

    layout.write(args.out)
    print(f"merge_gds: {args.out}, top cell {top.name}, {len(labelled)} ports labelled")


if __name__ == "__main__":
    main()
