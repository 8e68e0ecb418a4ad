#!/usr/bin/env python3
import argparse
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGES = ["north", "south", "west", "east"]


class ParseError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|[();]|[^\s();]+', text)


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise ParseError(f"{where}: expected a number, found {token!r}") from None


def skip_statement(tokens, at):
    while tokens[at] != ";":
        at += 1
    return at + 1


def read_lef(path):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    macros = {}
    units = None
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word == "UNITS":
            end = tokens.index("END", at)
            if tokens[at + 1:at + 3] == ["DATABASE", "MICRONS"]:
                units = number(tokens[at + 3], "UNITS")
            at = end + 2
        elif word == "MACRO":
            name = tokens[at + 1]
            macro, at = read_macro(tokens, at + 2, name)
            macros[name] = macro
        elif word == "END":
            at += 2 if at + 1 < len(tokens) and tokens[at + 1] == "LIBRARY" else 1
        else:
            at = skip_statement(tokens, at)
    if not macros:
        raise ParseError(f"{path}: no MACRO")
    return macros, units


def read_shapes(tokens, at, closing, where):
    shapes = []
    layer = None
    while tokens[at] != closing:
        word = tokens[at]
        if word == "LAYER":
            layer = tokens[at + 1]
            at = skip_statement(tokens, at)
        elif word == "RECT":
            values = tokens[at + 1:at + 5]
            if layer is None:
                raise ParseError(f"{where}: RECT before any LAYER")
            if values[0] == "MASK":
                values = tokens[at + 3:at + 7]
            x1, y1, x2, y2 = (number(value, where) for value in values)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            at = skip_statement(tokens, at)
        else:
            raise ParseError(f"{where}: cannot read {word!r} (only LAYER and RECT are read)")
    return shapes, at + 1


def read_macro(tokens, at, name):
    macro = {"size": None, "class": None, "pins": {}, "obs": [], "foreign": None}
    while not (tokens[at] == "END" and tokens[at + 1] == name):
        word = tokens[at]
        if word == "SIZE":
            macro["size"] = (number(tokens[at + 1], "SIZE"), number(tokens[at + 3], "SIZE"))
            at = skip_statement(tokens, at)
        elif word == "CLASS":
            macro["class"] = tokens[at + 1]
            at = skip_statement(tokens, at)
        elif word == "FOREIGN":
            macro["foreign"] = tokens[at + 1]
            at = skip_statement(tokens, at)
        elif word == "PIN":
            pin_name = tokens[at + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            at += 2
            while not (tokens[at] == "END" and tokens[at + 1] == pin_name):
                if tokens[at] == "DIRECTION":
                    pin["direction"] = tokens[at + 1]
                    at = skip_statement(tokens, at)
                elif tokens[at] == "USE":
                    pin["use"] = tokens[at + 1]
                    at = skip_statement(tokens, at)
                elif tokens[at] == "PORT":
                    shapes, at = read_shapes(tokens, at + 1, "END", f"pin {pin_name}")
                    pin["shapes"].extend(shapes)
                else:
                    at = skip_statement(tokens, at)
            macro["pins"][pin_name] = pin
            at += 2
        elif word == "OBS":
            shapes, at = read_shapes(tokens, at + 1, "END", "OBS")
            macro["obs"].extend(shapes)
        else:
            at = skip_statement(tokens, at)
    return macro, at + 2


def orient(x, y, orientation):
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in turns:
        raise ParseError(f"unknown orientation {orientation}")
    return turns[orientation]


def read_def(path):
    design = {"name": None, "units": None, "die": None, "pins": {}, "declared": None}
    statement = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if not in_pins:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    if len(points) != 4:
                        raise ParseError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    design["die"] = points
                elif words[0] == "PINS":
                    design["declared"] = int(words[1])
                    in_pins = True
                continue
            if line.split()[:2] == ["END", "PINS"]:
                break
            statement.extend(tokens_of(line))
            if statement and statement[-1] == ";":
                name, pin = read_def_pin(statement, path)
                design["pins"][name] = pin
                statement = []
        else:
            raise ParseError(f"{path}: no complete PINS section")
    for key in ("name", "units", "die"):
        if design[key] is None:
            raise ParseError(f"{path}: no {key.upper()} found ahead of PINS")
    if len(design["pins"]) != design["declared"]:
        raise ParseError(f"{path}: PINS {design['declared']} declared, {len(design['pins'])} read")
    return design


def read_def_pin(words, path):
    if words[0] != "-":
        raise ParseError(f"{path}: pin statement starts with {words[0]!r}")
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    current = None
    at = 2
    while at < len(words) and words[at] != ";":
        if words[at] != "+":
            raise ParseError(f"{path}: pin {name}: unexpected {words[at]!r}")
        key = words[at + 1]
        if key == "PORT" or (key == "LAYER" and current is None):
            current = {"layers": [], "place": None}
            ports.append(current)
            at = at + 2 if key == "PORT" else at
            continue
        if key == "LAYER":
            layer = words[at + 2]
            at += 3
            while words[at] != "(":
                at += 1
            coordinates = [number(word, f"pin {name}") for word in words[at:at + 8] if word not in "()"]
            current["layers"].append((layer, coordinates))
            at += 8
        elif key in ("FIXED", "PLACED", "COVER"):
            x, y = number(words[at + 3], f"pin {name}"), number(words[at + 4], f"pin {name}")
            current["place"] = (x, y, words[at + 6])
            at += 7
        elif key == "DIRECTION":
            pin["direction"] = words[at + 2]
            at += 3
        elif key == "USE":
            pin["use"] = words[at + 2]
            at += 3
        elif key in ("NET",):
            at += 3
        elif key == "SPECIAL":
            at += 2
        else:
            raise ParseError(f"{path}: pin {name}: cannot read + {key}")
    for port in ports:
        if port["place"] is None:
            raise ParseError(f"{path}: pin {name} has a port with no placement")
        px, py, orientation = port["place"]
        for layer, (x1, y1, x2, y2) in port["layers"]:
            ax, ay = orient(x1, y1, orientation)
            bx, by = orient(x2, y2, orientation)
            pin["shapes"].append((layer, (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))))
    return name, pin


