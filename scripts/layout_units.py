#!/usr/bin/env python3
import argparse
import glob
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("issue", "issue and threads", 0x4E79A7),
    ("regfile", "register files", 0xF28E2B),
    ("apipe", "address pipeline", 0xE15759),
    ("epipe", "execute pipeline", 0x17BECF),
    ("queue", "queue control", 0x59A14F),
    ("dcache", "data cache", 0xEDC948),
    ("miss", "miss buffer", 0xB07AA1),
    ("ring", "ring node", 0xFF5FA2),
]
OTHER_COLOR = 0xE4E4E4
MACRO_COLOR = 0xB4B4B4

PIN_GROUPS = [
    ("fetch", "fetch pins", 0x1F3A93, ("fetch_", "redirect_")),
    ("bus", "bus pins", 0x8B4513, ("bus_",)),
    ("ring", "ring pins", 0xC2185B, ("ring_in", "ring_out")),
    ("scan", "scan pins", 0x2E7D32, ("scan_", "test_mode")),
    ("clock", "clock, reset pins", 0x000000, ("clk", "rst_n", "ring_clk", "ring_rst_n")),
]

HIERARCHY = [
    ("u_pipe.u_issue.", "issue"),
    ("u_pipe.g_regfile[", "regfile"),
    ("u_pipe.u_apipe.", "apipe"),
    ("u_pipe.u_epipe.", "epipe"),
    ("u_pipe.u_queue.", "queue"),
    ("u_dcache.u_miss_buffer.", "miss"),
    ("u_dcache.", "dcache"),
    ("u_ring.", "ring"),
]

