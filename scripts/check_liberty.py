#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from liberty_groups import LibertyError, Table, cell_pins, parse, templates_of  # noqa: E402

NS = 1e9
PF = 1e12
KINDS = ("setup", "hold", "late", "early")
LINKS = re.compile(r"^(fetch_|redirect_|bus_|ring_in_|ring_out_)")


class MeasureError(Exception):
    pass


def read_measurement(path):
    measured = {"clocks": {}, "constant": {}, "load": {}, "paths": {}, "ports": set(), "corner": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.strip().split(None, 4)
            if not words:
                continue
            if words[0] == "corner":
                measured["corner"] = words[1]
            elif words[0] == "clock":
                name, edge, period, port = words[1], float(words[2]), float(words[3]), words[4]
                measured["clocks"][name] = {"edge": edge, "period": period, "port": port}
            elif words[0] == "constant":
                measured["constant"][words[1]] = words[2]
                measured["ports"].add(words[1])
            elif words[0] == "load":
                measured["load"][words[1]] = float(words[2]) * PF
            elif words[0] == "end":
                measured["complete"] = True
            elif words[0] == "path":
                if len(words) != 5:
                    raise MeasureError(f"{path}:{number}: path line with {len(words)} fields")
                port, delay, transition, text = words[1:]
                try:
                    checks = json.loads(text)["checks"]
                except (ValueError, KeyError) as error:
                    raise MeasureError(f"{path}:{number}: unreadable report for {port}: {error}") from None
                measured["ports"].add(port)
                if checks:
                    measured["paths"][(port, delay, transition)] = checks[0]
            else:
                raise MeasureError(f"{path}:{number}: unknown line {words[0]!r}")
    if not measured.get("complete"):
        raise MeasureError(f"{path}: ends before its end line")
    if not measured["clocks"] or not measured["ports"]:
        raise MeasureError(f"{path}: no clock or no port measured")
    return measured


def flat_value(check, delay, direction, edge):
    # setup is data delay + setup time - capture latency, hold is capture latency + hold time - data delay
    source = check["source_path"]
    if direction == "input":
        port = source[0]
        data = check["data_arrival_time"] - port["arrival"]
        capture = check["target_clock_path"][-1]["arrival"]
        clock_slew = check["target_clock_path"][0]["slew"]
        if delay == "max":
            value = data + check["margin"] - capture
        else:
            value = capture + check["margin"] - data
        return value * NS, port["slew"] * NS, clock_slew * NS
    clock_path = check.get("source_clock_path") or []
    clock_slew = clock_path[0]["slew"] if clock_path else None
    return (check["data_arrival_time"] - edge) * NS, None, None if clock_slew is None else clock_slew * NS


def groups_by_kind(pin):
    found = {}
    for timing in pin.groups("timing"):
        kind = timing.get("timing_type", "combinational")
        clock = timing.get("related_pin")
        if kind in ("setup_rising", "setup_falling"):
            found.setdefault((clock, "setup"), timing)
        elif kind in ("hold_rising", "hold_falling"):
            found.setdefault((clock, "hold"), timing)
        elif kind in ("rising_edge", "falling_edge"):
            # the writer puts the early (min) delays in the group that has an sdf_cond
            label = "early" if timing.get("sdf_cond") is not None else "late"
            found[(clock, label)] = timing
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            found[(clock, kind)] = timing
    for clock, kind in list(found):
        if kind == "late" and (clock, "early") not in found:
            found[(clock, "early")] = found[(clock, kind)]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--measured", required=True, help="port timing written by scripts/port_timing.tcl")
    parser.add_argument("--cell", default="core")
    parser.add_argument("--percent", type=float, default=5.0)
    parser.add_argument("--floor-ps", type=float, default=20.0)
    parser.add_argument("--report", help="table of every compared arc")
    args = parser.parse_args()

    try:
        library = parse(args.liberty)
        measured = read_measurement(args.measured)
    except (OSError, LibertyError, MeasureError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 2
    cells = [cell for cell in library.groups("cell") if cell.name() == args.cell]
    if len(cells) != 1:
        print(f"FAIL cannot read the inputs: {len(cells)} cells named {args.cell} in {args.liberty}")
        return 2
    cell = cells[0]
    templates = templates_of(library)
    pins = cell_pins(cell)
    failures = []
    rows = []

    def fail(rule, text):
        failures.append(f"FAIL {rule}: {text}")

    print(f"corner {measured['corner']}: {library.name()}, nominal {library.get('nom_voltage')} V "
          f"{library.get('nom_temperature')} C, time unit {library.get('time_unit')}")
    if library.get("time_unit") != "1ns":
        fail("units", f"time unit {library.get('time_unit')}, expected 1ns")
    load_unit = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
    if [value.lower() for value in load_unit] != ["1", "pf"]:
        fail("units", f"capacitive load unit {load_unit}, expected 1 pF")

    clock_ports = {clock["port"]: name for name, clock in measured["clocks"].items()}
    clock_slews = {}
    for check in measured["paths"].values():
        path = check.get("target_clock_path") or check.get("source_clock_path") or []
        if path and path[0]["pin"] in clock_ports:
            clock_slews.setdefault(clock_ports[path[0]["pin"]], path[0]["slew"] * NS)

    # ports on both sides
    model_ports = set(pins)
    for name in sorted(measured["ports"] - model_ports):
        fail("ports", f"{name} is in the layout, not in the model")
    for name in sorted(model_ports - measured["ports"] - set(clock_ports)):
        fail("ports", f"{name} is in the model, not in the layout")

    # clock pins
    for port, clock in sorted(clock_ports.items()):
        pin = pins.get(port)
        if pin is None:
            fail("clock", f"no pin {port} in the model")
            continue
        if pin.get("clock") != "true":
            fail("clock", f"{port} is not marked as a clock")
        capacitance = pin.get("capacitance")
        if capacitance is None:
            fail("clock", f"{port} has no capacitance")
        groups = groups_by_kind(pin)
        insertion = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            timing = groups.get((port, kind)) or groups.get((None, kind))
            if timing is None:
                fail("clock", f"{port} has no {kind} arc")
                continue
            slew = clock_slews.get(clock, 0.0)
            values = [Table(table, templates).lookup(input_net_transition=slew, total_output_net_capacitance=0.0)
                      for table in timing.children if table.kind in ("cell_rise", "cell_fall")]
            insertion.append(f"{kind.split('_')[0]} {min(values):.3f} to {max(values):.3f} ns")
        periods = [float(timing.groups("rise_constraint")[0].complex["values"][0][0])
                   for timing in pin.groups("timing") if timing.get("timing_type") == "minimum_period"]
        period = measured["clocks"][clock]["period"] * NS
        text = f"clock {port}: capacitance {capacitance} pF, insertion {', '.join(insertion) or 'none'}"
        if periods:
            text += f", minimum_period {periods[0]:.4f} ns against the constraints' {period:.4f} ns"
            if periods[0] > period:
                text += " (above the period)"
        print(text)

    # arcs at every signal port
    tolerance_note = f"{args.percent:g}% or {args.floor_ps:g} ps"
    compared = 0
    for port in sorted(measured["ports"]):
        if port in measured["constant"]:
            arcs = [timing.get("timing_type") for timing in pins[port].groups("timing")] if port in pins else []
            print(f"no arcs expected: {port} is held at {measured['constant'][port]} by the constraints"
                  + (f", yet the model has {arcs}" if arcs else ""))
            if arcs:
                fail("arcs", f"{port} is constant in this mode but the model has {arcs}")
            continue
        pin = pins.get(port)
        if pin is None:
            continue
        direction = pin.get("direction")
        groups = groups_by_kind(pin)
        kinds = ("setup", "hold") if direction == "input" else ("late", "early")
        for clock, clock_info in sorted(measured["clocks"].items()):
            clock_port = clock_info["port"]
            for kind in kinds:
                delay = "max" if kind in ("setup", "late") else "min"
                side = "target_clock" if direction == "input" else "source_clock"
                flat = {}
                for transition in ("rise", "fall"):
                    check = measured["paths"].get((port, delay, transition))
                    flat[transition] = check if check is not None and check.get(side) == clock else None
                timing = groups.get((clock_port, kind))
                has_flat = any(flat.values())
                if has_flat and timing is None:
                    fail("arcs", f"{port} has a {kind} path to {clock} in the layout and no {kind} arc in the model")
                    continue
                if timing is not None and not has_flat:
                    fail("arcs", f"{port} has a {kind} arc to {clock_port} in the model and no such path in the layout")
                    continue
                if timing is None:
                    continue
                for transition, check in flat.items():
                    if check is None:
                        continue
                    try:
                        value, data_slew, clock_slew = flat_value(check, delay, direction, clock_info["edge"])
                    except (KeyError, IndexError) as error:
                        fail("arcs", f"{port} {kind} {transition}: the layout's report lacks {error}")
                        continue
                    clock_slew = clock_slews.get(clock, 0.0) if clock_slew is None else clock_slew
                    if direction == "input":
                        tables = timing.groups(f"{transition}_constraint")
                        inputs = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
                    else:
                        tables = timing.groups(f"cell_{transition}")
                        if port not in measured["load"]:
                            fail("arcs", f"no load measured at {port}")
                            continue
                        inputs = {"input_net_transition": clock_slew,
                                  "total_output_net_capacitance": measured["load"][port]}
                    if not tables:
                        fail("arcs", f"{port} {kind} arc to {clock_port} has no {transition} table")
                        continue
                    model = Table(tables[0], templates).lookup(**inputs)
                    allowed = max(abs(value) * args.percent / 100, args.floor_ps / 1000)
                    error = model - value
                    linked = bool(LINKS.match(port))
                    rows.append((port, clock, kind, transition, model, value, error, allowed, linked))
                    if linked:
                        compared += 1
                        if abs(error) > allowed:
                            fail("agreement", f"{port} {kind} {transition} to {clock}: model {model:.3f} ns, "
                                 f"layout {value:.3f} ns, off by {error * 1000:+.0f} ps (allowed {allowed * 1000:.0f})")
        if not any(groups.get((measured["clocks"][clock]["port"], kind))
                   for clock in measured["clocks"] for kind in kinds):
            fail("arcs", f"{port} ({direction}) has no {' or '.join(kinds)} arc")

    if args.report:
        with open(args.report, "w") as report:
            report.write("port,clock,kind,transition,model_ns,layout_ns,error_ps,allowed_ps,compared\n")
            for port, clock, kind, transition, model, value, error, allowed, linked in rows:
                report.write(f"{port},{clock},{kind},{transition},{model:.4f},{value:.4f},{error * 1000:.1f},"
                             f"{allowed * 1000:.1f},{'yes' if linked else 'no'}\n")

    summary = {}
    for port, clock, kind, transition, model, value, error, allowed, linked in rows:
        if not linked:
            continue
        group = LINKS.match(port).group(1).rstrip("_")
        entry = summary.setdefault((group, kind), [0, 0.0, 0])
        entry[0] += 1
        entry[1] = max(entry[1], error * 1000, key=abs)
        entry[2] += abs(error) > allowed
    for (group, kind), (count, worst, bad) in sorted(summary.items()):
        print(f"{group:9s} {kind:6s} {count:4d} arcs, worst difference {worst:+7.1f} ps, {bad} beyond {tolerance_note}")

    for line in failures:
        print(line)
    if failures:
        print(f"FAIL: {len(failures)} faults in {args.liberty}")
        return 1
    if compared == 0:
        print("FAIL: no link port was compared")
        return 1
    print(f"PASS: {compared} link arcs of {args.liberty} within {tolerance_note}, every signal port has its arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
