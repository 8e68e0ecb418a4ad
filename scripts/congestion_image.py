#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np
import klayout.db as db

from layout_units import PIN_GROUPS, Picture, draw_pins, read_def, read_lef_sizes, short_name

OTHER_COLOR = 0xE8E8E8
MACRO_COLOR = 0xB4B4B4
LEVELS = [
    (1, "1 track", 0xFFE08A),
    (2, "2 to 3 tracks", 0xFDAE61),
    (4, "4 to 7 tracks", 0xE8552E),
    (8, "8 or more tracks", 0x8E0E1F),
]


def read_report(path):
    entries = []
    entry = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            match = re.fullmatch(r"violation type: (Horizontal|Vertical) congestion", text)
            if match:
                entry = {"direction": match.group(1)}
                entries.append(entry)
                continue
            if entry is None:
                sys.exit(f"{path}:{number}: line outside an entry")
            if text.startswith("srcs:"):
                continue
            match = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", text)
            if match:
                entry["capacity"], entry["usage"], entry["over"] = map(int, match.groups())
                continue
            match = re.fullmatch(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+", text)
            if match:
                entry["box"] = tuple(float(value) for value in match.groups())
                continue
            sys.exit(f"{path}:{number}: unparsed line: {text}")
    for entry in entries:
        if "box" not in entry or "over" not in entry:
            sys.exit(f"{path}: an entry lacks its bbox or its usage")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--bin", type=float, default=28.8, help="square bin in um")
    arguments = parser.parse_args()

    entries = read_report(arguments.report)
    design = read_def(arguments.def_path, read_lef_sizes(arguments.lef_dir), with_nets=False)
    if not design["macros"] or not design["rows"]:
        sys.exit(f"{arguments.def_path}: no macros or rows read")

    die_left, die_bottom, die_right, die_top = design["die"]
    die_width = die_right - die_left
    pixel = die_width * 1.04 / arguments.width
    scene = db.DBox(die_left - die_width * 0.02, die_bottom - pixel * 60,
                    die_right + die_width * 0.02, die_top + pixel * 14)
    picture = Picture(scene, arguments.width)

    rows = picture.layer(OTHER_COLOR, None)
    macros = picture.layer(MACRO_COLOR, 0x404040)
    level_layers = [picture.layer(color, None) for _, _, color in LEVELS]
    die = picture.layer(None, 0x404040)
    pins = picture.layer(0x000000, None)

    for row in design["rows"]:
        picture.box(rows, *row)
    for name, master, left, bottom, right, top in design["macros"]:
        picture.box(macros, left, bottom, right, top)
        picture.text(short_name(name), (left + right) / 2, (bottom + top) / 2, halign=1)
    picture.box(die, die_left, die_bottom, die_right, die_top)
    draw_pins(picture, design, pixel * 6, {group: pins for group, *_ in PIN_GROUPS})

    # overflow summed over both directions in square bins
    size = arguments.bin
    columns = int(np.ceil(die_width / size))
    lines = int(np.ceil((die_top - die_bottom) / size))
    overflow = np.zeros((columns, lines), dtype=int)
    for entry in entries:
        left, bottom, right, top = entry["box"]
        column = min(int(((left + right) / 2 - die_left) // size), columns - 1)
        line = min(int(((bottom + top) / 2 - die_bottom) // size), lines - 1)
        overflow[column, line] += entry["over"]
    for column, line in zip(*np.nonzero(overflow)):
        level = max(number for number, (floor, _, _) in enumerate(LEVELS) if overflow[column, line] >= floor)
        left = die_left + column * size
        bottom = die_bottom + line * size
        picture.box(level_layers[level], left, bottom, left + size, bottom + size)

    # legend and totals
    horizontal = sum(1 for entry in entries if entry["direction"] == "Horizontal")
    tracks = sum(entry["over"] for entry in entries)
    worst = max((entry["over"] for entry in entries), default=0)
    summary = (f"{len(entries)} gcells over capacity ({horizontal} horizontal, {len(entries) - horizontal} vertical), "
               f"{tracks} tracks over, worst {worst} in one gcell. Overflow per {size:g} um bin:")
    top = die_bottom - pixel * 18
    picture.text(summary, die_left, top, halign=0)
    x = die_left
    swatch = pixel * 11
    top -= pixel * 22
    for layer, (_, title, _) in zip(level_layers, LEVELS):
        picture.box(layer, x, top - swatch / 2, x + swatch, top + swatch / 2)
        picture.text(title, x + swatch * 1.6, top)
        x += pixel * 170
    picture.box(pins, x, top - pixel, x + swatch, top + pixel)
    picture.text("signal pin", x + swatch * 1.6, top)

    picture.save(arguments.output)
    print(f"{arguments.report}: {summary.split('. ')[0]}, {int(np.count_nonzero(overflow))} bins marked")
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