def read_pin_order(path):
    order = {edge: [] for edge in EDGES}
    edge = None
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            entry = line.split("#")[0].strip()
            if not entry:
                continue
            if entry in order:
                edge = entry
            elif edge is None:
                raise ParseError(f"{path}:{number_}: {entry} comes before any edge")
            else:
                order[edge].append(entry)
    return order


def bits_of(entry, names):
    if entry in names:
        return [entry]
    pattern = re.compile(re.escape(entry) + r"\[(\d+)\]$")
    bits = sorted((int(match.group(1)), name) for name in names if (match := pattern.match(name)))
    return [name for _, name in bits]


def inside(inner, outer, tolerance):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def edges_touched(box, width, height, tolerance):
    touched = []
    if abs(box[3] - height) <= tolerance:
        touched.append("north")
    if abs(box[1]) <= tolerance:
        touched.append("south")
    if abs(box[0]) <= tolerance:
        touched.append("west")
    if abs(box[2] - width) <= tolerance:
        touched.append("east")
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--macro", default=None, help="macro name, by default the DEF's design")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        macros, lef_units = read_lef(args.lef)
        order = read_pin_order(args.pin_order)
    except (OSError, ParseError, IndexError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 2

    failures = []

    def fail(rule, text):
        failures.append(f"FAIL {rule}: {text}")

    name = args.macro or design["name"]
    if name not in macros:
        print(f"FAIL cannot read the inputs: no MACRO {name} in {args.lef}")
        return 2
    macro = macros[name]
    scale = design["units"]
    tolerance = 0.5 / scale
    if lef_units is not None and lef_units != scale:
        fail("units", f"LEF has {lef_units:g} database units per micron, the DEF {scale:g}")

    # outline
    dx1, dy1, dx2, dy2 = design["die"]
    width, height = (dx2 - dx1) / scale, (dy2 - dy1) / scale
    if macro["class"] != "BLOCK":
        fail("outline", f"CLASS {macro['class']}, not BLOCK")
    if macro["size"] is None:
        fail("outline", "no SIZE")
    elif abs(macro["size"][0] - width) > tolerance or abs(macro["size"][1] - height) > tolerance:
        fail("outline", f"SIZE {macro['size'][0]:g} BY {macro['size'][1]:g}, DIEAREA {width:g} by {height:g}")
    print(f"outline: SIZE {macro['size'][0]:g} BY {macro['size'][1]:g} um, DIEAREA {width:g} by {height:g} um")

    def die_shapes(pin):
        return [(layer, ((x1 - dx1) / scale, (y1 - dy1) / scale, (x2 - dx1) / scale, (y2 - dy1) / scale))
                for layer, (x1, y1, x2, y2) in pin["shapes"]]

    # pin names and directions
    lef_pins, def_pins = macro["pins"], design["pins"]
    for missing in sorted(set(def_pins) - set(lef_pins)):
        fail("pins", f"{missing} is in the DEF, not in the LEF")
    for extra in sorted(set(lef_pins) - set(def_pins)):
        fail("pins", f"{extra} is in the LEF, not in the DEF")
    common = sorted(set(lef_pins) & set(def_pins))
    for pin_name in common:
        if lef_pins[pin_name]["direction"] != def_pins[pin_name]["direction"]:
            fail("direction", f"{pin_name} is {lef_pins[pin_name]['direction']} in the LEF, "
                 f"{def_pins[pin_name]['direction']} in the DEF")

    # pin shapes, layers and sides
    signals = [pin_name for pin_name in common if lef_pins[pin_name]["use"] not in ("POWER", "GROUND")]
    sides = {}
    for pin_name in common:
        lef_shapes = lef_pins[pin_name]["shapes"]
        def_shapes = die_shapes(def_pins[pin_name])
        if not lef_shapes:
            fail("position", f"{pin_name} has no shape in the LEF")
            continue
        for layer, box in lef_shapes:
            if not any(layer == def_layer and inside(box, def_box, tolerance) for def_layer, def_box in def_shapes):
                fail("position", f"{pin_name} {layer} ({box[0]:g} {box[1]:g}) ({box[2]:g} {box[3]:g}) "
                     "lies in no DEF shape of that layer")
        if pin_name not in signals:
            continue
        for layer, _ in lef_shapes:
            if layer not in SIGNAL_LAYERS:
                fail("layer", f"{pin_name} has a shape on {layer}")
        lef_edges = {edge for _, box in lef_shapes for edge in edges_touched(box, width, height, tolerance)}
        def_edges = {edge for _, box in def_shapes for edge in edges_touched(box, width, height, tolerance)}
        if len(lef_edges) != 1:
            fail("side", f"{pin_name} touches {sorted(lef_edges) or 'no edge'} in the LEF")
            continue
        if lef_edges != def_edges:
            fail("side", f"{pin_name} is on {sorted(lef_edges)} in the LEF, {sorted(def_edges)} in the DEF")
        sides[pin_name] = lef_edges.pop()

    # supplies
    for supply, use in SUPPLIES.items():
        pin = lef_pins.get(supply)
        if pin is None:
            fail("supply", f"no {supply} pin in the LEF")
            continue
        if pin["use"] != use:
            fail("supply", f"{supply} has USE {pin['use']}, not {use}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            fail("supply", f"{supply} has shapes on {layers}, only {SUPPLY_LAYER} is allowed")
        print(f"supply: {supply} USE {pin['use']}, {len(pin['shapes'])} shapes on {', '.join(layers) or 'no layer'}")
    for pin_name in signals:
        if lef_pins[pin_name]["use"] in ("POWER", "GROUND") or pin_name in SUPPLIES:
            fail("supply", f"{pin_name} is a supply pin")

    # obstructions
    obstructed = {}
    for layer, box in macro["obs"]:
        obstructed[layer] = obstructed.get(layer, 0.0) + (box[2] - box[0]) * (box[3] - box[1])
    for layer in SIGNAL_LAYERS:
        if layer not in obstructed:
            fail("obstruction", f"no obstruction on {layer}")
    # areas are sums of rectangles, so overlaps count twice
    print("obstructions: " + ", ".join(f"{layer} {area / (width * height):.1%}" for layer, area in obstructed.items())
          + " of the outline")

    # layers left to the chip
    for layer in CHIP_LAYERS:
        if layer in obstructed:
            fail("chip layers", f"obstruction on {layer}")
        for pin_name, pin in sorted(lef_pins.items()):
            if any(shape_layer == layer for shape_layer, _ in pin["shapes"]):
                fail("chip layers", f"{pin_name} has a shape on {layer}")

    # pin order
    listed = set()
    for edge in EDGES:
        expected = []
        for entry in order[edge]:
            bits = bits_of(entry, set(lef_pins))
            if not bits:
                fail("order", f"{entry} on the {edge} edge of {args.pin_order} names no pin")
            expected.extend(bits)
        for bit in expected:
            if bit in listed:
                fail("order", f"{bit} is listed twice in {args.pin_order}")
            listed.add(bit)
        on_edge = [pin_name for pin_name, side in sides.items() if side == edge]
        if edge in ("north", "south"):
            key = lambda pin_name: min(box[0] for _, box in lef_pins[pin_name]["shapes"])
        else:
            key = lambda pin_name: -max(box[3] for _, box in lef_pins[pin_name]["shapes"])
        found = sorted(on_edge, key=key)
        if found != expected:
            for position, (want, have) in enumerate(zip(expected + ["(none)"] * len(found),
                                                        found + ["(none)"] * len(expected))):
                if want != have:
                    fail("order", f"{edge} edge, position {position}: {args.pin_order} gives {want}, "
                         f"the LEF has {have}")
                    break
            missing = sorted(set(expected) - set(found))
            if missing:
                fail("order", f"{len(missing)} pins of the {edge} edge lie elsewhere, first {missing[0]}")
        print(f"order: {edge} edge, {len(found)} pins, {len(expected)} listed")
    for pin_name in sorted(set(signals) - listed):
        fail("order", f"{pin_name} is in no edge of {args.pin_order}")

    layers = {}
    for pin_name in signals:
        for layer in {layer for layer, _ in lef_pins[pin_name]["shapes"]}:
            layers[layer] = layers.get(layer, 0) + 1
    print(f"pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF, {len(signals)} signals on "
          + ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())))
    for line in failures:
        print(line)
    if failures:
        print(f"FAIL: {len(failures)} faults in {args.lef}")
        return 1
    print(f"PASS: {args.lef} matches {args.def_file} and {args.pin_order}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
