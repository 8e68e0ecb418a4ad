#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

BIN_UM = 20.0
TOLERANCE_UM = 0.002

# the solver joins a via to the nearest node of each layer, which can lie a few microns off the
# via, so a via resistor belongs to the nearest via within this distance
VIA_REACH_UM = 8.0


class Rect:
    __slots__ = ("layer", "x0", "y0", "x1", "y1", "cuts")

    def __init__(self, layer, x0, y0, x1, y1, cuts=0):
        self.layer = layer
        self.x0, self.x1 = min(x0, x1), max(x0, x1)
        self.y0, self.y1 = min(y0, y1), max(y0, y1)
        self.cuts = cuts

    def holds(self, x, y):
        return (self.x0 - TOLERANCE_UM <= x <= self.x1 + TOLERANCE_UM
                and self.y0 - TOLERANCE_UM <= y <= self.y1 + TOLERANCE_UM)


def lef_statements(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    text = re.sub(r"\bPROPERTYDEFINITIONS\b.*?\bEND\s+PROPERTYDEFINITIONS\b", "", text, flags=re.S)
    return text.split()


def read_tech(path):
    """layer order, type and DC limit, and the fixed vias of the technology LEF"""
    tokens = lef_statements(path)
    layers, order, vias = {}, [], {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "LAYER" and tokens[index + 2] != ";" and not tokens[index + 1].endswith(";"):
            name = tokens[index + 1]
            end = tokens.index("END", index)
            while tokens[end + 1] != name:
                end = tokens.index("END", end + 1)
            body = tokens[index + 2:end]
            kind = body[body.index("TYPE") + 1] if "TYPE" in body else ""
            limit = None
            if "DCCURRENTDENSITY" in body:
                at = body.index("DCCURRENTDENSITY")
                if body[at + 1] == "AVERAGE":
                    limit = float(body[at + 2])
            if kind in ("ROUTING", "CUT"):
                layers[name] = {"type": kind, "limit": limit}
                order.append(name)
            index = end + 2
        elif word.upper() == "VIA":
            name = tokens[index + 1]
            end = tokens.index("END", index)
            while tokens[end + 1] != name:
                end = tokens.index("END", end + 1)
            vias[name] = via_from_lef(tokens[index + 2:end], layers)
            index = end + 2
        else:
            index += 1
    return layers, order, vias


def via_from_lef(body, layers):
    rects, layer = [], None
    for at, word in enumerate(body):
        if word == "LAYER":
            layer = body[at + 1].rstrip(";")
        elif word == "RECT" and layer:
            x0, y0, x1, y1 = (float(value) for value in body[at + 1:at + 5])
            rects.append((layer, x0, y0, x1, y1))
    return rects_to_via(rects, layers)


def rects_to_via(rects, layers):
    """the cut layer, its number of cuts and a box on each metal"""
    cut_rects = [rect for rect in rects if layers.get(rect[0], {}).get("type") == "CUT"]
    metals = {}
    for layer, x0, y0, x1, y1 in rects:
        if layers.get(layer, {}).get("type") == "ROUTING":
            box = metals.setdefault(layer, [x0, y0, x1, y1])
            box[:] = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
    if not cut_rects:
        return None
    return {"cut": cut_rects[0][0], "cuts": len(cut_rects), "metals": metals}


def read_masters(paths):
    """size and supply pin shapes of each cell and macro, in its own coordinates"""
    masters = {}
    for path in paths:
        tokens = lef_statements(path)
        index = 0
        while index < len(tokens):
            if tokens[index] == "MACRO":
                name = tokens[index + 1]
                master = masters.setdefault(name, {"size": (0.0, 0.0), "shapes": []})
                index += 2
                while not (tokens[index] == "END" and tokens[index + 1] == name):
                    if tokens[index] == "SIZE":
                        master["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                    if tokens[index] == "PIN":
                        index = read_supply_pin(tokens, index, master)
                        continue
                    index += 1
            index += 1
    return masters


def read_supply_pin(tokens, index, master):
    name = tokens[index + 1]
    end = index + 2
    while not (tokens[end] == "END" and tokens[end + 1] == name):
        end += 1
    body = tokens[index + 2:end]
    if "USE" in body and body[body.index("USE") + 1].rstrip(";") in ("POWER", "GROUND"):
        layer = None
        for at, word in enumerate(body):
            if word == "LAYER":
                layer = body[at + 1].rstrip(";")
            elif word == "RECT" and layer:
                master["shapes"].append((layer, *(float(value) for value in body[at + 1:at + 5])))
    return end + 2


def orient(x, y, width, height, orientation):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


PIN_TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_statements(path, section):
    """the statements of one DEF section, split at their semicolons"""
    inside, statement = False, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            for word in words:
                if word == ";":
                    yield statement
                    statement = []
                elif word.endswith(";") and word != ";":
                    statement.append(word[:-1])
                    yield statement
                    statement = []
                else:
                    statement.append(word)


def read_def_vias(path, layers, units):
    vias = {}
    for statement in def_statements(path, "VIAS"):
        if statement[0] != "-":
            continue
        name, fields = statement[1], statement[2:]
        values = {}
        rects = []
        at = 0
        while at < len(fields):
            if fields[at] == "+":
                key = fields[at + 1]
                if key == "RECT":
                    layer = fields[at + 2]
                    numbers = [float(word) / units for word in fields[at + 3:at + 11] if word not in "()"]
                    rects.append((layer, *numbers[:4]))
                    at += 2
                    continue
                values[key] = []
                at += 2
                while at < len(fields) and fields[at] != "+":
                    values[key].append(fields[at])
                    at += 1
                continue
            at += 1
        if "VIARULE" in values:
            vias[name] = via_from_rule(values, units)
        else:
            vias[name] = rects_to_via(rects, layers)
    return vias


def via_from_rule(values, units):
    cut_x, cut_y = (float(value) / units for value in values["CUTSIZE"])
    bottom, cut, top = values["LAYERS"]
    space_x, space_y = (float(value) / units for value in values["CUTSPACING"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    enclosure = [float(value) / units for value in values["ENCLOSURE"]]
    origin = [float(value) / units for value in values.get("ORIGIN", ["0", "0"])]
    offset = [float(value) / units for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    metals = {}
    for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        metals[layer] = [origin[0] + ox - half_x - ex, origin[1] + oy - half_y - ey,
                         origin[0] + ox + half_x + ex, origin[1] + oy + half_y + ey]
    return {"cut": cut, "cuts": rows * columns, "metals": metals}


def read_grid(path, tech_vias, layers, order, masters):
    """every supply shape of the DEF (wires, via metal, supply pins of cells and macros) and every via"""
    units = 1000.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
            if line.startswith("COMPONENTS"):
                break
    vias = dict(tech_vias)
    vias.update(read_def_vias(path, layers, units))

    wires, cuts = [], []

    def place_via(name, x, y):
        via = vias.get(name)
        if via is None:
            raise SystemExit(f"check_current: via {name} is defined neither in the DEF nor in the LEF")
        for layer, (x0, y0, x1, y1) in via["metals"].items():
            wires.append(Rect(layer, x + x0, y + y0, x + x1, y + y1))
        lower, upper = sorted(via["metals"], key=order.index)
        box_low = [value + shift for value, shift in zip(via["metals"][lower], (x, y, x, y))]
        box_high = [value + shift for value, shift in zip(via["metals"][upper], (x, y, x, y))]
        cuts.append((via["cut"], Rect(lower, *box_low, cuts=via["cuts"]), Rect(upper, *box_high), [0.0]))

    for statement in def_statements(path, "SPECIALNETS"):
        words = statement
        at = 0
        layer = width = None
        last = None
        while at < len(words):
            word = words[at]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                if word == "SHIELD":
                    at += 1
                layer, width = words[at + 1], float(words[at + 2]) / units
                last = None
                at += 3
                continue
            if word == "RECT" and words[at - 1] == "+":
                rect_layer = words[at + 1]
                numbers = [float(value) / units for value in words[at + 2:at + 10] if value not in "()"]
                wires.append(Rect(rect_layer, *numbers[:4]))
                at += 10
                continue
            if word == "(" and layer:
                x_word, y_word = words[at + 1], words[at + 2]
                x = last[0] if x_word == "*" else float(x_word) / units
                y = last[1] if y_word == "*" else float(y_word) / units
                if last is not None and width:
                    half = width / 2
                    wires.append(Rect(layer, min(last[0], x) - half, min(last[1], y) - half,
                                      max(last[0], x) + half, max(last[1], y) + half))
                last = (x, y)
                at += 3
                while words[at] != ")":
                    at += 1
                at += 1
                continue
            if layer and last is not None and word in vias:
                repeat = [1, 1, 0.0, 0.0]
                if at + 1 < len(words) and words[at + 1] == "DO":
                    repeat = [int(words[at + 2]), int(words[at + 4]),
                              float(words[at + 6]) / units, float(words[at + 7]) / units]
                    at += 7
                for column in range(repeat[0]):
                    for row in range(repeat[1]):
                        place_via(word, last[0] + column * repeat[2], last[1] + row * repeat[3])
            at += 1

    for statement in def_statements(path, "PINS"):
        if "POWER" not in statement and "GROUND" not in statement:
            continue
        shapes = []
        for at, word in enumerate(statement):
            if word == "LAYER" and statement[at - 1] == "+":
                numbers = [float(value) / units for value in statement[at + 2:at + 10] if value not in "()"]
                shapes.append((statement[at + 1], *numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER") and statement[at - 1] == "+":
                x, y = float(statement[at + 2]) / units, float(statement[at + 3]) / units
                turn = PIN_TURNS[statement[at + 5]]
                for layer, x0, y0, x1, y1 in shapes:
                    a, b = turn(x0, y0), turn(x1, y1)
                    wires.append(Rect(layer, x + a[0], y + a[1], x + b[0], y + b[1]))
                shapes = []

    placed = []
    for statement in def_statements(path, "COMPONENTS"):
        if statement[0] == "-" and statement[2] in masters:
            for at, word in enumerate(statement):
                if word in ("PLACED", "FIXED"):
                    x, y = float(statement[at + 2]) / units, float(statement[at + 3]) / units
                    placed.append((statement[2], x, y, statement[at + 5]))
    for master, x, y, orientation in placed:
        width, height = masters[master]["size"]
        for layer, x0, y0, x1, y1 in masters[master]["shapes"]:
            a = orient(x0, y0, width, height, orientation)
            b = orient(x1, y1, width, height, orientation)
            wires.append(Rect(layer, x + a[0], y + a[1], x + b[0], y + b[1]))
    return wires, cuts


def binned(shapes, key=lambda shape: shape):
    bins = defaultdict(list)
    for shape in shapes:
        rect = key(shape)
        for column in range(int(rect.x0 // BIN_UM), int(rect.x1 // BIN_UM) + 1):
            for row in range(int(rect.y0 // BIN_UM), int(rect.y1 // BIN_UM) + 1):
                bins[rect.layer, column, row].append(shape)
    return bins


def extent(rect, x0, y0, x1, y1):
    """the width of a shape across a segment; a slanted one gets the narrower side"""
    if abs(y1 - y0) <= TOLERANCE_UM:
        return rect.y1 - rect.y0
    if abs(x1 - x0) <= TOLERANCE_UM:
        return rect.x1 - rect.x0
    return min(rect.x1 - rect.x0, rect.y1 - rect.y0)


def segment_width(bins, layer, x0, y0, x1, y1):
    """the widest shape that holds the whole segment, else the narrower of the shapes at its two ends"""
    candidates = bins.get((layer, int((x0 + x1) / 2 // BIN_UM), int((y0 + y1) / 2 // BIN_UM)), ())
    whole = [extent(rect, x0, y0, x1, y1) for rect in candidates if rect.holds(x0, y0) and rect.holds(x1, y1)]
    if whole:
        return max(whole)
    ends = []
    for x, y in ((x0, y0), (x1, y1)):
        near = bins.get((layer, int(x // BIN_UM), int(y // BIN_UM)), ())
        widths = [extent(rect, x0, y0, x1, y1) for rect in near if rect.holds(x, y)]
        if not widths:
            return None
        ends.append(max(widths))
    return min(ends)


def nearest_via(bins, cut_layer, low, high):
    """the via whose metal holds a node of the resistor, else the nearest one within reach"""
    middle = ((low[1] + high[1]) / 2, (low[2] + high[2]) / 2)
    candidates = []
    for column in (-1, 0, 1):
        for row in (-1, 0, 1):
            key = (low[0], int(middle[0] // BIN_UM) + column, int(middle[1] // BIN_UM) + row)
            candidates += [via for via in bins.get(key, ()) if via[0] == cut_layer and via[2].layer == high[0]]
    holding = [via for via in candidates if via[1].holds(low[1], low[2]) or via[2].holds(high[1], high[2])]
    if holding:
        candidates = holding

    def distance(via):
        box = via[1]
        return ((box.x0 + box.x1) / 2 - middle[0]) ** 2 + ((box.y0 + box.y1) / 2 - middle[1]) ** 2

    best = min(candidates, key=distance, default=None)
    if best is None or distance(best) > VIA_REACH_UM ** 2:
        return None
    return best


def main():
    parser = argparse.ArgumentParser(description="DC current of the supply grid against the LEF limits")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cell-lef", nargs="*", default=[], help="LEF of the cells and macros, for their supply pins")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the currents were solved on")
    parser.add_argument("currents", nargs="+", help="NET.current.csv of the static IR analysis")
    args = parser.parse_args()

    for path in [args.lef, args.layout, *args.cell_lef, *args.currents]:
        if not Path(path).is_file():
            print(f"check_current: missing {path}", file=sys.stderr)
            return 2

    layers, order, tech_vias = read_tech(args.lef)
    unlimited = [name for name, layer in layers.items() if layer["limit"] is None]
    masters = read_masters(args.cell_lef)
    wires, cuts = read_grid(args.layout, tech_vias, layers, order, masters)
    wire_bins = binned(wires)
    cut_bins = binned(cuts, key=lambda cut: cut[1])

    # a cut layer's limit is read as mA per cut, as the kit's process specification gives it,
    # where LEF syntax would read mA/um2
    worst = {}
    unmatched = defaultdict(int)
    segments = defaultdict(int)

    def judge(layer, ratio, text):
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, text)

    for path in args.currents:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows)
            if header[:7] != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                              "Node1 X location", "Node1 Y location", "Current"]:
                print(f"check_current: {path} is not a current file of the IR analysis", file=sys.stderr)
                return 2
            for row in rows:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                milliamps = abs(float(row[6])) * 1e3
                if layer0 == layer1:
                    segments[layer0] += 1
                    if layer0 in unlimited:
                        continue
                    width = segment_width(wire_bins, layer0, x0, y0, x1, y1)
                    if width is None:
                        unmatched[layer0] += 1
                        continue
                    limit = layers[layer0]["limit"] * width
                    judge(layer0, milliamps / limit,
                          f"{milliamps:.4f} mA in {width:.3f} um at ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), limit {limit:.3f} mA")
                else:
                    low, high = sorted(((layer0, x0, y0), (layer1, x1, y1)), key=lambda node: order.index(node[0]))
                    cut_layer = order[order.index(low[0]) + 1]
                    segments[cut_layer] += 1
                    via = nearest_via(cut_bins, cut_layer, low, high)
                    if via is None:
                        unmatched[cut_layer] += 1
                        continue
                    via[3][0] += milliamps

    # a via array is taken to share its current evenly among its cuts
    for cut_layer, lower, upper, total in cuts:
        if total[0] == 0.0 or cut_layer in unlimited:
            continue
        limit = layers[cut_layer]["limit"]
        per_cut = total[0] / lower.cuts
        judge(cut_layer, per_cut / limit,
              f"{per_cut:.4f} mA a cut in {lower.cuts} cuts at ({(lower.x0 + lower.x1) / 2:.2f}, "
              f"{(lower.y0 + lower.y1) / 2:.2f}), limit {limit:.3f} mA")

    failures = 0
    for layer in order:
        if layer not in segments:
            continue
        if layer in unlimited:
            print(f"FAIL {layer}: the technology LEF gives no DC current limit")
            failures += 1
            continue
        ratio, text = worst.get(layer, (0.0, "no segment matched"))
        verdict = "PASS" if ratio <= 1.0 else "FAIL"
        print(f"{verdict} {layer}: {segments[layer]} segments, worst {ratio:.3f} of the limit, {text}")
        if unmatched[layer]:
            print(f"FAIL {layer}: {unmatched[layer]} segments lie on no supply shape of the layout")
        failures += verdict == "FAIL" or unmatched[layer] > 0

    print(f"check_current: {'FAIL' if failures else 'PASS'}, {len(args.currents)} nets, {failures} layers failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