FILL_PATTERN = re.compile(r"^sg13g2_(fill|decap|antenna)")
REPAIR_PATTERN = re.compile(r"^(rebuffer|fanout|max_length|max_cap|load_slew|hold|input|output)\d|^scan_out_buffer_")
CLOCK_PATTERN = re.compile(r"^clkbuf_")
SKIPPED_PINS = {"CLK", "SCD", "SCE", "RESET_B", "SET_B", "GATE", "GATE_N", "TE_B"}
MAX_NET_PINS = 24


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in sorted(glob.glob(f"{lef_dir}/*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] in ("MACRO", "SITE"):
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                    macro = None
    return sizes


def unit_of(name):
    for prefix, unit in HIERARCHY:
        if name.startswith(prefix):
            return unit
    return None


def read_def(path, sizes, with_nets=True):
    design = {"rows": [], "cells": [], "macros": [], "pins": [], "nets": []}
    section = None
    dbu = 1000.0
    pin = None
    net = None
    net_open = False
    with open(path) as def_file:
        for line in def_file:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]

            if section is None:
                if keyword == "UNITS":
                    dbu = float(fields[3])
                elif keyword == "DIEAREA":
                    numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif keyword == "ROW":
                    x, y = float(fields[3]) / dbu, float(fields[4]) / dbu
                    count, step = int(fields[7]), float(fields[11]) / dbu
                    site_height = sizes[fields[2]][1]
                    design["rows"].append((x, y, x + count * step, y + site_height))
                elif keyword in ("COMPONENTS", "PINS", "NETS"):
                    section = keyword
                continue

            if keyword == "END" and fields[1:2] == [section]:
                if section == "NETS" or (section == "PINS" and not with_nets):
                    break
                section = None
                continue

            if section == "COMPONENTS" and keyword == "-":
                name = fields[1].replace("\\", "")
                master = fields[2]
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    continue
                x, y = float(match.group(2)) / dbu, float(match.group(3)) / dbu
                width, height = sizes[master]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                record = (name, master, x, y, x + width, y + height)
                if master.startswith("RM_"):
                    design["macros"].append(record)
                else:
                    design["cells"].append(record)

            elif section == "PINS":
                if keyword == "-":
                    pin = {"name": fields[1].replace("\\", ""), "use": "SIGNAL", "rect": None}
                    design["pins"].append(pin)
                if "+ USE" in line:
                    pin["use"] = line.split("+ USE")[1].split()[0]
                match = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pin["shape"] = [float(value) / dbu for value in match.groups()]
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and "shape" in pin:
                    x, y = float(match.group(2)) / dbu, float(match.group(3)) / dbu
                    left, bottom, right, top = pin["shape"]
                    if match.group(4) in ("E", "W", "FE", "FW"):
                        left, bottom, right, top = bottom, left, top, right
                    pin["rect"] = (x + left, y + bottom, x + right, y + top)

            elif section == "NETS":
                if keyword == "-":
                    net = (fields[1].replace("\\", ""), [])
                    design["nets"].append(net)
                    net_open = True
                    line = line.split(None, 2)[2] if len(fields) > 2 else ""
                if net_open:
                    head = line.split("+", 1)
                    net[1].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
                    if len(head) > 1 or ";" in line:
                        net_open = False
    return design


def assign_units(design):
    cells = design["cells"]
    index = {}
    label = np.full(len(cells), -1, dtype=np.int64)
    candidate = np.zeros(len(cells), dtype=bool)
    unit_numbers = {unit: number for number, (unit, _, _) in enumerate(UNITS)}
    for number, (name, master, *_) in enumerate(cells):
        index[name] = number
        if FILL_PATTERN.search(master) or CLOCK_PATTERN.search(name):
            continue
        candidate[number] = True
        unit = unit_of(name)
        if unit:
            label[number] = unit_numbers[unit]
    named = int((label >= 0).sum())

    # netlist graph without clock, scan and reset pins or wide nets
    net_ids = []
    cell_ids = []
    for net_number, (net_name, pins) in enumerate(design["nets"]):
        if net_name.startswith("clknet") or len(pins) > MAX_NET_PINS:
            continue
        for cell_name, pin_name in pins:
            number = index.get(cell_name.replace("\\", ""))
            if number is None or not candidate[number] or pin_name in SKIPPED_PINS:
                continue
            net_ids.append(net_number)
            cell_ids.append(number)
    net_ids = np.array(net_ids)
    cell_ids = np.array(cell_ids)

    # cells that synthesis named flat take, round by round, the unit most of their labelled neighbours carry
    rounds = 0
    while True:
        labelled = label[cell_ids] >= 0
        net_votes = np.zeros((len(design["nets"]), len(UNITS)))
        np.add.at(net_votes, (net_ids[labelled], label[cell_ids][labelled]), 1)
        cell_votes = np.zeros((len(cells), len(UNITS)))
        np.add.at(cell_votes, cell_ids, net_votes[net_ids])
        open_cells = (label < 0) & candidate & (cell_votes.sum(axis=1) > 0)
        if not open_cells.any():
            break
        label[open_cells] = cell_votes[open_cells].argmax(axis=1)
        rounds += 1

    repair = np.array([bool(REPAIR_PATTERN.search(name)) for name, *_ in cells])
    shown = label.copy()
    shown[repair] = -1
    logic = candidate & ~repair
    print(f"cells {len(cells)}, logic {int(logic.sum())}, named {named}, "
          f"inferred {int((shown >= 0).sum()) - named} in {rounds} rounds, "
          f"unassigned logic {int((logic & (shown < 0)).sum())}, repair buffers {int(repair.sum())}")
    for number, (unit, title, _) in enumerate(UNITS):
        print(f"  {title:20s} {int((shown == number).sum())}")
    return shown


class Picture:
    def __init__(self, scene, width):
        self.scene = scene
        self.width = width
        self.height = int(round(width * scene.height() / scene.width()))
        self.pixel = scene.width() / width
        self.view = lay.LayoutView()
        for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-color", "#000000"), ("text-font", "0"),
                           ("apply-text-trans", "false")]:
            self.view.set_config(key, value)
        self.view.create_layout(True)
        self.cellview = self.view.cellview(0)
        self.layout = self.cellview.layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.cellview.cell = self.top
        self.styles = {}
        self.labels = []

    def layer(self, fill, frame):
        source = len(self.styles) + 1
        self.styles[source] = (fill, frame)
        return self.layout.layer(source, 0)

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def text(self, string, x, y, halign=0, valign=1):
        self.labels.append((string, x, y, halign, valign))

    def save(self, path, oversampling=3):
        texts = self.layer(None, 0x000000)
        for string, x, y, halign, valign in self.labels:
            text = db.DText(string, db.DTrans(db.DVector(x, y)))
            text.halign = halign
            text.valign = valign
            self.top.shapes(texts).insert(text)
        self.view.add_missing_layers()
        node = self.view.begin_layers()
        while not node.at_end():
            properties = node.current().dup()
            fill, frame = self.styles[properties.source_layer]
            if fill is None:
                properties.dither_pattern = 1
            else:
                properties.fill_color = fill
                properties.dither_pattern = 0
            properties.frame_color = fill if frame is None else frame
            properties.width = 0 if frame is None else 1
            self.view.set_layer_properties(node, properties)
            node.next()
        self.view.max_hier()
        self.view.save_image_with_options(path, self.width, self.height, 0, oversampling, 0, self.scene, False)


def short_name(instance):
    parts = instance.split(".")
    if parts[-1] == "u_macro" and len(parts) > 1:
        parts = parts[:-1]
    return parts[-1].removeprefix("u_")


def pin_group(name):
    base = name.split("[")[0]
    for group, _, _, prefixes in PIN_GROUPS:
        if group == "clock" and base in prefixes:
            return group
    for group, _, _, prefixes in PIN_GROUPS:
        if group != "clock" and base.startswith(prefixes):
            return group
    return None


def draw_pins(picture, design, tick, layers):
    die_left, die_bottom, die_right, die_top = design["die"]
    spans = {}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") or pin["rect"] is None:
            continue
        group = pin_group(pin["name"])
        if group is None:
            sys.exit(f"pin {pin['name']} belongs to no interface group")
        left, bottom, right, top = pin["rect"]
        x, y = (left + right) / 2, (bottom + top) / 2
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        side = min(distances, key=distances.get)
        half = picture.pixel * 0.6
        if side == "north":
            picture.box(layers[group], x - half, die_top, x + half, die_top + tick)
        elif side == "south":
            picture.box(layers[group], x - half, die_bottom - tick, x + half, die_bottom)
        elif side == "west":
            picture.box(layers[group], die_left - tick, y - half, die_left, y + half)
        else:
            picture.box(layers[group], die_right, y - half, die_right + tick, y + half)
        position = x if side in ("north", "south") else y
        low, high = spans.get((side, group), (position, position))
        spans[(side, group)] = (min(low, position), max(high, position))
    return spans


def legend(picture, entries, left, top, right, row_height):
    swatch = row_height * 0.7
    column = (right - left) / 5
    for number, (layer, title) in enumerate(entries):
        x = left + (number % 5) * column
        y = top - (number // 5) * row_height
        picture.box(layer, x, y - swatch, x + swatch, y)
        picture.text(title, x + swatch * 1.6, y - swatch / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef_dir)
    design = read_def(arguments.def_path, sizes)
    if not design["macros"] or not design["cells"] or not design["nets"]:
        sys.exit(f"{arguments.def_path}: no macros, cells or nets read")
    labels = assign_units(design)

    die_left, die_bottom, die_right, die_top = design["die"]
    die_width = die_right - die_left
    pixel = die_width * 1.08 / arguments.width
    scene = db.DBox(die_left - die_width * 0.065, die_bottom - pixel * 77,
                    die_right + die_width * 0.015, die_top + pixel * 24)
    picture = Picture(scene, arguments.width)

    # layers in drawing order, last on top
    rows = picture.layer(OTHER_COLOR, None)
    unit_layers = [picture.layer(color, None) for _, _, color in UNITS]
    macros = picture.layer(MACRO_COLOR, 0x404040)
    die = picture.layer(None, 0x404040)
    pin_layers = {group: picture.layer(color, None) for group, _, color, _ in PIN_GROUPS}

    for row in design["rows"]:
        picture.box(rows, *row)
    for (name, master, *rect), label in zip(design["cells"], labels):
        if label >= 0:
            picture.box(unit_layers[label], *rect)
    for name, master, left, bottom, right, top in design["macros"]:
        picture.box(macros, left, bottom, right, top)
        picture.text(short_name(name), (left + right) / 2, (bottom + top) / 2, halign=1)
    picture.box(die, die_left, die_bottom, die_right, die_top)

    # pin marks and side labels
    tick = pixel * 7
    spans = draw_pins(picture, design, tick, pin_layers)
    for (side, group), (low, high) in spans.items():
        middle = (low + high) / 2
        if group == "clock":
            continue
        if side == "north":
            picture.text(group, middle, die_top + tick + pixel * 8, halign=1)
        elif side == "south":
            picture.text(group, middle, die_bottom - tick - pixel * 8, halign=1)
        elif side == "west":
            picture.text(group, die_left - tick - pixel * 4, middle, halign=2)
        else:
            picture.text(group, die_right + tick + pixel * 4, middle, halign=0)
    for side, group in (("north", "fetch"), ("south", "bus"), ("west", "ring"), ("west", "scan")):
        if (side, group) not in spans:
            sys.exit(f"no {group} pins on the {side} edge")

    entries = [(layer, title) for layer, (_, title, _) in zip(unit_layers, UNITS)]
    entries.append((rows, "buffers, clock, fill"))
    entries.append((macros, "SRAM macro"))
    entries += [(pin_layers[group], title) for group, title, _, _ in PIN_GROUPS]
    legend(picture, entries, scene.left + pixel * 8, die_bottom - pixel * 28, scene.right, pixel * 17)

    picture.save(arguments.output)
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
